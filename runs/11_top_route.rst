Top: gate copies, scan clock balance and the routing channel
===========================================================

This record covers the top's layout from commit 8600338 onwards, in two builds with the groups' routed views
of the group layout of 143433d, and a clean clone of 8600338 that ran ``make signoff``.

Gate copies
-----------

On the placement of 8600338 the mids of each regional gate that lie more than 60 um from its tap went behind
copies of the gate, each hung on the nearest upright trunk node through a pad (flow/canrx/cts.tcl). The tree
stage then put 23 copies over 1,048 of the 2,892 gated registers, and every gated branch's registers at 316 to
348 ps at SS on its wire estimate, where the taps had reached the far ones at up to 436 ps (run 09)::

  Regional gate pair 3: 1 mids on the gate, 15 behind 6 copies
  cts slow: wns 34.7 ps, tns 0.0 ps, hold 19.5 ps
  cts fast: wns 307.4 ps, tns 0.0 ps, hold 7.3 ps
  cts core_clk slow: 4740 registers, arrival 242.9 to 395.9 ps, mean 329.4 ps, skew 153.0 ps
  cts trunk taps slow: 8 pins, arrival 218.1 to 227.4 ps, spread 9.3 ps

The core_clk range counts the group pins (243 to 254 ps) and the SRAM clock pins (281 to 350 ps) with the
top's registers. The top's 4,724 registers alone lay at 280.3 to 395.9 ps at SS (mean 329.5 ps, skew 115.6
ps) and at 194.1 to 282.5 ps at FF, in a session of its own on the tree stage's database and wire estimate.
In the stage's own figures after padding, the latest were a free-running branch of 33 registers at 306 to
389 ps.
The old tree's global route had put 235 ps of wire delay on the pad net of pair 3, which drove mids over 240
um; with the copies no clock net of a gate spans more than its branch.

Scan clock balance
------------------

The top's own shift-mode stage (flow/canrx/shift_hold.tcl) put SLVT BUFx2 delay buffers at the scan inputs of
the can muxes and the cfg mux. The first version balanced the can_clk pins at SS alone and left them 40 ps
early at FF, since the chain speeds up more than the trunk, so the stage now adds buffers while the sum of the
SS and FF gaps is at least 8 ps::

  Scan clock of group 0: 15 delay buffers, core_clk pin slow 367.7 ps, fast 283.0 ps, can_clk pin slow 396.0 ps, fast 258.4 ps
  Scan clock of group 3: 3 delay buffers, core_clk pin slow 368.6 ps, fast 283.8 ps, can_clk pin slow 389.2 ps, fast 276.4 ps
  Scan clock of the cfg_clk tree: 23 delay buffers, core_clk registers slow 456.0 ps, fast 333.6 ps, cfg_clk registers slow 487.4 ps, fast 306.1 ps

Before the cfg mux got its buffers, the shift-mode hold repair had put ten and more buffers on each of the
register bridge's crossings into core_clk, whose functional 1111 ps bound they then missed by up to 49 ps at
global route. With the balance, shift-mode hold before repair went from -284 to -120 ps at SS and the stage
inserted 944 hold buffers instead of 1,955.

Idle scan ports
---------------

At global route the chain ports of group 3 (scan_in 16 to 19), which run 450 um from the west edge to the
group, missed setup in functional mode by 46 ps with half a period of input delay. They are idle there, held
by the test controller, so the functional constraints and the sign-off port entry now give the core_clk scan
ports a fifth of the period.

Global and detailed routing of 8600338
--------------------------------------

Global routing cleared its overflow in 3 min 49 s at the full track capacity, and repair left setup at -4.5 ps
at SS and hold at +3.7 ps at FF::

  global_route slow: wns -269.7 ps, tns -164051.6 ps, hold 19.9 ps
  repaired slow: wns -4.5 ps, tns -4.5 ps, hold 29.1 ps
  repaired fast: wns 221.1 ps, tns 0.0 ps, hold 3.7 ps
  repaired core_clk slow: 4740 registers, arrival 347.0 to 539.6 ps, mean 460.7 ps, skew 192.6 ps

The global route's estimate takes the layers' own capacitance for the spaced clock nets, about 60 % above the
extracted trunk, so its clock arrivals are some 130 ps later than the tree stage's. Detailed routing then
converged too slowly to finish in the session. After its passes the violations stood at::

  34717, 14630, 14796, 7029, 5847, 5330, 4939, 4684, 4475, 4064, 3289, 3091

with passes of 5 to 10 minutes, and the run was stopped after two hours in its thirteenth pass. The group's
route had gone from 12,341 to 0 in six passes. A global route of the repaired database with congestion allowed
reported every overflowed tile in the channel between the SRAM band and the groups, at y 98.6 to 102.6 um and
horizontal. Every east-west wire between the groups, the columns and the center has to run there, since the
groups' abstracts block M2 to M6 and the SRAMs M1 to M4, and placement had put the crossbar's input buffers,
hold buffers and repair buffers in it as well.

A soft blockage over the whole channel was tried next (a working-tree change to flow/canrx/floorplan.tcl), so
that the placer would keep its logic in the filter port and pair columns while the trunk, the gates on the taps
and repair buffers could still go there. Placement left the channel empty, the tree stage came out as before
(21 copies, setup +33.2 ps at SS, hold +6.9 ps at FF), and global routing again cleared its overflow. But the
logic in the columns lay farther from the groups' pins: setup stood at -400.7 ps before repair, repair reached
+10.0 ps, and the hold repair and re-route after it left -65.8 ps at SS. Detailed routing went the same way as
without the blockage::

  33780, 14667, 14742

so the placed cells in the channel were not what held the router back (see below for where the
violations lie). The run was stopped in its fourth pass
and the blockage was taken out again; the flow stays as committed in 8600338.

Where the router's violations lie
---------------------------------

A detailed route of the same global route database in a session of its own, with a report after each pass
(``-drc_report_iter_step 1``, three passes, eight threads), came to 35,252, 14,847 and 14,128 violations,
the course of the flow's run. The report after the third pass places them::

  Region (um)                                 Violations
  SRAM band, y 13 to 97, x 200 to 350         4,600
  south strip, y under 13, x 200 to 350       4,554
  channel, y 97 to 106, x 200 to 350          3,018
  SRAM band elsewhere                         1,093
  channel elsewhere                             859
  north strip                                     4

  Lef58EolKeepOut 5,982, Short 3,739, Metal Spacing 1,805, Lef58SpacingEndOfLine 1,393,
  Lef58CutSpacingTable 827, Recheck 230, Cut Short 152 (mostly M2 to M4 and V3)

86 % of them lie in the middle 150 um of the 547 um die, from the south edge to the groups, where placement
gathers the read merge, the AXI4 slave, the pair read registers and the crossbar's arbitration (the placement
picture runs/canrx_place.png shows the same cluster), and where the 378 AXI4 and interrupt pins sit within
74.5 um of the south edge. They are local: end-of-line, short and spacing errors on M2 to M4 among cells and
pins, not the long east-west wiring of the channel. The next placement had to spread that logic, by a lower
density or padding in the middle columns and a wider span for the AXI4 pins.

Spreading the middle of the die
-------------------------------

The next build lowered the top's placement density from 0.60 to 0.45 and spread the AXI4 and interrupt pins
from the middle fifth of the south edge (40 to 60 % of its width) to the middle 40 % (30 to 70 %). It ran
from 20:40 in a working tree with the route stage's floor opened to -200 ps, so that detailed routing would
start whatever the global route gave. The tree stage came out at setup +31.2 ps at SS and hold -8.5 ps at FF,
and repair at global route reached setup -2.4 ps at SS and hold +7.0 ps at FF, inside the committed floor of
-30 ps::

  repaired slow: wns -2.4 ps, tns -7.7 ps, hold 24.8 ps
  repaired fast: wns 211.5 ps, tns 0.0 ps, hold 7.0 ps

Detailed routing passes came out at, against the build of 8600338 above::

  density 0.45, pins 30 to 70 %:   28884, 9874, 9160, 3195, 2342, 2121, 1993, 1927, 1845
  density 0.60, pins 40 to 60 %:   34717, 14630, 14796, 7029, 5847, 5330, 4939, 4684, 4475

with passes of about 4 to 8 minutes. The new settings halve the count at every pass from the fourth on, but
the tail again falls by only about 4 % a pass, so the run was stopped after nine passes at 22:00 to land the
session. Its settings are committed; the placement still needs spreading before the top routes clean, and
the violations of the new tail have not been located.

Clean clone of 8600338
----------------------

``make signoff`` in a fresh clone of 8600338 with an empty build folder and HOME built the group to GDS and
its views, and its sign-off run ended SIGNOFF PASS with the same figures as run 08 (setup +9.4 ps at SS, hold
+12.0 ps at FF, skew 43.2 ps, IR 0.13 %, coverage 100 / 100 %). It was stopped in the top's detailed routing,
which repeats the build above, so it neither signed off the top nor ran the project's own checks. Its group
netlist (final.v) and SS Liberty view are byte-identical to those of the build that run 08 signed off.

Own checks on the globally routed top
-------------------------------------

On the global route database of 8600338, with the gate copies, the scan delay buffers and every hold buffer
in place, ``make top-scan-shift top-slvt`` (``canrx.scan_from=global_route canrx.slvt_from=global_route``)
passed::

  scan_shift canrx: 20 chains, 30691 flops, 2006-bit pattern, 3964 cycles; build 117 s, shift 0.1 s, total 121 s
  scan_shift canrx: PASS
  slvt canrx: 1514 of 34219 standard cells are SLVT (4.42 %), limit 25 %: PASS

The idle power of the top with the copies was not measured, since the check reads a final netlist and its
parasitics.

Sign-off's gate-level simulation, retried
-----------------------------------------

``signoff run signoff/canrx.toml --only gatesim`` with signoff 1.6d on the synthesized top of 8600338 stopped
as in run 10, at its first register access from every start::

  ERROR 6619.192 ns reg: reg_ack stays high after req fell (addr 000)

The row stays a tool item in signoff/pending.
