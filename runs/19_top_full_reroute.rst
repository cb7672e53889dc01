Top: a full global route after the repairs (f359d73)
=====================================================

The top of 53e41b3 (runs/18) stopped at the gate ahead of detailed routing because the incremental global
route after its repairs had detoured clock nets. The route stage now routes the repaired design again in
full and repairs once more before the gate. This record covers the route stage of f359d73 and what followed
it, run in a clone of f359d73 whose build folder took every earlier stage of the top, and the whole group,
from the clean build of 53e41b3. Those stages' inputs are the same byte for byte, so only the route stage and
the stages after it ran. Every top figure rests on the abstract SRAM models and is an estimate. Figures are at
SS unless a corner is named.

Global route
------------

The first route and the repairs are those of runs/18, and so are their figures up to the repair of timing.
The stage then routes the design in full, reports it, repairs setup and hold once more and routes only
that repair incrementally::

    global_route slow: wns -291.6 ps, tns -40720.4 ps, hold -74.1 ps
    global_route fast: wns 151.3 ps, tns 0.0 ps, hold -83.6 ps
    rerouted slow: wns -189.6 ps, tns -5116.6 ps, hold -29.7 ps
    rerouted fast: wns 180.2 ps, tns 0.0 ps, hold -37.6 ps
    rerouted top registers core_clk slow: 4724 registers, arrival 341.6 to 425.8 ps, mean 380.5 ps, skew 84.2 ps
    repaired slow: wns 10.6 ps, tns 0.0 ps, hold 20.4 ps
    repaired fast: wns 247.2 ps, tns 0.0 ps, hold 8.1 ps

The last repair resized 66 cells and put in 7 buffers and 71 hold buffers, and the clock stayed where the
full route had put it:

==========================================  ==========================  ==========================  ==========================
Figure on global routing, SS                run 17 (e182e55)            run 18 (53e41b3)            run 19 (f359d73)
==========================================  ==========================  ==========================  ==========================
Setup / hold at FF after the repair         +5.6 / +3.1 ps              +11.2 / -51.7 ps            +10.6 / +8.1 ps
Trunk taps                                  280.9 to 283.1 ps           not kept                    280.0 to 282.1 ps
Group core_clk pins                         309.0 to 310.8 ps           324.8 to 332.4 ps           309.7 to 311.9 ps
SRAM clock pins                             346.0 to 420.8 ps           360.5 to 432.9 ps           345.6 to 412.6 ps
Top registers                               337.6 to 438.7 ps           341.6 to 515.4 ps           341.6 to 425.8 ps
Skew of the top's registers                 101.1 ps                    173.8 ps                    84.2 ps
Repeaters and slew repair                   973 buffers in 853 nets     1,879 buffers in 1,503 nets 1,879 buffers in 1,503 nets
==========================================  ==========================  ==========================  ==========================

At FF the taps lie at 214.7 to 216.8 ps and the top registers at 223.8 to 308.0 ps. The top registers still
miss the 350 ps limit by 76 ps, and their skew the 80 ps limit by 4 ps.

In runs/18 the stage had printed only the last 20 lines of its log when it stopped, and the log was written
over when the own checks restarted the stage, so the taps of that route were not kept.

Detailed routing
----------------

The 21 passes took 47 minutes, against 1 h 44 min in run 17, and fell much faster::

    28369. 8471. 8041. 1728. 791. 461. 290. 187. 144. 82. 73. 28. 26. 26. 3. 3. 1. 1. 1. 1. 1.
    Router violations: 1 after at most 20 passes, left in the routed database

The one left is an M2 spacing violation. Run 17's route had 30,858 violations after the first pass and
11,261 after the second, and ended with 20. The extraction of the route read::

    routed func slow: wns -32.5 ps, tns -1382.7 ps, hold 20.1 ps
    routed func fast: wns 235.0 ps, tns 0.0 ps, hold -6.8 ps

against -66.8 ps, -14,865 ps and -9.1 ps in run 17.

ECO passes
----------

The functional pass is the first top ECO with the global route's estimate under the extraction (runs/17).
It found 212 slew violations and put in 266 buffers, resized 62 cells for setup (worst slack after the repair
+10.1 ps) and put in 341 hold buffers (+12.0 ps), with no EST-0104::

    Cells legalized in func mode: 696 new or resized
    Repair after routing in func mode: 1376 nets routed again
    Router violations after the repair in func mode: 15 after at most 10 passes, left in the database

The shift pass read shift-mode hold at +3.4 ps at FF on the functional pass's extraction, under its 12 ps
margin, and its repair then stopped::

    routed shift slow: wns 965.9 ps, tns 0.0 ps, hold 19.4 ps
    routed shift fast: wns 1031.7 ps, tns 0.0 ps, hold 3.4 ps
    [WARNING EST-0026] Missing route to pin u_crossbar.group_input\[2\].head_data_q\[87\]$_DFFE_PP_/SI in net _02772_.
    ...
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place11283/Y' and net 'net11283' at grid
    (346275, 49305): found route to 68 pins, expected 69

The global route that the incremental session takes from the routed wires missed a pin of four nets
(EST-0026) and of a fifth that repair_design then stopped on. The functional pass, on the wires of the route
stage, had no such net. Two fixes were tried by hand on the same database. Rerouting the four named nets
globally and starting the incremental route again made the route miss pins of many more nets, and the
repair stopped on another. Catching the stop and writing the database failed legalization, since
repair_design had already put in part of its buffers (``DPL-0033``, nine overlaps). The pass now checks the
estimate's warnings before it changes anything, and where a net has no whole global route it changes
nothing and writes the database as the previous pass left it (f466f37). The functional pass of this run
came from the script of f359d73 and the shift pass from that of f466f37, run by hand with the command that
make gives, since make would have run the functional pass again for the changed script. The stages after it
(GDS, finish, views), sign-off and the own checks were run by hand in the same way.

Final layout
------------

The finish stage's figures on the final extraction:

=====================================  ==========================  ==========================
Figure                                 Clean build of 9ca7087      Run 19
                                       (runs/14)
=====================================  ==========================  ==========================
Setup at SS / TT / FF                  -102.8 / +146.0 / +202.0    -27.6 / +158.8 / +235.2
Hold at SS / TT / FF                   +28.9 / +19.0 / +12.0       +23.4 / +18.5 / +11.0
Trunk taps, SS                         274.5 to 295.7 (21.2)       259.0 to 261.4 (2.4)
Trunk taps, TT / FF spread             19.1 / 18.3                 2.3 / 2.4
Group core_clk pins, SS                298.7 to 320.1              288.2 to 290.8
SRAM clock pins, SS                    336.7 to 442.2              322.1 to 393.7
Top registers, SS                      298.7 to 489.3 (190.6)      316.4 to 403.8 (87.4)
Top registers, TT / FF skew            152.0 / 147.7               77.8 / 79.9
Registers facing a group, SS           not reported                326.1 to 392.2
Worst register clock pin slew, TT      52.3                        44.3
Cells, buffers, SLVT                   38,488, 16,955, 4.6 %       37,930, 16,401, 3.8 %
=====================================  ==========================  ==========================

Every regional gate and each of the 27 copies meets setup at its own clock arrival. The least margins
are 29.4 ps at SS and 477.5 ps at FF on the enable of pair gate 0, and the least hold margins 199.7 ps at SS
and 82.6 ps at FF on group gate 1 (finish.log, ``final gate enable``).

Sign-off and the own checks
---------------------------

``signoff run signoff/canrx.toml --record`` on this layout, at f466f37::

    FAIL  lvs          6 of 7 items passed
            fail shorts: 5 shorts: VDD to net11200, VSS to net13307, _10350_ to net24308, _14220_ to csr_wdata[11], ...
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 4 pins over; worst _35469_/A1 0.3866 ns (at most 0.32), _35967_/C1 0.3864 ns ...
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.027639 ns (at least 0), u_crossbar.group_input[2].urgent_q$_SDFF_PP0_/QN to
            u_crossbar.group_input[1].tail_data[1]$_DFFE_PP_/D; 26 of 13623 endpoints miss, by 0.3883 ns in all
    FAIL  clocks       13 of 14 items passed
            fail pending/*: nothing fails under the pending row canrx:clocks: remove the row
    FAIL  drc          3 of 5 items passed
            fail rule/M4.AUX.3: 4 of 'M4 may not bend' at (217.52, 101.26) in canrx, ...
    FAIL  routing      4 of 11 items passed
            fail shorts: 6 shorts: _14178_ to bank_wdata[143] on M2 at 217.107 102.249 um, ...
    SIGNOFF FAIL canrx (not signed off): 23 passed; failed: routing, drc, lvs, clocks; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's clock items all pass, the port registers' spread among them, so the row canrx:clocks is removed.
Hold passes at every corner in both modes. The routing, drc and lvs failures are the 15 router violations
at one spot of the channel, about 2 um across, which now have pending rows of their own. The 20 recorded
figures are in runs/signoff.csv. Sign-off's report gives a static IR drop of 1.00 % of the supply on VDD
(7.03 mV, at clock_pad_free_9_1) and 0.69 % on VSS, against the top's 2.0 % share, an estimate since the
SRAMs' power rests on the abstract models.

The project's own checks:

==================  ======  ===================================================================================
Check               Result  Figures
==================  ======  ===================================================================================
top-clocks          FAIL    top flops 403.8 ps at SS and SRAM pins 392.9 ps (limit 350), skew 87.4 ps at SS
                            (80), clock slew 109.1 ps at TT at clock_trunk_half_1/A (60); taps 2.4 ps, group
                            flops 416.6 to 419.3 ps, port registers 78.0 to 84.3 ps apart, can_clk 162.9 to
                            163.4 ps pass
flat-timing         FAIL    setup -29.1 ps at SS (26 endpoints), shift-mode hold -14.2 ps at FF (877
                            endpoints inside the groups); functional hold +23.4 / +11.0 ps, shift-mode hold at
                            SS +10.5 ps
top-slvt            PASS    3.79 % of 37,914 cells
top-scan-shift      PASS    20 chains, 30,691 flops, through the four groups
top-idle-power      PASS    3.793 of 29.723 mW at TT, 12.76 % of full load (standard cells; the macros take
                            1.547 mW idle and 21.849 mW at full load beside them)
==================  ======  ===================================================================================

The clock slew miss lies on the trunk itself: the center node drives each half node over 116 um with no
repeater (doc/plan.rst, section Core clock trunk), and the 109 ps at TT is at the half node's input. The
flat shift-mode misses are the crossings from can_clk to core_clk registers inside the groups. In shift mode
both group pins take scan_clk, and the top's balance leaves them further apart than the 30 ps window that
the group keeps, by up to 14 ps at FF.

The picture runs/canrx_clock.png is ``make top-clock-picture`` of this layout. It shows the macros, the
groups and the clock nets; at its scale the standard cells show only as the area the clock nets reach.

The pass without a repair still routes
--------------------------------------

Since the shift pass of f466f37 does no detailed route where it repairs nothing, the 15 violations that the
functional pass left stayed in the layout. Since e45763a the pass without a repair changes no cell
but still runs the ECO's detailed route. It was run on a copy of this layout's functional-pass database, in a
scratch folder, with the shift pass's settings::

    No repair after routing in shift mode: 4 nets without a whole global route (EST-0026)
    Repair after routing in shift mode: 0 nets routed again
    15. 15. 15. 15. 7. 7. 3. 3. 1. 1. 1.
    Router violations after the repair in shift mode: 1 after at most 10 passes, left in the database

One M3 spacing violation is left of the 15. That database was not taken through the finish stage, views or
sign-off, so run 19's figures above stand.
