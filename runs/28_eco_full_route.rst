The ECO passes' full-schedule route, and make signoff of 5a3683d from an empty build folder
==========================================================================================

Every top figure rests on the abstract SRAM models and is an estimate.

Change
------

832ae2e makes every ECO pass's detailed route run the router's full schedule (flow/eco_route.tcl, no
``-droute_end_iter``). A pass that leaves any router violation writes ``eco_PASS_failed.odb`` and stops, so that
the next pass, the finish stage and sign-off never read a database with router violations. The top's three ECO
passes had stopped after 10 passes and gone on with what was left, and the last pass's strips stage and cleanup
rounds had then moved those violations or not ended (runs/26, runs/27). Those stages are no longer run by the build.
The group's passes already ran the full schedule and are unchanged but for their log, which now shows the router
as it runs.

Build
-----

A clone of 832ae2e with an empty build folder on this machine as it is (47 GB, no swap), ``make signoff``, with
``make top-synth`` started beside it so that the top's synthesis ran during the group's layout; 5a3683d, which
changes only two documents, equals 832ae2e in every input of the flow. The top's layout stages run on 12
threads, the group's on 4. The make began at 22:26 on the machine's clock.

Times of the stages' databases: the group's route 23:32, functional ECO pass 00:20, shift pass (final) 00:39,
views 00:42; the top's floorplan 00:43, placement 00:53, tree 01:03, shift-mode hold 01:11, and the route stage's
global route and repairs 02:07. The group's layout took 2 h 16 min, against about 50 minutes in runs/24 on
another machine of the same kind with the same group flow (its passes ran the full schedule there too), so
this machine ran the group about 2.7 times slower; the cause was not looked into.

Group
-----

The group's ECO passes each routed clean on the full schedule (6 passes each; functional 100, 1, 1, 0 at the
end, shift 64, 1, 1, 0), and sign-off passed with runs/25's figures::

    SIGNOFF PASS canrx_group: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    setup_slack_ns=0.004067 hold_slack_ns=0.010891 power_mw=2.7847

``lock`` is not applicable because the clone stands outside the project's working folder, where sign-off finds
no locked limits to compare.

Top
---

The top's stages up to the route stage gave the figures of runs/25 and runs/26 line for line (the flow is
unchanged there and the thread count fixed): first global route -170.4 ps at SS (TNS -43,709.4 ps), 1,647 slew
buffers in 1,168 nets, 906 and 285 hold buffers, and after repair +10.1 ps at SS and hold +36.2 ps at SS,
+11.4 ps at FF on the stage's estimate. The route stage's detailed route began at 02:20, after 13 minutes of pin
access, with no overflow in the global route (13.4 % of the tracks used, 27.5 % on M6). Its passes left
31,614, 10,833, 10,646, 3,467, 1,944, 1,413 and 1,123 violations after passes 0 to 6; pass 6 ended at 03:29,
when this record was written, and the stage's 21 passes had not ended. The route stage's violations go to the
functional ECO pass, whose route now runs the full schedule.

CI
--

``HOME= sh .ci/run`` in a clean clone of 5a3683d with an empty build folder passed (exit 0) in 21 minutes,
beside the top's route stage.

What was not done
-----------------

- The top's ECO passes with the full-schedule route have not run on the top in this record, so the mend is not
  shown on the top: no final database, GDS or sign-off of the top exists from this build, and the 9 lvs shorts,
  the M4.S.1 and M6.S.2 spacing errors and the router markers of the sign-off of df389b8's top are not shown gone.
- A small case for the rule was tried and left out of the tree: the wires of the 227 signal nets of the cells in
  a 6 um square at the group's center taken off, and flow/eco_route.tcl run on it with the bound of 0d4e886's
  top. On 2 threads its pin access took 12 minutes, and its first pass stopped after 20 minutes on DRT-1231 at
  ``u_store.ack_stage3_fill[8]$_DFFE_PP_/SE``, a pin without access, before any pass was counted, so it showed
  nothing about the rule and was not run against 0d4e886.
