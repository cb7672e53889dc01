Wire figures of the top's route stage, strips trials, and make signoff of 9f6d1fe
=================================================================================

Every top figure rests on the abstract SRAM models and is an estimate. Figures are at SS unless a corner is
named.

Estimate against extraction on runs/24's routed top
---------------------------------------------------

The first ECO pass of runs/24 read the extraction of the routed top and put in 573 slew buffers and 278 hold
buffers; the three passes then left 418, 278 and 407 router violations, in the channel under groups 1 and 2.
The route stage ahead of it had read setup +9.0 ps and hold +0.8 ps at FF on its global route. Each figure
below was read in one session on runs/24's ``route.odb`` (after the detailed route, before the ECO passes),
first with the global route that the session takes from the routed wires and then with the stage's own
extraction, ``route.spef``:

==============================  ==============  =====================  ===========
Figure                          Kit's figures   Fitted figures         Extraction
==============================  ==============  =====================  ===========
Setup at SS                     +9.0 ps         -8.2 ps                -74.1 ps
Hold at FF                      +0.8 ps         +0.6 ps                -16.8 ps
Pins over the slew limit        346             434                    984
Pins within 10 / 20 / 30 %      n/a             807 / 1,509 / 2,670    1,590 / 2,680 / 4,241
Endpoints within 12 / 20 ps     n/a             216 / 4,421            445 / 4,874
==============================  ==============  =====================  ===========

Pins are counted over both corners as ``report_check_types -max_slew -violators`` lists them: over the
libraries' limits in the first row, and with the design's limit set to 320 ps less the margin in the second
(438 and 988 with no margin). Endpoints are hold paths at SS and FF with slack under the margin.

The fitted figures come from ``make top-wire-rc`` (scripts/wire_rc/lengths.py and fit.py): every seventh routed
signal net of ``route.odb``, 5,468 nets, with its length on each layer and its vias read from the router's
path, of which 4,703 were found by name in ``route.spef``; each net's total capacitance and the sum of its
resistors fitted by least squares (R-squared 0.985 and 1.000). The script wrote flow/canrx/wire_rc.tcl::

    set_layer_rc -layer M2 -resistance 0.02976 -capacitance 0.1959
    set_layer_rc -layer M3 -resistance 0.03136 -capacitance 0.1660
    set_layer_rc -layer M4 -resistance 0.01741 -capacitance 0.2365
    set_layer_rc -layer M5 -resistance 0.01836 -capacitance 0.1828
    set_layer_rc -layer M6 -resistance 0.01133 -capacitance 0.2195
    set_layer_rc -layer M7 -resistance 0.01090 -capacitance 0.2068

against the kit's 0.0462 / 0.185, 0.0363 / 0.154, 0.0203 / 0.189, 0.0193 / 0.172, 0.0119 / 0.176 and
0.0125 / 0.147, with 0.0115 fF a via at 0.645 vias per um counted into each layer's capacitance and 17.4 ohm a
via. The figures close about a fifth of the setup gap (17 of 83 ps); the rest lies in the routes themselves,
which the estimate does not see.

Fix (9651f87): the top's route stage and ECO passes price wires with the fitted figures, and the route stage
repairs to what the ECO passes work to on the extraction: slew within 20 % on the estimate (1,509 pins against
the extraction's 1,590 within the ECO's 10 %), hold to 12 ps (the ECO's margin; 20 ps would have taken 4,421
endpoints), and setup to 30 ps.

Strips stage trials on runs/24's last pass
------------------------------------------

Each trial ran flow/eco_strips.tcl by hand on runs/24's ``eco_setup_routed.odb`` with the pass's router report
of 407 violations, 8 threads, 10 passes, as trial P did (runs/24).

=====  ===========================================================  ===============================  ==========
Trial  Script                                                       Violations by pass, 0 to 10      Left
=====  ===========================================================  ===============================  ==========
P      205aee4: strips made before the global route                 13550, 1173, 713, 178, 90, 43,   9 (4 real,
                                                                    43, 23, 23, 9, 9                 M6)
Q      9651f87: strips made after it                                ..., 601, 127, 65, 46, 46, ...,  3 (against
                                                                    12, 3, 3                         strips)
R      e009a7c: and the other cells held firm while the moved       see below
       ones are legalized
=====  ===========================================================  ===============================  ==========

Trial Q's three violations are all on M3 against the strip along filter RAM 2's north edge, which the stage
removes afterwards (y 98.689 to 98.740 um, 0.049 um from the RAM). Its stage report::

    Cells beside violations away from the macros: 152 moved aside, 179 moved by legalization
    Router violations after the strips in func mode: 3 after the pass numbered 10, with 471 nets routed
      again beside 12 strips, left in the database
    Nets routed again: 471, 62 of them more than 20 um longer than before
      net12664: 1073.9 um, before 154.8 um
      net13047: 727.8 um, before 144.5 um
      net12655: 716.7 um, before 139.6 um
      net9762: 574.3 um, before 77.5 um
      net15392: 518.5 um, before 53.1 um

So the strips were not what made trial P's detour (net13006, 850 um for a 107 um span): the nets routed again
detour in the incremental global route wherever the channel is full, strips or not. Sign-off of trial P traced
its -967.5 ps of setup to that net::

    4   98.4411    0.0494    0.0799    0.5600 v place13006/Y (BUFx5_ASAP7_75t_L)
    1    0.5906    0.1224    1.6461    2.2061 v _36288_/Y (OA222x2_ASAP7_75t_R)
    ...
                                       -0.9675   slack (VIOLATED)

from ``u_crossbar.group_input[0].head_data_q[126]`` to ``u_crossbar.bank_port[7].data[126]``; the same net
made the 13 failing endpoints.

Flat timing of trial P's top
----------------------------

``make flat-timing`` on trial P's final top (runs/24) with the group of runs/24 (the wider shift window), the
first flat timing on that group:

- shift mode at FF: -16.3 ps at the top's ``u_crossbar.group_input[2].tail_data[47]`` scan input (the hold miss
  that sign-off of trial P read), and inside the groups -1.5 ps in group 1
  (``u_filter.header_identifier[1][5]`` from ``u_ingest_1.entry_word[39]``), +7.3, +7.4 and +4.5 ps in groups 0,
  2 and 3. On runs/22's top and group the groups' worst was -14.1 ps.
- shift mode at SS: setup +966.5 ps, hold +15.1 ps.
- functional mode: setup -967.5 ps (the detoured net), hold +30.9 ps at SS, -16.3 ps at FF (the same scan input).
