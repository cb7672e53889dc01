Slew on one 81-load net, and make signoff of 7a046d2
===================================================

Every top figure rests on the abstract SRAM models and is an estimate. Figures are at SS unless a corner is
named.

Why runs/21 kept 37 pins over the slew limit
---------------------------------------------

All 37 pins at SS (44 at FF) lie on one net, net24093, read on runs/21's final layout and its SPEF::

    _30468_/B net net24093 driver wire24098/Y BUFx24_ASAP7_75t_R at 217026 99900 loads 81
      bbox x 217.026 .. 238.626 y 98.01 .. 102.87
     Pin capacitance: 33.776-62.042
     Wire capacitance: 16.098-16.099

The functional ECO pass's electrical repair put the BUFx24 at the west end of its 81 loads, the enable of a
crossbar input's tail data. Its output slew is 30 ps, but the net's wire is 7.5 kohm in all on M2 and M3, and
the loads at the east end, 20 um away, see up to 0.38 ns. The last pass puts a repeater only on nets whose
pins over the limit lie more than ECO_REPEATER_REACH (60 um) from their driver; these lie 17 um from it, so
it passed them by. The same net carries the top's worst setup path, whose NOR2 stage took 137 ps behind the
slow edge.

Trial D: a reach of 10 um
-------------------------

The last ECO pass of 1d6d34e with ECO_REPEATER_REACH=10 was run on a copy of runs/21's build (its shift pass's
database and extraction), eight threads, and then the finish stage. The pass sized in 8 rounds as in runs/21
and then put in four repeaters, where runs/21 put two::

    sizing round 8 slow: wns 4.5 ps, tns 0.0 ps, hold 25.3 ps
    Repeater at (301.6, 46.3) um on net24177: 4 loads 161 um from their driver
    Repeater at (226.5, 100.4) um on net24093: 34 loads 17 um from their driver
    Repeater at (322.1, 65.0) um on net23067: 3 loads 115 um from their driver
    Repeater at (223.3, 48.2) um on _03101_: 3 loads 30 um from their driver
    Router violations after the repair in func mode: 0 after at most 10 passes, left in the database
    final slow: wns 24.6 ps, tns 0.0 ps, hold 25.8 ps
    final fast: wns 252.9 ps, tns 0.0 ps, hold 11.9 ps

The flow's extraction of runs/21's final layout had read the same figures as sign-off there (-3.2 ps, and
the same 47 pins over the limit at SS or FF). Sign-off's slack and electrical checks on trial D's layout
(``--only slack,electrical``) passed every item; they failed only on the two pending rows with nothing left
under them::

    pass setup/func/SS 0.024578 ns (at least 0), u_crossbar.group_input[2].urgent_q$_SDFF_PP0_/QN to
        u_crossbar.group_input[3].tail_data[87]$_DFFE_PP_/D
    pass hold/shift/FF 0.003404 ns (at least 0), u_cfg_bridge.response_data[9]$_DFFE_PP_/QN to
        reg_rdata[9]$_SDFFE_PN0P_/D
    pass slew/func/SS 0 pins over; worst _35868_/C1 0.3064 ns (at most 0.32)
    pass slew/func/FF 0 pins over; worst _35868_/C1 0.3016 ns (at most 0.32)

The reach went to 10 um at 7a046d2, and the two rows left signoff/pending at 1fa9812.

The whole sign-off of trial D's layout, with ``--record``, at 1fa9812 (the group's sign-off of runs/21 in the
build folder for the levels check)::

    PASS  slack        36 of 36 items passed, 946 s
    PASS  electrical   13 of 13 items passed, 946 s
    PASS  routing      6 of 6 items passed, 1611 s
    PASS  drc          3 of 3 items passed, 1700 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=5451.5 wire_length_um=9.0937e+05 power_mw=77.406 period_ns=1.111
        setup_slack_ns=0.024578 hold_slack_ns=0.003404 timed_endpoints=27708 ...
    SIGNOFF PASS canrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is a trial: its stages up to the shift pass come from runs/21's build, which was restarted at 8aa20d0
and kept the stages before the top's route, so it is no build from an empty folder. Its figures are the top's
row of runs/signoff.csv, against which the next ``make signoff`` is compared.

The project's flat timing of trial D's layout (``make flat-timing``) passes functional setup now, and still
fails shift-mode hold at FF as in runs/21::

    flat canrx func SS setup: worst slack 23.1 ps, tns 0.0 ps, 0 failing endpoints PASS
    flat canrx shift SS hold: worst slack 12.3 ps, tns 0.0 ps, 0 failing endpoints PASS
    flat canrx shift FF hold: worst slack -16.2 ps, tns -8012.2 ps, 951 failing endpoints FAIL

The worst shift-mode hold at SS (12.3 ps) lies on the opposite crossing, from core_clk's read pointer into
can_clk's synchronizer. By reasoning, not by a run: a delay buffer in front of a can mux moves the can_clk pin
later at both corners, and by more at SS than at FF, since the wires keep one RC at every corner and only cell
delays scale. A later can_clk pin helps the failing crossing at FF and costs the other one at SS, so no count of
buffers seems to mend -16.2 ps at FF while keeping the 12.3 ps at SS: the shift stage found the chain and the
trunk, whose delay is half wire, about 40 ps apart from SS to FF (flow/canrx/shift_hold.tcl), more than the
group's 30 ps window. The cure lies in the group's shift-mode window or in a scan clock path at the can mux
that scales as the trunk does; neither is built or tried.

make signoff of 7a046d2
-----------------------

``make signoff`` was started in a clean clone of 1d6d34e with an empty build folder at 07:43 on the machine's
clock. Once trial D had shown its result, that run was stopped at 08:31, while the top's supply grid was being
built, and the clone was fast-forwarded to 7a046d2, whose only change to the flow is the reach in
flow/canrx.mk, read only by the top's last ECO pass. ``make signoff`` was then started again in the same
clone. make kept the group's stages and the top's synthesis and floorplan, whose inputs are the same byte for
byte, and ran the rest. The run is therefore no build from an empty folder at 7a046d2, though every stage it
kept has the same inputs there. The clone was fast-forwarded twice more while the top was being built, to
1fa9812 and a6b99da, which change signoff/pending, runs/signoff.csv and this record and no input of any
stage; the top's sign-off read the pending list of 1fa9812 and the recorded figures of trial D.

The group signed off with the figures of runs/18 and runs/21::

    SIGNOFF PASS canrx_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's placement and tree repeated runs/21: the route stage gave the same global-route figures
(``rerouted slow: wns -189.6 ps``, ``repaired slow: wns 10.6 ps``). Its detailed route again ended with no
violation. The functional ECO pass left 2 router violations, the shift pass had 2 nets without a whole global
route and only routed again, and the last pass sized in 6 rounds, reached its 30 ps margin, put in two
repeaters, one of them on the enable net of trial D, and routed the 2 violations' nets again, which left 2 at
new places::

    routed func slow: wns -39.4 ps, tns -2187.1 ps, hold 20.0 ps
    sizing round 6 slow: wns 30.0 ps, tns 0.0 ps, hold 23.7 ps
    Repeater at (226.2, 100.4) um on net24093: 40 loads 17 um from their driver
    Router violations after the repair in func mode: 2 after at most 10 passes, left in the database
    final slow: wns 16.1 ps, tns 0.0 ps, hold 23.8 ps
    final fast: wns 252.2 ps, tns 0.0 ps, hold 11.5 ps

The top's sign-off failed only its routing check, on those two markers::

    FAIL  routing      5 of 7 items passed, 1630 s
        fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_crossbar.u_bank_4.u_sram and
            net24237 at 343.752 85.275 um
        fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: inst:u_filter_ram_2.u_sram and
            net13503 at 308.673 98.647 um
    PASS  record       22 of 22 items passed, 0 s
    figures: ... cell_area_um2=5452.1 wire_length_um=9.0885e+05 power_mw=77.405 period_ns=1.111
        setup_slack_ns=0.016125 hold_slack_ns=0.003404 timed_endpoints=27708 ...
    SIGNOFF FAIL canrx (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt,
        faults

Setup (+16.1 ps), hold (+3.4 ps, shift mode at FF), slew and capacitance at every corner, drc and lvs on the
GDS, gate-level simulation, IR drop and sign-off's clock checks all pass. Each marker lies between a signal
wire and an SRAM's obstruction, 18 nm wide, at the SRAM's edge: net24237, a BUFx16f's net from x = 248 um to
loads at 346 to 360 um, runs along the east edge of bank 4 (x = 343.744 um) on M2, and net13503 along the
north edge of filter RAM 2 (y = 98.640 um) on M3. The drc check, which reads the GDS where the SRAMs have no
layout, does not see them. Starting the last pass's detailed route again from its legalized database with 20
passes in place of 10 left 1 of the 2.

The project's own checks in the same run::

    clock core_clk.insertion.top SS: 404.1 ps (limit 350) FAIL
    clock core_clk.insertion.srams SS: 393.0 ps (limit 350) FAIL
    clock core_clk.skew.top SS: 87.8 ps (limit 80) FAIL
    clock core_clk.skew.top FF: 82.6 ps (limit 80) FAIL
    clock slew.func TT: 109.1 ps (limit 60) FAIL
    clock core_clk.tap_spread SS: 2.2 ps (limit 40) PASS
    flat canrx func SS setup: worst slack 16.1 ps, tns 0.0 ps, 0 failing endpoints PASS
    flat canrx shift SS hold: worst slack 10.3 ps, tns 0.0 ps, 0 failing endpoints PASS
    flat canrx shift FF hold: worst slack -14.1 ps, tns -6136.0 ps, 873 failing endpoints FAIL
    idle_power canrx: idle 3.7959 mW is 12.77% of full load 29.7315 mW (at most 15%): PASS

The scan flush of both levels, the four-state simulation, the SLVT counts, the group's clocks and idle power
and the self-tests passed, and ``make handoff`` built the views of both levels, its hand-off constraints
matching the flow's figures. ``make signoff`` ended with a non-zero status and printed the verdicts last::

    make signoff: failed steps:
      sh -c signoff run signoff/canrx.toml ...
      make ... top-clocks
      make ... flat-timing
      top verdict: SIGNOFF FAIL canrx (not signed off): 29 passed; failed: routing; ...
    SIGNOFF PASS canrx_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL canrx (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt,
        faults

Release runs
------------

After ``make signoff``, both levels were judged again with the release bars, on the same build folder, at
a6b99da (the same flow as 7a046d2; the pending list of 1fa9812). The group's release run passed; the top's
failed on the same two markers, with every other check as in ``make signoff``::

    signoff run signoff/canrx_group.toml --release
    SIGNOFF PASS canrx_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/canrx.toml --release
    FAIL  routing      5 of 7 items passed, 1822 s
        fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_crossbar.u_bank_4.u_sram and
            net24237 at 343.752 85.275 um
        fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: inst:u_filter_ram_2.u_sram and
            net13503 at 308.673 98.647 um
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL canrx (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt,
        faults

Release 1.0 is therefore not made: the top fails its release bars. The figures of this section and the one
above are those that the README gives.

A third run of the top's sign-off on the same build, with ``--record`` in a clone at a6b99da, wrote the
figures of this layout to runs/signoff.csv (setup 0.016125 ns, cell area 5,452.07 um2, wire length 908,848
um, power 77.4053 mW) in place of trial D's, and failed only on routing as above::

    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL canrx (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt,
        faults, record

Trial E: the two nets routed again beside short obstructions
-------------------------------------------------------------

On a copy of the final database of ``make signoff``, the two nets lost their wires and were routed again, by
hand (runs/22_reroute_trial.tcl), with a 4 um long and 0.1 um wide routing obstruction on the marker's layer outside the SRAM's edge
at each marker, removed again after the route. The router's 10 passes left 1 marker: the one at filter RAM 2
was gone, and net24237 ran along bank 4's edge again just past the end of its obstruction::

    violation type: Metal Spacing
        srcs: inst:u_crossbar.u_bank_4.u_sram net:net24237
        bbox = (343.7440, 87.6600) - (343.7590, 87.6780) on Layer M2

Trial F: the same with obstructions along the whole edge
---------------------------------------------------------

The same script with each obstruction 0.1 um wide along the whole SRAM edge nearest its marker (filter RAM
2's north edge on M3, 33.3 um; bank 4's east edge on M2, 84.0 um) left no router violation after 10 passes,
and sign-off's routing check of that database (``--only routing``, with the other files of the ``make
signoff`` build) passed all 6 of its items; it failed only on the pending row canrx:routing, which that
check then has nothing under::

    FAIL  routing      6 of 7 items passed, 275 s
        fail pending/*: nothing fails under the pending row canrx:routing: remove the row
    figures: wire_length_um=9.0888e+05

Timing, slew and the other checks were not run on that database. Both trials were run by hand on scratch
copies and are not in the flow: the step, obstructions along the whole SRAM edge beside each of the last
pass's violations while their nets are routed again, still has to become a scripted stage and go through
``make signoff``.
