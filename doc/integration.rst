====================================
Hatchetfish-CANRX integration notes
====================================

Hatchetfish-CANRX is placed once on the gateway chip, between the 16 CAN FD
protocol engines and the gateway interconnect. It is delivered as a hardened
top ``canrx`` that contains four copies of the hardened channel group
``canrx_group``. These notes give what the chip must provide and what software
must do. The ports, registers and their rules are given in the
Hatchetfish-CANRX interface specification, and the floorplan and budgets in the
Hatchetfish-CANRX plan.

Figures below name the run record (runs/) or the commit they were measured on.
Every timing and power figure of the top rests on the kit's abstract SRAM
models and is an estimate. A figure that only the final sign-off run will give
is marked *not yet measured*.

Outline and pins
================

The block is 546.75 x 182.25 um (final DEF of 620e87f, runs/13; the outline is
fixed by the floorplan script and is the same in later builds). The four groups
stand in a row along the north edge, and the SRAM band runs under them. Pins
lie on the die edge on whole routing tracks, as placed by
flow/canrx/floorplan.tcl:

=====  =====  =======================================  ==========================
Edge   Layer  Pins                                     Place
=====  =====  =======================================  ==========================
North  M5     ``rx<c>_*`` of channels 4p to 4p+3,      Above group p. Each link
              ``can_rst_n_p`` and ``can_clk_p``        lies within 2 um of the
                                                       group's own pins of that
                                                       channel, and
                                                       ``can_clk_p`` on the
                                                       track straight above the
                                                       group's ``can_clk`` pin
South  M5     AXI4 (362 pins), then ``irq[15:0]``      From 30 to 70 % of the
                                                       edge, 0.576 um (12 M5
                                                       tracks) apart, channel by
                                                       channel (AW, W, B, AR, R)
                                                       and each bus from bit 0
West   M4     ``core_clk`` at y = 3.036 um,            Southwest corner
              ``scan_clk`` at y = 4.524 um
West   M4     ``core_rst_n``, ``scan_mode``,           y = 6 to 40 um
              ``scan_en``, ``scan_in``, ``scan_out``
West   M4     ``cfg_clk``, ``cfg_rst_n``, ``reg_*``    y = 50 to 140 um
East          None
=====  =====  =======================================  ==========================

The exact pin rectangles are in the LEF abstract. The supply pins ``VDD`` and
``VSS`` are described under Power.

Clocks
======

=============  ===============  ===========================  ====================
Clock pin      Frequency        Source                       Pin place
=============  ===============  ===========================  ====================
``core_clk``   900 MHz          Gateway PLL                  West edge, at the
                                                             southwest corner
``can_clk_p``  80 MHz           CAN kernel clock of the      North edge, above
                                engines of group p           group p
``cfg_clk``    100 MHz          Peripheral bridge            West edge
``scan_clk``   100 MHz          Test controller              West edge, beside
                                                             ``core_clk``
=============  ===============  ===========================  ====================

The clocks are asynchronous to one another, and the block crosses between them
itself. The four can clocks may be one clock or four. Each engine's link is
timed against the ``can_clk`` pin of its group, so the chip routes each
engine's clock and that pin from one source with matched delay. The block's
clock latency limits count from its own pins, so the chip's source latency to
those pins is outside them.

External timing
---------------

Every budget counts from the clock at the block's registers behind the port,
taken as the mean arrival of those registers, and not from the clock pin:

=====================  ==========================================
Interface              Budget outside the block
=====================  ==========================================
Links ``rx<c>_*``      5.0 ns of 12.5 ns, input and output
AXI4 ``axi_*``         450 ps of 1.111 ns, input and output
``irq``                500 ps of 1.111 ns, output
Register port          5.0 ns of 10 ns, input and output
=====================  ==========================================

For these budgets to hold, the chip's registers on the other side of each
interface must see their clock edge when the block's port registers do. The
chip's clock tree therefore balances them to the block's clock pin plus the
latency below. For example, a host register that captures ``axi_rdata`` must
be clocked 396.9 ps at SS after the edge at the block's ``core_clk`` pin; if
it is clocked 50 ps earlier, the host has 50 ps less than its 450 ps.

=============  =========================================  ==============  ==============
Clock          Reference pin in the block                 SS, late        FF, early
=============  =========================================  ==============  ==============
``core_clk``   u_crossbar.bank_port[6].data[67] (SS),     396.9 ps        233.1 ps
               u_crossbar.pair_read[1].data_q[26] (FF)
``cfg_clk``    reg_rdata[11]                              85.4 ps         47.3 ps
``can_clk_p``  Group p's ``can_clk`` pin inside the top   29.3 to 29.5    16.0 ps
                                                          ps
=============  =========================================  ==============  ==============

The figures are those of the top's hand-off constraints of the ``make
signoff`` of 7a046d2 (runs/22), which state them in their header: the mean
clock arrival of the routed top as sign-off's procedures take it, at the
reference register clock pin that they choose, late at SS for the maximum
budgets and early at FF for the minimum ones. The budgets are timed at those
two corners only, so no TT figure is given. The finish stage of the same run
puts all 4,740 core_clk registers of the top, the SRAM clock pins and group
pins among them, at 288.2 to 404.1 ps at SS (mean 358.7 ps) and 212.7 to
295.7 ps at FF; the spread about the reference, which the chip must count as
skew on top of its own, is the top's skew in the plan (section Trunk
measurements). The top has no can_clk register, so the link budgets count
from the groups' clock pins, and the groups' timing models carry the rest of
their trees. A new build's hand-off constraints state their own figures in
their header.

Hand-off constraints
--------------------

The project's own constraints count each budget from the registers' mean
arrival through procedures of the sign-off installation, which the chip does
not have. ``make handoff`` therefore writes, for each level and for the
``func`` and ``shift`` modes, an SDC in which every budget is a figure
(flow/handoff_sdc.tcl). For each clock, the arrival at the reference register
clock pin that the procedures choose is measured with OpenSTA on the level's
final netlist and SPEF, one corner per session. The late arrival at SS is
added to every ``-max`` delay and the early arrival at FF to every ``-min``
delay (taken off for output delays, which count back from the capture edge).
The files propagate their clocks, so they are meant for the routed level with
its SPEF.

Each figure is right at the corner where its check is signed off, setup at SS
and hold at FF. At TT the ``-max`` input delays are pessimistic and the
``-max`` output delays optimistic by the difference in latency between SS and
TT, and likewise for the ``-min`` delays at SS. Before the files are handed
off, each is read again with the final netlist and SPEF in a session in which
the sign-off installation is hidden, and every port's arrival (inputs) and
required time (outputs) must equal that under the original constraints to
0.01 ps, for ``-max`` at SS and ``-min`` at FF.

Resets
======

The block has six resets, each active low and asynchronous at its pin:
``core_rst_n``, ``cfg_rst_n`` and ``can_rst_n_0`` to ``can_rst_n_3``. Each is
synchronized inside, so the chip can drive it from any domain. The resets need
no order. They may be asserted and released alone, together or overlapping in
any order, and the interface specification gives the effect of each (section
Resets). Every clock must run while a reset is held, and each reset must be
held for at least the minimum length below, which the interface specification
gives in cycles of each clock. At the nominal frequencies:

=================  ===========  ===============================================
Reset              At least     Set by
=================  ===========  ===============================================
``core_rst_n``     50 ns        4 cycles of every ``can_clk_p`` and 5 cycles of
                                ``cfg_clk``, which cover 16 ``core_clk`` cycles
``can_rst_n_<p>``  50 ns        4 cycles of ``can_clk_p``, which cover 16
                                ``core_clk`` cycles
``cfg_rst_n``      40 ns        4 cycles of ``cfg_clk``, which cover 16
                                ``core_clk`` cycles
=================  ===========  ===============================================

A chip that runs a can clock or ``cfg_clk`` slower than nominal lengthens the
resets that count its cycles. The core reset needs the ``cfg_clk`` cycles so
that the register port bridge sees the core side pass through reset.

``can_rst_n_p`` must also reset the four protocol engines of group p
(channels 4p to 4p+3). The link has no start-of-frame flag, so only a reset
shared with the engines lets every link restart at a frame boundary.

The host's AXI4 master must be reset with ``core_rst_n`` or be idle while it is
asserted, since the slave drops open transactions without a response. The
master of the register port must likewise not expect an answer to an access
that a ``cfg_rst_n`` interrupts. An access that is open on the register port
when ``core_rst_n`` falls is answered, but software cannot tell whether it took
effect, so a driver repeats every configuration write after a core reset.

The message RAM and filter RAMs are not cleared by any reset. After power-up
their contents are undefined, which is harmless because every list size and
FIFO size resets to 0.

Test
====

===============  ====  =====  ================================================
Port             Dir   Width  Use
===============  ====  =====  ================================================
``scan_clk``     in    1      Shift clock, 100 MHz, held low outside shift
                              mode
``scan_mode``    in    1      Selects ``scan_clk`` at every clock entry
``scan_en``      in    1      Scan shift, also opens every clock gate
``scan_in``      in    20     Chain inputs
``scan_out``     out   20     Chain outputs
===============  ====  =====  ================================================

Every flop of the block is a scan flop. In shift mode (``scan_mode`` = 1,
``scan_en`` = 1) ``scan_clk`` replaces every clock, and every clock gate is
open, so all 20 chains shift at up to 100 MHz. The tester drives the chain
inputs and samples the chain outputs with 5.0 ns of the 10 ns period on each
side, and the functional ports keep the same budget in shift mode. Chains 0 to
2 hold the top's core_clk flops, chain 3 its cfg_clk flops, and chain 4+4g+k
is chain k of group g (chains 0 and 1 on its core_clk tree, 2 and 3 on its
can_clk tree). No chain crosses a clock tree. Capture uses the functional
clocks with ``scan_mode`` = 0 and ``scan_en`` = 0.

The 20 chains hold 30,691 flops, and each shifted through in as many cycles as
it has flops (final database of 620e87f, runs/13); a group's four chains hold
6,470 of them (group of 53e41b3, runs/18; the chains of the signed-off group of
runs/23 were flushed by ``make group-scan-shift`` there, and their lengths were
not recounted for this table). The length of each chain
is set at scan insertion and can be read from the netlist. The state of the
block after shift mode is undefined until a core reset.

Power
=====

The block's supply pins ``VDD`` and ``VSS`` are M9 straps over the full height,
1.6 um wide and 1.6 um apart, a pair every 21.6 um (flow/canrx/pdn.tcl). They
top an M8 and M9 mesh that feeds M7 straps at the top and the groups' M6
straps. The chip connects its grid to the M9 straps.

The static IR drop limit of 3 % of the supply is shared between the levels,
since their drops add, and counts from the M9 straps. The chip's own drop to
those straps is outside it.

===========  =====  ==============================================
Level        Share  Measured
===========  =====  ==============================================
canrx_group  1.0 %  0.149 % (sign-off, layout of c9e9995, runs/23)
canrx        2.0 %  1.01 % (sign-off, runs/22), estimate
===========  =====  ==============================================

============================================  ============================
Load, TT                                      Estimate
============================================  ============================
Message banks (8 x ``fakeram_256x128``)       4 mW each, 32 mW
Filter RAMs (4 x ``fakeram7_64x256``)         3 mW each, 12 mW
Standard cells, full load                     4 to 5 mW
Standard cells, idle                          0.51 mW budget, plus the
                                              clock gates' internal power
============================================  ============================

The table gives the plan's estimates from before layout, and the idle budget
was derived from its 4 to 5 mW of full load. The standard cells measured in
runs/22 (below) take about six times that at full load, so the idle limit is
judged against the measured figure.

Sign-off's power of the whole block in the bench workload at TT is 77.4 mW
(runs/22), an estimate since it rests on the SRAM models. The standard cells
of the top take 29.73 mW at full load and 3.80 mW idle (12.77 %, runs/22),
and the signed-off group 4.5685 mW and 0.1268 mW (2.78 %, runs/23). The split by clock domain is in the plan (section Power).

Keep-outs and layers
====================

Signals and clocks inside the block use M1 to M7 (the groups M1 to M6), and
M8 and M9 carry the block's power mesh. The LEF abstract blocks every layer
from M1 to M9 over the whole block, so the chip routes no signal over it and
reaches it only at its edge pins and its M9 supply straps. No layer is left
free over the block. The chip keeps its own cells and wires out of the
outline. Inside the block the SRAMs keep 2 um clear of cells and the channels
between groups and between SRAM slots hold only buffers, but neither shows in
the abstract.

SRAM models
===========

The kit's SRAMs (``fakeram_256x128``, ``fakeram7_64x256``) have abstract
layouts and one typical timing view (clock to ``rd_out`` 218 ps, setup and
hold 50 ps). The block is timed at every corner with that typical view and a
10 % derate on the SRAM cells, so every timing figure of the top, its Liberty
views and its IR drop and power figures are estimates. The kit's model of
``fakeram_256x128`` ORs writes and it has no model of ``fakeram7_64x256``, so
the block's testbench uses models of its own. A chip that replaces the SRAMs
with real macros must time the block again with their views.

Hand-off views
==============

``make handoff`` gathers the following under build/handoff/LEVEL/, with their
SHA-256 sums, for ``canrx`` and for ``canrx_group``:

=========================  ====================================================
File                       Content
=========================  ====================================================
``final.gds``              Layout. The top's GDS holds the groups' layout.
``LEVEL.lef``              Abstract from the routed database
``LEVEL_slow.lib``,        Timing models at SS, TT and FF from the routed
``LEVEL_typical.lib``,     database, one corner in each session and without
``LEVEL_fast.lib``         the ports' driving cells
``final.v``                Gate-level netlist of the routed level
``final.spef``             Parasitics of the routed level. ASAP7 has one
                           extraction rule set, so this one file serves every
                           corner.
``LEVEL_func.sdc``,        Constraints of both modes with every budget as a
``LEVEL_shift.sdc``        figure (see Hand-off constraints)
=========================  ====================================================

The chip uses the top's views. The group's views are needed only to time the
top again on its own. The trunk plan with the measured latency of each of the
eight trunk taps is in the plan (section Trunk measurements), and the idle
power split by clock domain in the plan (section Power).

What is not signed off
======================

The group is signed off. The ``make signoff`` of c9e9995 (runs/23) built it
from an empty folder with a wider shift-mode hold window between its two clock
pins and signed it off (SIGNOFF PASS, setup +4.1 ps at SS, hold +10.9 ps at
FF); the project's own checks of the group pass on it, and the same group,
built again in runs/24, passed sign-off again there. Its release run
(``--release``) last passed in runs/22, on the group before that change. The
top is not signed off. No top was built in runs/23 or runs/24: their last ECO
passes kept 18 and 407 router violations in the channel under groups 1 and 2
and at the pin edges of banks 3 and 4, and each stopped in the stage that
routes them again. The top's latest layout is that of the
``make signoff`` of 7a046d2 (runs/22), from which the top's hand-off views and
the figures in this document come, on the group of runs/22. It ended SIGNOFF
FAIL with 29 checks passed and these misses:

- The routing check finds 2 of the router's spacing markers, each between a
  signal wire and an SRAM's obstruction: net24237 on M2 along the east edge
  of message bank 4 (x = 343.744 um) and net13503 on M3 along the north edge
  of filter RAM 2 (y = 98.640 um). The GDS holds no SRAM layout, so the chip's
  DRC with the real SRAMs decides whether they are errors there. Each of the
  flow's ECO passes now runs the router's full schedule and stops the build
  if any violation is left, so no final database carries such a marker.
- The project's clock check: the top's flops reach 404.1 ps at SS against
  350 ps, with 87.8 ps of skew at SS and 82.6 ps at FF against 80 ps, and the
  clock slew is 109.1 ps at TT against 60 ps at one trunk node. The trunk
  now has a repeater on each leg from the center node for that slew, which
  no routed top has yet.
- The project's flat timing: shift-mode hold inside the groups misses by
  14.1 ps at FF, from can_clk to core_clk registers. It binds only in shift
  mode at FF; the functional mode passes flat (setup +16.1 ps at SS). The
  group now keeps 55 ps more shift-mode hold from can_clk to core_clk
  (runs/23), and flat timing has not been run on that group.

Setup (+16.1 ps at SS), hold at every corner in both modes, slew and
capacitance, drc and lvs on the GDS, gate-level simulation, IR drop, power and
sign-off's clock checks pass, and so do the taps and the port registers.

Software
========

Start-up
--------

After a core reset every register is 0, so no frame is stored and the
interrupts are off. Software loads the filter lists, sets the FIFOs and
dedicated buffers, sets the list sizes and the global policy of each channel,
clears ``IRQ_STATUS`` and then enables the interrupts it wants. Until a FIFO is
set up, frames routed to it set its message lost bit, which the clear removes.

FIFO allocation
---------------

The message RAM holds 409 elements of 80 bytes. Software gives each channel's
FIFO 0, FIFO 1 and dedicated buffers element ranges that do not overlap and lie
within elements 0 to 408, since the block does not check them. A FIFO of N
elements holds N-1 frames, so it needs N >= 2, and a channel that must hold k
frames gets k+1 elements. Writing ``Fn_CFG`` empties the FIFO and drops a frame
that is being stored into it, so FIFOs are set up while the channel's filters
do not route frames to them.

Reading a FIFO
--------------

The host reads ``STATUS`` and ``GET_INDEX`` (or reacts to the interrupt),
reads the elements from the get slot onwards at element base + slot, and then
writes the element count of the last element it has read to ``ACK``. One
acknowledge can release several elements. An acknowledge of an element that
was dropped is ignored, so a late acknowledge never releases an unread
element.

A write to the status window (``ACK`` or a ``NEW_DATA`` clear) has taken effect
only when its B response arrives, so the driver waits for that response before
its next status read. It also keeps no ``ACK`` to a FIFO outstanding across a
write of that FIFO's ``Fn_CFG``. It waits for the B response of the last
``ACK`` before it writes ``Fn_CFG``, and for ``reg_ack`` of that write before
the next ``ACK``.

In overwrite mode a commit into a full FIFO drops the oldest element, and its
slot becomes the next write slot at once. The driver therefore confirms every
element it reads:

1. Read ``STATUS`` and stop if fill is 0. Read ``GET_INDEX``.
2. Read the element at that slot with word 0 first, for example as one burst
   of five beats from word 0.
3. When every R beat of the element has arrived, read ``GET_COUNT``. Keep the
   element only if ``GET_COUNT`` equals the element count in its word 0.
4. Write ``ACK`` with the count of the element kept, and wait for its B
   response before the next status read.

A driver that reads several elements before one ``ACK`` reads ``GET_COUNT``
after each of them. It keeps the first element only if ``GET_COUNT`` equals
its count, and each later one only if its count is the previous one plus one
and ``GET_COUNT`` has not moved past it. It stops at the first element that
fails and acknowledges the last one kept. The interface specification states
these rules exactly (section Host software rules).

Dedicated buffers
-----------------

A dedicated buffer is read only while its ``NEW_DATA`` flag is set, and the
host writes 1 to the flag when it is done. A frame for a buffer whose flag is
still set is dropped and sets the dedicated buffer message lost bit.

Filter loading
--------------

The filter window is write-only, so software keeps its own copy of the lists.
A write may use any byte strobes, since each beat is merged into its row by the
block. A walk can see some rows of a list before and some after a change, so a
list is changed while its channel is quiet or while its size is 0 and the
global policy routes its frames. The usual order is to set the size to 0, write
the elements, and then write the size. A burst into the filter window runs at
about one beat every six cycles, so a full filter RAM of 128 beats loads in
under a microsecond.
