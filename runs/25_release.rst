Wire figures of the top's route stage, strips trials, and make signoff of 844ff4b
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
R      e009a7c: and the other cells held firm while the moved       13682, 1234, 741, 207, 113,      30
       ones are legalized                                           110, 85, 53, 48, 44, 30
S      844ff4b: strips after the global route, no firm hold, no     11724, 909, 588, 207, 107, 72,   14 (6
       cell on a clock net moved aside                              57, 57, 14, 14, 14               against
                                                                                                     strips)
T      Q's script with the incremental global route allowed to      8997, 2027, 1495, 991, 751,      stopped
       overflow and given no congestion iterations                  496, 448
U      97e95af: as S, and clock nets named in violations keep       11658, 939, 587, 193, 107, 77,   13
       their wires                                                  59, 54, 54, 13, 13
V      1ba52aa: as U, and cells on clock nets held firm while the   12053, 2180, 1584, 1054, 713,    stopped
       moved cells are legalized (3 threads)                        547, 443, 386, 353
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

Trial R moved the same 152 cells aside and 149 cells in all (the moved ones included) after legalization,
against trial Q's 179, and left 30 violations; the firm hold was taken out again in 844ff4b. Its session then
stopped after the detailed route (``[ERROR STA-0341] incomplete command at end of file``): the script had been
edited on disk while it ran, and OpenROAD reads a script as it goes, so its last commands did not run. Every
later trial ran from a copy of the script outside the repository, and no script of a running make was edited.

Trial S moved 117 cells aside (no flop or clock cell among them) and left 14 violations, 6 of them against the
strips. Its report shows the detours reach clock nets too, where a violation names them::

    Router violations after the strips in func mode: 14 after the pass numbered 10, with 411 nets routed
      again beside 12 strips, left in the database
    Nets routed again: 411, 10 of them clock nets, 74 more than 20 um longer than before
      net13047: 715.9 um, before 144.5 um
      clock_mid_group_1_7_out: 530.5 um, before 38.6 um
      net22418: 450.4 um, before 65.8 um

Trial U kept 6 clock nets that violations named as they were routed, and still routed 4 clock nets again,
clock_mid_group_1_7_out among them (531.3 um, before 38.6 um): legalization had moved cells on clock nets that
were not moved aside, 9 cells in all beside the 117. 1ba52aa held the cells on clock nets firm while the others
were legalized (trial V, 3 threads like U): it stood at 353 violations after pass 8 against U's 54, was stopped,
and was taken out again in eddf87b. The stage that the make signoff runs is therefore trial U's (97e95af): no
cell on a clock net is moved aside and no clock net that a violation names is routed again, while a clock
cell that legalization moves still has its nets routed again.

Trial T asked whether the detours would go if the incremental global route kept each net's first route and
left the overflow to the detailed router (``global_route -start_incremental`` and ``-end_incremental`` with
``-allow_congestion -congestion_iterations 0``). On 3 threads it stood at 448 violations after pass 6, where Q
stood at 46, and it was stopped there.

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

Scan chain end
--------------

c1e1729 swapped a first stage at a chain's end with the flop before it. The placement of the make signoff of
runs/25 showed the cfg_clk chain still ending on one, read back from ``scan_out[3]``::

    0: output14509 BUFx2_ASAP7_75t_L via Y
    1: u_cfg_bridge.u_alive_sync.sync_stage1$_DFF_P_ SDFHx1_ASAP7_75t_L via QN
    2: u_cfg_bridge.u_ack_sync.sync_stage1$_DFF_P_ SDFHx1_ASAP7_75t_L via QN
    3: u_cfg_bridge.alive_seen$_DFF_P_ SDFHx1_ASAP7_75t_L via QN

Two first stages stood last, so the swap put the other one last. flow/scan_end.tcl (844ff4b), sourced at the
start of the top's tree stage, moves the last flop of a chain that is not a first stage to its end and reads the
chain back to confirm it; on that placement::

    Scan chain of scan_out[3] ended on u_cfg_bridge.u_alive_sync.sync_stage1$_DFF_P_;
      u_cfg_bridge.alive_seen$_DFF_P_ moved to its end

It lies in the top's tree stage because flow/scan_stitch.tcl is a placement input of the signed-off group, and a
change there builds the group again. The make signoff was stopped in the top's tree stage and started again at
844ff4b, keeping every stage before it.

Tree stage
----------

The tree stage of the make signoff (60665cd's trunk, restarted at 844ff4b) built the trunk with 6 stages to the
center over 385.6 um, nodes at x 290.8, 175.0, 406.6, 117.1, 232.9, 348.7 and 464.5 um on the line at
y 102.24 um. Each leg repeater's output net now drives only its half node, with the trunk's rule, read on
``cts.odb``::

    clock_trunk_leg_0 -> clock_trunk_leg_0_out: clock_trunk_half_0 rule clock_trunk
    clock_trunk_leg_1 -> clock_trunk_leg_1_out: clock_trunk_half_1 rule clock_trunk

The stage's own estimate: taps at 271.2 to 272.5 ps at SS (spread 1.2 ps) and 207.2 to 208.3 ps at FF; top
registers 299.2 to 402.7 ps at SS (skew 103.6 ps) and 218.5 to 293.1 ps at FF (74.6 ps).

make signoff (runs/25)
----------------------

A clean clone of 60665cd with an empty build folder ran ``make signoff``, was brought to 6a3a7c1 while the
group was building (its new files are inputs of the top's stages only, whose make starts after the group's),
and was stopped in the top's tree stage and started again at 844ff4b (scan chain end), keeping every stage
before it. The top's layout stages ran on 12 threads.

The group came out byte-identical to runs/23's and runs/24's (netlist, DEF, LEF and the three Liberty views;
the SPEF differs in its date line only) and signed off again::

    SIGNOFF PASS canrx_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's route stage, with the fitted wire figures and the ECO passes' margins, against runs/24's:

==========================================  ==============================  ==============================
Route stage                                 runs/24                         runs/25
==========================================  ==============================  ==============================
First global route, SS / FF                 -268.2 ps / hold -21.6 ps       -170.4 ps / hold -34.9 ps
Slew and long-wire repair                   914 buffers in 808 nets         1,647 buffers in 1,168 nets
Hold repair                                 276 and 91 hold buffers         906 and 285 hold buffers
After repair, SS (the stage's estimate)     +9.0 ps, hold +27.0 ps          +10.1 ps, hold +36.2 ps
Router violations after pass 20             11                              16
==========================================  ==============================  ==============================

and what its first ECO pass then found on the extraction of the routed top:

==========================================  ==============================  ==============================
Functional ECO pass, on the extraction      runs/24                         runs/25
==========================================  ==============================  ==============================
Setup at SS                                 -74.1 ps, TNS -7,249.9 ps       -56.5 ps, TNS -943.5 ps
Hold at FF                                  -16.8 ps                        +1.9 ps
Slew repair (10 % margin)                   457 nets, 573 buffers           205 nets, 260 buffers
Hold repair (12 ps margin)                  413 endpoints, 278 buffers      251 endpoints, 29 buffers
==========================================  ==============================  ==============================

The route stage's estimate now reads the top's clock later than before: top registers 348.3 to 506.1 ps at SS
(skew 157.8 ps), trunk taps 302.6 to 305.0 ps, SRAM clock pins 368.3 to 440.1 ps, where the same stage of
runs/24 read taps at 282.5 to 283.2 ps, since the fitted M6 and M7 capacitance prices the trunk higher. The
extraction's figures come with the finish stage.

The later passes, on the extraction of each pass's routed top:

- Shift pass: setup +983.2 ps at SS, hold +11.3 ps at SS and +5.5 ps at FF; no repair, since the session's
  global route missed pins of 1 net (EST-0026); 0 router violations.
- Last functional pass: setup -39.6 ps at SS (TNS -444.9 ps), sized in 8 rounds to +26.1 ps; 7 hold buffers
  at 28 endpoints; 3 repeaters on nets over the slew limit; 109 nets routed again, 0 router violations, so the
  strips stage did not run.

Router violations left by the detailed routes, runs/24 against runs/25: route stage 11 and 16, functional
pass 418 and 0, shift pass 278 and 0, last pass 407 and 0.

The finish stage's figures on the final extraction (the stage's own, not sign-off's): setup +18.8 ps at SS,
hold +11.3 ps at FF, worst clock slew at TT 58.4 ps (``u_filter_ram_0.head_row[1]``), 37,683 cells (16,153
buffers, 4.5 % SLVT), 53,087.3 um2 in 98,075.2 um2 of core (54.5 %). Clock arrivals at SS (TT, FF):

- trunk taps 261.0 to 271.9 ps, spread 10.9 ps (11.0, 11.3 ps)
- group core_clk pins 289.4 to 300.8 ps (TT 241.3 to 252.8, FF 218.7 to 230.4)
- SRAM clock pins 323.4 to 404.2 ps: banks 323.4 to 336.0 ps, filter RAMs 382.8 to 404.2 ps
- top registers 321.2 to 467.5 ps, mean 369.0 ps, skew 146.3 ps (147.5 ps at TT, 152.8 ps at FF)
- registers facing the groups 328.6 to 410.6 ps

The top registers' latest arrival and skew are worse than runs/22's (404.1 ps, 87.8 ps), while the taps are
earlier (261.0 ps against 259.0 to 261.2 ps) and spread 10.9 ps against 2.2 ps. Where the late registers lie
was not traced in this session.

Sign-off of the top (make signoff, runs/25)
-------------------------------------------

::

    FAIL  electrical   11 of 13 items passed, 568 s
            fail slew/func/FF: 3 pins over; worst eco_repeater_224437/A 0.3288 ns (at most 0.32),
              _32606_/B1 0.3284 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 569 s
    PASS  clocks       13 of 13 items passed, 1010 s
    FAIL  crossings    7 of 8 items passed, 1022 s
            fail synchroniser/u_cfg_bridge.request_level: u_cfg_bridge.core_alive to
              u_cfg_bridge.u_alive_sync.sync_stage1: stage 1 of 2 (u_cfg_bridge.u_alive_sync.sync_stage1) must
              feed one flip-flop of its own clock and nothing else, and feeds scan_out[3], u_cfg_bridge.alive_seen
    PASS  lvs          7 of 7 items passed, 1296 s
    PASS  routing      6 of 6 items passed, 1489 s
    PASS  drc          3 of 3 items passed, 1513 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL canrx (not signed off): 28 passed; failed: crossings, electrical; not applicable: frozen,
      antenna, rebuilt, faults

Figures: setup +18.8 ps at SS, hold +5.5 ps, clock slew at TT 58.4 ps, power 77.612 mW, 27,710 timed
endpoints, cell area 5,382 um2 (sign-off's count), wire 902,680 um.

Crossings: the final netlist has ``output14509 (.A(_04828_), .Y(scan_out[3]))``, where ``_04828_`` is the
first stage's QN, and the first stage's SI takes ``alive_seen``'s QN. The tree stage's fix had run at its
start, and the stage stitches the chains again by clock leaf later (``Scan chain 3 on cfg_clk: 87 flops in
leaf order``), which put the first stage last again. ebe462d sources flow/scan_end.tcl after that stitch; on
runs/25's ``cts.odb`` it moved ``alive_seen`` to the end. No top has been built with it.

Own checks on this top: ``top-scan-shift`` PASS (20 chains, 30,691 flops), ``top-slvt`` PASS (4.46 %),
``flat-timing`` FAIL on one endpoint at -0.0 ps in shift mode at FF (functional setup +20.2 ps, hold +10.9 ps
at FF; shift hold +17.1 ps at SS), ``top-clocks`` FAIL: top registers 467.5 ps and SRAM clock pins 403.4 ps at
SS against 350, top skew 146.3 ps against 80; group flops 416.4 to 428.0 ps, group skew 30.9 ps, port
registers 74.5 to 92.4 ps, can_clk 163.3 to 163.5 ps, all within their limits.
