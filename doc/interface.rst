===========================================
Hatchetfish-CANRX interface specification
===========================================

Hatchetfish-CANRX receives CAN FD frames from 16 protocol engines, filters each
header against the channel's acceptance list and stores accepted frames as
640-bit elements in a banked message RAM, which the host reads over a 128-bit
AXI4 slave. The top level ``canrx`` holds the message RAM, the filter RAMs, the
bank crossbar, the AXI4 slave, the register port and the clock trunk. It places
four copies of the channel group ``canrx_group`` (instances ``u_group_0`` to
``u_group_3``), and group p serves channels 4p to 4p+3.

This document gives what is seen at the ports and registers of both levels,
with enough detail to verify the design from it. The floorplan, clocking and
budgets are in the Hatchetfish-CANRX plan.

Conventions
===========

Cycle numbers count rising edges of the named clock. "Cycle t" is the interval
that ends at edge t+1, so a register that samples a condition in cycle t shows
its new value in cycle t+1. A value "moves" on a valid and ready pair at the
edge that ends a cycle in which both are high. Every reset is active low.
Registers reset to 0 unless a table says otherwise.

Clocks and modes
================

=============  ========  =====================================================
Clock          Period    Use
=============  ========  =====================================================
``core_clk``   1.111 ns  Everything except the link receivers and the
                         register port bridge
``can_clk_p``  12.5 ns   Link receivers and FIFO write sides of group p
                         (``can_clk`` inside the group), asynchronous
``cfg_clk``    10 ns     Register port, asynchronous
``scan_clk``   10 ns     Every scan flop, in shift mode only
=============  ========  =====================================================

The block has two modes. In ``func`` mode ``scan_mode`` and ``scan_en`` are 0.
In ``shift`` mode both are 1, every clock pin is replaced by ``scan_clk``
through a test mux at its entry and every clock gate is open. Only scan shift
is supported in shift mode, and the state of the block after a return to
``func`` mode is undefined until a core reset.

Ports of canrx
==============

Inputs of each interface are sampled, and outputs driven, by registers on the
clock in the table. The external timing budgets are part of the plan.

Protocol-engine links, for c = 0 to 15 on ``can_clk_<c/4>``:

==================  ===  =====  ==============================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================
``rx<c>_valid``     in   1      A word is offered
``rx<c>_data``      in   32     Word of the frame
``rx<c>_last``      in   1      Final word of the frame
``rx<c>_abort``     in   1      The engine found the frame bad (with ``last``)
``rx<c>_ready``     out  1      The receiver takes the word at this edge
==================  ===  =====  ==============================================

Clocks, resets and test:

==================  ===  =====  ==============================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================
``core_clk``        in   1      Main clock, 900 MHz
``core_rst_n``      in   1      Core reset, asynchronous assertion at the pin
``can_clk_<p>``     in   1      CAN kernel clock of group p, 80 MHz
``can_rst_n_<p>``   in   1      CAN reset of group p
``cfg_clk``         in   1      Register port clock, 100 MHz
``cfg_rst_n``       in   1      Register port reset
``scan_clk``        in   1      Scan shift clock, 100 MHz
``scan_mode``       in   1      Selects ``scan_clk`` at every test mux
``scan_en``         in   1      Scan enable, also opens every clock gate
``scan_in``         in   20     Scan chain inputs
``scan_out``        out  20     Scan chain outputs
==================  ===  =====  ==============================================

Chains 0 to 2 are the top's own ``core_clk`` chains and chain 3 its
``cfg_clk`` chain. Chain 4+4g+k is chain k of group g. Chains are stitched by
the flow, so the RTL ties ``scan_out`` to 0.

AXI4 slave on ``core_clk``:

==================  ===  =====  ==============================
Port                Dir  Width  Function
==================  ===  =====  ==============================
``axi_awid``        in   4      Write ID
``axi_awaddr``      in   16     Write byte address
``axi_awlen``       in   8      Beats minus one
``axi_awsize``      in   3      Bytes per beat, log2
``axi_awburst``     in   2      Burst type
``axi_awvalid``     in   1      Write address valid
``axi_awready``     out  1      Write address ready
``axi_wdata``       in   128    Write data
``axi_wstrb``       in   16     Byte strobes
``axi_wlast``       in   1      Last beat of the burst
``axi_wvalid``      in   1      Write data valid
``axi_wready``      out  1      Write data ready
``axi_bid``         out  4      Write response ID
``axi_bresp``       out  2      Write response
``axi_bvalid``      out  1      Write response valid
``axi_bready``      in   1      Write response ready
``axi_arid``        in   4      Read ID
``axi_araddr``      in   16     Read byte address
``axi_arlen``       in   8      Beats minus one
``axi_arsize``      in   3      Bytes per beat, log2
``axi_arburst``     in   2      Burst type
``axi_arvalid``     in   1      Read address valid
``axi_arready``     out  1      Read address ready
``axi_rid``         out  4      Read ID
``axi_rdata``       out  128    Read data
``axi_rresp``       out  2      Read response
``axi_rlast``       out  1      Last beat of the burst
``axi_rvalid``      out  1      Read data valid
``axi_rready``      in   1      Read data ready
==================  ===  =====  ==============================

Interrupts and register port:

=================  ===  =====  =========  =====================================
Port               Dir  Width  Clock      Function
=================  ===  =====  =========  =====================================
``irq``            out  16     core_clk   ``irq[c]`` is the interrupt of
                                          channel c, active high
``reg_req``        in   1      cfg_clk    Access request
``reg_write``      in   1      cfg_clk    1 write, 0 read
``reg_addr``       in   10     cfg_clk    Word address
``reg_wdata``      in   32     cfg_clk    Write data
``reg_ack``        out  1      cfg_clk    Access done
``reg_rdata``      out  32     cfg_clk    Read data, valid while ``reg_ack``
                                          is high
=================  ===  =====  =========  =====================================

Ports of canrx_group
====================

The group has the parameter ``INGEST_DEPTH`` (18, and the top never overrides
it). Every output is driven straight by a register. Every input is registered
before use, except that ``flt_gnt`` and ``bank_gnt`` enter the move condition
of their pair, and the reload of the request registers, in the cycle in which
they are high. Both are registers of the top, so the group sees them early in
the cycle. ``core_clk`` of the group is the output of its regional gate at the
top, and ``core_rst_n`` is the top's synchronized core reset, which the group
registers once more.

==================  ===  =====  ==========  ===================================
Port                Dir  Width  Clock       Function
==================  ===  =====  ==========  ===================================
``rx<c>_valid``     in   1      can_clk     Link c = 0 to 3, as at the top
``rx<c>_data``      in   32     can_clk
``rx<c>_last``      in   1      can_clk
``rx<c>_abort``     in   1      can_clk
``rx<c>_ready``     out  1      can_clk
``core_clk``        in   1                  Gated core clock
``can_clk``         in   1                  CAN kernel clock
``core_rst_n``      in   1      core_clk    Synchronous core reset
``can_rst_n``       in   1                  CAN reset pin, asynchronous
                                            assertion, synchronized inside
``flt_req``         out  1      core_clk    Filter row request
``flt_row``         out  6      core_clk    Row of the group's filter RAM
``flt_gnt``         in   1      core_clk    The top takes a request
``flt_rvalid``      in   1      core_clk    ``flt_rdata`` holds a requested row
``flt_rdata``       in   256    core_clk    Row data, straight from the SRAM
``bank_req``        out  1      core_clk    Bank write request
``bank_addr``       out  11     core_clk    Message RAM word address
``bank_wdata``      out  128    core_clk    Word data
``bank_gnt``        in   1      core_clk    The top takes a write
``csr_req``         in   1      core_clk    Register access, one cycle
``csr_write``       in   1      core_clk    1 write, 0 read
``csr_addr``        in   8      core_clk    Group register address
``csr_wdata``       in   32     core_clk    Write data
``csr_ack``         out  1      core_clk    Access done, one cycle
``csr_rdata``       out  32     core_clk    Read data, valid with ``csr_ack``
``busy``            out  1      core_clk    The group has work on core_clk
``irq``             out  4      core_clk    Interrupts of channels 0 to 3
``wake``            out  1      can_clk     A word waits, is offered, or a
                                            reset handshake is open
``scan_mode``       in   1                  As at the top
``scan_en``         in   1
``scan_in``         in   4                  Chains 0 and 1 on core_clk,
``scan_out``        out  4                  2 and 3 on can_clk
==================  ===  =====  ==========  ===================================

Inside the group, the units are instances ``u_ingest_0`` to ``u_ingest_3``,
``u_filter``, ``u_store``, ``u_bank_port`` and ``u_regs``.

Links
=====

Handshake and rate
------------------

A word moves on link c at a ``can_clk`` edge at which ``rx<c>_valid`` and
``rx<c>_ready`` are both high. Once the engine raises ``valid`` it holds
``valid``, ``data``, ``last`` and ``abort`` until the word moves. ``ready`` is
a register and follows three rules.

* ``ready`` is low while either side of the channel's ingest FIFO is in reset
  or their reset handshake is open.
* While the FIFO, as the can side sees it, is empty and ``valid`` was low at
  the previous edge, ``ready`` is low. A word offered to an empty FIFO
  therefore moves one ``can_clk`` cycle after ``valid`` rises. This gives the
  group's gated clock time to start before the write pointer moves.
* Otherwise ``ready`` is high while the FIFO has room for one more word, so the
  link carries one word per ``can_clk`` cycle.

The can side sees words that the core side has already read until their read
pointer has crossed back, two to three ``can_clk`` cycles later. With the
group's filter and bank ports uncontended, a FIFO of ``INGEST_DEPTH`` (18)
words never fills and a link streams back-to-back frames with ``ready`` high in
every cycle after the first word. This holds at the top's depth of 18; at
smaller depths ``ready`` may fall for a few ``can_clk`` cycles.

Frame format
------------

A frame is two header words, a timestamp and the data words, with ``last`` set
on the final word only.

==========  =========  ========================================================
Word        Bits       Content
==========  =========  ========================================================
0 header 0  [28:0]     Identifier. A standard identifier sits in [28:18].
            [29]       RTR in a classic frame, RRS in an FD frame
            [30]       IDE (1 for an extended identifier)
            [31]       ESI
1 header 1  [3:0]      DLC
            [4]        BRS
            [5]        FDF (1 for an FD frame)
            [31:6]     Reserved, stored as received
2           [31:0]     Start-of-frame timestamp
3 + j       [8i+7:8i]  Byte 4j+i of the data
==========  =========  ========================================================

The data length follows from header word 1. A classic frame (FDF = 0) with
RTR = 1 has no data, and otherwise min(DLC, 8) bytes. An FD frame has DLC
bytes for DLC 0 to 8 and 12, 16, 20, 24, 32, 48 or 64 bytes for DLC 9 to 15.
A frame has 3 + ceil(bytes / 4) words, from 3 to 19. Bytes beyond the length
in the final data word are stored as received.

Bad and malformed frames
------------------------

The engine ends a bad frame with a word that has ``abort`` and ``last`` set.
That frame is dropped without a status bit, wherever the abort word falls up
to the frame's expected final word, and it is never counted as malformed. A
word with ``abort`` set and ``last`` clear is taken as if ``last`` were set.

A frame is malformed when ``last`` comes before its expected final word, or
when the expected final word lacks ``last``. A malformed frame is dropped and
sets the format error bit of the channel. In the second case the receiver also
drops the following words up to and including the next word with ``last``, and
the word after that starts a new frame. A frame whose expected final word lacks
``last`` is malformed, even when the word that ends its drop run has ``abort``
set. A dropped frame changes nothing else that the host can see.

A frame that ends on header word 0 never reaches the filter, and no decision
is made for it. With ``abort`` set on that word it is dropped silently, and
with ``last`` alone it is malformed.

The receiver keeps a frame flag on ``can_clk`` that is set by the first word of
a frame and cleared by the word that ends it. Only ``can_rst_n`` clears it,
which matters after a core reset (see Resets).

Filtering
=========

Filter RAM and lists
--------------------

Each group has one filter RAM of 64 rows of 256 bits. Channel c of the group
owns rows 16c to 16c+15. Its standard list starts at row ``FLT_STD.base``
with up to 128 elements of 32 bits, 8 to a row, and its extended list at row
``FLT_EXT.base`` with up to 64 elements of 64 bits, 4 to a row. Element k of
a list lies in row 16c + ((base + k/8) mod 16) for a standard list and
16c + ((base + k/4) mod 16) for an extended list, with the quotients rounded
down, so a list wraps within the channel's rows and never leaves them. Lists
of one channel may overlap, and then share rows.

Standard element, element i of a row in bits [32i+31:32i]:

=========  ==========================================================
Bits       Field
=========  ==========================================================
[31:30]    Type: 0 range (ID1 <= id <= ID2), 1 dual (id = ID1 or
           id = ID2), 2 classic (id & ID2 = ID1 & ID2), 3 disabled
[29:27]    Action: 0 disabled, 1 store in FIFO 0, 2 store in FIFO 1,
           3 reject, 4 store in a dedicated buffer, 5 to 7 disabled
[26:16]    ID1
[15:11]    Unused
[10:0]     ID2
=========  ==========================================================

The standard identifier that is compared is header word 0 bits [28:18].

Extended element, element i of a row in bits [64i+63:64i], with word A in the
low half and word B in the high half:

=========  ==========================================================
Bits       Field
=========  ==========================================================
A[31:29]   Action, as for a standard element
A[28:0]    ID1
B[31:30]   Type, as for a standard element
B[29]      Unused
B[28:0]    ID2
=========  ==========================================================

The extended identifier that is compared is header word 0 bits [28:0].

An element with action 4 matches only when the identifier equals ID1 exactly,
whatever its type, type 3 included, and selects dedicated buffer ID2[2:0] of
the channel. An element with a disabled action never matches, nor does one of
type 3 with action 1, 2 or 3.

Walk and decision
-----------------

The engine takes a channel's header only after the store has committed or
dropped the channel's previous frame, so each channel has at most one header
with the engine. When several channels have a header waiting, the engine takes
them in round-robin order, starting after the channel it took last.

A frame with IDE = 0 walks the standard list and one with IDE = 1 the extended
list. The walk reads ceil(size/8) or ceil(size/4) rows in list order, from the
base row onwards, and ignores elements beyond the size in the last row. The
first element in list order that matches decides. A standard size above 128
counts as 128, and an extended size above 64 as 64.

A header with bit 29 set counts as a remote frame for the reject-remote bits,
whatever its FDF bit. If the channel's bit for its identifier type is set
(``FLT_GLOBAL[4]`` standard, ``FLT_GLOBAL[5]`` extended), the frame is rejected
without a walk. With no match or a list size of 0, the global policy of the
channel applies (``FLT_GLOBAL[1:0]`` standard, ``FLT_GLOBAL[3:2]`` extended:
0 FIFO 0, 1 FIFO 1, 2 or 3 reject). A rejected frame is dropped without a
status bit.

A walk samples its channel's ``FLT_STD`` and ``FLT_EXT`` when it starts and
uses those values to the end. ``FLT_GLOBAL`` is read when the header is taken
for a frame decided without a walk, and otherwise in the cycle before the
decision cycle. The filter index stored with the element is the index k of the
matching element in its list, and with no match it is 0 with the no-match
flag set.

The engine makes each decision in one ``core_clk`` cycle, the decision cycle,
and the store takes the decision at the edge that ends it. The decision cycle
is seen at the ports through the drops below.

Drops at the decision
---------------------

Some frames are dropped at the decision itself, before any write: a frame for
a dedicated buffer whose new-data flag is set or whose buffers are disabled,
and a frame for a FIFO with N < 2. Its message-lost bit (``IRQ_STATUS`` bit 3,
7 or 9) is set at the edge that ends the cycle after the decision cycle, so it
reads 1 from the second cycle after the decision cycle. This holds whatever
happens to the rest of the frame: it may end normally, abort, be malformed
(which sets bit 10 as well) or be cut by a CAN reset, and a configuration
write of the channel may take effect at any edge from the one that ends the
decision cycle on. The bit stays set in every case.

The group's ``irq[c]`` follows the status bit one edge later and the top's
``irq[4g+c]`` one edge after that. With the bit enabled and clear before, the
top pin therefore rises exactly three edges after the edge that ends the
decision cycle.

Decision bound
--------------

Let t0 be the first ``core_clk`` edge at or after the ``can_clk`` edge at which
header word 0 moves. Without contention, the edge that ends the decision
cycle is at most t0 + 24. Contention means another header of the group waiting
for or being walked by the engine, a host write to the group's filter RAM, or
the channel's previous frame not yet committed or dropped. The bound holds for
any list, with a match in the last element or no match, and with the group's
clock gate closed before the header.

The bench measures the bound at the ports as ``filter_decision_cycles``: each
header selects a full list that ends in a drop at the decision, and the figure
is the number of edges from t0 to the rise of the top's ``irq`` pin, less 3.
Its limit is 24.

The stages of an uncontended 16-row walk, with the group asleep before the
header, are as follows. The write pointer settles before edge t0+1, so the
first synchronizer stage takes it at t0+1 at the latest, and at t0 when it has
settled before t0.

..
   Edges of the RTL in which header word 0 is passed to the engine as it
   leaves the ingest FIFO. Recount them from canrx_ingest and canrx_filter
   whenever the decision path changes.

=======  ======================================================================
Edge     Stage
=======  ======================================================================
t0       Header word 0 has moved on the link, and its write pointer is on its
         way to the core side
t0+1     First synchronizer stage takes the write pointer
t0+2     Second stage. In the cycle that follows, word 0 leaves the FIFO and
         its header goes to the engine
t0+3     ``flt_req`` and ``flt_row`` hold row 0 of the walk
t0+4     The filter RAM reads row 0, whose request moved in cycle t0+3
t0+5     The group registers ``flt_rdata`` and ``flt_rvalid``
t0+6     Compare register
t0+7     Priority register, which holds the decision of a walk that ends in
         row 0
t0+3+k   Request of row k, so row 15 is requested at t0+18
t0+22    Priority register holds the decision of the 16-row walk. The decision
         cycle follows.
t0+23    Edge that ends the decision cycle, one edge inside the bound
t0+24    Message-lost bit of a drop at the decision
t0+25    Group ``irq[c]``
t0+26    Top ``irq[4g+c]``
=======  ======================================================================

A match stops the walk. Rows already requested are still read and returned,
and the engine ignores them. The engine keeps at most six rows requested and
not yet returned, counting a request that waits for ``flt_gnt``.

Filter RAM writes and engine reads
----------------------------------

The host writes the filter RAM through the AXI window below. The macro has no
write mask, so each write beat is a read, merge and write of one row. Strobed
bytes take the new data and all other bytes of the row keep their value.

At the filter RAM port, a host write beat that is first seen in cycle t with
the port idle reads its row at the edge that ends cycle t+1, writes it at the
edge that ends cycle t+2 and is done in cycle t+3. The port takes no new host
beat in cycle t+3, so host beats that follow one another take four cycles
each. An engine request that reaches the port by cycle t is read before the
host's read. Engine requests that arrive in cycles t+1 and t+2 wait in the
port's two-entry buffer and are read in request order from cycle t+3, ahead of
the next host beat. ``flt_gnt`` falls only while that buffer is full. A row
read therefore returns the whole row as it was before a write or as it is
after it, never a mix.

A walk that overlaps host writes to its list can see some rows before and some
after those writes, so software changes a list while its channel is quiet or
routes the channel by its global policy meanwhile.

Message RAM and elements
========================

The message RAM holds 2048 words of 128 bits in eight banks. Word W lies in
bank W[2:0] at row W[10:3]. Element e (0 to 408) occupies words 5e to 5e+4,
at byte addresses 0x50 x e to 0x50 x e + 0x4F of the AXI window. Software
allocates FIFO 0, FIFO 1 and the eight dedicated buffers of every channel as
element ranges that do not overlap and lie within elements 0 to 408. The block
does not check them.

Element word 0:

==========  ===================================================================
Bits        Content
==========  ===================================================================
[31:0]      Header word 0
[63:32]     Header word 1
[95:64]     Timestamp
[102:96]    Filter index (index of the matching element in its list)
[103]       No match (the global policy applied, index 0)
[127:104]   Element count of the element in its FIFO, 0 in a dedicated buffer
==========  ===================================================================

Words 1 to 4 hold data bytes 0 to 63. Link data word j lies in bits
[32(j mod 4)+31 : 32(j mod 4)] of element word 1 + j/4. A frame writes word 0
and the data words that hold its data, and no others, so a frame without data
writes word 0 alone. Unfilled lanes of a written word are 0, and words that a
frame does not write keep their old contents.

The store writes the data words as the data arrive, word 0 last, and then
commits the frame. Every frame is written into a slot that the host cannot
see, so a frame that is dropped or aborted changes nothing visible.

Receive FIFOs
=============

State and commit
----------------

Each channel has FIFO 0 and FIFO 1. A FIFO has a base element B and a size N
from its ``Fn_CFG`` register, and slot s is element B+s. Its state is a get
index, a put index, a fill count and the 24-bit element count of the element
at the get slot (``GET_COUNT``). A write of ``Fn_CFG`` sets all four to 0. The
put slot is the write slot, so a FIFO of N elements holds at most N-1
committed elements, and it is full when fill = N-1.

A frame for a FIFO takes the put slot and the element count GET_COUNT + fill
(mod 2^24) as they stand at its decision. No acknowledge changes either value
before the commit.

The commit takes effect at the edge that ends cycle m+2, where m is the cycle
in which word 0 moves on ``bank_req`` and ``bank_gnt``. It comes one cycle
later when the group took an ``ACK`` write on its CSR bus in cycle m. At that
edge the put index advances by one (mod N) and fill grows by one. What happens
when the FIFO is full at commit depends on the mode in ``Fn_CFG[31]``.

* Blocking mode. A frame whose FIFO is full at commit is dropped and sets
  message lost. Nothing else changes.
* Overwrite mode. The commit also advances the get index by one and
  ``GET_COUNT`` by one, so the oldest element is dropped only once the new one
  is complete, fill stays at N-1, and message lost is set.

A FIFO with N < 2 can hold nothing. Every frame routed to it is dropped at its
decision and sets message lost, in either mode.

Acknowledge
-----------

The host reads elements from the get slot onwards and then writes the element
count a of the last element it has read to the FIFO's ``ACK`` register. Let
d = (a - GET_COUNT) mod 2^24. If d < fill, the elements from the get slot up
to and including element a are released, so the get index advances by d+1
(mod N), ``GET_COUNT`` becomes a+1 and fill drops by d+1. Otherwise the
acknowledge is ignored. An acknowledge of an element that overwrite mode has
already dropped is therefore ignored and releases nothing.

The test uses ``GET_COUNT`` and fill as they are in the cycle that ends with
the edge at which the acknowledge takes effect (see CSR bus). An acknowledge
and a commit of one FIFO at the same edge act in that order, so the commit sees
the fill, get index and ``GET_COUNT`` that the acknowledge leaves. An
acknowledge that frees room in a full FIFO at the edge of a commit therefore
prevents the drop.

Only the low 24 bits of an ``ACK`` write count. A status window write with any
strobe of its lane set writes the whole 32-bit lane, so an ``ACK`` with partial
strobes acts on the full value in ``axi_wdata``.

Watermark and status
--------------------

``Fn_WM`` sets a watermark, and 0 disables it. The ``STATUS`` register shows
fill, the full condition and whether fill >= watermark, and the interrupt bits
that follow them are listed under Interrupts. The full bit, and the interrupt
bits that follow it, are defined only for N >= 2.

Dedicated buffers
=================

Each channel has eight dedicated buffers at elements ``DBUF_CFG.base`` + b, b
= 0 to 7, each with a new-data flag in ``NEW_DATA``. The flag of the selected
buffer is sampled once, in the decision cycle, before any write. A host clear
that takes effect at the edge ending the decision cycle is not seen by that
frame.

* If the flag is set, the whole frame is dropped at its decision and sets the
  dedicated buffer message lost bit, even if the host clears the flag while the
  frame arrives.
* If the flag is clear, the frame is written in place, and at commit the flag
  is set together with the dedicated buffer new data bit.
* If the buffers are disabled (``DBUF_CFG[31]`` = 0), the frame is dropped at
  its decision and sets the dedicated buffer message lost bit.

A frame for a buffer is taken by the engine only after the channel's previous
frame has been committed or dropped, so its decision sees the flag that an
earlier frame's commit set. The host reads a buffer only while its flag is
set and writes 1 to the flag to release it. Its element word 0 holds an
element count of 0.

Interrupts
==========

``IRQ_STATUS`` of a channel holds sticky bits, each cleared by writing 1.

=====  ====================================================================
Bit    Set by
=====  ====================================================================
0      A commit into FIFO 0
1      FIFO 0's ``STATUS[17]`` (fill at or above the watermark) rising
2      FIFO 0's ``STATUS[16]`` (full) rising
3      A frame for FIFO 0 dropped for lack of room (at its decision when
       N < 2, at commit when full in blocking mode), or an overwrite commit
       that drops FIFO 0's oldest element
4-7    As bits 0 to 3, for FIFO 1
8      A commit into a dedicated buffer
9      A frame for a dedicated buffer dropped at its decision (flag set, or
       buffers disabled)
10     A malformed frame on the channel
=====  ====================================================================

An event of cycle x sets its bit at the edge that ends cycle x+1. The event
cycle of a commit, or of a drop at commit, is the cycle whose ending edge
commits. That of a drop at the decision is the decision cycle, and that of
bits 1, 2, 5 and 6 is the first cycle in which the status bit reads 1. A set
and a write of 1 to the same bit at one edge leave the bit set.

``irq[4g+c]`` is the OR of channel 4g+c's ``IRQ_STATUS & IRQ_ENABLE``,
registered in the group and again in the top's south strip, so the top pin
changes exactly two edges after ``IRQ_STATUS`` or ``IRQ_ENABLE``.

AXI4 slave
==========

Address map
-----------

=================  ==========  ===============================================
Byte address       Access      Content
=================  ==========  ===============================================
0x0000 to 0x7FFF   Read        Message RAM, word W = addr[14:4]
0x8000 to 0x9FFF   Write       Filter RAM: group addr[12:11], row addr[10:5],
                               half addr[4] (bits [127:0] when 0, [255:128]
                               when 1)
0xC000 to 0xC7FF   Read,       FIFO status and acknowledge window: group
                   write       addr[10:9], register {1, addr[8:2]} of the
                               group map
Other              None        DECERR
=================  ==========  ===============================================

In the filter window, element k of a standard list of channel c of group g lies
at 0x8000 + 0x800 g + 0x20 r + 4 (k mod 8), where r is its row within the
group. An extended element k lies at 0x8000 + 0x800 g + 0x20 r + 8 (k mod 4),
with word A at the lower address.

In the status window, FIFO f of channel c of group g has its four registers at
0xC000 + 0x200 g + 0x20 c + 0x10 f, one 32-bit lane each, and ``NEW_DATA`` of
group g is at 0xC000 + 0x200 g + 0x80.

Bursts and responses
--------------------

Only INCR bursts are served. Every beat is decoded by its own address, as the
AXI4 rules give it for INCR bursts, and gets its own response. The message RAM
and filter windows require AxSIZE = 4 (16 bytes) and ignore addr[3:0] of each
beat. The status window takes any AxSIZE up to 4, and each beat is one 32-bit
access to the word at the beat address. Its read data appear in lane addr[3:2]
with the other lanes 0. A status write happens when any strobe of that lane is
set and writes all 32 bits of the lane, and a beat with no strobe in its lane
does nothing and returns OKAY.

=============================================  ================================
Beat                                           Response
=============================================  ================================
Read of the message RAM                        OKAY with the word
Write to the filter RAM                        OKAY, strobed bytes written
Read or write of the status window             OKAY
Beat of a FIXED or WRAP burst, at any address  SLVERR, no effect
Write to the message RAM, read of the filter   SLVERR, no effect
RAM, or a wrong AxSIZE in a window
Unmapped address                               DECERR, no effect
=============================================  ================================

Read data of an error beat are 0. A read burst returns exactly len+1 beats,
whatever their responses. A write burst takes all len+1 beats, counted by
AWLEN, and then gives one B response, which is the worst of its beats'
responses (DECERR over SLVERR over OKAY). The slave does not check
``axi_wlast``, so the master must set it on the last beat as AXI4 requires.

Ordering and rate
-----------------

Read responses leave in AR order with their IDs echoed, and bursts do not
interleave. The slave holds five read bursts, one in progress and four queued,
and ``axi_arready`` is low while the queue is full. It takes the next AR while
a burst streams. A burst whose beats have all been sent no longer counts, and
its beats wait in the R buffer, so with ``axi_rready`` low more than five
bursts can be outstanding. The R channel has the R register and a buffer of six
beats, which is room for every beat in flight, so a low ``axi_rready`` stalls
reads without loss. A status window or error beat waits until the message RAM
beats ahead of it have returned, up to four cycles.

Write bursts are carried out one at a time in AW order, each answered by one B
response. The slave holds one W beat ahead of its AW. The B response of a
burst that writes the status window is sent only after the group has answered
its last beat with ``csr_ack``, so the write has taken effect before B.
Reads and writes are independent, so a read that must see a write is issued
after that write's B response, and it then sees it.

Without contention the R register holds the first beat of a message RAM read
from edge 5 after the AR handshake edge, and with ``axi_rready`` high the beat
moves at edge 6. That edge count is ``host_first_beat_cycles``, with a limit
of 6. Back-to-back message RAM bursts give one beat per cycle with no gap
(``host_beat_gaps`` of 0) while ``axi_rready`` is high. The exception is a beat
that reads a word to which a group write is still queued in the crossbar,
which waits for it (see Bank writes); group writes that have waited four cycles
then go first, so the wait can last several cycles. A filter window beat
holds the write engine until its row is written, so a burst into the filter
window runs at about one beat every six cycles. A status window beat takes
longer than a message RAM beat, and the bursts behind it wait to keep AR
order.

Register port
=============

Protocol
--------

The register port is a four-phase handshake on ``cfg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The
block raises ``reg_ack`` when the access is done, with ``reg_rdata`` holding
the read data while ``reg_ack`` is high (0 for a write). The master then drops
``reg_req``, the block drops ``reg_ack``, and the next ``reg_req`` rises only
after ``reg_ack`` is low. An access crosses into ``core_clk`` and back, so
``reg_ack`` rises at the third ``cfg_clk`` edge after the edge that first
samples ``reg_req`` high, or at the fourth when the acknowledge misses a
synchronizer edge, when the AXI status window is quiet (30 to 50 ns after
``reg_req``). Status window accesses that reached the register block first are
served first, about 7 ns each.

Register map
------------

``reg_addr[9:7]`` selects the target.

==============  =============================================================
reg_addr[9:7]   Target
==============  =============================================================
0 to 3          Configuration of group g = reg_addr[9:7], group register
                {0, reg_addr[6:0]}, so channel 4g+c has its registers at
                0x80 g + 0x10 c
4               Global registers
5 to 7          Read 0, writes ignored
==============  =============================================================

Global registers:

=========  ==============  ====  ===========  ====================================
Address    Name            Type  Reset        Content
=========  ==============  ====  ===========  ====================================
0x200      ID              R     0x4352_5801  Block identifier
0x201      SCRATCH         R/W   0            Free for software
0x202      GATE_STATUS     R     (note)       [3:0] group gate enables, [7:4]
                                              bank-pair gate enables
0x203      IRQ_SUMMARY     R     0            [15:0] the ``irq`` outputs
0x204 to   none            R     0            Read 0, writes ignored
0x27F
=========  ==============  ====  ===========  ====================================

``GATE_STATUS`` reads 0xFF for the first cycles after a core reset, while the
gates are held open.

Group registers
---------------

Each group has an 8-bit register space. Channel c (0 to 3) of the group has its
configuration at 0x10 c, reached from the register port. The status window at
0x80 and above is reached from the AXI4 slave. Unmapped addresses read 0 and
ignore writes.

Configuration, at 0x10 c + offset:

======  ==========  =====  ===================================================
Offset  Name        Type   Fields
======  ==========  =====  ===================================================
0x0     FLT_STD     R/W    [3:0] base row (0 to 15 within the channel),
                           [15:8] size (0 to 128)
0x1     FLT_EXT     R/W    [3:0] base row, [14:8] size (0 to 64)
0x2     FLT_GLOBAL  R/W    [1:0] standard frames without a match, [3:2]
                           extended frames without a match (0 FIFO 0, 1 FIFO 1,
                           2 or 3 reject), [4] reject standard remote frames,
                           [5] reject extended remote frames
0x3     F0_CFG      R/W    [8:0] base element, [24:16] size N (0 to 409),
                           [31] overwrite mode. A write clears the FIFO's
                           state.
0x4     F0_WM       R/W    [8:0] watermark, 0 disables
0x5     F1_CFG      R/W    As F0_CFG, for FIFO 1
0x6     F1_WM       R/W    As F0_WM, for FIFO 1
0x7     DBUF_CFG    R/W    [8:0] base element of the eight dedicated buffers,
                           [31] enable
0x8     IRQ_STATUS  R/W1C  Interrupt status, sticky (see Interrupts)
0x9     IRQ_ENABLE  R/W    Same bits as IRQ_STATUS
======  ==========  =====  ===================================================

Fields that a table does not list read 0 and ignore writes.

Status window, FIFO f of channel c at 0x80 + 8c + 4f + k:

===  ==========  ====  ========================================================
k    Name        Type  Fields
===  ==========  ====  ========================================================
0    STATUS      R     [8:0] fill, [16] full (fill = N-1, defined for N >= 2
                       only), [17] fill >= watermark and watermark not 0
1    GET_INDEX   R     [8:0] get index (slot 0 to N-1)
2    GET_COUNT   R     [23:0] element count of the element at the get slot
3    ACK         W     [23:0] element count of the last element read. Reads 0.
===  ==========  ====  ========================================================

=======  ==========  =====  ===================================================
Address  Name        Type   Fields
=======  ==========  =====  ===================================================
0xA0     NEW_DATA    R/W1C  [8c+b] new-data flag of dedicated buffer b of
                            channel c
=======  ==========  =====  ===================================================

Group boundary
==============

This section applies to ``canrx_group`` and to the top's side of each of its
ports.

Filter row reads
----------------

``flt_req`` and ``flt_gnt`` form a registered valid and ready pair. A request
moves in every cycle in which both are high, and both sides see it at the same
edge. The group raises ``flt_req`` with ``flt_row`` and holds both until the
request moves, and it never waits for ``flt_gnt`` before raising ``flt_req``.
``flt_gnt`` is a register of the top, which keeps a two-entry buffer so that
``flt_gnt`` stays high under sustained requests.

For every request that moved, the top returns exactly one cycle with
``flt_rvalid`` high and ``flt_rdata`` holding that row, in request order.
Without a host write, a request that moves in cycle t is read by the SRAM at
the edge that ends cycle t, and ``flt_rvalid`` and ``flt_rdata`` are valid in
cycle t+1. A host write delays the reads behind it, as given under Filter RAM
writes and engine reads. ``flt_rdata`` changes in other cycles too and is used
only with ``flt_rvalid``.

Bank writes
-----------

``bank_req`` and ``bank_gnt`` form the same kind of pair for message RAM word
writes, with ``bank_addr`` and ``bank_wdata`` held with ``bank_req``. The
group writes each element's data words in order and word 0 last. When several
channels of the group have a word ready, the bank port takes them in
round-robin order, starting after the channel it took last.

The crossbar keeps each group's moved writes in order and writes every one of
them exactly once. A write that moves in cycle t is written at the edge that
ends cycle t+2 at the earliest. Each bank serves one access per cycle and
serves its accesses in the order it grants them, in this order of priority:

1. Group writes that have waited four cycles at the head of their group's
   buffer, round-robin among the groups, starting after the group the bank
   served last. The wait counts from the first cycle in which the write is at
   the head.
2. The host's read.
3. Other group writes, round-robin as above.

A host read of a word to which a moved group write is still queued in the
crossbar waits, and the bank goes to the groups meanwhile. The read then
returns the written word. Since a commit follows the move of word 0, a host
read issued after the host has seen a commit (through a status read, an
interrupt or ``NEW_DATA``) returns the committed element. A host read that
moves in cycle c returns its data to the AXI slave in cycle c+4, and host reads
return in the order in which they moved.

CSR bus
-------

``csr_req`` is high for exactly one cycle per access, with ``csr_write``,
``csr_addr`` and ``csr_wdata``. ``csr_ack`` is high for exactly one cycle, two
cycles after ``csr_req`` (request in cycle t, acknowledge in cycle t+2), with
``csr_rdata`` holding the read data, or 0 for a write or an unmapped address.
A read samples the registers in cycle t+1. A write takes effect at these edges:

================================================  =============================
Write                                             Takes effect at the edge
                                                  that ends cycle
================================================  =============================
``ACK``                                           t+3
``F0_CFG``, ``F1_CFG``, ``DBUF_CFG``              t+2
Any other register, write of 1 to ``IRQ_STATUS``  t+1
or ``NEW_DATA``
================================================  =============================

A ``Fn_CFG`` write clears the FIFO's state at that edge. It drops a frame for
that FIFO without a status bit when the edge falls anywhere from the edge that
ends the frame's decision cycle to the edge of its commit. A ``DBUF_CFG`` write
does the same to a frame for a dedicated buffer of the channel. A frame that
its decision dropped keeps its message-lost bit.

At the top, ``canrx_regs`` serves one access at a time for all four groups and
the global registers, in arrival order, an AXI access first when both arrive
in one cycle. For an access first seen there in cycle s, the group's gate term
is high from cycle s+1, ``csr_req`` is high in cycle s+2, ``csr_ack`` in cycle
s+4, the answer goes to the AXI slave or the register port bridge in cycle s+5
and the gate term falls in cycle s+6. A global register access is answered in
cycle s+2.

Activity
--------

``busy`` is high while the group has work on ``core_clk``: a word or an open
reset handshake on the core side of an ingest FIFO, a header being walked or
waiting, a frame in the store, a write not yet moved, or a CSR access. The top
keeps the group's gate open while ``busy`` is high. ``wake`` is a ``can_clk``
register that is high while a word waits in any of the group's ingest FIFOs as
the can side sees it, while a word is offered on a link whose FIFO is empty,
and from a CAN reset until the reset handshakes of all four FIFOs have closed.

Host software rules
===================

The block gives software these guarantees only when it follows the rules
below, which the FIFO protocol models check.

* A status window write (``ACK`` or a ``NEW_DATA`` clear) counts as done only
  at its B response. The next status read is issued after that B response.
* No ``ACK`` to a FIFO is outstanding across a write of that FIFO's
  ``Fn_CFG``. Software waits for the B response of every ``ACK`` to the FIFO
  before it writes ``Fn_CFG``, and writes no ``ACK`` to it before ``reg_ack``
  of the ``Fn_CFG`` write.
* In blocking mode an element read from the get slot, up to the fill read
  before it, stays valid until software acknowledges it.

In overwrite mode a commit into a full FIFO drops the oldest element, whose
slot becomes the next write slot at once, so every element read must be
confirmed:

1. Read ``STATUS`` and stop if fill is 0. Read ``GET_INDEX``.
2. Read the element at that slot, word 0 first. A single burst from word 0
   meets this.
3. When every R beat of the element has arrived, read ``GET_COUNT``. Keep the
   element only if ``GET_COUNT`` equals the element count in its word 0, and
   otherwise discard it.
4. Write ``ACK`` with the count of the element kept, and wait for its B
   response before the next status read.

Software may read several elements before one ``ACK``. Then the first element
of the batch is kept only if ``GET_COUNT`` read after it equals its count, and
each later element, from the next slot, only if its count is the previous
count plus one and ``GET_COUNT`` read after it has not moved past it
((count - GET_COUNT) mod 2^24 < N). The first element that fails ends the
batch, and the ``ACK`` names the last element kept.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Host read and group write to one bank in one cycle
     - As the priority list under Bank writes gives it.
   * - Host read of a word with a moved group write queued in the crossbar
     - The read waits and returns the written word.
   * - Host read of a slot that is not committed (a FIFO's put slot, a buffer
       whose flag is clear)
     - Old, new or mixed words, the order is free. Software does not read
       these slots.
   * - Headers of several channels waiting for the engine
     - Round-robin, starting after the channel taken last.
   * - Words of several channels waiting for the group's bank port
     - Round-robin, starting after the channel taken last.
   * - Acknowledge and commit of one FIFO at one edge
     - The acknowledge applies first, then the commit.
   * - ``Fn_CFG`` or ``DBUF_CFG`` write and a frame being stored to its target
     - The frame is dropped without a status bit if the write takes effect
       from the edge that ends its decision cycle to the edge of its commit.
   * - ``Fn_CFG`` or ``DBUF_CFG`` write and a frame dropped at its decision
     - The message-lost bit is set as for a drop without the write.
   * - ``Fn_CFG`` write with N = 0 or 1
     - Every later frame for the FIFO is dropped at its decision with message
       lost. ``STATUS[16]`` and the interrupt bit that follows it are free.
   * - Write of 1 to an ``IRQ_STATUS`` or ``NEW_DATA`` bit and its set at one
       edge
     - The set wins.
   * - ``NEW_DATA`` clear taking effect at the edge that ends the decision
       cycle of a frame for that buffer
     - The decision sees the flag set, and the frame is dropped with message
       lost.
   * - ``ACK`` beat with partial strobes in its lane
     - All 32 bits of the lane are written, and the ``ACK`` acts on them.
   * - List register write and a walk of the channel
     - The walk uses the list values it sampled at its start. A walk that
       starts in the write's cycle may use either value.
   * - Host filter write and engine row read
     - As given under Filter RAM writes and engine reads. Each read returns
       the row wholly before or after the write.
   * - Register port and AXI status window access to one group
     - Served one at a time in arrival order, the AXI access first when both
       arrive in one cycle.
   * - Two groups writing one word (overlapping allocations)
     - Both writes land and the order is free. Software avoids this.
   * - Two host filter writes to one row
     - Applied in AW order and beat order.
   * - Register port access open when ``core_rst_n`` falls
     - The handshake completes. Whether the access takes effect is free: a
       write may be done and then cleared by the reset, or done on the reset
       state, and a read returns either state.
   * - ``core_rst_n`` and ``can_rst_n_<p>`` together, overlapping in any order
     - Each clears what it clears alone. The links of group p hold ``ready``
       low until both have ended and both handshakes have closed, and the
       next word on each link starts a new frame.

Resets
======

Every reset is active low and asynchronous at its pin. It is synchronized in
its own clock domain and acts synchronously inside. No port accepts a transfer
while the logic behind it is in reset. Memory contents are never reset.

========================  =====================================================
Reset alone               Effect
========================  =====================================================
``core_rst_n``            Clears every ``core_clk`` register of the top and the
                          groups: configuration and status registers, FIFO
                          state, new-data flags, interrupts, the AXI slave, the
                          crossbar and the core sides of the ingest FIFOs.
                          Through their reset handshakes, it also clears the
                          can sides of the ingest FIFOs. Every clock gate is
                          held open while the reset is asserted and for 8
                          cycles after.
``can_rst_n_<p>``         Clears group p's link receivers with their frame
                          flags and the can sides of its four ingest FIFOs,
                          and through the handshakes the core sides of those
                          FIFOs. Nothing else changes.
``cfg_rst_n``             Clears the register port bridge, on ``cfg_clk`` and,
                          through its handshake, on ``core_clk``. No register
                          value changes.
========================  =====================================================

Minimum lengths, with every clock running:

=================  ============================================================
Reset              Minimum low time at the pin
=================  ============================================================
``core_rst_n``     16 ``core_clk`` cycles, 4 cycles of each ``can_clk_p`` and
                   5 ``cfg_clk`` cycles
``can_rst_n_<p>``  4 ``can_clk_p`` cycles and 16 ``core_clk`` cycles
``cfg_rst_n``      4 ``cfg_clk`` cycles and 16 ``core_clk`` cycles
=================  ============================================================

The ``cfg_clk`` term of the core reset lets the register port bridge see the
core side pass through reset, so that it repeats an open access instead of
waiting for an answer that will not come. The effect of a shorter pulse is not
defined.

Core reset
----------

During a core reset the AXI slave holds ``axi_arready``, ``axi_awready`` and
``axi_wready`` low and ``axi_rvalid`` and ``axi_bvalid`` low, and every
``irq`` is low. Transactions that were open are abandoned without a response,
so the host's AXI master is reset with ``core_rst_n`` or idle. The slave takes
a transfer within 8 ``core_clk`` cycles after ``core_rst_n`` rises. A filter
RAM write that the reset interrupts leaves its row either unchanged or fully
written.

The core side clears its read pointers at once, while the links keep taking
words until the reset reaches the can side two to three ``can_clk`` cycles
later. Words taken in that time are lost with the rest of their frame. The
links then hold ``ready`` low until both sides of their FIFOs are out of reset,
and with a word offered ``ready`` rises within 8 ``can_clk`` cycles after
``core_rst_n`` rises. The frame flags are kept, so a receiver that was in
mid-frame takes and drops words up to and including the next word that ends a
frame, and the interrupted frame is lost. Words that were in the FIFOs are lost
too.

A register port access that is open when the core reset begins completes its
handshake on the register port, and its outcome is free (see Where requests
meet). An access that starts during the reset is held and served after it.

CAN reset
---------

During a reset of ``can_rst_n_<p>`` the four links of group p hold ``ready``
low, from at most 4 ``can_clk_p`` cycles after the pin falls. A frame whose
final word moved before the pin fell is stored, unless contention at the
group's filter or bank port still held some of its words in the ingest FIFO.
Such a frame, and one whose final word moves after the pin falls and before
``ready`` falls, may be stored or dropped. Every other frame that is open
at the reset is lost. If the core side holds such a frame, the group aborts it
in the filter and the store before it acknowledges the reset, so the frame is
dropped without a status bit and its decision is still consumed. A
message-lost bit that the frame's decision set stays set.

``wake`` rises within 4 ``can_clk_p`` cycles after the pin falls and stays high
until the reset handshakes of all four FIFOs have closed, so the group's gate
is open meanwhile, even for a group that was asleep. With a word offered,
``ready`` rises within 8 ``can_clk_p`` cycles after the pin rises, and the next
word is header word 0 of a new frame.

The receiver cannot tell where a frame of the engine starts, so the engines of
group p must be reset by the same ``can_rst_n_<p>``. Then every link starts at
a frame boundary after a CAN reset.

Register port reset
-------------------

During a reset of ``cfg_rst_n``, ``reg_ack`` is low. An access that was open
is abandoned and a write may or may not take effect (the order is free). An
access that starts in the first ``cfg_clk`` cycle after the reset ends is
served normally.
