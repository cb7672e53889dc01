=======================
Hatchetfish-CANRX plan
=======================

Hatchetfish-CANRX is the CAN FD receive side of a zonal gateway. Sixteen
protocol engines deliver frames as 32-bit words on valid and ready links at
80 MHz. The block filters each header against the channel's acceptance list,
stores accepted frames as 640-bit elements in a banked message RAM, and lets
the host and the Ethernet DMA read them over a 128-bit AXI4 slave at 900 MHz.
It is built in ASAP7 and signed off at SS, 0.63 V and 100 C.

This plan is the specification of the design, with its floorplan, clocking and
budgets. What is seen at the ports and registers is specified in the
Hatchetfish-CANRX interface specification, and the chip-level requirements in
the Hatchetfish-CANRX integration notes.

Figures marked "estimate" rest on the kit's cell areas and typical data, or on
the abstract SRAM models, and are replaced by the trial synthesis and trunk
figures recorded with the runs.

Structure
=========

The block has two levels. The channel group ``canrx_group`` holds four
channels and is hardened once and placed four times. The top ``canrx`` holds
all twelve SRAMs and the logic that connects the groups with the host.

============  ================  ===========================================
Level         Unit              Function
============  ================  ===========================================
canrx_group   canrx_ingest x4   Link receiver on can_clk, asynchronous
                                FIFO of ``INGEST_DEPTH`` words of 34 bits
                                (data, last, abort) into core_clk, frame
                                parser
canrx_group   canrx_filter      One filter engine for the four channels. It
                                walks one filter RAM row per cycle
                                (8 standard or 4 extended elements).
canrx_group   canrx_store       FIFO and dedicated-buffer state of each
                                channel, element addresses, commit
canrx_group   canrx_bank_port   Round-robin of the four channels' word
                                writes onto the group's bank write port
canrx_group   canrx_group_regs  Configuration, status and interrupts, on the
                                CSR bus
canrx         canrx_crossbar    Five requesters (four groups and the host)
                                to eight banks, one access per bank per
                                cycle, bank input registers, read return
canrx         canrx_axi_slave   AXI4 slave, message RAM reads, filter RAM
                                writes, status window
canrx         canrx_cfg_bridge  Register port on cfg_clk and its crossing
                                into core_clk
canrx         canrx_regs        Global registers and forwarding of group
                                accesses over the CSR bus
canrx         canrx_gate_ctrl   Enables of the eight regional clock gates
canrx         canrx_msg_ram x8  256 x 128 message bank wrappers
canrx         canrx_filter_ram  64 x 256 filter RAM wrappers with the port
              x4                mux and read-merge-write
============  ================  ===========================================

Wrappers hold every SRAM (``fakeram_256x128``, ``fakeram7_64x256``), clock
gate (``ICGx1_ASAP7_75t_R``), clock mux (an AO22 with an inverter, since ASAP7
has no clock mux cell) and synchronizer, so the rest of the RTL instantiates
no kit cell. The kit's ``fakeram_256x128`` model ORs writes and the kit has no
model of ``fakeram7_64x256``, so the testbench uses the project's own models
of both.

Data flow
=========

A frame enters on its link as two header words, a timestamp and up to 16 data
words. The ingest FIFO carries the words into the group's core_clk domain.
Header word 0 holds the identifier, IDE and RTR, so the filter engine starts
the walk from it alone, while the rest of the frame waits in the FIFO. The
engine reads one 256-bit row per cycle from the group's filter RAM at the top,
compares it and stops at the first match. The decision selects
FIFO 0, FIFO 1 or a dedicated buffer of the channel, or rejects the frame.

The store then writes element words 1 to 4 as the data arrive and word 0
last, through the bank port and the crossbar, and commits the element by
advancing the FIFO's put index or setting the buffer's new-data flag. Every
frame goes into a slot that the host cannot see, so an aborted or dropped
frame changes nothing visible. The host reads committed elements at one
128-bit beat per cycle, since the crossbar serves one access per bank per
cycle and consecutive words lie in consecutive banks.

Pipeline and latency
====================

Header decision. The decision bound is 24 core_clk cycles from the link
handshake of header word 0 to the edge that ends the decision cycle, without
contention. The write pointer reaches the core side through two synchronizer
stages, since the group's clock is already running when it moves (see Wake).
Header word 0 goes to the engine in the cycle in which it leaves the FIFO, one
cycle before it reaches the store. The engine then registers one row request
per cycle. The SRAM reads the row at the next edge, ``flt_rdata`` is
registered in the group, and a compare stage and a priority stage give the
row's result four cycles after its request. A 16-row walk with no match
therefore ends with the decision cycle closing 23 edges after the handshake in
the worst case, which leaves one cycle of margin. The interface specification
lists every stage with its edge (section Decision bound). A match stops the
walk, and the rows in flight are dropped by their walk tag when they return.

A channel's next header goes to the engine only after the store has committed
or dropped the channel's previous frame. This keeps one frame per channel in
the store and lets the decision for a dedicated buffer see the flag that the
previous frame set.

Host read. The AR handshake is registered at edge 0, and decode and
arbitration run in cycle 0, which also opens the bank-pair gate. The bank input
register captures at edge 1, the SRAM reads at edge 2, the pair's read
register captures at edge 3, the merge register at edge 4 and the R register
at edge 5. The beat is taken at edge 6, which is the limit of 6.

Bank arbitration. The host wins a bank over the groups, except that a group
request that has waited four cycles wins once, and groups take turns
round-robin. A host burst walks through consecutive banks, so a group that
meets it waits one cycle and the host sees no gap, except at a beat that reads
a word with a group write still queued, as below. The store commits an
element two cycles after its word 0 has moved to the crossbar, which may be
before the word is in the SRAM. A host read of a word to which a group write
is still queued in the crossbar therefore waits for that write, so a read
issued after a commit became visible always returns the committed element.
Group writes that have waited four cycles then go first, so that wait can last
several cycles.

Memories
========

The message RAM is eight banks of 256 x 128 bits (2048 words). Word W lies in
bank W[2:0] at row W[10:3], so the five words of an element fall in five
different banks. Element e occupies words 5e to 5e+4, which gives 409
elements, and software allocates them among the channels' FIFOs and dedicated
buffers. An element is 640 bits: word 0 holds the two header words, the
timestamp, the filter index and the element count, and words 1 to 4 hold the
64 data bytes. Each group has a filter RAM of 64 rows of 256 bits, and channel
c of the group owns rows 16c to 16c+15, enough for 128 standard or 64 extended
elements.

The host sees three windows in its 64 KB AXI4 space. Their sizes follow from
the memories, and the field layouts, addresses and registers are given in the
interface specification.

=================  ========  ===================================================
Window             Size      Content
=================  ========  ===================================================
Message RAM        32 KB     2048 words of 16 bytes, read only. Elements 0 to
                             408 use the first 32,720 bytes.
Filter RAM         8 KB      Four groups of 64 rows of 32 bytes, write only
Status window      2 KB      Four groups of 512 bytes: FIFO status, get index,
                             element count and acknowledge of each FIFO, and
                             the new-data flags
=================  ========  ===================================================

The configuration registers are reached only from the register port, which
has a 10-bit word address space: four groups of 128 words and the global
registers.

========================  =================  =====  ============
Memory                    Macro              Count  Size (um)
========================  =================  =====  ============
Message RAM banks 0 to 7  fakeram_256x128    8      16.72 x 84.0
Filter RAM of group p     fakeram7_64x256    4      33.25 x 46.8
========================  =================  =====  ============

The kit's SRAM views are abstract and carry one typical timing view
(clock to ``rd_out`` 218 ps, setup and hold 50 ps). Every SRAM timing figure in
this plan is therefore an estimate.

Ingest FIFO depth
=================

``INGEST_DEPTH`` is 18 words per channel, and the FIFO accepts any even depth
from 8 to 24. A 32-bit word takes 4 us at an 8 Mbit/s data phase, so 18 words
let a channel ride out 72 us of contention at its bank or filter port before the
link stalls. The engine itself needs only a few words: the decision takes at
most 24 core cycles (about 2 can_clk cycles), and the read pointer returns to
the can side in two to three can_clk cycles, so a link that streams one word
per can_clk cycle keeps about six words in the FIFO. The largest delay that
software can cause is a filter RAM burst, which holds the group's port for two
cycles per beat (512 cycles, 0.6 us, for 256 beats).

The FIFO storage dominates the group's flops, since one entry is 34 scan flops
and a clock gate. The depth was therefore chosen by synthesizing the group at
four depths on commit 173683a and taking the one whose cell count lies nearest
the planned 24,000 cells.

=======  ======  ======  ===============
Depth    Cells   Flops   Cell area (um2)
=======  ======  ======  ===============
16       22,726  6,150   3,514
18       23,936  6,470   3,687
20       24,298  6,750   3,786
24       25,986  7,310   4,051
=======  ======  ======  ===============

Depth 18 lies 64 cells under the plan. From 16 to 24 words the group grew by
537 um2 and 1,160 flops, more than the 400 um2 first estimated for that step.
A depth that is not a power of two needs a cyclic Gray code of length twice the
depth for the pointers, so the pointers of the 18-word FIFO count through a
code of length 36.

Clocking
========

Clocks
------

==============  ========  ================================  =====================
Clock           Period    Source                            Domain
==============  ========  ================================  =====================
``core_clk``    1.111 ns  Pin on the west edge at the       Everything except the
                          southwest corner                  link receivers and the
                                                            register port bridge
``can_clk_p``   12.5 ns   Pin on the north edge above       Link receivers and FIFO
                          group p                           write sides of group p
``cfg_clk``     10 ns     Pin on the west edge              Register port bridge
``scan_clk``    10 ns     Pin on the west edge beside       Every scan flop, in
                          ``core_clk``                      shift mode only
==============  ========  ================================  =====================

Each clock passes a test mux at its entry, and ``scan_mode`` selects
``scan_clk``. The muxes of the can clocks sit in the north strip between the
pin and the group. In shift mode every clock gate is opened by ``scan_en``.

Core clock trunk
----------------

The core_clk trunk is an H-tree of SLVT inverters (INVx13) on M6 and M7 with
double spacing. It leaves the root mux at the southwest corner, runs north
along the west end to the channel under the groups (y = 102.2 um) and follows
the channel east to the center node, where it splits into two half nodes and
four slot nodes on the same line. Each slot node stands between its two
regional gates, where both are equally far: the group gate in the channel
right under the group's core_clk pin and the pair gate in the pair column a
few rows under the banks' clock pins. The eight regional gates are the eight
taps. The run to the center is 380 um with six inverters up to and including
the center node. Two more inverters lead to each slot, with a non-inverting
buffer halfway along each leg from the center to a half node, so every tap
sees the clock upright after about 580 um of trunk.

**Wire model.** The clock-tree stage estimates every clock wire at 16 ohm and
0.16 fF per um (``CLOCK_WIRE_RC``). We fitted these figures on the final
layout of the clean build of 9ca7087 (runs/16), where extraction gives the
trunk nets 14 to 24 ohm per um with their vias and 0.10 to 0.16 fF per um. On
that layout the estimate puts the taps at 278.0 to 291.6 ps at SS against
274.5 to 295.7 ps extracted, the group pins at 301.8 to 318.5 ps against 298.7
to 320.1 ps, and the mean top register at 404.0 ps against 408.6 ps (top
figures on the abstract SRAM models, so estimates). The old estimate (12 ohm
and 0.11 fF per um) put the same taps at 220 to 231 ps, which is why every pad
built on it landed 55 to 80 ps late. The shift-mode stage
uses the same estimate for the scan clock.

**Stage spacing.** An INVx13 at SS has an input capacitance of 7.45 fF and
drives 0.354 ps per fF, with about 8 ps of intrinsic delay at the trunk's
slews. For a stage of length L um on these wires the delay is about
8 + 0.354 (0.16 L + 7.45) + 0.38 x 2.56e-3 L^2 + 0.69 x 16e-3 L x 7.45 ps. The
delay per um is least near L = 105 um (0.342 ps per um), stays within 3% of
that from 76 to 126 um, and rises to 0.39 ps per um at 54 um. The trunk keeps
one inverter every 100 um or less (``TRUNK_SEGMENT``), which gives five steps
of 76 um on the run to the center. The center-to-half legs are 116 um, and one
more inverter on each would invert the taps, so each leg gets a non-inverting
BUFx12f SLVT halfway (``TRUNK_LEG_REPEATER``). Without it, the half node's
input saw 109.1 ps of slew at TT on the final extraction of runs/19 and
runs/22, against the 60 ps limit, the top's one clock slew miss. On the
placement of runs/23 the tree stage's estimate puts that input at 38.1 to
38.8 ps at SS with the repeater, against 109.0 ps without, and the slot nodes'
inputs at 52.5 ps against 69 ps; the taps come 1 ps earlier (trial J of
runs/24, estimates). The taps
therefore cannot see the clock much before 580 x 0.34 + 45 ps (root mux) =
242 ps at SS, and the branching at the center and half nodes adds about 30 ps.

**Branches.** Top registers outside the regional gates hang on the trunk in
branches. A branch hangs on the upright node nearest to it, counting half a um
for each um of trunk from the mux to the node, so that a branch under the
center takes the center node rather than a slot node two stages later. The
branches of a node hang on root buffers beside it, eight to a root, so a
trunk net carries only its next stages and a few extra inputs. Each branch
starts with a pad buffer halfway to its root, and pads are added until the
branch's registers land at the 340 ps target at SS, so that the earliest
registers come within 80 ps of the latest. A branch more than a pad late
loses its first pad but never its last. A local gate from synthesis drives its
leaves through one buffer of the branch cell wherever it has more than two
leaves or they spread wider than one leaf, since an ICGx5 that drove 13 leaves
had 141 ps of clock slew at SS. Only the trunk, the root buffers' nets and the
regional gates' nets take double spacing. With it on every pad, branch, mid
and scan clock net as well, global routing needed 18 extra passes to clear its
overflow, against 11 to 12 with the smaller set (runs/15, runs/16).

**Below the gates.** A group gate drives its group's core_clk pin and one pad
buffer for the top's own registers behind it. A pair gate drives one pad
buffer and one buffer for the clock pins of its two banks, so the banks lead
their input registers by 30 to 60 ps at SS. The lead shrinks at FF, and the
hold repair at FF covers the 50 ps hold of the fakeram inputs wherever it
falls short. The filter RAMs stay on their register leaves, since an earlier
RAM clock would bring ``flt_rdata`` into the group before its 80 ps hold
budget. Mids more than 60 um from their gate (``GATE_REACH``) go behind a copy
of the gate at their center, which shares the gate's enable and test enable
and hangs on the trunk like a free branch. A copy is not a tap: its registers
are top registers, padded to the same target as the rest. Placement puts the
crossbar's input buffers and the pair read registers up to 250 um from their
gates, towards the read merge at the center. Moving them into their gates'
columns met the latency limit but overflowed global routing (runs/13), so the
registers stay where placement puts them and the copies reach them. On the
placement of 8600338 the tree stage put 23 copies over 1,048 of the 2,892
gated registers (runs/11), and the top of run 19 has 27 copies (runs/19).

**A trunk through the SRAM band.** A line through the middle of the band (y =
54.96 um) would shorten every tap's trunk by 47 um, and on the estimate it put
the taps at 252 to 258 ps and the top registers at 281 to 382 ps. Global
routing, however, took the center node's net 50 um south and back around the
M6 that the signals crossing the banks fill, since the banks block M1 to M4,
and the taps came at 324 to 331 ps (runs/16). The trunk therefore stays in the
channel, whose M6 the groups' abstracts leave free.

Latency split from the core_clk pin, with the clock-tree stage's figures on
the new wire model for the placement of 9ca7087 (runs/16). Global-route and
extracted figures are in the trunk measurements below. The built figures here
and in the next paragraph rest on the abstract SRAM models and are estimates.

=======================================  ===========  ===========  ===========  ===========
Segment                                  Budget, SS   Built, SS    Budget, FF   Built, FF
=======================================  ===========  ===========  ===========  ===========
Pin to each of the eight taps            280 ps       276.5 to     215 ps       212.1 to
                                                      277.4 ps                  213.0 ps
Spread of the taps                       40 ps        0.9 ps       40 ps        0.9 ps
Group core_clk pins                      305 ps       301.5 to     235 ps       228.0 to
                                                      302.3 ps                  228.8 ps
Group pin to group flops                 160 ps       see the      120 ps       see the
                                                      group                     group
Top flops and SRAM clock pins            270 to       301.5 to     200 to       218.5 to
                                         350 ps       401.3 ps     260 ps       294.1 ps
Skew of the top's registers              80 ps        99.9 ps      80 ps        75.5 ps
=======================================  ===========  ===========  ===========  ===========

On global routing the same tree put the taps at 295.3 to 302.6 ps and the top's
registers at 341.7 to 442.7 ps (mean 393.2 ps, skew 101.0 ps), 19 to 40 ps after
the estimate (runs/16).

The top's registers miss the 350 ps limit by about 50 ps at SS on the
estimate and about 90 ps on global routing. A register behind a regional gate
is clocked through a tap, the gate, a pad, a mid and a leaf, and one behind a
local gate through a trunk node, a root buffer, pads, a branch buffer, the
gate, its buffer and a leaf. On the routed wires of run 19 the taps lie at
about 260 ps, and a gate, one buffer and a leaf behind them add about 100 ps,
so a gated register lands near 360 ps (runs/19, estimate) and the limit lies
below the floor of this trunk and floorplan.
This is the third attempt at it, after the plan's first split (runs/14) and
the trials of runs/15, and the miss stays in signoff/pending with its best
figure.

Inside the group, flow/cts.tcl builds each tree from SLVT cells in four levels
under the clock pin: roots, branches, mids or clock gates, and leaves. The
core_clk pin drives two roots placed beside it, each with the eight branches
of one half of the group, and the can_clk pin drives one root. Each branch is
placed 40% of the way from its mids' center towards the pin, which keeps the
root nets short, and each clock gate is copied for every three of its leaves
within 40 um. A single LVT root 12 um from the pin that drove all 16 branches
left 74.5 ps of slew at TT on the far branches and reached the group's flops
at up to 185.7 ps at SS. On the final extraction of the clean build of
53e41b3 (runs/18) the two-root tree reaches the core_clk flops at 117.9 to
151.6 ps at SS (skew 33.7 ps), 88.3 to 117.9 ps at TT and 73.1 to 101.5 ps at
FF, and the can_clk flops at 112.3 to 145.1 ps at SS (skew 32.8 ps). The
worst clock pin slew is 51.5 ps at TT, and the SLVT share of the group's cells
rises from 2.4 to 5.1%.

Regional gates
--------------

Eight regional gates sit on the trunk taps, one for each group and one for
each pair of message banks. Each is an ICG whose test enable is ``scan_en``,
and each enable is computed in ``canrx_gate_ctrl`` on the free-running clock.
The copies of a gate for its far registers (section Core clock trunk) share
its enable and test enable and open with it, so each gate below is one logical
gate however many cells carry it.

==============  =========================================================
Gate            Opens while
==============  =========================================================
Group gate p    The core reset is asserted and for 8 cycles after, the
                synchronized ``wake`` of group p is high, the group
                reports ``busy``, a CSR access or host filter RAM access
                for the group is pending at the top, the filter RAM port
                has a request or a returning row, or the crossbar's input
                buffer of group p holds a write
Pair gate p     The core reset is asserted and for 8 cycles after, a
                request for bank 2p or 2p+1 stands at the crossbar inputs,
                or a read or write is in flight in the pair's pipeline
==============  =========================================================

Group gate p also clocks filter RAM p, its port logic and the crossbar's input
buffer of group p. The filter RAM port term keeps the gate open for the edge
that clears ``flt_rvalid``, which would otherwise stay high while the gate is
shut and hand the engine the row a second time. A request seen in cycle t
opens its gate for edge t+1, so every enable is a combinational OR, at most two
gate levels deep, of register outputs, and every such register runs on the
free-running clock or behind a gate that is open whenever the term can change.
Each gate closes only when every register behind it is empty of work.

The enable is launched by leaf flops at 302 to 401 ps and captured at a gate
at about 277 ps (SS, clock-tree estimate, runs/16). It has 1111 - 124 - 33 - 66
= 888 ps (period, late launch, setup uncertainty, ICG setup at SS) before
derates. The 5% OCV derates take about 20 ps from the 401 ps launch path and
14 ps from the 277 ps capture path, which leaves about 854 ps for clock to
output, wire and the two gate levels. A copy of a gate captures at its own
arrival, later than the gate, which adds to that margin for setup and takes
from it for hold, so the enable's hold at FF is repaired like any other path.
The final report lists the enable slack of every gate and copy at SS and FF. An
ICGx1 in the group's path would launch ``busy`` up to 150 ps later, which still
leaves about 700 ps. Each gate is placed beside the registers that feed its
enable.

Wake
----

The group has no free-running flops, so its FIFO pointer synchronizers run on
the gated clock. ``wake`` is a can_clk register of the group, high while a word
waits in any ingest FIFO as the can side sees it and while a word is offered on
a link whose FIFO is empty. A CAN reset sets it, and it stays high until the
reset handshakes of the group's four FIFOs have closed, so the core side of an
idle group runs through the handshake. A link whose FIFO is empty takes an
offered word one can_clk cycle (about 11 core cycles) after ``valid`` rises.
The wake path takes about 4 core cycles (two to three in the synchronizer at
the top and one for the gate), so the group's clock runs before the write
pointer moves. At 8 Mbit/s this costs 12.5 ns of every 4 us word.

CAN and register clocks
-----------------------

Each can_clk tree serves one group's link receivers and FIFO write sides, with
at most 350 ps insertion and 80 ps skew. The link registers are gated on
``valid`` and every FIFO entry has its own clock gate, because the 9,792 FIFO
storage flops would otherwise take about 0.84 mW (estimate) at 80 MHz with
every link quiet. The cfg_clk tree serves only the register port bridge at the
west end.

Resets
------

Resets are active low and asynchronous at the pins (``core_rst_n``,
``cfg_rst_n``, ``can_rst_n_0`` to ``can_rst_n_3``). ASAP7 scan flops have no
asynchronous reset, so each reset is synchronized by two flops in its own
domain and acts synchronously. The top passes its synchronized core reset to
the groups, which register it once more, and each group synchronizes its CAN
reset on its can_clk. A reset of one side of an ingest FIFO resets the other
side through a synchronized request and acknowledge, and the gates stay open
through that handshake. The minimum lengths and the effect of each reset are
given in the interface specification.

The constraints anchor each raw reset pin on the clock that captures it, with
a zero input delay, bound it by one core period and take it out of hold
(``set_false_path -hold`` from the reset ports, and to the groups' can_rst_n
pins). These are paths inside one clock, and the exception rests on the
structure. Each raw pin is read only by the first flop of a
``canrx_reset_sync`` in its own domain, and at the top the CAN reset pins go
straight to the groups' can_rst_n pins, whose only reader is the group's own
synchronizer. The pin changes with no relation to the clock, so its first flop
can miss either edge or go metastable, and the second flop gives it a full
cycle to settle. A hold check on that first flop would judge a timing that the
source never keeps. The sign-off configuration of each level declares these
crossings with the reset scheme and the synchronizer's first flop as their end,
and sign-off's crossings check, which passes on both levels (runs/18, runs/19),
requires a listed scheme for every asynchronous input and checks that the
netlist has that scheme's structure.

Modes
=====

======  ==============================  =======================================
Mode    Case analysis                   Clocks
======  ==============================  =======================================
func    scan_mode = 0, scan_en = 0      core_clk, can_clk_0 to can_clk_3,
                                        cfg_clk
shift   scan_mode = 1, scan_en = 1      scan_clk through every test mux, every
                                        clock gate open
======  ==============================  =======================================

Every flop is a scan flop. Yosys maps to plain flops and a project script
swaps them for ``SDFH`` cells, since ``scan_replace`` does not work on ASAP7.
Chains are stitched by location within one clock tree each and never cross a
tree. The top has 20 chains: chains 0 to 2 on core_clk and chain 3 on cfg_clk
are its own, and chains 4 to 19 pass through the groups (four each, two on
core_clk and two on can_clk).

In shift mode scan_clk reaches the core_clk registers through the root mux and
the trunk, and the cfg_clk registers and each group's can_clk pin through
their own muxes, about 200 to 250 ps earlier at SS. Shift mode times the
crossings between these trees as paths of one clock: inside a group the gap
between its two clock pins fell on every path between its can_clk and core_clk
registers (flat hold -175 ps on a development tree), and at the top the
bridge's hold buffers then broke its crossings' functional 1111 ps bound. Sign-off times D-pin hold in shift mode. The SDFH cells' Liberty gives the D
pin's setup and hold three arcs each: two with the conditions ``!SE * SI`` and
``!SE * !SI`` and one with no condition, and the last applies with ``scan_en``
high. The flow therefore repairs these paths rather than excluding them. The
shift-mode stage (flow/canrx/shift_hold.tcl) therefore puts SLVT delay buffers
in front of the scan input of each can mux and of the cfg mux, until the gap
to the core_clk side summed over SS and FF is under 8 ps. The buffers speed up
more than the half-wire trunk from SS to FF, so the balanced pins lie a little
late at SS and a little early at FF. On the placement estimate of the build
of commit 8600338 they took 37 buffers at the can muxes and 23 at the cfg mux, and
left the can_clk pins 17 to 28 ps
late at SS and 7 to 25 ps early at FF, and the cfg_clk registers' mean 31 ps
late at SS and 28 ps early at FF. That estimate is not borne out on the
routed top. On the final layout of run 19 the scan clock reaches each group's
two clock pins further apart than the group's 30 ps window, and flat
shift-mode hold inside the groups fails by 14.2 ps at FF at 877 endpoints
(runs/19); on that of the ``make signoff`` of 7a046d2 by 14.1 ps at 873
(runs/22), while the opposite crossing has only 10.3 ps at SS. By reasoning,
not a run, more buffers at the can mux would trade the one for the other. The
group's shift-mode constraints therefore keep 55 ps more hold from the can_clk
pin's scan clock to the core_clk pin's, and 30 ps more the other way as
before, so that the group's own hold repair covers the skew that the top
leaves (runs/23: 615 hold buffers before routing against 226, setup at SS down
from 35.2 to 4.1 ps). No top has been built on that group yet, so the miss is
open, under the flat-timing row of signoff/pending.
scan_clk is held low in functional mode, so the buffers do not switch there.
The insertion and skew limits apply in functional mode, from each clock's own
pin.

Floorplan
=========

Group size
----------

The group was planned at about 24,000 cells, of which about 6,100 are scan
flops. At a depth of 18 the FIFO storage alone is 2,448 flops, and the store
holds about 2,100. The other cells are logic, mostly the filter comparators,
the FIFO read muxes and the store's index arithmetic.

The first estimate assumed 5,500 flops, 23% of the cells, and about
0.1375 um2 per cell on average, which gave 3,300 um2 of cells and an outline
of 92.0 x 62.1 um. In the first placement flops made up 27% of the group, and
with fewer cells than planned the outline still grew at the same utilization,
so the average cell is larger than that estimate. The group as built at a
depth of 18 is 105.516 x 71.55 um (1.47:1), which keeps the 58% starting
utilization and about 1.5:1 for the core, on rows of 0.27 um and sites of
0.054 um. The top's floorplan is derived from this outline, and the figures of
both trials are given under Trial synthesis.

The group as signed off was synthesized with its assertions removed ahead of
optimization, which gives 24,031 cells, and its outline at the same 58% is
105.678 x 71.55 um (1.48:1). Both hold for its first signed-off layout
(runs/08) and for the layout signed off now (c9e9995, runs/23). The
top's floorplan script places the groups from the abstract's own size, so the
115.776 um step between groups stays and leaves 10.10 um between them. The
top's die stays 546.75 x 182.25 um.

Top outline
-----------

The groups sit in a row along the north side, and the SRAM band runs under
them. The height follows from the stack below, on the 0.27 um rows and the
2.16 um grid on which the SRAMs stand, and the width from the 3:1 outline.

=================  ===========  =================================================
Zone (south to     Height (um)  Content
north)
=================  ===========  =================================================
South strip        12.96        1.08 um margin and 44 rows: AXI4 slave, read
                                merge and register block at the center,
                                interrupt registers
SRAM band          84.24        Banks of 84.0 um from 12.96 to 96.96 um, filter
                                RAMs at the top of the band
Channel            8.64         Filter reads and the groups' bank and CSR buses
                                cross it, group gates at the group south edges.
                                The groups' south edge is at 105.84 um, 7.20 um
                                above the filter RAMs
Group row          71.55        Four groups
North strip        4.86         Link buffers and can_clk test muxes above each
                                group, 1.08 um margin
Die                182.25       667 rows of core
=================  ===========  =================================================

The groups stand on a 0.432 um grid, which is both a multiple of the sites
and of the 0.048 um M5 tracks, so that their pins land on the top's tracks.
They step by the first multiple of the grid that leaves at least 10 um
between them, 268 x 0.432 = 115.776 um, so the groups of 105.678 um stand
10.10 um apart, inside the 12 um limit. The row of groups spans 3 x 115.776 +
105.678 = 453.01 um. At 3:1 the height of 182.25 um gives a width of 546.75 um
(10,125 sites), so the die is 546.75 x 182.25 um (3.0:1, 99,645 um2), up from
the first plan of 510 x 170 um because the group came out larger. Group p has
its west edge at 47.09 + 115.776 p um, which leaves 47.09 um at the west end
for the register port bridge, the clock root and the test muxes, and 46.66 um
at the east end for the east part of the south strip's logic. These are the
places in the final DEF of run 19.

Slot p lies under group p. From west to east, with offsets from the group's
west edge:

=====================  ===============  ============  ===========================
Item                   x offset (um)    Orientation   Note
=====================  ===============  ============  ===========================
Filter RAM p           0 to 33.25       MY            Top of the band (51.84 to
                                                      98.64 um), pins face east,
                                                      38.88 um free below it
Filter port column     33.25 to 48.38                 Filter RAM port mux,
                                                      read-merge-write, the
                                                      crossbar's input buffer of
                                                      group p
Bank 2p                48.38 to 65.10   MY            Pins face east
Pair logic column      65.10 to 88.94                 Both banks' input and read
                                                      registers, pair gate
Bank 2p+1              88.94 to 105.66  R0            Pins face west
=====================  ===============  ============  ===========================

The SRAMs keep R0 or MY, because their pins are on M4 along one edge. Cells
stay 2 um clear of every macro. The gaps of 10.10 um between groups and
10.12 um between slots are routing channels for the crossbar and the trunk,
where soft blockages keep logic out and let buffers in. The crossbar carries about 700
signals across the die's center line (the groups' 140-bit write buses and the
host's 128-bit read return). It runs on M6 over the SRAM band, where the SRAMs
block only M1 to M4, and on M4 in the channel. The top's own cells sit in the
pair logic columns, the filter port columns, the south strip and the west end.

Pins
----

=========  =============================================  =======================
Edge       Pins                                           Timing
=========  =============================================  =======================
North      ``rx<c>_*`` above the group's pins of that     5.0 ns of 12.5 ns in
           channel (36 per link: ``valid``, 32 data,      and out
           ``last``, ``abort``, ``ready``),
           ``can_clk_p`` and ``can_rst_n_p`` above
           group p, 146 per group
South      AXI4 (362 pins) over 30 to 70 % of the edge,   450 ps in and out
           in even steps of 0.576 um (12 M5 tracks),
           channel by channel (AW, W, B, AR, R)
South      ``irq[15:0]``, after the AXI4 pins             500 ps out
West       Register port with ``cfg_clk`` and             5.0 ns of 10 ns in and
           ``cfg_rst_n``                                  out
West       ``core_clk`` at the south end, ``scan_clk``
           beside it, ``core_rst_n``, ``scan_*``
=========  =============================================  =======================

The group has its links and ``can_clk`` on the north edge and every other port
on the south edge, with ``flt_*`` over its filter RAM and filter port column,
``busy``, ``wake``, ``irq``, ``core_rst_n`` and the scan ports beside the
group gate at the center, the bank bus over the pair logic column and the CSR
bus at the east end, towards the register block. ``core_clk`` enters at the
south center and ``can_clk`` at the north center. The south edge carries about
500 pins on vertical M5 tracks of 0.048 um pitch, 2,201 tracks in 105.678 um.

The top's south pins are placed by script, not by the pin placer. Left to the
placer anywhere within 30 to 70 % of the edge, 156 of the 378 gathered within
30 um over their logic, and the detailed route's last violations all lay in
the strip below them (runs/12).

Layers and power
----------------

Signals use M2 to M6 in the group and M2 to M7 in the top, and clocks M4 to M6
in the group and M6 to M7 in the top. The group's grid ends in M6 straps,
which are its supply pins. The top crosses them with M7 straps under an M8 and M9 mesh, and the chip feeds
the block through the M9 straps. Static IR drop is shared out as 1.0% to the
group and 2.0% to the top, since the drops of the two levels add up to the 3%
limit. The analysis assumes 4 mW for each message bank and 3 mW for each filter
RAM, 44 mW in all; these are estimates because the SRAM models are abstract.

The top's route stage stops its detailed route after a set number of passes
and goes on with the violations that are left. They lie where the channel
under groups 1 and 2 meets the groups' bank pins and the banks' pin edges,
where long east-west nets, the crossbar's input registers and the ECO passes'
buffers meet. Each ECO pass's detailed route then runs the router's full
schedule, and a pass that leaves any violation stops the build, so that the
functional pass works on what the route stage left and no later stage, nor
the final database, carries a router violation (flow/eco_route.tcl).

The make signoff of runs/24 put 573 slew buffers and 278 hold buffers into
the routed top in its first ECO pass, and its three passes left 418, 278 and
407 router violations, nearly all in the channel under groups 1 and 2 at the
groups' bank pins and at banks 2 and 4. On that run's routed top before the ECO
passes, the global route's estimate read setup +9.0 ps at SS and hold +0.8 ps
at FF where the extraction read -74.1 and -16.8 ps, so the route stage left
to the ECO passes most of what they then put into the routed layout. Two
changes move that work ahead of the detailed route (runs/25):

- The route stage and the ECO passes price wires with the signal layers'
  resistance and capacitance fitted to that extraction (``make top-wire-rc``,
  flow/canrx/wire_rc.tcl; 4,703 sampled nets). The fit puts the capacitance of
  M4, M6 and M7 25 to 41 % above the kit's figures once the vias' share is
  counted, and the resistance of M2 36 % below. With it the estimate read
  -8.2 ps, so the figures explain about a fifth of the setup gap and the
  routes themselves the rest.
- The route stage repairs to the margins that the ECO passes work to on the
  extraction. With the fitted figures, the estimate put 1,509 pins within 20 %
  of the slew limit where the extraction put 1,590 within the ECO's 10 %, so
  its slew margin is 20 %. Hold is repaired to the ECO's 12 ps (the estimate
  put 216 endpoints there against the extraction's 445; 4,421 lie within
  20 ps, so a wider margin would buffer thousands), and setup to 30 ps, about
  half the remaining gap.

Group port budgets
==================

The group is timed on its own with the budgets below, which are those of the
group's functional-mode constraints. Each is an input or output delay counted
from the mean clock arrival at the group's registers, the reference of the
sign-off port-budget check. They follow from the top's floorplan. The top
registers that face a group sit in the filter port column and the pair logic
column under it, across the 8.64 um channel, on padded branches that land up to 95 ps before the group's registers. The
register block and the interrupt registers sit in the south strip, about
93 um below the group's south edge and up to about 226 um across for the outer
groups. The figures assume that the clock-tree run settles the regional gate's
delay as the Core clock trunk section requires.

=====================  ==========================  ===========================
Ports                  Budget (ps)                 Derivation
=====================  ==========================  ===========================
``flt_rdata``          Input max 300, min 80       Filter RAM clock to
                                                   ``rd_out`` 218 ps typical,
                                                   10% more at SS, and about
                                                   60 ps of wire across the
                                                   channel. The RAM's clock can
                                                   lead the group's registers
                                                   by up to 115 ps, so its data
                                                   can change 80 ps after the
                                                   group's mean edge.
``flt_gnt``,           Input max 400, min -50      Top registers launch up to
``flt_rvalid``,                                    95 ps ahead of the group.
``bank_gnt``,                                      The maximum covers that
``csr_*``,                                         lead, clock to output and
``core_rst_n``                                     the channel wire with room
                                                   for one repeater. The same
                                                   early launch on a short wire
                                                   lets them change 50 ps
                                                   before the group's mean edge.
``bank_*``,            Output max 550              Captured in the crossbar's
``flt_req``,                                       input buffer, or through the
``flt_row``                                        filter RAM port mux (about
                                                   80 ps) at the SRAM (setup
                                                   50 ps), up to 95 ps early,
                                                   behind the channel wire
``csr_ack``,           Output max 600              Carried to the register
``csr_rdata``,                                     block and the ``irq``
``irq``                                            registers in the south
                                                   strip, with repeaters
``busy``               Output max 650              Feeds a regional gate
                                                   enable through two gate
                                                   levels, captured at the
                                                   trunk tap about 190 ps
                                                   before the group's
                                                   registers
Every core_clk output  Output min 0                Driven straight from a
                                                   register. The top keeps its
                                                   own hold margin.
``rx<c>_*``            In and out max 5,200 of     5.0 ns outside the top and
                       12,500 on can_clk, min 0    up to 200 ps through the
                                                   north strip buffers
``wake``               Maximum delay 555           Half a core period. The top
                                                   has the other half up to
                                                   its synchronizer.
``can_rst_n``          Maximum delay 1,111         Raw pin, synchronized on
                                                   can_clk in the group
``scan_in``,           Input 400, output 550 on    As the other core_clk
``scan_out`` 0 and 1   core_clk in func mode       ports
``scan_in``,           5,200 on can_clk in func    As the links
``scan_out`` 2 and 3   mode
Every scan port        5,000 of 10,000 on          Shift mode only
                       scan_clk in shift mode
=====================  ==========================  ===========================

Every group port is registered inside the group, so these budgets leave the
group most of the cycle: 561 ps for a request output from the group's mean
edge and 711 ps for an input from a top register, less the setup uncertainty.
Between the two clock domains of the group, the ingest FIFO's pointers,
reset handshakes and held words are bounded to one core_clk period. The figures
are checked by flat timing of the top with the group's abstract and by the
sign-off port budget check.

Power
=====

The full load has every link sending back-to-back frames at an 8 Mbit/s data
phase and the host reading one beat every cycle. A group then receives one word
every 900 core cycles, so its gate is open about 1% of the time, and the full
load is mostly the host read path (bank-pair pipelines, read merge, R
channel), estimated at 4 to 5 mW at TT. The idle limit of 15% leaves 0.6 to
0.75 mW for everything that runs with every gate closed. That estimate and the
budget below were made before layout. The top's standard cells measure
29.73 mW at full load (runs/22, estimate), so the 15% is judged
against that figure, and the measured split at the end of this section
replaces the budget.

==========================================================  ===============
Idle load by clock domain, TT estimate                      Budget
==========================================================  ===============
core_clk trunk: about 1.1 mm of wire, its buffers and the   0.20 mW
eight gate clock pins
core_clk, free-running top flops: gate control, wake        0.08 mW
synchronizers, AXI valid inputs
core_clk, free-running branches: clock pins of the south    0.08 mW
strip's local gates, the register port bridge's
synchronizer, the core reset synchronizer and the gate
control's hold counter
core_clk, internal power of the regional and local clock    Not yet
gates                                                       estimated
can_clk: link registers gated on ``valid``, one ICG per     0.08 mW
FIFO entry, pointers and synchronizers
cfg_clk: register port bridge                               0.01 mW
Leakage                                                     0.06 mW
Total without the gates' internal power                     0.51 mW
==========================================================  ===============

The 0.51 mW is 10 to 13% of full load, so the clock gates' internal power has
at most 0.09 mW before the limit at a full load of 4 mW. The power runs on the
placed and routed design give the real split. Every other core_clk flop sits
behind a regional gate or a local one that synthesis infers from a register
enable. SLVT cells stay well under the 25% limit, since an SLVT flop leaks
about 100 times as much as an RVT one at TT and only the clock trees need
them. Power is reported at TT, with the idle figure split by clock domain.

The measured split comes from ``make group-idle-power`` and ``make
top-idle-power``, which simulate the bench's workload on a level's final
netlist, annotate the switching of the full-load and idle windows and report
standard-cell power at TT with the level's SPEF. The group's figures are from
the final layout of 53e41b3 with the bench of 3214fd7 (runs/18, repeated in
runs/22), and the top's from the final layout of the ``make signoff`` of
7a046d2 on that group (runs/22). The top's figures rest
on the abstract SRAM models, so they are estimates, and its macros take
1.55 mW idle and 21.85 mW at full load beside them.

=======================  ====================  ====================
Clock domain, TT         Group, idle / full    Top, idle / full
=======================  ====================  ====================
core_clk, top's own      n/a                   3.262 / 11.449 mW
core_clk, in the groups  0.052 / 4.492 mW      0.207 / 17.956 mW
can_clk                  0.074 / 0.073 mW      0.297 / 0.296 mW
cfg_clk                  n/a                   0.023 / 0.023 mW
Several or none          0.001 / 0.001 mW      0.007 / 0.008 mW
Standard cells           0.127 / 4.567 mW      3.796 / 29.732 mW
Idle against full load   2.77%                 12.77%
=======================  ====================  ====================

Of the top's idle figure, 2.72 mW is in clock-tree cells, and leakage over all cells is 0.41 mW. The four groups hold
about 0.33 mW of it (0.082 mW each on their own), and the rest is the top's
own: the trunk, the free-running branches, and the copies of the regional
gates with their pads. The budget above gave the trunk and the
free-running branches and flops 0.36 mW. The top stays 2.2 points under the
limit.

Protocol models
===============

The FIFO index protocol between commits, host reads and acknowledges is checked
in Murphi before the store's RTL, at the smallest size at which the requests
collide, and so is the store pipeline that reads and later writes that state.
``make model`` runs them, and each counterexample becomes a bench case. The
software rules that the models found, and the orders that the store pipeline
follows, are given in the interface specification (sections Host software
rules and Where requests meet).

Trial synthesis
===============

These figures come from trial syntheses and placements at the SS corner. The
first trial is the RTL of commit ada9a7d with ``INGEST_DEPTH`` of 16. The
second column holds the group synthesized at a depth of 18 on commit 173683a,
its floorplan, and the top's first synthesis and placement around that group.

=====================================  =========  =====================  =====================
Figure                                 Plan       First trial, depth 16  Depth 18
=====================================  =========  =====================  =====================
Group cells after synthesis            24,000     22,455                 23,936
Group flops after synthesis            6,100      6,110                  6,470
Group clock gates after synthesis                 129
Store unit alone                                  About 9,900 cells and
                                                  2,100 flops
Group cells after placement                       22,518, or 20,739
                                                  without buffers and
                                                  tie cells
Group flops and clock gates after                 6,094 and 126
placement
Group outline and utilization          92.0 x     102.76 x 69.39 um,     105.516 x 71.55 um,
                                       62.1 um    58.1%, 1.48:1          58%, 1.47:1
Group worst setup slack, placed, SS               +106 ps
Group SLVT share, placed               Under 25%  2.6%
Top's own cells, groups as black       17,000     24,054                 21,544 without
boxes                                                                    buffers and tie cells
Top die                                510 x      540.0 x 180.09 um      546.75 x 182.25 um,
                                       170 um                            3.0:1
=====================================  =========  =====================  =====================

In the first trial the top's own cells exceed the estimate mainly through the
crossbar's register enables, about 2,900 cells of muxes, which go once those
enables map to clock gates. At the top's first synthesis around the depth-18
group they are still 21,544 against the planned 17,000 (runs/02), and the
crossbar's 2,816 flops and the AXI slave's read buffer account for most of the
excess. Sign-off counts the synthesized top of the frozen RTL, by its own
measure, at 24,034 cells, the figure recorded in runs/signoff.csv since
runs/13 and measured again in run 19.

The bench run of the first trial's RTL gave ``host_beat_gaps`` of 0 over 35,868
beats of the workload and ``host_first_beat_cycles`` of 6. Its latency run gave
no valid ``filter_decision_cycles``, because that RTL still set the
message-lost bit of a drop at the decision at the end of the frame.

Trunk measurements
==================

The tables below record the trunk as it was built at each stage of the plan, the older ones on the tree
stage's first wire estimate (12 ohm and 0.11 fF per um), which the later extractions showed to be 55 to 80 ps
early. The first table is from that estimate, on the run recorded in runs/09_top_layout.rst. The tables of
runs/12, runs/13, runs/14 and runs/22 are extracted, and the table of run 17 holds the tree stage's estimate
and global routing.

=========================  ==============  ==============  ==============
Figure                     SS              TT              FF
=========================  ==============  ==============  ==============
Pin to the eight taps      213 to 219 ps   177 to 182 ps   160 to 164 ps
Spread of the taps         5.5 ps          4.6 ps          4.3 ps
Regional gate (ICGx5)      22 to 24 ps     17 to 18 ps     14 to 15 ps
Group core_clk pins        236 to 241 ps   194 to 198 ps   175 to 178 ps
=========================  ==============  ==============  ==============

The same figures on the final extraction of commit e26341d (runs/12), whose
layout still holds 327 router violations. These figures rest on the abstract
SRAM models and are estimates. The routed trunk is about 130 ps slower than its
wire estimate, and the taps stay within the 40 ps that the plan allows them
(figures in ps):

=========================  ==============  ==============  ==============
Figure                     SS              TT              FF
=========================  ==============  ==============  ==============
Pin to the eight taps      351.3 to 385.1  306.5 to 336.1  286.3 to 315.0
Spread of the taps         33.8 ps         29.6 ps         28.7 ps
Regional gate (ICGx5)      24.5 to 29.3    18.3 to 22.0    15.3 to 18.2
Group core_clk pins        376.4 to 414.8  325.4 to 358.6  302.3 to 333.6
=========================  ==============  ==============  ==============

On the final extraction of commit 620e87f (runs/13), with the clock nets above
the leaves on M6 and M7 and 23 router violations left, the routed trunk is 55 to
60 ps slower than its wire estimate at SS. The largest part lies on the center
node's net, 41.5 ps from the center inverter to the half nodes against 16.7 ps
on the estimate, and the rest on the other nets after the fourth stage.
Estimates, in ps:

=========================  ==============  ==============  ==============
Figure                     SS              TT              FF
=========================  ==============  ==============  ==============
Pin to the eight taps      275.3 to 295.4  234.5 to 251.3  216.1 to 231.9
Spread of the taps         20.1 ps         16.8 ps         15.8 ps
Regional gate (ICGx5)      23.7 to 27.4    17.9 to 20.5    14.9 to 16.9
Group core_clk pins        300.1 to 323.2  253.4 to 272.2  232.3 to 249.4
=========================  ==============  ==============  ==============

On the final extraction of the clean build of commit 9ca7087 (runs/14), whose ECO passes left no router
violation, the taps lie at 274.5 to 295.7 ps at SS against 223.1 to 233.6 ps on the tree stage's estimate of
that build. Global routing of a trial tree put its taps at 283 to 292 ps where the same estimate had 213 ps:
the estimate's clock wire capacitance, 0.11 fF per um, is 0.62 and 0.75 of the layers' own figures for M6 and
M7 (0.176 and 0.147 fF per um), and with those figures the estimate puts the taps near 250 ps, past the 225 ps
budget of the plan at that time, now 280 ps (runs/15). Estimates, in ps:

=========================  ==============  ==============  ==============
Figure                     SS              TT              FF
=========================  ==============  ==============  ==============
Pin to the eight taps      274.5 to 295.7  233.8 to 252.8  215.7 to 234.1
Spread of the taps         21.2 ps         19.1 ps         18.3 ps
Regional gate and wire     24.2 to 27.8    18.4 to 20.9    15.5 to 17.5
to the group pin
Group core_clk pins        298.7 to 320.1  252.2 to 270.9  231.3 to 248.7
=========================  ==============  ==============  ==============

The third plan's trunk (section Core clock trunk), built in the clone of e182e55 (runs/17), on its tree
stage's estimate and on global routing after the route stage's repair. Run 17 gave no routed top, since its
first ECO pass stopped; the final extraction of the same trunk, as repeated in runs/22, is below. Without the group pins,
the top's own registers lay at 337.6 to 438.7 ps at SS on global routing. Estimates, in ps:

=========================  ==============  ==============  ==============  ==============
Figure                     Tree, SS        Tree, FF        Route, SS       Route, FF
=========================  ==============  ==============  ==============  ==============
Pin to the eight taps      275.1 to 276.0  211.8 to 212.7  280.9 to 283.1  215.4 to 217.6
Spread of the taps         0.9             0.9             2.1             2.1
Group core_clk pins        302.1 to 302.9  228.7 to 229.5  309.0 to 310.8  233.2 to 235.0
SRAM clock pins            339.5 to 398.1  253.0 to 294.2  346.0 to 420.8  256.9 to 312.4
core_clk registers and     302.1 to 401.0  219.3 to 299.4  309.0 to 438.7  221.6 to 324.9
group pins
=========================  ==============  ==============  ==============  ==============

The trunk as built, on the final extraction of the top of the ``make signoff``
of 7a046d2 (runs/22), from its finish stage. Its placement and tree are those
of runs/19 and runs/21, which the tree stage repeats. The trunk is the third
plan's: a root mux (AO22x2) at the southwest pin, INVx13 SLVT stages on M6 and
M7 at most 100 um apart along the west end and the channel under the groups,
the center node, two half nodes 116 um from it with no repeater between (the
leg repeaters came after it, in 767dc39), and
four slot nodes, and an ICGx5 regional gate at each of the eight taps. Every
figure rests on the abstract SRAM models and is an estimate. Arrivals at the
clock pins, in ps:

================================  ==========  ==========  ==========
Pin                               SS          TT          FF
================================  ==========  ==========  ==========
Group gate 0 (tap)                259.8       219.8       201.5
Group gate 1 (tap)                261.2       221.0       202.7
Group gate 2 (tap)                261.0       220.8       202.4
Group gate 3 (tap)                259.2       219.1       200.8
Pair gate 0 (tap)                 259.7       219.7       201.5
Pair gate 1 (tap)                 261.0       220.9       202.6
Pair gate 2 (tap)                 261.2       220.9       202.6
Pair gate 3 (tap)                 259.0       218.9       200.6
Spread of the eight taps          2.2         2.1         2.2
Group core_clk pins 0 to 3        288.2 to    241.2 to    219.4 to
                                  290.5       243.3       221.5
Message bank clock pins           322.1 to    266.9 to    240.7 to
                                  326.3       270.8       244.8
Filter RAM clock pins             370.5 to    305.7 to    274.6 to
                                  393.8       325.4       292.5
Group can_clk pins 0 to 3         27.8 to    20.7 to     16.9
                                  28.0        20.9
================================  ==========  ==========  ==========

Insertion and skew by kind of sink, in ps, from the same finish stage. The
group flops rows are the full range of the groups' flops, each group pin's
arrival plus the group's own tree (runs/18), and the port registers are the
top's registers that face a group:

=====================================  ===================  ===================  ===================  ========
Sinks                                  SS                   TT                   FF                   Limit
=====================================  ===================  ===================  ===================  ========
Top flops (4,724), insertion           316.3 to 404.1       251.5 to 329.5       212.7 to 295.7       350
Top flops, skew                        87.8                 78.0                 83.1                 80
SRAM clock pins, insertion             322.1 to 393.8       266.9 to 325.4       240.7 to 292.5       350
Group core_clk flops, insertion        406.1 to 442.1       329.5 to 361.2       292.5 to 323.0       600
Group can_clk flops, insertion         140.1 to 173.1       106.9 to 136.4       89.3 to 118.0        350
Top registers facing a group           326.0 to 394.0       259.2 to 327.4       221.9 to 295.7
=====================================  ===================  ===================  ===================  ========

The project's clock check (``make top-clocks``) of the same layout reads the
flat netlist and takes the latest sink of each kind. It puts the top's flops
at 404.1 ps and the SRAM clock pins at 393.0 ps at SS, the latest flop of each
group at 416.7 to 419.0 ps at SS, the top's skew at 87.8 ps at SS, 78.0 ps at
TT and 82.6 ps at FF, the port registers 78.2 to 82.8 ps at SS, 76.6 to 78.7
ps at TT and 81.9 to 84.1 ps at FF apart from the group's, and the taps 2.2,
2.1 and 2.2 ps apart. The latest group flop lies up to 23 ps under the late
end of the sum above, and the difference was not traced. Its worst clock slew
at TT is 109.1 ps, which runs/21 traced to the input of the trunk's half node.

The taps meet their 40 ps at every corner with room to spare, and the top's
skew meets 80 ps at TT but not at SS or FF. The top's flops miss 350 ps by
54 ps at SS. The three attempts are the plan's split (489.3 ps in runs/14),
the trials of runs/15 and this plan (runs/16 to runs/22, best 403.8 ps in
run 19), and the miss stays in
signoff/pending. In run 19 the taps came 21 ps earlier on the final
extraction than on global routing (280.0 to 282.1 ps), the top's registers
22 ps earlier.

RTL freeze
==========

The RTL is frozen. Its last change is commit 274a552, and rtl/ is the same in
every build of runs/12 and runs/13. At the freeze, the sign-off run of the
top's layout of 620e87f (runs/13) left open only misses of the layout, its
clock trees and one tool item: router violations and the shorts and rule
breaks at them, setup at SS, slew on data nets, the port registers' clock
spread and the tool row of the gate-level run of the synthesized top, whose
final netlist passes every test. None of them calls for a change of the RTL.
The tool row has since been removed (runs/18), and the current open list is in
the README, section Status. Coverage stands at 99.8% of lines and 99.7% of
branches in the top's bench and 100% of both in the group's (bar 90%), and CI
checks it on every commit.

==============  ======================  ==================================
Level           Die outline             Measured on
==============  ======================  ==================================
canrx_group     105.678 x 71.550 um     final DEF of the first signed-off
                                        group (runs/08), unchanged in the
                                        signed-off layout of c9e9995
                                        (runs/23)
canrx           546.750 x 182.250 um    final DEF of 620e87f (runs/13)
==============  ======================  ==================================

From here on an RTL change needs a reason from a report, a review or a failing
test, and its commit says which.
