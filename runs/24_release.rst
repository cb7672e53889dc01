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
sixth and was stopped after pass 8. Routing a congested spot again at the last pass does not clear it. The
strips stage therefore stays as in runs/23 (3093fff, which added trial H's rip-up, is undone in 39f3a0a).

From 39f3a0a the global route of the route stage and of every ECO pass prices M2 to M4 of the channel under
each group's core_clk and bank pins, 3 um beyond them, at 0.3 less than their tracks
(flow/canrx/route_regions.tcl; ROUTE_SPOT_ADJUSTMENT=0.3, ROUTE_SPOT_MARGIN=3 in flow/canrx.mk). The
regions on runs/23's database::

    Channel under u_group_0: M2 to M4 at 0.3 less in 96.95 96.96 120.61 105.84 um
    Channel under u_group_1: M2 to M4 at 0.3 less in 212.72 96.96 236.39 105.84 um
    Channel under u_group_2: M2 to M4 at 0.3 less in 328.50 96.96 352.16 105.84 um
    Channel under u_group_3: M2 to M4 at 0.3 less in 444.28 96.96 467.94 105.84 um

This was not tried on its own before the make signoff below; the make signoff is its test.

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
