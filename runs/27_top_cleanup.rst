The top's last ECO pass with the cleanup rounds, built from 7f3ba7e
=================================================================

Every top figure rests on the abstract SRAM models and is an estimate.

Build
-----

A clone of 7f3ba7e with a build folder copied from the make signoff of 332e157 (runs/26). Between the two
commits only flow/canrx/eco.tcl and flow/canrx/eco_setup.tcl changed, which are inputs of the top's three ECO
passes alone, so the stamps kept the group's stages and views and the top's stages up to its route, and
``make signoff`` started in the functional ECO pass. The top's layout stages ran on 12 threads.

Figures of the passes, from their logs:

==============================  =====================================================================
Pass                            Result
==============================  =====================================================================
Functional (``eco_func``)       extraction -60.1 ps (TNS -1,427.3 ps) at SS, hold +1.0 ps at FF; 264
                                slew buffers in 208 nets, 32 hold buffers, 948 nets routed again; 49
                                router violations after pass 10 (as in runs/26)
Shift (``eco_shift``)           repair_design stopped on ``_03088_`` (RSZ-0074) and the pass started
                                again with it held (9d5f49f); no repair, hold +10.5 ps at SS and
                                +5.6 ps at FF in shift mode; 8 violations after pass 10
Last (``eco_setup``)            started again on ``_03088_``; 8 sizing rounds from -2.2 ps to +27.6 ps
                                at SS (hold +35.5 ps at SS, +9.2 ps at FF), 5 hold buffers, 4
                                repeaters, 119 nets routed again; 17 violations after pass 10
Strips stage                    60 nets routed again beside 8 strips: 70 violations after pass 10
                                (32 min 44 s of detailed route)
Cleanup round 1                 70 violations at the start; 176 nets routed again (the nets named and
                                those of 79 cells within 1 um)
==============================  =====================================================================

These are the figures of the trial of 9d5f49f in runs/26, line for line: the passes repeat exactly at 12
threads. The strips stage moved the violations rather than removing them. Of the 17 after the pass's route, 9
lay at x 340, y 100 um and the rest near x 215 to 220, 300, 325 and 345 um. Of the 70 after the strips stage,
27 lay at x 325, y 10 to 15 um, 28 round x 200 to 225, y 100 to 105 um, 12 along y 98.7 to 100 um between x
280 and 310 um (among them 10 M3 shorts with an SRAM's obstruction) and 3 at x 345 um; 13 were the router's
own obstruction shorts and spacing items against a macro.

Memory
------

The first start of this build lost its strips session at 16:22 to the kernel's OOM killer, with the trial's
cleanup round of runs/26 (12.4 GB) started again beside it. The kernel log also shows that runs/26's trial
was not ended by the session's end but by the OOM killer at 08:46, with no other run beside it: the pass's
first session (3.1 GB), its start again after RSZ-0074 (7.6 GB), its route (11.5 GB) and its strips session
(12.8 GB) each keep their databases while the session below them runs, and with the cleanup round (11.7 GB)
they held 46.8 GB of the machine's 47. For this build the machine was given a 40 GB swap file by hand (not
part of the flow), the trial was stopped, and the last pass was started again; its cleanup round then ran
with about 2 GB in swap.

9834662 makes flow/canrx/eco_setup.tcl a driver that reads no database: it runs the pass in a session of its
own and starts the cleanup once every session of the pass has ended, and the strips stage writes its
database for the driver instead of starting the cleanup below itself. The driver's control flow was run on
stubs (a pass that names a strips database, one that does not, one that fails); the new driver has not run
on the top.

Cleanup round 1
---------------

The round logs its detailed route only when the route ends. When these records were written (19:51) the
round had run 79 minutes; its session then used one core (204 % on average over the round) and 13.4 GB. The
trial of runs/26 had run the same round for 2 h 23 min on 3 threads without a result before it was stopped.
No outcome of the round, final database, GDS or sign-off of this top exists in this record, and the
issue's items (9 lvs shorts, M4.S.1 and M6.S.2 spacing errors, and the router's markers in the sign-off of
df389b8's top) are not shown fixed.

What was not done: the finish stage, the GDS and sign-off of this top; a build of 9834662's last pass; CI on
the commits after 332e157 (they change only the top's last ECO pass, which CI does not run, and records).
