Cleanup rounds of the last ECO pass, and make signoff of 332e157
================================================================

Every top figure rests on the abstract SRAM models and is an estimate.

Why the cleanup
---------------

The last ECO pass (``eco_setup``) routes with a bound of 10 passes (``ECO_ROUTE_PASSES``), and where violations
are left its strips stage routes their nets again beside strips along the macro edges, with the same bound
(flow/eco_strips.tcl). Whatever the strips stage left, it wrote into ``final.odb`` as it was. In runs/25 the pass
left none, so the strips stage did not run; a layout on which it did run and left violations carries them to
sign-off, where the routing check lists the router's markers and the lvs and drc checks read the same
geometry as shorts and spacing errors.

The cleanup (flow/eco_clean.tcl, one session a round, each running flow/eco_clean_round.tcl) starts where the
strips stage leaves violations. Each round reads the router report that the stage or the round before wrote,
takes the wires off the nets that the violations name and off every net of a cell within 1 um
(``ECO_CLEAN_REACH``) of a violation, takes the global route again for them incrementally, and runs the
detailed route with its full schedule and no bound. A clock net keeps its wires unless a violation names no
other net. Up to 3 rounds (``ECO_CLEAN_ROUNDS``) run while violations are left; the last writes the pass's
database, DEF, netlist and parasitics, with whatever is left listed in its report and its log. No timing is
repaired in the cleanup; the finish stage and sign-off read what the rerouted nets give.

Test on a case from the group
-----------------------------

scripts/eco_clean/case.tcl moved two NAND2 cells near the center of the group's routed database
(``build/canrx_group/route.odb`` of this make signoff, 332e157's group, identical in its flow to e747d34's) by
108 dbu, and wrote the router's check of a box 3 um round them as the strips stage's report: 7 violations, one
M1 short between ``_17982_`` and ``_17983_`` and six M1 minimum-area markers. flow/eco_clean.tcl (e747d34, with
three starts allowed) then ran on it at 3 threads, with ``OUT_DIR`` in a scratch folder, ``MODE=func
ECO_PASS=test ECO_TO=cleantest PLATFORM_DIR=$FLOW_HOME/platforms/asap7 THREADS=3 SIGNAL_LAYERS=M2-M6
CLOCK_LAYERS=M4-M6 ECO_CLEAN_ROUNDS=3 ECO_CLEAN_REACH=1.0``:

===========  =============================================  =================================================
Start        Nets routed again (cells within 1 um)          Result
===========  =============================================  =================================================
1            72 (44)                                        DRT-1231 at 70 % of pass 0:
                                                            ``u_store.ack_stage3_fill[8]$_DFFE_PP_/SE``
2            147 (78), the first blocked cell added         DRT-1231 at pass 0:
                                                            ``u_filter.compare_buffer[17]$_SDFF_PP0_/SE``
3            214 (104), both blocked cells added            passes 0 to 5: 572, 21, 5, 1, 1, 0 violations
===========  =============================================  =================================================

The round ended with 0 violations, wrote the status ``written`` and the pass's database and SPEF; the third
start's detailed route took 9 min 51 s. The router's check of a box of 14.0 x 12.1 um round the two cells on
the written database found 0 violations. The group's own functional ECO pass in the same make signoff met the
same two pins in its first two starts (flow/eco_route.tcl moves such cells aside; the cleanup only clears the
nets round them) and routed in its third. Since each start can find one new pin, the cleanup now allows 6
starts a round (``ECO_CLEAN_STARTS``, 332e157).

What was not tested on this case: a round that leaves violations and hands its database to a second round, and
the path where a round stops with violations left after the last round.

make signoff of 332e157
-----------------------

A clean clone of e747d34 with an empty build folder ran ``make signoff``; it was brought to 332e157 (6 starts a
cleanup round) while the group was building, before the top's make began, and no input of the group changed
between the two. The top's synthesis ran beside the group's layout. The top's layout stages run on 12 threads.

The group signed off again, with runs/25's figures::

    SIGNOFF PASS canrx_group: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``lock`` is not applicable in that run because the clone stands outside the project's working folder, where
sign-off finds no locked limits to compare; the project's copies equal them (``cmp`` of both files).

The top's route stage gave the same repair figures as runs/25's (first global route -170.4 ps at SS, 1,647
slew buffers in 1,168 nets, 906 and 285 hold buffers, +10.1 ps and hold +36.2 ps after repair), and its
detailed route left 24 violations after pass 20, against 16. The functional ECO pass read -60.1 ps at SS
(TNS -1,427.3 ps) and hold +1.0 ps at FF on the extraction (runs/25: -56.5 ps, +1.9 ps), put in 264 slew
buffers in 208 nets and 32 hold buffers, and left 49 router violations after pass 10 (runs/25: 0). This top's
last pass is therefore the first to reach the strips stage and the cleanup rounds.

The shift-mode pass then stopped two minutes in, before any repair, and no top was built::

    routed shift slow: wns 983.2 ps, tns 0.0 ps, hold 10.5 ps
    routed shift fast: wns 1041.7 ps, tns 0.0 ps, hold 5.6 ps
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_crossbar.group_input\[1\].head_data_q\[7\]$_DFFE_PP_/QN' and net '_03088_' at grid (203775, 54435):
      found route to 2 pins, expected 3

The global route that the session takes from the routed wires missed a pin of ``_03088_``, which the pass
looks for in EST-0026 warnings, and none named it; the 49 violations that the functional pass left are the
likely cause, as on f359d73's shift pass (flow/canrx/eco.tcl). The make signoff ended with the group signed off
and the top's layout, its sign-off and the top's own checks failed or not run.

Fix (9d5f49f): where repair_design stops with RSZ-0074, the pass starts again in a session of its own from
its first database, with the net named there among the nets without a whole global route, at most ten times;
the shift pass then repairs nothing and routes again, as runs/25's did with one such net.

Trial of 9d5f49f's shift pass on this make signoff's ``eco.odb`` and ``eco.spef``, in a scratch folder with the
stage's own environment (12 threads): the first session stopped on ``_03088_`` as above, and the second
printed ``No repair after routing in shift mode: 1 nets without a whole global route (EST-0026)`` and went on
to its detailed route. (The message names EST-0026 for a net that RSZ-0074 found.) It routed no net again and
ran the router's 10 passes on what the functional pass had left, from 41 violations in pass 0 to 8 after pass
10 (41, 41, 41, 39, 27, 27, 10, 8, 8, 8, 8), and wrote ``shift.odb`` and ``shift.spef`` after 31 minutes. With
no repair, its hold is the extraction's before the pass: +10.5 ps at SS and +5.6 ps at FF in shift mode.

Trial of the last pass (9d5f49f, same folder, 12 threads): repair_design stopped on ``_03088_`` again and the
pass started again with it held; 8 sizing rounds took setup at SS from -24.4 ps to +27.6 ps (hold +35.5 ps at
SS, +9.2 ps at FF), and the strips stage left violations (M2, M4 and M6 shorts and end-of-line items round
x 217 um, y 101 to 106 um, and at x 326 and 343 um, near where the reported DRC and router items lie). The
first cleanup round cleared 176 nets and its session was then killed (``child killed: kill signal``): the
kernel's OOM killer stopped the strips session, which with the sessions above it and the cleanup round below
it held 46.8 GB (runs/27). The cleanup's outcome on the top is not known from this trial.
