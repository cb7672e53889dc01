Channel spots, trunk leg repeaters, and make signoff of 767dc39
================================================================

Every top figure rests on the abstract SRAM models and is an estimate. Figures are at SS unless a corner is
named.

The spot under group 1 (runs/23's last pass)
--------------------------------------------

The last ECO pass of the make signoff of c7f2399 (runs/23) left 18 router violations, 14 of them at x 216 to
218 um, y 99.7 to 102.4 um, in the channel between message bank 2 (north edge 96.96 um) and group 1 (south
edge 105.84 um). Read on that database and on trial G's:

- Group 1's core_clk pin is at x 215.7 um, with the group gate under it, and its bank pins (128 write data, 11
  address, request, grant) lie on M5 from x 219.9 to 233.4 um. The crossbar's input registers of group 1
  (``u_crossbar.group_input[1].tail_data``), their leaf buffers and the ECO passes' hold and wire buffers fill
  the spot. The cells there fill 51 % of a 4 x 4 um window at (218, 99) (the densest window of the channel,
  at (370, 99), fills 90 % and has no violation).
- The top's M5 strap pair (VSS at 217.32 to 217.44 um, VDD at 217.51 to 217.63 um) crosses the channel there,
  with M2 to M5 via stacks at every rail.
- Horizontal signal wires crossing x = 217.5 um between y 96.96 and 105.84 um in trial G's DEF: 189 on M2, 145
  on M4 and 98 on M6, against 166, 173 and 97 at x = 219 um. The channel is the top's east-west highway.
- The global route's congestion report listed no overflow there; its only entry was one gcell over filter
  RAM 2.

Trials on that pass's database
------------------------------

Each trial ran flow/eco_strips.tcl by hand on ``eco_setup_routed.odb`` of runs/23 with the pass's router
report of 18 violations, 8 threads, 10 passes. Violations after each pass of the detailed route:

=====  =====================================================================  ==============================
Trial  Nets routed again                                                      Violations by pass, 0 to 10
=====  =====================================================================  ==============================
G      the nets that the violations name (runs/23)                            449, 152, 119, 87, 79, 79, 30,
                                                                              30, 20, 20, 19
H      those, and every signal net with a wire within 2 um of a violation     9320, 1705, 1275, 911, 669, 502,
       (686 nets)                                                             340, 263, 183, 145, 88
I      those named, and the nets that only pass within 2 um of a violation    9277, 1785, 1267, 912, 632, 535,
       (564), with M2 to M4 of the merged windows priced 0.6 lower            458, 423, 300; stopped
=====  =====================================================================  ==============================

Trial H's 88 violations lay in the same spot under group 1, at the east edge of bank 4 under group 2's bank
pins (x 341 to 344 um), and along filter RAM 2's north edge. Trial I was worse than H at every pass from the
sixth and was stopped after pass 8. Routing a congested spot again at the last pass does not clear it, and
3093fff, which added trial H's rip-up to the strips stage, was undone in 39f3a0a.

Channel pricing in the global route (trial K)
---------------------------------------------

39f3a0a priced M2 to M4 of the channel under each group's core_clk and bank pins, 3 um beyond them, at 0.3
less than their tracks in the global route of the route stage and of every ECO pass (a file
flow/canrx/route_regions.tcl with ``set_global_routing_region_adjustment``), so that the long nets would be
routed elsewhere from the first route on. It was not tried on its own first; the make signoff of 767dc39 was
its test, and its route stage showed two faults.

The regions reached the macros' edge rows, and the global router took gcells of no capacity below zero::

    [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65529
    M3         Vertical      2417631      13412770          -454.79%
    M4         Horizontal    1861861      12864012          -590.92%
    global_route slow: wns -392.8 ps, tns -121445.3 ps, hold -6.4 ps

That run was stopped, and 1b5d8ec kept the regions one row (0.54 um) inside the macro edges, with no
underflow. The route stage then read::

    global_route slow: wns -650.3 ps, tns -160186.3 ps, hold -119.6 ps
    global_route fast: wns -178.8 ps, tns -3376.0 ps, hold -192.3 ps

A global route of the same placement without timing (4 threads), with and without the regions:

=============================  ===============  ===============
Figure                         Without regions  With regions
=============================  ===============  ===============
Wire length (um)               990,409          1,105,691
M2 demand                      292,752          327,023
M3 demand                      299,310          397,900
M6 demand                      459,546          422,218
Overflow                       0                0
=============================  ===============  ===============

Four regions of about 24 x 8 um took 12 % more wire in all, far more than the nets through them could need,
and the cause was not traced. The run was stopped in its route stage and the regions were taken out; the flow
of the make signoff below is that of 666e5b8 with the trunk leg repeaters alone. The spot under group 1 has no
fix in it.

Cells moved aside and paired strips (trials L, M and N)
-------------------------------------------------------

The spot under group 1 lies between cells' own wiring, with no macro among the violations' sources, and routing
its nets again beside the same cells left it. In trial L the strips stage first moved every standard cell
within 0.3 um of such a violation aside by four fifths of its width, as the ECO passes already do for pins
without access, legalized, and routed the nets of every cell that moved with the named ones::

    Cells at violations away from the macros, moved aside: 19
    Cells moved by legalization: 31
    Router violations after the strips in func mode: 14 after the pass numbered 10, with 73 nets routed again beside 2 strips, left in the database

Its 14 violations all lay at filter RAM 2's north edge: 10 against the M3 strip itself and 4 on M4 against
the SRAM. Sign-off's routing check on the written database (``signoff run --only routing``, own ``--out``)
found the spot under group 1 clean, and 4 markers, all M4 spacing to filter RAM 2 at y = 98.664 um::

    fail rules/Metal_Spacing/M4: 4 in .../routing/violations.txt: inst:u_filter_ram_2.u_sram and net11870 at 307.391 98.664 um, ...

With the M3 strip alone, the router had taken M4 along the edge in its place. In trial M a violation on M3 or
M4 put strips on both layers. The router's report kept 11 violations, 9 of them against the strips, and
sign-off's routing check found 2 markers, both one M4 wire of net ``_02668_`` at bank 4's west edge
(327.020, 22.332 um), where the violation had been on M2 and only M2 had a strip::

    fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: _02668_ and inst:u_crossbar.u_bank_4.u_sram at 327.020 22.332 um
    fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _02668_ and inst:u_crossbar.u_bank_4.u_sram at 327.020 22.332 um

Trial N put strips on M2, M3 and M4 together for a violation on any of them. The router's report then kept no
violation at bank 4, but 40 in all, 29 of them between nets at filter RAM 2's northeast corner (x 307 to 312 um),
where the M2 strip along the north edge crowded the rows that reach the SRAM's pins. Sign-off's routing check
was not run on it.

From 0b84269 the strips stage moves the cells aside as in trial L and puts a strip on the violation's layer and
every layer above it up to M4: M3 and M4 at filter RAM 2's north edge (trial M's strips there), M2 to M4 at bank
4's west edge (trial N's strips there). Trial O ran that commit's script on the same database.

==========  ================================================================  =====================  =========
Trial       Strips and moves                                                  Router, by pass 0-10   Sign-off
==========  ================================================================  =====================  =========
G           violation's layer only (runs/23)                                  449 ... 20, 19         7 markers
L           G, and cells within 0.3 um of violations away from macros moved   1296 ... 14, 14        4 markers
M           L, with M3 and M4 strips together                                 1324 ... 11, 11        2 markers
N           L, with M2, M3 and M4 strips together                             1373 ... 45, 40        not run
O           0b84269: L, with strips from the violation's layer up to M4       1360 ... 9, 9          PASS
==========  ================================================================  =====================  =========

Trial O's 9 violations in the router's report were all against the strips, which the stage then removes.
Sign-off's routing check on its database passed::

    PASS  routing      6 of 6 items passed, 266 s
    figures: wire_length_um=9.0765e+05

Timing, power and the other checks were not run on the trial databases; the cells that moved lie within 0.5 um
of their places (legalization's largest displacement in trial L).

Trunk leg repeaters (trial J)
-----------------------------

runs/22's clock slew miss at TT, 109.1 ps at the half nodes' inputs, comes from the 116 um legs from the center
node, which had no repeater. flow/canrx/trunk.tcl now puts a BUFx12f SLVT halfway along each leg
(TRUNK_LEG_REPEATER), non-inverting, so every node keeps its polarity. The tree stage was run on runs/23's
placement (4 threads), and the slews at SS were read on its wire estimate (16 ohm and 0.16 fF per um) from its
database and from runs/23's:

=============================  =================  =================
Pin                            runs/23 tree       trial J tree
=============================  =================  =================
Center node input              57.5               57.5
Leg repeater inputs            n/a                47.4 to 47.6
Half node inputs               108.1 to 109.0     38.1 to 38.8
Slot node inputs               68.8 to 69.5       52.3 to 52.9
Taps (arrival)                 272.3 to 273.1     270.9 to 272.0
Taps at FF (arrival)           210.8 to 211.6     207.2 to 207.6
=============================  =================  =================

The repeaters went into 767dc39 and the make signoff below.

make signoff of 6a98462, continued at 0b84269
---------------------------------------------

The run's clone and build folder began empty at 666e5b8 with the group's stages alone (layout and views, about
50 minutes), which came out identical to runs/23's group: the same Liberty, LEF and netlist, and the same SPEF
but for its date line.
``make signoff`` then started at 767dc39 and was stopped twice in the top's route stage by trial K (above); it
was started again at 6a98462, whose flow is 666e5b8's with the trunk leg repeaters, and found the group's
stages and the top's up to the shift-mode stage current. The clone was brought to 0b84269 (the strips stage of
trials L to N) while the top's functional ECO pass ran, before the last pass began.

Top, stage by stage (8 threads):

=================================  ==================  ==================  ==========================
Stage                              Setup SS (ps)       Hold FF (ps)        Router violations left
=================================  ==================  ==================  ==========================
Route, global route repaired       +9.0                +0.8                11 (pass 20)
Functional pass, routed            -74.1               -16.8               418 (pass 10)
Shift pass, routed (shift mode)    +966.5              +4.8                278 (pass 10)
Last pass, routed                  -111.9              +4.6
Last pass, 8th sizing round        +2.2                +4.6                407 (pass 10)
=================================  ==================  ==================  ==========================

The functional pass put in 573 buffers on 457 nets for slew and 278 hold buffers, against 552 and 144 in
runs/23. Its violations lay where runs/23's had, only more of them: 138 in the 10 um square at (210, 100), 126
at (340, 90), 44 at (220, 100), 34 at (340, 100) and 29 at (250, 90), that is, the channel under groups 1 and 2
and the pin edges of banks 3 and 4 beside it. The clock at the global route of the route stage, against
runs/23's: taps 282.5 to 283.2 ps at SS (281.8 to 284.5), SRAM clock pins 347.1 to 414.9 ps (347.0 to 416.8),
top registers 339.8 to 447.1 ps (340.3 to 449.4).

The last pass's strips stage put strips along the whole of two SRAM pin edges (bank 4's east edge and filter RAM
2's east edge, on M4 where the pins are), and its search for cells near 407 violations tested every cell of
the die against every violation; it had not finished that search about 6 minutes after the stage began, and
the run was stopped there. The top was not built, so this run has no top sign-off, own checks or hand-off.

The strips stage now leaves a 0.2 um gap beside every signal pin on a strip's layer, and files the violations
by 10 um bucket so that each cell is tested against the few near it. Trial P runs that stage by hand on this
run's last-pass database (``eco_setup_routed.odb``, 407 violations), 8 threads::

    Strip on M4 along the east edge of u_crossbar.u_bank_4.u_sram: 343744 12960 343844 96960, in 4 pieces between its pins
    Strip on M4 along the east edge of u_filter_ram_2.u_sram: 311890 51840 311990 98640, in 3 pieces between its pins
    Cells beside violations away from the macros: 152 moved aside, 179 moved by legalization

Trial P's route after the moves and strips, by pass: 13550, 1173, 713, 178, 90, 43, 43, 23, 23, 9, 9::

    Router violations after the strips in func mode: 9 after the pass numbered 10, with 471 nets routed again beside 12 strips, left in the database

Five of the nine are M3 wire ends against the strip along filter RAM 2's north edge, which the stage removes.
The other four are between signal nets on M6 at x 342 to 344 um, y 88 to 90 um, over bank 4's pin edge under
group 2 (one of them against VSS). Sign-off ran on trial P's database, with a GDS streamed from it by flow/canrx/stream.py and the group's run of
this make signoff for its levels check, as a trial of its own (not a ``make signoff``, 36 minutes)::

    FAIL  crossings    7 of 8 items passed, 278 s
            fail synchroniser/u_cfg_bridge.request_level: u_cfg_bridge.core_alive to u_cfg_bridge.u_alive_sync.sync_stage1: stage 1 of 2 (u_cfg_bridge.u_alive_sync.sync_stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[3], u_cfg_bridge.alive_seen
    FAIL  lvs          6 of 7 items passed, 442 s
            fail shorts: 2 shorts: VSS to _01581_, _01311_ to _01580_ to net12263 to net12659
    FAIL  electrical   7 of 13 items passed, 1128 s
            fail slew/func/SS: 63 pins over; worst _34810_/A1 3.262 ns (at most 0.32), _35795_/A1 3.262 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed, 1129 s
            fail setup/func/SS: -0.96753 ns (at least 0), u_crossbar.group_input[0].head_data_q[126]$_DFFE_PP_/QN to u_crossbar.bank_port[7].data[126]$_DFFE_PP_/D; 13 of 13624 endpoints miss, by 6.013 ns in all
            fail hold/func/FF: -0.016426 ns (at least 0), u_crossbar.group_input[3].tail_addr[4]$_DFFE_PP_/QN to u_crossbar.group_input[2].tail_data[47]$_DFFE_PP_/SI; 1 of 13568 endpoints miss, by 0.01643 ns in all
    FAIL  clocks       11 of 13 items passed, 1771 s
            fail slew/func/TT: 67.645 ps (at most 60), u_crossbar.bank_port[4].data[91]$_DFFE_PP_/CLK; 1 of 4811 pins over
    FAIL  routing      4 of 6 items passed, 2118 s
            fail shorts: 4 shorts: VSS to _01581_ on M6 at 343.020 88.132 um, _01311_ to net12263 on M6 at 342.900 90.000 um, ...
    SIGNOFF FAIL canrx (not signed off): 23 passed; failed: crossings, routing, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

What the trial shows:

- The trunk leg repeaters took the clock slew miss off the trunk. Sign-off's worst clock pin at TT is now one
  register's clock pin at 67.6 ps (1 of 4,811), where runs/22 had 109.1 ps at the half node's input.
- The 4 M6 shorts over bank 4's pin edge are the router's 4 real violations.
- The slew of 3.26 ns lies on net13006, a BUFx5 (place13006 at x 249.2 um) driving four loads at x 350 to
  356 um, 107 um away. It is not one of the shorted nets. Its wire in trial P's database is 349 um of M2 and
  501 um of M3, with 10 and 19 um of M4 and M5: the router took it round the SRAMs on the two most resistive
  layers, about eight times its span. The strips stage's global route runs without timing, and this net was
  among those it routed again. The setup misses (13 endpoints at SS, worst -967.5 ps into bank port 7's write
  data) were not traced. The last pass's sizing had read +2.2 ps before its route.
- The cfg_clk scan chain ends on the first stage of a synchronizer, whose second stage synthesis named
  ``alive_seen``. The stitcher kept first stages off the end of every chain but the last; c1e1729 mends that.
  No top has been built with it yet. runs/22's chain order happened not to end there.
- Power 77.6 mW, IR drop, drc, grid, gate-level simulation, parasitics, macros, levels and the other checks
  passed, and the group's run of this make signoff passed (SIGNOFF PASS 28).

The own checks of the project were not run on this database.

What is open after this run
---------------------------

- The top's routing. The ECO passes of this layout put more buffers into the channel under groups 1 and 2 and
  beside the pin edges of banks 3 and 4 than runs/23's did, and the violations gather there. The strips stage
  took the last pass from 407 to 4 real violations (trial P), but the cause, the channel's height against the
  group's bank pin field and where the ECO passes' buffers land, has no fix.
- The top's setup margin after the last pass's sizing was +2.2 ps at SS, against +24.7 ps in runs/23.
- A root buffer hangs on a trunk leg repeater's output (review table).
