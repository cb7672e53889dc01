Make signoff of 5317982, and its restart at 8aa20d0
===================================================

This record covers the ``make signoff`` meant for release 1.0: a clean clone of 5317982 with an empty build
folder, started at 01:27 on the machine's clock. Every top figure rests on the abstract SRAM models and is an
estimate. Figures are at SS unless a corner is named.

The group
---------

The group's stages and sign-off repeat runs/18 figure for figure, and the record check passes against the
figures recorded there::

    SIGNOFF PASS canrx_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.035221 hold_slack_ns=0.011369 ... power_mw=2.7838 ...

The group's own checks passed in the same run: scan flush of its 4 chains (6,470 flops), the four-state
simulation, SLVT share (5.07 %), clocks (core_clk 151.6 ps at SS against the 160 ps share, skew 33.7 ps, slew
51.5 ps at TT) and idle power, and ``make group-handoff`` built its views.

The top
-------

The top's stages up to the route stage ran as in runs/19, and the route stage gave the same global-route
figures (``rerouted slow: wns -189.6 ps``, ``repaired slow: wns 10.6 ps``). Its detailed route had reached
8,483 violations after its second pass (8,471 in runs/19) when the kernel stopped it::

    elapsed time = 00:03:18, memory = 13369.34 (MB).
    Killed
    Out of memory: Killed process 30865 (openroad.bin) total-vm:15492828kB, anon-rss:14746296kB

The trials of runs/20 and the sign-off run of trial B were running beside it and had used up the machine's
47 GB. ``make signoff`` went on as it should after a failed top layout: it listed the top's own checks and its
hand-off as not run, ran the group's, and ended with a non-zero status::

    == top-scan-shift: not run, since the top's layout failed
    SIGNOFF PASS canrx_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL canrx (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, ...

The top of this run was therefore never judged. Its layout would have been that of trial A in runs/20, whose
sign-off is given there.

The restart at 8aa20d0
----------------------

``make signoff`` was started again in the same clone after a fast-forward to 8aa20d0, which adds the sizing
rounds, the repeaters and the rerouting of the last ECO pass (runs/20, trials B and C) and removes the pending
rows canrx:slack, canrx:drc and canrx:lvs. The files that the group's stages and the top's stages up to global
routing read are the same byte for byte at both commits, so make kept them and started the top again at its
route stage. The run is not a build from an empty folder at 8aa20d0.

The route stage gave the same global-route figures again. Its detailed route ended with no violation, where
run 19's had left one, and the extraction read setup lower than in run 19::

    Router violations: 0 after at most 20 passes, left in the routed database
    routed func slow: wns -39.9 ps, tns -1519.3 ps, hold 20.0 ps
    routed func fast: wns 234.8 ps, tns 0.0 ps, hold -7.1 ps

The functional ECO pass routed 1,247 nets again and left 3 router violations. The shift pass found 2 nets
without a whole global route, so it only routed again, and left 1. The last pass sized in all 8 rounds, put in
two repeaters and routed the violation's net again::

    routed setup slow: wns -44.8 ps, tns -819.0 ps, hold 25.3 ps
    sizing round 1 slow: wns -6.5 ps ... round 3: 2.1 ps ... round 8: 4.5 ps
    Repeater at (301.6, 46.3) um on net24177: 4 loads 161 um from their driver
    Repeater at (322.1, 65.0) um on net23067: 3 loads 115 um from their driver
    Router violations after the repair in func mode: 0 after at most 10 passes, left in the database
    final slow: wns -3.2 ps, tns -3.2 ps, hold 25.5 ps
    final fast: wns 251.2 ps, tns 0.0 ps, hold 11.9 ps

The sizing rounds levelled off near +4 ps on the extraction, well short of the 30 ps margin, and the route of
the moved cells took 8 ps of that. The top's sign-off::

    SIGNOFF FAIL canrx (not signed off): 26 passed; failed: routing, slack, record; open: electrical
    fail setup/func/SS: -0.003175 ns (at least 0), u_crossbar.group_input[2].urgent_q$_SDFF_PP0_/QN to
        u_crossbar.group_input[1].tail_data[113]$_DFFE_PP_/D; 1 of 13623 endpoints miss
    fail pending/*: nothing fails under the pending row canrx:routing: remove the row
    fail setup_slack_ns: -0.003175, recorded as -0.027639 (within 0.0222)
    fail slew/func/SS: 37 pins over; worst _30468_/B 0.3456 ns (at most 0.32)
    fail slew/func/FF: 44 pins over; worst _30468_/B 0.3796 ns (at most 0.32)

=====================================  ==================  ==================
Top, sign-off                          run 19              runs/21 (8aa20d0)
=====================================  ==================  ==================
Setup at SS                            -27.6 ps, 26 ends   -3.2 ps, 1 end
Hold, shift mode at FF                 +3.4 ps             +3.4 ps
Router violations                      15 (6 shorts)       0
drc, lvs                               fail                pass
Pins over the slew limit, SS/TT/FF     4 / 4 / 28          37 / 36 / 44
Worst slew at SS                       0.387 ns            0.346 ns
Power                                  77.40 mW            77.41 mW
=====================================  ==================  ==================

The worst slew pins (``_30468_/B``, ``_30433_/A2``) are loads of the 87-load enable net of a crossbar input
that runs/20 traced, up to 26 ps over at SS; the others were not read one by one. The routing failure is the pending row canrx:routing, which had nothing
left under it, and the record failure is the setup figure, which moved 24.5 ps against the 22.2 ps that the
record allows. Both rows are brought up to date at the commit of this record: canrx:routing is removed and
canrx:slack is back with the figure above. drc, lvs, gate-level simulation of both netlists (24 of 24), IR
drop, power and sign-off's clock checks pass.

The project's own checks of the top in the same run:

=====================  ======  =================================================================
Check                  Result  Figures
=====================  ======  =================================================================
top-clocks             fail    top flops 405.0 ps and SRAM pins 394.2 ps at SS (350), skew 86.7 ps
                               at SS and 83.8 ps at FF (80), clock slew 110.0 ps at TT (60)
flat-timing            fail    setup -4.7 ps at SS (4 endpoints), shift hold -16.2 ps at FF
                               (951 endpoints inside the groups)
top-scan-shift         pass
top-slvt               pass    1,529 of 37,923 cells SLVT (4.03 %)
top-idle-power         pass    3.80 of 29.73 mW at TT (12.77 %)
=====================  ======  =================================================================

The group's own checks passed again, and ``make handoff`` wrote the views of both levels (GDS, LEF, Liberty at
three corners, netlist, SPEF and both modes' constraints) from this layout. ``make signoff`` ended with a
non-zero status and printed the two verdicts last::

    make signoff: failed steps:
      sh -c signoff run signoff/canrx.toml ...
      make ... top-clocks
      make ... flat-timing
    SIGNOFF PASS canrx_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL canrx (not signed off): 26 passed; failed: routing, slack, record; open: electrical; ...

Release 1.0 is not made: this run is not a build from an empty folder at
one commit, and the top is not signed off.
