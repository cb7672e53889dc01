Top: the clock plan's third attempt, the ECO's repair and the views
====================================================================

This record covers the runs that decided the third revision of the top's core_clk plan: a fit of the tree
stage's clock wire estimate on the extracted layout of the clean build of 9ca7087 (runs/14), four starts of the
tree stage from that build's placement (two of them taken through global routing), two runs of the tree stage
from the same inputs to find why it did not repeat, and readings of the ECO's slew repair and of the views that
the top reads for the groups. Every figure rests on the abstract SRAM models and is an estimate. Figures are at
SS unless a corner is named. The trials ran in working trees of their own on the group views of 9ca7087; their
flow is that of commits c93f805 to 2a09a3b.

Wire model
----------

The tree stage built its pads on clock wires of 12.1 ohm and 0.11 fF per um. On the final extraction of the
clean build the trunk's nets carry 14 to 24 ohm per um with their vias and 0.10 to 0.16 fF per um of wire. A
session of its own read that build's final database once with its SPEF and once with the estimate at each
candidate figure:

================================  ==================  ==================  ==================
Figure on the same layout         Taps                Group pins          Top registers
================================  ==================  ==================  ==================
Extraction (SPEF)                 274.5 to 295.7 ps   298.7 to 320.1 ps   330.8 to 489.3, mean 408.6
12.1 ohm, 0.11 fF (old)           220.1 to 230.6 ps   n/a                 306.3 to 383.1, mean 339.2
12.2 ohm, 0.162 fF                256.0 to 269.3 ps   n/a                 340.0 to 435.6, mean 382.1
16 ohm, 0.16 fF (flow)            278.0 to 291.6 ps   301.8 to 318.5 ps   342.8 to 463.0, mean 404.0
16 ohm, 0.17 fF                   285.6 to 299.7 ps   309.5 to 326.9 ps   344.9 to 473.9, mean 412.8
18 ohm, 0.18 fF                   306.5 to 321.5 ps   n/a                 348.9 to 501.6, mean 435.1
================================  ==================  ==================  ==================

At 16 ohm and 0.16 fF per um the estimate meets the extraction within 4 ps at the ends of the taps' range and
the group pins, and within 5 ps on the mean register (within 12 ps at FF). The latest register is still 26 ps
early on the estimate: it sits behind an ICGx5 that drove 13 leaves with 141 ps of slew. ``CLOCK_WIRE_RC`` is
now 16 ohm and 0.16 fF per um in the tree stage and in the shift-mode stage.

Tree stage trials
-----------------

All four start from the placement of the clean build, with the wire model above, one root buffer per trunk
node for its branches, a buffer behind every wide synthesized gate, and double spacing only on the trunk, the
root buffers' nets and the regional gates' nets (43 nets against 378):

====================  ==============================  ==================  ===============================
Trial                 Trunk and branches              Taps, tree stage    Top registers, tree stage
====================  ==============================  ==================  ===============================
1                     line through the SRAM band      251.7 to 258.4 ps   280.9 to 382.0, mean 350.9
                      (y = 54.96 um), pad target 330
2                     channel line, branches on the   269.8 to 270.7 ps   294.7 to 458.2, mean 389.0
                      node that reaches them first,
                      pad target 340
3                     channel line, nearest node      271.0 to 271.7 ps   296.2 to 449.9, mean 389.0
4 (flow)              channel line, nearest node      276.5 to 277.4 ps   301.5 to 401.3, mean 368.6,
                      counting half the trunk length,                     skew 99.9 ps (75.5 ps at FF)
                      eight branches to a root
====================  ==============================  ==================  ===============================

Trial 1 moved the trunk's line into the middle of the SRAM band, 47 um nearer the pin, and the tree stage met
its split there. Global routing did not agree. It needed 11 extra passes and then put the taps at 324.2 to
330.9 ps, 72 ps after the estimate, and the top registers at 323.3 to 511.9 ps (mean 401.5). The guide of the
center node's net, whose three pins lie on y = 55 um, runs 242 um on M6 and 154 um on M7 and reaches down to
y = 3.4 um: the banks block M1 to M4, so every signal that crosses the band uses M5 to M7, and the trunk was
routed around them. The line stayed in the channel.

Trial 2 hung each branch on the node that reaches it first. 27 branches then hung on the center node's root
buffer (112 fF at FF), one branch whose only pad had been removed hung on that root over an unbuffered wire
(130 ps at FF), and after the stage's hold repair FF hold was still -51.5 ps at a register 142 ps after its
neighbour in the chain (RSZ-0064; the repair's table reached 3,525 buffers and ended at 33). Trial 3 went back to the nearest
node and kept every branch's last pad; its hold closed (+7.9 ps at FF, 5,976 buffers), but the AXI4 read
buffer, 800 registers under the center, hung on a slot node two stages later, and its leaves came at 494 ps
on the late path. Trial 4 counts half a um for each um of trunk to the node, which puts that buffer on the
center, and starts a new root buffer for every eight branches: setup +32.4 ps, hold +25.2 and +2.5 ps at SS and
FF, 4,956 hold buffers.

Trial 4 on global routing
-------------------------

Trial 4 was taken through the shift-mode stage and the route stage's repair at global routing (12 extra
passes; repeaters on 1,522 nets over 160 um, 1,936 buffers), against runs/14 on the flow of 9ca7087:

=========================================  ===========================  ===========================
Figure, SS, after the route stage's repair  9ca7087 (runs/14)            Trial 4
=========================================  ===========================  ===========================
Taps, tree stage estimate                   223.1 to 233.6 ps            276.5 to 277.4 ps
Taps, global route                          not reported                 295.3 to 302.6 ps
Top registers, tree stage estimate          245.9 to 405.0, mean 343.7   301.5 to 401.3, mean 368.6
Top registers, global route                 321.1 to 495.0, mean 430.6   341.7 to 442.7, mean 393.2
Skew of the top's registers, global route   173.9 ps                     101.0 ps
SRAM clock pins, global route               not reported                 360.7 to 435.8 ps
Group core_clk pins, global route           not reported                 321.3 to 328.8 ps
Setup SS / hold FF after the repair         +11.3 / +8.1 ps              +10.3 / -5.7 ps
=========================================  ===========================  ===========================

On global routing the taps come 19 to 25 ps after the tree stage's estimate and the registers 25 to 40 ps after
it, so the model fitted on the final extraction does not meet global routing within the 10 ps asked of it.
The scan clock's balance on the new estimate left the can_clk pins 6 to 25 ps late at SS and 10 to 17 ps
early at FF, inside the group's new 30 ps window.

Repeatability
-------------

Two runs of the flow's tree stage (9ca7087) from the same placement and settings, at eight threads each, gave
logs that differed only in two lines, ``Mirrored 15296 instances`` against ``15293``, and their DEFs only in the
orientation of nine hold buffers. ``optimize_mirroring`` resolves ties by the session's history, so it is gone
from the top's tree stage. A second pair, of trial 1's script, then gave identical logs and identical DEFs,
but 50 lines of their Verilog differed, and the nets' database ids did: the scan repeaters were sorted as Tcl
handles before they were removed, and a handle holds the cell's memory address, so each run freed their slots
in another order and later nets took other ids. They are now removed in the order the chain walk found them.
With both changes, two runs of trial 4's stage (commit 2a09a3b) from the same placement and settings, at eight
threads each, wrote byte-identical databases (``cts.odb``, md5 b62f776a...), and so identical logs, DEFs,
Verilog and net ids.

The ECO's slew repair
---------------------

The ECO passes read the extraction and repair slew with a 10 % margin. A session of its own ran that repair on
the clean build's routed database twice:

==============================================  ===================================================
Parasitics                                      Buffers that repair_design inserted (528 nets)
==============================================  ===================================================
Extraction alone (as in the flow)               173 BUFx2 L, 52 BUFx2 SL, 18 BUFx3, 4 BUFx16f, 3 BUFx4f
Placement estimate, then the extraction         111 BUFx16f, 68 BUFx12f, 45 BUFx6f, 26 BUFx4f, 1 BUFx3
==============================================  ===================================================

With the extraction alone the resizer warns ``EST-0027 no estimated parasitics. Using wire load models`` and
sizes each buffer it makes for the pins of its net alone. With the placement estimate read first and the
extraction over it, it found the same violations (528 against 530) and sized the new buffers for their
wires. The worst setup path of runs/14 ran through two such BUFx2 (``wire24706``, ``wire25149``) driving 18.7
and 29.2 fF, 260 ps between them. That session ran the repair without the ECO's incremental global route, and
in the flow the placement estimate then stopped the repair (EST-0104, runs/17); the ECO passes now read the
global route's estimate under the extraction instead.

Of the 232 pins over the slew limit in runs/14, 108 nets hold them. Most are driven by placement's repair
buffers (36 BUFx3, 13 BUFx5, 13 BUFx2) or the ECO's (21 BUFx16f, 6 BUFx2), and carry 2 to 2.7 fF per um of
their pins' half perimeter: ``net9635`` joins two pins 27 um apart with 188 um of routed wire running 110 um
east and back. Detailed routing detours in the crowded band, so the route stage now inserts repeaters on every
net over 160 um at global route, and the ECO's own repair sizes its buffers for their wires. Whether that
brings the count to zero is the next clean build's to show.

Views of the groups
-------------------

The group's Liberty views were written after ``extract_parasitics``, which fills the database but leaves the
timer without wires: 26,100 drivers were unannotated. With the group's SPEF read instead, its ``csr_ack`` arc at
SS reads 322.6 ps against 206.2 ps, ``bank_req`` 348.9 against 224.6 ps and ``rx0_valid``'s setup 544.8 against
456.3 ps. The top had timed its paths through the groups on the shorter arcs, which is where its sign-off
(-102.9 ps) and flat timing (-115.5 ps) parted. Both levels' views now read their SPEF and stop on an
unannotated driver; an unloaded input (``scan_mode`` in the group, ``axi_wlast`` at the top) is let through.

Shift mode
----------

The SDFH cells' Liberty gives each D-pin check three arcs: two conditioned on ``!SE * SI`` and ``!SE * !SI`` and
one with no condition, which applies with ``scan_en`` high. Shift-mode hold at the D pins is therefore real. On
the clean build's extraction the balance at the can muxes left group 0's can_clk pin 25 ps late at SS and 25 ps
early at FF, since the delay buffers speed up more from SS to FF than the half-wire trunk. Balancing again on
the extraction could not close both corners and took 30 minutes for two groups, so it is not in the flow.
Constraints that keep 30 ps more hold between the group's two scan clocks read -17.8 ps of hold at FF on the
group of 9ca7087. Built into the group (commit 30f742e), they moved its shift-mode hold buffers and so its
placement, and the functional ECO's detailed route then stopped with ``DRT-1231 Pin
u_store.ack_stage3_fill[8]/SE does not have access point``; the group's ECO retries in the same session, and a
build with another tree that stopped on the same pin stayed at 408 violations for 64 passes. The constraints
were taken out again (e182e55), so the top's build of that commit (runs/17) stands on the group of 9ca7087.
The ECO route then moved into sessions of their own at both levels, as the top's already was, with a cell
that a start finds without pin access moved aside on the next. The same group (2a09a3b's, with the window)
took that ECO: its first start stopped on the same pin, the second cleared 77 nets and routed with no
violation, and the group's sign-off in its own folder ended ``SIGNOFF PASS canrx_group: 28 passed`` (setup
+12.8 ps, hold +11.4 ps, electrical, clocks, lock and goals passed). The window is back in the constraints
at b4b5fab; no top has been built on that group yet.

Gate-level simulation
---------------------

The simulator's logs of the synthesized and final netlists hold the same warnings. The stale gate's cone is
the register port bridge's one-hot state logic on the cfg_clk mux, with no clock gate and no unknown value.
The bench lowers ``reg_req`` by a nonblocking write in a module task called from a class method, and Verilator
5.046 with ``--timing`` evaluates that write after the combinational logic that reads it, so those gates keep
their old value until the next cfg_clk edge. The final netlist has the same stale nets for the same 10 ns but
reads them alike everywhere; the synthesized one does not, and its state machine ends in IDLE with
``reg_ack`` high. tests/cases/verilator_class_nba.sv shows the same fault in 50 lines with no project code. The
gatesim row stays a tool row.

The group's core_clk tree
-------------------------

On the group's final extraction of 9ca7087 the latest core_clk register's clock spends 43 ps in the single
root buffer (a BUFx24 with 64.5 fF), 7 to 21 ps on its net, 36 to 41 ps in a branch and 23 to 47 ps in a mid
or gate: one root 12 um from the pin drove all 16 branches across the group, with up to 81 ps of slew at SS
at the far ones. A trial tree, kept on the branch trial/group-tree and not in the flow, gives each pin two roots
pulled towards their branches, pulls each branch 40 % of the way towards the pin, takes SLVT clock cells (the
group's SLVT share goes from 2.41 to 5.19 %) and copies a gate for every three leaves. On its detailed route,
before the ECO passes, core_clk reached its flops at 116.9 to 150.4 ps (mean 133.2, skew 33.4 ps), its port
registers at 118.6 to 139.6 ps, can_clk at 111.4 to 142.7 ps, and the worst clock-pin slew at TT was 52.0 ps,
where the flow's tree has 142.5 to 185.7 ps and 74.5 ps; ``make group-clocks`` passed on that route. Its
functional ECO pass stopped on pin access (DRT-1231), before the ECO route moved into sessions of its own, so
the layout was neither finished nor signed off.

What failed or was not run
--------------------------

- The band line (trial 1) failed at global routing, as above; its detailed route was stopped.
- Trial 2's tree left hold at FF unrepaired and was stopped after its tree stage.
- No trial was routed in detail; the clean build of 2a09a3b is the first routed layout of this plan.
