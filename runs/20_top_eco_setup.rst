Top: why the ECO passes missed setup and slew, and a last functional pass
=========================================================================

Run 19's functional ECO pass had repaired setup to +10.1 ps on its own estimate, yet sign-off read -27.6 ps
on the final layout, and the pass's electrical repair left 4 pins over the slew limit. This record traces
both misses on run 19's databases, adds a last functional pass to the top's flow (``eco_setup``, commits
40a2502 and 5317982, and its rounds, repeaters and rerouting in 8aa20d0) and takes it through three trials on
run 19's layout. The trials ran in a scratch folder
whose top started from run 19's functional-pass database after the shift pass of e45763a (a detailed route
without a repair, run on a copy in runs/19), with run 19's group views. That folder has no synthesis
netlist, so sign-off's size, equivalence and gate-level checks could not run there and are not counted below.
Every top figure rests on the abstract SRAM models and is an estimate. Figures are at SS unless a corner is
named.

Setup: the ECO's own buffer
---------------------------

Read on the extraction of the route stage, before any ECO pass, the path that sign-off later failed was
within a picosecond of meeting::

    route extraction:  place9741/Y (BUFx24, 87 loads)  116.1   _30466_/Y (NOR2x1)  163.9    slack  -0.9 ps
    final extraction:  place9741/Y (BUFx24, 7 loads)   110.3   wire24098/Y (BUFx24, 81 loads)  43.7
                       _30466_/Y (NOR2x1)  152.0                                            slack -27.6 ps

The functional pass's electrical repair had put ``wire24098`` on the 87-load net, beside its driver. That
did not shorten the wire to the far loads (the NOR2 still takes 152 ps) and added a stage, so the path lost
26 ps. The pass's setup repair saw none of it: it prices every net that it makes or resizes by the global
route taken from the routed wires, and called the design +10.1 ps.

Slew: a repeater far from its loads
-----------------------------------

The route stage's extraction has 477 pins over the slew limit at SS, and the functional pass brought them
down to 4. Those 4 are the loads of a net that the pass made itself: ``wire24181``, a BUFx16f at (247.2,
19.2) um, drives four gates at x = 350 to 360 um, y = 73 um, over about 160 um of wire, and their inputs see
386 ps. The estimate had put that net inside the limit.

The pass without a repair
-------------------------

The shift pass of e45763a repairs nothing where its global route misses pins (EST-0026) and only routes
again. On run 19's layout it cleared 14 of the 15 router violations, but the nets that it rerouted came out
slower: setup went from -27.6 to -39.8 ps, and the flow's own slew report from 4 pins to 54 at SS.

Trial A: one sizing round (5317982)
-----------------------------------

The new pass reads the shift pass's extraction and repairs setup by cell size, threshold voltage and pin
order only, so that it makes no net. Where its global route misses pins, it holds those nets and leaves the
electrical repair out, since ``repair_design`` stops on such nets (RSZ-0074). On the layout above::

    routed setup slow: wns -39.8 ps, tns -658.5 ps, hold 23.4 ps
    Sizing only after routing in setup pass: 4 nets without a whole global route (EST-0026)
    [INFO RSZ-0051] Resized 52 instances: 11 up, 0 up match, 0 down, 41 VT
    Repair after routing in func mode: 154 nets routed again
    Router violations after the repair in func mode: 1 after at most 10 passes, left in the database
    final slow: wns -28.4 ps, tns -132.1 ps, hold 23.4 ps

The repair's estimate said +20.5 ps. A diagnostic session that sized the same way and then read the
extraction again, before any rerouting, read -18.6 ps: a resized cell's nets are priced by the global route
in place of their extraction, which put the round's gain at about three times its real size. The reroute of
the moved cells' nets took another 10 ps.

Sign-off of trial A: slack open at -28.4 ps (15 of 13,623 endpoints), electrical open (4 pins over at SS,
25 at TT, 49 at FF, worst 0.386 ns at ``_35469_/A1``), routing open with one M3 spacing violation at (309.4,
98.6) um by ``u_filter_ram_2``, and drc and lvs without a failure under their pending rows. This is the flow
of the clean ``make signoff`` of 5317982 (runs/21).

Sizing in rounds on the extraction
----------------------------------

In the same diagnostic session, five rounds of sizing, each followed by a fresh read of the extraction,
gave -18.6, -0.9, -0.9, +5.5 and +6.1 ps on the extraction. A sizing repair on the extraction alone, with no
global route loaded, could not be tried: OpenROAD stopped with a segmentation fault in
``grt::GlobalRouter::addDirtyNet`` called from ``odb::dbInst::swapMaster``.

Trial B: rounds, and wires kept on threshold swaps
--------------------------------------------------

The second trial sizes in up to 8 rounds against a 30 ps margin and reads the extraction again after each
round, stopping once the extraction meets the margin. A cell that only changed threshold voltage keeps its
place and its wires, since the kit's LVT, RVT and SLVT views share one layout::

    sizing round 1 slow: wns 12.5 ps     round 2: 18.8 ps     round 3: 22.9 ps
    sizing round 4 slow: wns 23.2 ps     round 5: 28.7 ps     round 6: 30.1 ps
    Cells legalized in func mode: 31 new or resized
    Repair after routing in func mode: 65 nets routed again
    Router violations after the repair in func mode: 1 after at most 10 passes, left in the database
    final slow: wns 18.7 ps, tns 0.0 ps, hold 23.8 ps
    final typical: wns 179.7 ps, tns 0.0 ps, hold 19.3 ps
    final fast: wns 253.2 ps, tns 0.0 ps, hold 11.9 ps

==============================  ===============  ===============  ===============
Figure                          run 19           trial A          trial B
==============================  ===============  ===============  ===============
Setup at SS, finish stage       -27.6 ps         -28.4 ps         +18.7 ps
Hold at FF, finish stage        +11.0 ps         +12.0 ps         +11.9 ps
Resizings by the pass           none             52               189 in 6 rounds
Nets routed again               none             154              65
Router violations left          15               1                1
==============================  ===============  ===============  ===============

The rounds made 189 resizings, 167 of them threshold swaps. Sign-off of trial B passes slack (+18.7 ps at SS,
so nothing fails under the pending row canrx:slack), keeps electrical open with 4 pins over at SS and TT and
32 at FF (worst 0.385 ns at ``_35469_/A1``), and routing open with the same M3 spacing violation. Trial B ran
on six threads, so its database is not the one that the flow's eight would give, and its change is not in the
flow of the release (runs/21).

Trial C: repeaters and the violation's net routed again
-------------------------------------------------------

The third trial adds two steps to trial B's pass. Where the global route misses pins, each net still over the
slew limit on the extraction gets a BUFx12f (SLVT) half way between its driver and its loads, when they lie
more than 60 um apart, and the nets of the shift pass's router violations are routed again from scratch::

    Repeater at (301.6, 46.3) um on net24176: 4 loads 161 um from their driver
    Nets of the previous route's violations routed again: 1
    Router violations after the repair in func mode: 1 after at most 10 passes, left in the database
    final slow: wns 21.2 ps, tns 0.0 ps, hold 23.8 ps
    final fast: wns 253.3 ps, tns 0.0 ps, hold 11.9 ps

The four pins of ``wire24181`` left the finish stage's slew report, which now lists 14 pins at SS, all 8 ps or
less over, the worst the scan enable pins of one crossbar input (0.329 ns). ``insert_buffer`` without names of
its own stopped OpenROAD with a segmentation fault in ``makeNewInstName``, so the pass names each repeater.
The same M3 spacing violation came back. Trial C ran on four threads, and its sign-off run was stopped
unfinished, because the trials beside the release run had used up the machine's memory (runs/21).

Left open
---------

The electrical repair cannot run where the global route misses pins, and the 4 pins of ``wire24181`` need a
repeater half way along that wire, not a larger driver. The one router violation left by the last pass
fails sign-off's routing check.
