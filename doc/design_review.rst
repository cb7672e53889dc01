===============================
Hatchetfish-CANRX design review
===============================

The plan was reviewed against the requirements before design work began,
again after its first revision, and once more after the first round of RTL,
testbench, protocol models and flow had changed it. The core_clk plan was
reviewed again on its own after its third revision (wire model, branches and
latency split), from the requirements and the plan alone; the last twelve rows
of the table under Gate copies and scan clock balance come from that review.
The trunk's leg repeaters were reviewed the same way, from the requirements
and the plan's section Core clock trunk, after the make signoff of runs/24 had
begun to build them; the three rows that start with "Leg repeater" come from
that review.
Each row gives a case that failed on the plan as it then stood, its severity,
the fix that the plan and the interface specification now carry, and the
bench test or flow run that covers it. Bench tests are named by the testbench's ``test`` argument. Where
the fix is still being built in the RTL, or the row stays open until a flow
run, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Header decision misses 24 cycles after the group has slept
     - At 8 Mbit/s a header normally finds its group gate closed. The wake
       synchronizer at the top (2 to 3 cycles), the gate opening (1) and the
       group's gated pointer synchronizer (2) ran in series before the walk,
       so a 16-row walk of 22 cycles ended 26 to 27 cycles after the
       handshake. The start of the bound was not defined.
     - High
     - The bound counts from the link handshake of header word 0, without
       contention. A link whose FIFO is empty takes an offered word one
       can_clk cycle after ``valid`` rises, and ``wake`` rises on the offer,
       so the clock runs before the write pointer moves. A row's result comes
       4 cycles after its request, 22 cycles in all.
     - test=latency (``filter_decision_cycles`` at most 24, group asleep
       before each header, no match and a match in the last element, many
       can_clk phases), with an assertion on every header
   * - In-place writes tear elements the host can see
     - An overwrite FIFO of size 4 is full. Frame E is written over the oldest
       element A while the host reads A, which returns A's header with E's
       data. If E aborts, A keeps E's first bytes and still looks valid. A
       dedicated buffer with an unread frame is lost the same way without a
       message-lost bit.
     - High
     - Frames go only into slots the host cannot see, so a FIFO of N elements
       holds N-1. Overwrite mode drops the oldest element at commit, blocking
       mode drops the new frame if the FIFO is still full at commit, and a
       buffer still marked new refuses the frame with message lost.
     - test=fifos (full overwrite and blocking FIFOs read at the get slot
       during the data phase, an abort after every 128-bit word, a buffer
       still marked new), an assertion that no bank write lands in a visible
       slot, and the FIFO index model (make model)
   * - A reset cannot reach a group whose gate is closed
     - The core reset is released while the links are idle. No enable term is
       set, so the group never sees the release and stays in reset. A CAN
       reset alone on an idle group waits on a gated synchronizer, so the
       core side keeps its old read pointer and later reads stale entries as a
       frame.
     - High
     - Every gate is held open while the core reset is asserted and for 8
       cycles after. ``wake`` stays high while the can side is in reset and
       until the core side has acknowledged the FIFO reset handshake.
     - test=resets and test=reset_min (core reset alone and each CAN reset
       alone on an idle group with its gate closed, at the minimum length,
       then a frame on every channel in the first can_clk cycle after), with
       an assertion that every core-side read pointer is 0 after a CAN reset
   * - Idle power misses 15% because the can_clk side runs ungated
     - With every link quiet, the 8,704 FIFO storage flops of a depth of 16
       still clock at 80 MHz, about 0.75 mW at TT (9,792 flops and about
       0.84 mW at the built depth of 18). Full load was then estimated at 4
       to 5 mW, so idle came to 20 to 30%.
     - High
     - One clock gate per FIFO entry, link registers gated on ``valid``, every
       core_clk flop behind a regional or local gate, and an idle budget of
       0.43 mW (about 10%) split by clock domain.
     - Power runs at TT on the placed and routed top with the test=workload
       activity, idle and full-load windows split by clock domain, and a
       count of ungated can_clk sinks in the synthesized group netlist
   * - The filter RAM has no write mask
     - ``fakeram7_64x256`` has only ``wd_in[255:0]`` and ``we_in``. A 32-bit
       host write (strobe 0x000F) must drive the whole row and destroys the
       other elements in it, so frames that should match them fall to the
       global policy.
     - High
     - Every host write is a read, merge and write that holds the port for
       two cycles while engine reads wait. A walk sees each row wholly before
       or after a write.
     - test=filters (one element written with partial strobes, then a match
       on each other element of the row, with the project's own SRAM model,
       and a row written while the engine walks it)
   * - The rest of an interrupted frame is parsed as a new frame
     - A core reset hits in mid-frame while the protocol engine keeps
       running. After ``ready`` rises, its next data word is taken as header
       word 0, and a frame that never was on the bus can be stored.
     - High
     - Each receiver keeps a frame flag on can_clk that only the CAN reset
       clears. After a core reset alone, a receiver in mid-frame drops words
       up to and including the next ``last``. The CAN reset of a group must
       also reset its protocol engines.
     - test=resets (core reset at every word position of a frame, the next
       stored element checked against the next whole frame)
   * - A registered request and grant can take one beat twice
     - With ``bank_req`` and ``bank_gnt`` both registered, the crossbar sees
       word 4 of an element for a second cycle and grants it again. The group
       takes that grant for word 0 while the host holds the bank and commits
       an element whose word 0 was never written.
     - Medium
     - ``bank_req``/``bank_gnt`` and ``flt_req``/``flt_gnt`` are valid and
       ready pairs with a two-entry skid buffer at the receiver, and each beat
       moves exactly once.
     - Assertions that every beat is written exactly once and that all words
       of an element are written before its commit, and test=contention
       (frames ending on every channel while the host streams over all eight
       banks)
   * - The trunk cannot reach its taps in 200 ps at SS
     - The trunk is about 540 um with at least five buffer levels and the AO22
       root mux, which takes 210 to 226 ps with SLVT buffers (245 ps with
       LVT). With a 130 ps branch the top flops reach 340 to 356 ps against
       350 ps.
     - Medium
     - Trunk budget 225 ps with SLVT buffers in the plan of that review
       (280 ps since the third plan), top branches at most 115 ps, group gate
       and pin 30 ps, group tree 160 ps. The top registers facing a
       group sit on padded branches at 320 to 345 ps.
     - Clock tree run on the top floorplan (SS latency at the eight gate clock
       pins, the SRAM clock pins and the top flops) and flat timing for the
       skew between top and group port registers
   * - A host filter RAM write to an idle group is lost
     - Filter RAM p and its port logic are clocked behind group gate p, and no
       enable term covered a pending host filter access, so the write never
       happens while the group sleeps.
     - Medium
     - A pending host filter RAM access for group p is an enable term of
       group gate p.
     - test=filters (a list loaded into an idle group, then a frame that
       matches it)
   * - Late acknowledge in overwrite mode
     - The host reads the oldest element of a full overwrite FIFO. A commit
       drops that element before the host acknowledges it, and an acknowledge
       by slot index then releases the next element, which the host has never
       read.
     - High
     - The host acknowledges by the element count of the last element read,
       which each element carries in word 0 and ``GET_COUNT`` shows. An
       acknowledge of a dropped element is ignored. The host confirms each
       read by reading ``GET_COUNT`` again.
     - test=fifos (acknowledges before, at and after an overwrite drop) and
       the FIFO index model (make model)
   * - Filter read data without a valid signal
     - The engine took ``flt_rdata`` a fixed number of cycles after each
       request. A host filter write holds the port for two cycles, so the
       engine compared the wrong row, or the row that the host write had just
       read, and decided a frame against the wrong elements.
     - High
     - The top returns ``flt_rvalid`` with each row, exactly once per
       request and in request order, and the engine counts rows in flight
       with ``flt_rvalid`` only.
     - test=filters (host writes to a group during its walks), with an
       assertion that returns match requests one for one
   * - Clearing a new-data flag in mid-frame
     - A frame for a dedicated buffer still marked new is arriving. The host
       clears the flag after its first words were skipped, the later words
       are written, and the buffer is committed with a mix of old and new
       data.
     - Medium
     - The flag is sampled once, when the filter selects the buffer. A frame
       that found it set is dropped whole, whatever the host does meanwhile.
     - test=fifos (the flag cleared at each word position of a frame for a
       buffer marked new)
   * - CAN reset in mid-frame leaves an open frame
     - A CAN reset clears the receiver and the FIFO while the store holds a
       decided frame that waits for its data. The next frame's words are then
       appended to it and a corrupted element is committed.
     - High
     - After a CAN reset reaches the core side in mid-frame, the ingest passes
       one abort word to the filter and the store before it acknowledges the
       reset, so the open frame is dropped and its decision consumed.
     - test=resets and test=reset_min (a CAN reset at every word position,
       the next stored element checked against the next whole frame)
   * - The regional gate's delay is missing from the latency budgets
     - An ICGx1 takes 120 to 150 ps at SS. Behind a pair gate on a 225 ps
       tap, the bank SRAM clock pins land above the 350 ps limit, and so do
       filter RAM p and the top flops behind group gate p. The group's port
       registers land 160 to 215 ps after the free-running top registers that
       face them, against 100 ps.
     - High
     - The regional gates are SLVT ICGx5 cells of 22 to 24 ps at SS on the
       trunk's taps. Every branch of top registers, gated or free-running,
       starts with pad buffers that bring it to a common target. The banks
       take their pair gate's output through one buffer, ahead of their
       input registers. Registers that placement puts far from their gate
       reached 436 ps (runs/09) and now go behind copies of the gate. On the
       final extraction of run 19 the top's registers lie at 316.4 to
       403.8 ps at SS, still over 350 ps (runs/19).
     - Clock-tree run of the top (runs/09_top_layout.rst): latency at SS, TT
       and FF of the taps, the gates, the group pins, every SRAM clock pin
       and the top registers, on the tree stage's wire estimate. On the
       routed top of run 19 the port registers lie 78.0 to 84.3 ps from the
       group's at every corner (make top-clocks), and flat timing fails only
       on setup at SS and shift-mode hold at FF (runs/19)
   * - A dedicated buffer's flag is sampled before the previous frame to it
       commits
     - Frame A for buffer 3 is accepted and its word 0 waits for a bank that
       the host holds. Frame B for the same buffer is decided before A's
       commit sets the flag, finds it clear and is written over A, which the
       host may already be reading.
     - High
     - A channel's next header goes to the engine only after the store has
       committed or dropped the previous frame, so B's decision sees the flag
       that A's commit set, and B is dropped with message lost.
     - Fix in the RTL, bench case test=fifos (A and B back to back for one
       buffer while the host holds the bank of A's word 0), with an assertion
       that no decision selects a buffer that an uncommitted frame holds
   * - A drop at the decision loses its bit when the frame ends badly
     - A frame for a FIFO of size 1 is dropped at its decision, and its
       message-lost bit waited for the end of the frame. If the frame then
       aborts, is malformed or is cut by a CAN reset, no bit is ever set, and
       the decision cannot be timed at the ports.
     - Medium
     - The bit is set at the edge that ends the cycle after the decision
       cycle, whatever becomes of the frame, with bit 10 as well for a
       malformed one. The top pin follows exactly three edges after the
       decision cycle ends.
     - Fix in the RTL, bench case test=frames (drops at the decision followed
       by an abort, a malformed end and a CAN reset), and test=latency, which
       times every decision by this path
   * - A CAN reset clears ``wake`` while the group needs its clock
     - The specification had the CAN reset clear the ``wake`` register. On
       an idle group with a CAN reset of minimum length the group gate then
       opens late, and the reset handshake waits on the group's gated
       synchronizers. ``ready`` rises 10 to 11 can_clk cycles after the pin,
       later than the 8 that the specification gives.
     - Medium
     - The CAN reset sets ``wake``, which holds until the reset handshakes of
       all four FIFOs of the group have closed.
     - Fix in the RTL, bench case test=reset_min (idle group, minimum CAN
       reset, time from the pin to ``ready`` with a word offered)
   * - The grant inputs contradict the rule that every input is registered
     - A beat moves in the cycle in which request and grant are both high, so
       ``bank_gnt`` and ``flt_gnt`` must act in that cycle. A group built to
       the rule as written would register them first and then take a beat
       twice or lose one.
     - Low
     - The grants enter the move condition unregistered, and the interface
       specification says so. Both are registers of the top.
     - Assertions that every beat moves and is written exactly once, and
       test=contention
   * - The decision bound has no spare cycle
     - Counting the stages of the revised pipeline in the worst phase of
       can_clk puts the end of the decision cycle at exactly 24 edges, so one
       added stage would break the bound without any document showing it.
     - Low
     - The interface specification lists every stage with its edge. Header
       word 0 goes to the engine as it leaves the ingest FIFO, which brings
       the end of the decision cycle to 23 edges.
     - Fix in the RTL, bench case test=latency (``filter_decision_cycles`` at
       most 24 over every can_clk phase)
   * - The overwrite-mode confirm read keeps an element that is not committed
     - Elements 0 and 1 are committed, frame 2 commits and drops element 0,
       and frame 3 is written into slot 0 but not committed. The host reads
       slot 0 (count 3) and then ``GET_COUNT`` (1). A rule that keeps the
       element unless ``GET_COUNT`` moved past its count keeps it, and
       ACK(3) releases elements 1 and 2 unread.
     - Low
     - Software reads word 0 first, waits for every R beat of the element,
       and keeps it only if ``GET_COUNT`` read then equals the count in its
       word 0. It waits for the B response of an ``ACK`` or ``NEW_DATA``
       clear before the next status read.
     - The FIFO index model (make model) and test=fifos (``GET_COUNT`` 1,
       ``GET_INDEX`` 1 and fill 2 while slot 0 already holds count 3)
   * - The idle budget leaves out free-running branches
     - With every regional gate closed, the clock pins of the south strip's
       local gates, the register port bridge's synchronizer, the core reset
       synchronizer and the gate control's hold counter still toggle, about
       0.08 mW, and the gates' internal power comes on top. None of it was in
       the 0.43 mW budget.
     - Low
     - The idle budget carries them: 0.51 mW without the gates' internal
       power, which then has at most 0.09 mW before the limit.
     - Power run at TT on the routed top with the test=workload idle window,
       split by clock domain
   * - Outcomes missing where requests meet
     - The specification gave no outcome for core and CAN resets together,
       for the order among headers waiting for the engine and among channels
       at the bank port, for an ``ACK`` with partial strobes, for an
       ``Fn_CFG`` write between a drop at the decision and its bit, or for a
       FIFO set to N = 1, whose full bit reads 1 with nothing stored.
     - Low
     - Each outcome is given in the interface specification (section Where
       requests meet), and ``STATUS[16]`` is defined only for N >= 2.
     - test=resets (both resets together), test=axi (``ACK`` strobes),
       test=fifos (N of 0 and 1), test=arbitration (the engine's and the bank
       port's round-robin orders, in every group) and test=config_drop
       (``Fn_CFG`` writes swept across the decision edge of a frame that
       N = 1 drops)
   * - The north edge pin count is wrong
     - The plan counted 38 pins per link. A link has ``valid``, 32 data bits,
       ``last``, ``abort`` and ``ready``, which is 36, so the north edge
       count and the pin spans above each group were off.
     - Low
     - 36 pins per link and 146 per group, with ``can_clk_p`` and
       ``can_rst_n_p``.
     - ``make top-targets`` (scripts/check_targets.tcl with
       flow/targets/canrx.tcl) holds the placed top's ports to their sides.
       It runs by hand only, since CI places only the group and runs
       ``group-targets``, and ``make signoff`` does not call it. No run of it
       on the top is recorded.
   * - A commit can be seen before word 0 is in the SRAM
     - The store commits two cycles after word 0 moves into the crossbar, but
       host reads of word 0's bank can keep the write queued longer. A host
       that polls ``STATUS``, sees the commit and reads word 0 at once gets
       the old word (protocol model counterexample 5).
     - High
     - A host read of a word to which a moved group write is still queued in
       the crossbar waits, and the bank goes to the groups meanwhile.
     - Fix in the RTL, bench case test=fifos (the host keeps reading word 0's
       bank, polls ``STATUS`` and reads the slot as soon as fill rises), with
       an assertion that no host read passes a queued write to its word
   * - A register write open at a core reset has no single outcome
     - A write is open on the register port when ``core_rst_n`` falls. If the
       reset begins within about 2 cfg_clk and 3 core_clk cycles before
       ``reg_ack`` rises, the write is already done and the reset clears it.
       If it begins earlier, the bridge repeats the write on the reset state.
       The specification promised the second outcome only.
     - Medium
     - The outcome of an access open at a core reset is free, taken or not,
       and the handshake always completes. The core reset lasts at least 5
       cfg_clk cycles, so that the bridge sees it.
     - test=reset_min (a core reset at every offset of a register write,
       checking that ``reg_ack`` comes and that ``SCRATCH`` holds the old or
       the new value)

Gate copies and scan clock balance
==================================

Two changes to the clocking were reviewed against the requirements and the
changed plan while the top's layout was being built (the top is not signed
off): copies of the regional gates for the registers that placement puts far
from their taps, and delay buffers at the scan inputs of the can and cfg muxes
in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - The copies' clock pins run while every gate is shut
     - Each copy's pads, trunk branch and clock pin switch at 900 MHz with
       the gates closed, about 5 uW each at TT, where the gated tree of the
       far registers did not switch before. Twenty copies could take the
       whole clock-gate share of the idle budget.
     - High
     - The idle-power check counts the copies with the free-running branches
       of core_clk.
     - ``make top-idle-power`` on the routed top of run 19: 3.79 of
       29.72 mW, 12.76 % of full load at TT, with 2.72 mW of it in clock-tree
       cells (runs/19, estimate)
   * - Copy figures missing
     - The plan gave no count of copies, no target and no latency for them.
     - Medium
     - The plan gives the count of copies (27 in run 19) and the 340 ps
       target at SS to which their registers are padded. The registers
       behind copies were last counted on the placement of 8600338 (1,048 of
       2,892 gated registers behind 23 copies, runs/11).
     - Clock-tree stage of the top (runs/11); final report of run 19
       (runs/19)
   * - The eight taps within 40 ps no longer bound every gate
     - A copy takes its clock from another trunk node through pads, and
       nothing bounded its arrival.
     - Medium
     - A copy is not a tap. Its registers are top registers and fall under
       the 350 ps insertion and 80 ps skew limits, which the clock check of
       the top measures at every corner.
     - make top-clocks on the routed top
   * - Enable timing at the copies not derived
     - The enable budget assumed a gate beside its enable registers and a
       capture near 225 ps. Copies sit up to 250 um away.
     - Medium
     - Each copy's enable is timed as a clock-gating setup and hold check at
       its own clock pin in every mode, like the gates on the taps.
     - Setup and hold of the top's sign-off run
   * - Copies load the trunk unevenly
     - Pads of copies hang on trunk nodes, so the tap spread measured before
       the copies no longer held, and the plan counted nine inverters.
     - Medium
     - The taps are measured with every branch attached. The trunk has eight
       inverters, and only nodes behind an even number take branches.
     - Clock-tree and finishing stages of the top
   * - Equivalence with the copies
     - The copies exist only after layout, so registers move onto gates that
       the synthesized netlist does not have.
     - Medium
     - Sign-off's equivalence proves the clock gates from their cell models,
       as it did for the group, whose gates are copied per leaf cluster.
     - Equivalence in the top's sign-off run
   * - The scan balance sums the corners
     - A sum of the SS and FF gaps under 8 ps leaves the can_clk pins about 25
       ps late at SS and 25 ps early at FF, since the buffer chain speeds up
       more than the half-wire trunk.
     - Medium
     - The gap of each corner is reported, and flat timing of the top with
       the groups measures shift-mode hold inside the groups.
     - Shift-mode stage of the top, flat timing
   * - Why shift mode times the crossings
     - A crossing ends at a D pin, which the scan flop ignores while
       ``scan_en`` is high.
     - Low
     - The plan says that sign-off times D-pin hold in shift mode, since the
       SDFH cells' Liberty gives the D pin a hold arc with no condition beside
       the two conditioned on ``!SE``, and that the delay buffers avoid an
       exception.
     - None
   * - Mode of the insertion limits
     - In shift mode the can and cfg trees lie 350 ps and more after scan_clk
       by design.
     - Low
     - Insertion and skew limits apply in functional mode, from each clock's
       own pin.
     - None
   * - Delay buffers not counted
     - The plan gave no count of the delay buffers.
     - Low
     - The plan gives the count. scan_clk is held low in functional mode, so
       they do not switch there.
     - Shift-mode stage of the top
   * - The plan's text counts eight gates
     - The regional gates section, the gate control's role and the trunk's
       power row name eight gate clock pins only.
     - Low
     - The regional gates section says that a copy is a copy of one logical
       gate and opens with it.
     - None
   * - Top registers miss 350 ps on the revised split
     - On the clock-tree stage's estimate the top's registers lay at 280.9 to
       382.0 ps at SS, 2,439 of 4,724 over the limit, behind taps at 252 to
       258 ps and a gate, a pad, a mid and a leaf. The split's budget row
       claimed 270 to 350 ps.
     - High
     - The plan derives the floor (taps near 260 ps on the routed wires of
       run 19, about 100 ps for a gate, one buffer and a leaf) and states the
       miss. This is the third attempt at the limit, which stays in the
       pending list with its best figure.
     - Clock-tree stage trials (runs/16); the top of run 19, whose flops reach
       403.8 ps at SS (runs/19)
   * - Skew within the top over 80 ps
     - 382.0 - 280.9 = 101.1 ps at SS on the estimate, and the plan did not
       check it.
     - High
     - The pad target rises from 330 to 340 ps so that early branches come
       within 80 ps of the late ones, branches hang eight to a root buffer,
       and the split table has a skew row. The tree stage gave 99.9 ps at SS
       and 75.5 ps at FF on its estimate, so the limit is still missed at SS.
     - Clock-tree stage trials (runs/16); top-clocks of run 19, 87.4 ps at SS,
       77.8 ps at TT and 79.9 ps at FF, still open at SS (runs/19)
   * - A 25 ps window between the group's two scan clock pins
     - The balance by the sum of the SS and FF gaps leaves the can_clk pin up
       to 28 ps late at SS and 25 ps early at FF, and the group was hardened
       with both pins at the same time. Shift-mode hold between its can_clk
       and core_clk registers then fails inside the group by 15 to 28 ps,
       out of reach of the top's repair.
     - High
     - The top's shift-mode stage balances on the fitted wire model, which
       left the gaps within 6 to 25 ps at SS and 10 to 17 ps at FF on global
       routing. The group's shift-mode constraints keep 30 ps more hold
       between its two scan clocks (-17.8 ps at FF on the old group), so its
       own repair covers the window. Its first build stopped the ECO route on a
       pin without access, and the ECO route now moves such a cell aside in a
       session of its own; the group then ended SIGNOFF PASS (runs/16). On the
       final layout of run 19 the two pins lie further apart than the window,
       and flat shift-mode hold inside the groups fails by 14.2 ps at FF, so
       the row is open (runs/19).
     - Group sign-off in runs/16; flat timing in shift mode of the top of
       run 19 on the group of 53e41b3: -14.2 ps at FF inside the groups, from
       -61.4 ps in runs/14, still open (runs/19)
   * - Bank input hold at FF rests on an unbudgeted lead
     - The fakeram inputs need 50 ps of hold at every corner. At FF the bank
       clock pins lead their latest registers by at most 31 ps, and a launch
       from an LVT flop with a 10 ps lead misses by 10 to 31 ps.
     - Medium
     - The plan no longer counts on the lead alone: the hold repair at FF
       covers the fakeram inputs where the lead falls short.
     - Hold at FF of run 19, which passes in both modes (+3.4 ps in shift
       mode at sign-off, runs/19)
   * - Top port registers over 100 ps from the group's
     - Registers on free branches padded to 330 ps face the group's port
       registers at 424 to 439 ps, 94 to 109 ps apart.
     - Medium
     - The pad target is 340 ps, and the project's clock check measures every
       top and group port register pair.
     - top-clocks of run 19: 78.0 to 84.3 ps apart (runs/19)
   * - Gate copies read as taps
     - A copy hung on the trunk and padded like a branch would arrive up to
       78 ps after the taps, outside their 40 ps window, and its registers
       would land late.
     - Medium
     - The plan says that a copy is not a tap: its registers are top
       registers, padded to the common target. Its enable meets setup at its
       own arrival, and the final report lists every copy's enable slack.
     - Final report of run 19: every gate and each of the 27 copies meets
       setup, by 29.4 ps at least at SS (runs/19)
   * - ICG setup taken at FF
     - The enable budget used 30 ps of ICG setup, where the ICGx1 and ICGx5
       need 55 to 72 ps at SS.
     - Low
     - The plan uses 66 ps at SS, which leaves about 854 ps.
     - None
   * - Stage arithmetic
     - Six stages of 63 um do not make 315 um, and the formula gives 0.388 ps
       per um at 54 um.
     - Low
     - Corrected in the plan for the channel trunk as built: five steps of
       76 um to the center, 0.39 ps per um at 54 um.
     - None
   * - The center-to-half step breaks the segment limit
     - The center node drives 116 um to each half node without a repeater,
       with about 80 ps of slew at its far end on the estimate, and the plan
       gave no clock slew limit. On the routed layouts of runs/19 and runs/22
       the half node's input saw 109.1 ps at TT against 60 ps.
     - Low
     - A non-inverting BUFx12f SLVT halfway along each leg
       (``TRUNK_LEG_REPEATER``, 767dc39). The limit is the constraints' max
       transition at SS and sign-off's 60 ps at TT, and the clock checks
       measure both.
     - Trial J of runs/24 (tree-stage estimate at SS: 38.1 to 38.8 ps at the
       half nodes against 109.0 ps); sign-off of trial P's routed database
       (runs/24): the worst clock pin at TT is one register's, 67.6 ps, and
       no trunk pin is over 60 ps
   * - Leg repeater: branches hang on its output
     - The repeater's output has the center node's polarity, so the rule
       that hangs a branch on the nearest upright node can pick it, and its
       root buffer then loads the middle of a leg. The tree stage of runs/24
       hung clock_root_3 on leg 1's repeater. The reviewer's estimate puts the
       half node's input at about 48 ps at SS with one root there (58 ps at
       24 ohm per um), and that leg's taps about 3 ps later.
     - Medium
     - The repeaters are left out of the nodes that branches can take, so
       each repeater drives its half node alone (60665cd). Their nets keep
       the trunk's wiring rule.
     - Clock-tree stage of runs/24 (the loads of clock_trunk_leg_1_out);
       the tree stage of runs/25 for the fix
   * - Leg repeater: slot node inputs at SS
     - The tree stage puts the slot nodes' inputs at 52.5 ps at SS with the
       repeaters, and the routed trunk has run about 20 to 24 ohm per um
       against the 16 of the estimate, which brings them to about 60 to 66 ps.
     - Medium
     - Open until a routed figure. If it misses, each 58 um slot leg gets
       its own INVx13 at the half node.
     - top-clocks and sign-off's clock slew check of runs/24
   * - Leg repeater: tap budget and latency floor
     - The budget table and the floor of about 242 ps were worked for
       inverters at 0.34 ps per um throughout. With the repeater the two
       58 um halves of each leg run at about 0.39 ps per um plus one more
       cell, which the reviewer puts at about 249 ps, or 279 ps with the
       branching, against the 280 ps budget.
     - Low
     - Open. The plan's floor and budget are to be worked again from the
       routed tap arrivals of runs/24.
     - Tap arrivals in the finish stage of runs/24
   * - Slot nodes on SRAMs
     - On the band line the slot nodes and several trunk inverters fell
       inside banks and filter RAMs, so legalization moved them about 7 um.
     - Low
     - The trunk stays on the channel line, where no macro lies.
     - Clock-tree stage trials (runs/16)
   * - Stale trunk figures
     - The trunk measurements still described the old wire estimate as the
       extracted figure and the 225 ps budget.
     - Low
     - The section now gives the fitted model and the clean build's figures,
       and names 225 ps as the earlier plan's budget, since replaced by
       280 ps.
     - None
   * - Enable hold at a copy
     - A copy later than its gate loses hold margin on the enable: about
       +7 ps at FF without pessimism removal for a copy at 241 ps.
     - Low
     - The enable's hold is repaired like any other path, and the final report
       lists it for every gate and copy.
     - Final report of run 19: least enable hold margins 199.7 ps at SS and
       82.6 ps at FF (runs/19)
