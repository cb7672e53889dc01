Edge strips, a wider group shift window, and make signoff of c9e9995
=====================================================================

Every top figure rests on the abstract SRAM models and is an estimate. Figures are at SS unless a corner is
named.

Edge strips as a stage (test on runs/22's database)
---------------------------------------------------

Trial F of runs/22 became flow/eco_strips.tcl, which the top's last ECO pass runs in a session of its own
when its detailed route leaves violations (ECO_EDGE_STRIP=0.1 in flow/canrx.mk). The script was run by hand
on runs/22's final database and the last pass's router report, six threads. It read both violations, put a
strip along the whole SRAM edge for each, routed the two nets again and wrote the pass's files::

    Violation Metal Spacing on M3 at (308.6640 98.6400) (308.6820 98.6530): nets {net13503} beside u_filter_ram_2.u_sram
    Violation Metal Spacing on M2 at (343.7440 85.2660) (343.7590 85.2840): nets {net24237} beside u_crossbar.u_bank_4.u_sram
    Strip on M3 along the north edge of u_filter_ram_2.u_sram: 278640 98640 311890 98740
    Strip on M2 along the east edge of u_crossbar.u_bank_4.u_sram: 343744 12960 343844 96960
    [INFO DRT-0199]   Number of violations = 104.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Router violations after the strips in func mode: 0 after the pass numbered 10, with 2 nets routed again beside 2 strips, left in the database

The strips and the pass-by-pass counts are those of trial F. Sign-off was not run on this copy; trial F's
database passed sign-off's routing check (runs/22).

Group shift window
------------------

runs/22's flat timing missed shift-mode hold from can_clk to core_clk registers inside the groups by 14.1 ps at
FF (873 endpoints), and kept 10.3 ps at SS the other way. constraints/canrx_group_shift.sdc now keeps 55 ps
more hold from scan_clk_can to scan_clk_core (65 ps of uncertainty) and 30 ps more the other way, as before.
The group's shift-mode stage before routing then put in 615 hold buffers, against 226 in runs/22::

    placed shift fast: wns 1086.1 ps, tns 0.0 ps, hold -61.9 ps      (runs/22: -36.9 ps)
    [INFO RSZ-0032] Inserted 615 hold buffers.
    repaired shift fast: wns 1086.1 ps, tns 0.0 ps, hold 0.7 ps

The group's cell area rose from 4,440.1 to 4,477.2 um2 and its setup at SS fell from 35.2 to 4.1 ps (below).
The top's flat timing on such a group has not been run: the top was not built (below).

Open nets after the router's pin-access restarts (fae1f78)
----------------------------------------------------------

The first ``make signoff`` of this change, in a clean clone of fae1f78, stopped at the group's views::

    Error: views.tcl, 55 parasitics incomplete: Found 1 unannotated drivers.
    Found 3 partially unannotated drivers.
     _29020_/Y
      _32522_/A
      _32523_/A
      _32542_/A1

The group's functional ECO pass had twice met a pin without access (DRT-1231) and started its detailed route
again with the named flops moved aside and the nets within a micron of them cleared. Legalization moved
neighbours further off, whose nets kept wires that no longer reached their pins: the extraction of net
``_08888_`` lists 9 of its 12 loads. flow/eco_route.tcl (11cbeda) now clears the nets of every cell that
legalization moves too. The group's ECO passes and views were run again with it on the same build, and met
the same two blocked pins::

    Start 1 of the ECO's detailed route found no pin access at: {u_store.ack_stage3_fill\[8\]$_DFFE_PP_}
    Cells moved by legalization beside the blocked pins: 7
    Nets cleared for pin access: 77
    Start 2 of the ECO's detailed route found no pin access at: {u_filter.compare_buffer\[17\]$_SDFF_PP0_}
    Cells moved by legalization beside the blocked pins: 14
    Nets cleared for pin access: 154
    Router violations after the repair in func mode: 0
    views of canrx_group at SS
    views of canrx_group at TT
    views of canrx_group at FF

make signoff of 11cbeda and c9e9995
-----------------------------------

``make signoff`` began in a clean clone of 11cbeda with an empty build folder, eight threads for the top and
four for the group. The group's sign-off failed on the record check alone::

    FAIL  record       21 of 22 items passed, 0 s
            fail setup_slack_ns: 0.004067, recorded as 0.035221 (within 0.0222)
    SIGNOFF FAIL canrx_group (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A ``--record`` run of the group on that layout (``SIGNOFF PASS canrx_group: 27 passed``) wrote its figures to
runs/signoff.csv (c9e9995). ``make signoff`` was stopped 70 minutes in, during the top's route stage, and
started again in the same clone and folder at c9e9995, which changes only runs/signoff.csv. make kept every
stage of the group and the top's stages up to the shift-mode stage, whose inputs are the same, and ran the
top's route stage again. The group then signed off::

    SIGNOFF PASS canrx_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Group figures (sign-off and the finish stage): setup +4.1 ps at SS, hold +10.9 ps at FF (both modes), cell
area 4,477.2 um2 (62.7 %), wire 180,446 um, power 2.785 mW, IR drop 0.149 %. The group's own checks passed:
scan flush of its 4 chains, SLVT 4.98 %, clocks (core_clk 149.4 ps and can_clk 145.0 ps at SS, skew 30.8 and
32.6 ps, clock slew 52.2 ps at TT) and idle power 2.78 % (0.1268 of 4.5685 mW at TT). ``make group-handoff``
built its views.

The top's route stage left 11 violations after the pass numbered 20, and its passes on the extraction read::

    routed func slow: wns -53.8 ps, tns -5218.6 ps, hold 20.4 ps
    routed func fast: wns 215.6 ps, tns 0.0 ps, hold -6.9 ps
    Router violations after the repair in func mode: 80 after the pass numbered 10, left in the database
    Router violations after the repair in shift mode: 11 after the pass numbered 10, left in the database
    routed setup slow: wns -55.1 ps, tns -1494.1 ps, hold 24.9 ps

In the last pass the session's global route missed pins of 7 nets (EST-0026), which the pass holds. After 80
iterations of the sizing repair, a pin swap tried to connect a pin to one of them::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net11706

The top was not built, so its sign-off, its own checks and its hand-off did not run, and ``make signoff``
failed. flow/canrx/eco_setup.tcl (c7f2399) runs the same pass with pin swaps left out of its setup repair
while a net is held. Against runs/22, this top started its ECO passes 14 ps worse at SS (-53.8 against -39.4
ps) with 1,876 nets routed again in the functional pass (1,254), and the group's views differ by the hold
buffers above.

make signoff continued at c7f2399
---------------------------------

``make signoff`` was started again in the same clone and folder at c7f2399, whose only change to the flow is
the top's last ECO pass (flow/canrx/eco_setup.tcl and the Makefile's script name for that stage). make kept
every stage up to the top's shift pass and ran the last pass again. With pin swaps left out while the 7 nets
were held, sizing ran its 8 rounds::

    Setup repair without pin swaps, since net _05455_ is held
    sizing round 1 slow: wns -23.6 ps, tns -236.4 ps, hold 24.9 ps
    sizing round 2 slow: wns 11.0 ps, tns 0.0 ps, hold 24.9 ps
    ...
    sizing round 8 slow: wns 24.7 ps, tns 0.0 ps, hold 24.9 ps
    sizing round 8 fast: wns 232.3 ps, tns 0.0 ps, hold 2.7 ps
    [INFO RSZ-0032] Inserted 27 hold buffers.
    Nets of the previous route's violations routed again: 9
    Router violations after the repair in func mode: 18 after the pass numbered 10, left in the database

Of the 18 violations, 14 lie in one spot of the channel under group 1, at x = 216.0 to 217.9 um and y = 99.7
to 102.4 um (shorts and end-of-line spacing on M2, two on M4), and 2 at SRAM edges (M3 at filter RAM 2, M2 at
bank 4). The strips stage then stopped on its first read of the report::

    Error: eco_strips.tcl, 70 violation Short on M2 names the net bank_wdata[227], which the database lacks

It read each violation's sources as a Tcl list, which drops the backslashes that the database keeps in
``bank_wdata\[227\]``. The top was not built, and ``make signoff`` failed again with the group's SIGNOFF PASS
unchanged. 0292c31 splits the sources at white space.

Trial G: the mended strips stage on the pass of c7f2399
-------------------------------------------------------

flow/eco_strips.tcl of 0292c31 was run by hand, eight threads, on the routed database that the last pass of
c7f2399 wrote before its strips stage (a scratch folder beside the build). It read all 18 violations, put
strips along the north edge of filter RAM 2 (M3) and the west edge of bank 4 (M2), and routed 14 nets again::

    Violation Short on M2 at (217.7410 99.8100) (217.7870 99.8280): nets {_00347_ {bank_wdata\[227\]}}
    Strip on M3 along the north edge of u_filter_ram_2.u_sram: 278640 98640 311890 98740
    Strip on M2 along the west edge of u_crossbar.u_bank_4.u_sram: 326924 12960 327024 96960
    [INFO DRT-0199]   Number of violations = 152.
    ...
    [INFO DRT-0199]   Number of violations = 19.
    Router violations after the strips in func mode: 19 after the pass numbered 10, with 14 nets routed again beside 2 strips, left in the database

The pass took 38 minutes. Of the 19 violations in its report, 14 lie on M3 and M4 at y = 98.64 to 98.73 um
along the strip at filter RAM 2 (x = 290 to 306 um), between the strip and wires that were not routed again,
and 5 on M3 and M4 in the channel spot under group 1 (x = 217.3 to 217.5 um). The report is written with the
strips in place; whether the markers along the strip stay once it is removed was left to sign-off's routing
check on the written database. It read 7 markers, none of them along the M3 strip::

    FAIL  routing      4 of 8 items passed, 338 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net15393 at 217.433 100.980 um
            fail rules/Metal_Spacing/M4: 4 in .../routing/violations.txt: VDD and net11767 at 217.572 101.271 um, VSS and net13306 at 217.380 100.458 um, inst:u_filter_ram_2.u_sram and net11870 at 306.463 98.664 um and 1 more
            fail rules/Short/M4: 2 in .../routing/violations.txt: VDD and net12233 at 217.572 101.781 um, VDD and net15442 at 217.572 99.621 um
            fail shorts: 2 shorts: VDD to net15442 on M4 at 217.572 99.621 um, VDD to net12233 on M4 at 217.572 101.781 um

Six of them lie against the top's VDD and VSS wiring at x = 217.38 to 217.57 um in the channel under group 1,
the spot where the routes left violations in every pass of this run, so its cause is the supply wiring there
rather than an SRAM edge; one lies at filter RAM 2's north edge on M4. Unlike trial F, a strip along a whole edge here meets wires of other
nets along that edge, and the spot under group 1 is not at a macro edge at all, so the stage does not clear
this layout's violations.
