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
