Top: core_clk trunk, clock trees and first global route
=======================================================

The top went through its new clock-tree stage (flow/canrx/cts.tcl with the trunk of flow/canrx/trunk.tcl) on the
placement of 14:32, from the synthesis of 13:30 in the working tree of feba60b and the group's views of 14:22.
The stage builds the trunk, the trees below the regional gates, the branches of the free-running registers, the
cfg_clk tree, the can_clk muxes and the scan_clk buffers, stitches the scan chains again by clock leaf and
repairs setup and hold at SS and FF. Shift-mode hold follows. The global route cleared its overflow once it kept
the full track capacity, but its timing missed the gate to detailed routing, so nothing below is detail-routed
or extracted.

Trunk
-----

The first trunk of SLVT BUFx24 every 77 um reached the taps at 307 to 315 ps at SS on the placement estimate.
Inverters (SLVT INVx13, every 100 um or less) take about half the delay of the buffers over the same wires. The
trunk routed alone, with no router violation, and its extracted wires showed the placement estimate (0.15 to
0.18 fF per um) about 25 ps pessimistic against the 0.10 fF per um that extraction gives the spaced M6 and M7
wires. The same extraction gave a 0.16 um (five-fold) trunk wire the 12 ohm per um of a minimum one, so the trunk
keeps the minimum width with double spacing. The tree stage now estimates clock wires at 12 ohm and 0.11 fF per
um.

Figures of the clock-tree stage on its wire estimate::

  est trunk taps slow: 8 pins, arrival 213.4 to 218.9 ps, spread 5.5 ps
  est trunk taps typical: 8 pins, arrival 176.9 to 181.5 ps, spread 4.6 ps
  est trunk taps fast: 8 pins, arrival 160.1 to 164.4 ps, spread 4.3 ps
  est gate delay u_pair_gate_1.u_icg: slow 23.7 ps, typical 17.9 ps, fast 14.7 ps
  est group pins slow: 4 pins, arrival 236.3 to 241.0 ps, spread 4.7 ps
  est top registers core_clk slow: 4724 registers, arrival 291.1 to 436.0 ps, mean 345.3 ps, skew 144.9 ps
  est facing registers slow: 1318 registers, arrival 317.9 to 396.9 ps, mean 338.7 ps

==========================================  ===============  ===============  ===============  ==========
Figure (tree stage, wire estimate)          SS               TT               FF               Target
==========================================  ===============  ===============  ===============  ==========
Pin to the eight taps                       213 to 219 ps    177 to 182 ps    160 to 164 ps    225 ps SS
Spread of the taps                          5.5 ps           4.6 ps           4.3 ps           40 ps
Regional gate (ICGx5 SLVT)                  22 to 24 ps      17 to 18 ps      14 to 15 ps
Group core_clk pins                         236 to 241 ps    194 to 198 ps    175 to 178 ps
Bank clock pins                             275 to 282 ps    224 to 230 ps    200 to 205 ps    350 ps
Filter RAM clock pins                       338 to 349 ps    269 to 280 ps    235 to 246 ps    350 ps
Top registers                               291 to 436 ps    224 to 367 ps    188 to 336 ps    350 ps SS
Top registers, 1st to 99th percentile       309 to 434 ps
Top register skew                           145 ps           143 ps           148 ps           80 ps
Top registers facing a group                318 to 397 ps    254 to 329 ps    222 to 298 ps    320 to 345
cfg_clk registers                           72 to 87 ps      54 to 69 ps      44 to 60 ps
can_clk at the group pins                   28 ps            21 ps            17 ps
Setup, hold after the stage's repair        -1.8, +12.6 ps                    +160, +4.2 ps
==========================================  ===============  ===============  ===============  ==========

On the group's routed database of 11:39 and its SPEF, the group's tree takes 139 to 190 ps from its core_clk pin
at SS and 143 to 154 ps to its port registers, so the group's flops lie at about 375 to 431 ps and its port
registers at 379 to 395 ps. can_clk reaches the group pins in 28 ps and the group's can_clk registers 132 to
169 ps later, about 160 to 197 ps in all.

Registers far from their gates
------------------------------

Placement draws the pair read registers and the groups' input buffers up to 230 um from their gates towards
the read merge at the center. 772 of the top's 4,724 registers lie above 350 ps, the latest the read registers
of pair 3 at 436 ps, 160 um from their gate. A variant of the stage (flow/canrx/columns.tcl, COLUMN_PITCH=2.0)
moves each gate's registers to the free slot of its column nearest to where their data connections pull them,
and then every gated branch lay at 316 to 346 ps::

  est top registers core_clk slow: 4724 registers, arrival 286.8 to 381.9 ps, mean 330.5 ps, skew 95.1 ps
  est facing registers slow: 1316 registers, arrival 316.0 to 340.8 ps, mean 327.0 ps
  (1st to 99th percentile 306 to 350 ps; the 37 registers above 350 ps sat behind one local gate of the AXI
  slave's status window, whose leaves spread over 40 um of the channel)

Global routing of that variant did not clear its overflow. With the groups' input buffers held to the filter
port column the bank bus ran along the channel to them, and an analysis route that allows congestion ended with
an overflow of 237,244, most of it along the groups' south edge. With the buffers allowed into the pair column
the flow's global route was still iterating after 14 extra iterations (about 20 minutes), and a global route of
the placement with the move alone, without trees, had not finished after five minutes. The placed top without
the move routed globally in three minutes with an overflow of 378. The flow keeps
placement's positions (COLUMN_PITCH empty) until placement holds these registers near their gates in a routable
way, which likely means moving the crossbar's multiplexers with them.

Other findings of the stage
---------------------------

With the banks on their register leaves, 649 hold buffers stood in front of the 1,112 bank inputs (the
fakeram's 50 ps hold). With each pair of banks one buffer behind the pair gate, about 60 ps ahead of their input
registers, the stage inserted 3,712 hold buffers in all against 5,964 (both with the column move), and 4,408
without the move. Most of the rest sit on the link inputs,
where the group's can_clk registers lie 160 to 200 ps after the pins while the inputs may change at the pin's
edge, the north-strip delay that the group's link budget allows for. The free branches first hung on the nearest
trunk node whatever its polarity, which clocked some registers on the falling edge (an irq register missed its
output budget by 164 ps); they now take only upright nodes. Local gates first hung below mid buffers, a level
deeper than the mids, and reached 382 to 394 ps; they now stand in a mid's place.

The design then holds 32,904 cells, 1,155 of them SLVT (3.5%) and 726 clock cells.

Global route of the final stage
-------------------------------

On the tree without the column move, the flow's global route (clock nets on M6 and M7 with the trunk's rule, a
quarter of the tracks held back) again ran extra iterations without clearing its overflow and was stopped after
ten. Analysis routes of the same database, each with the full track capacity and no clock layer limit, all
ended within about four minutes::

  clock trunk rule kept, clock nets M4 to M7:     overflow 132
  no trunk rule, clock nets M6 and M7:            overflow 378
  no trunk rule, clock nets M2 to M7:             overflow 378

Those analysis sessions read no constraints, so the router knew no clock nets and the layer limits did not act;
what they show is that the held-back quarter of the tracks is what the top cannot spare. The route stage now
keeps the full capacity (ROUTE_ADJUSTMENT=0) and the floorplan's clock layers M4 to M7, and was started again on
the same clock-tree database at 15:38 (build/canrx/route.log). Its global route cleared every overflow after 12
extra iterations, in about seven minutes, with M6 the busiest layer::

  M6             1670392        415382           24.87%             0 /  0 /  0
  Total         11718338       1592049           13.59%             0 /  0 /  0
  global_route slow: wns -446.2 ps, tns -486049.8 ps, hold -141.6 ps
  global_route fast: wns -82.2 ps, tns -199.9 ps, hold -211.4 ps

On the routed wires the slack fell far below the tree stage's. Electrical repair inserted 744 buffers on 479
nets. Setup repair stopped at -82 ps over 2,462 endpoints (RSZ-0062), the worst first into the crossbar's input
buffers of groups 0 and 1 and at the end the idle scan input of group 3, which crosses the die from the west
edge in functional mode. Hold repair then found 672 endpoints, the worst -201 ps at the input registers of bank
7, whose pair gate stands 160 um away. The stage starts detailed routing only if setup and hold at SS and FF
come within 5 ps of zero, which this tree could not reach once setup repair had stopped at -82 ps, so the run
was stopped during hold repair at 16:03 (180 moves, worst hold still -201 ps). The far registers of the pair and
group gates are the first thing to settle.

Not done
--------

Detailed routing, the hold ECOs on the extracted route, the final figures and the GDS of the top; every figure
above on extracted wires; flat timing for the skew between top and group port registers.
