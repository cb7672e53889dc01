Top: first full sign-off run, before routing
============================================

``signoff run signoff/canrx.toml`` was run in full at commit 318f918 with the top not yet routed, so
that every check of the top has run once and every miss is known. It ended SIGNOFF FAIL with 7 checks
passed: lock, size, design, bench (19 items), coverage, mutants and goals. The 22 checks that read
the layout stopped at the missing build/canrx/final.odb, and levels and record followed from it. All
of these stand in signoff/pending.

gatesim failed on the synthesized top in every run and from every start, zeros included: the bench
stops 6.6 us in, at its first register access, with ``reg: reg_ack stays high after req fell (addr
000)``. The top's RTL passes the same runs, and the group's gate-level runs inside the top's RTL pass.
The idle-power driver's own gate-level run of the same top netlist, with the groups' routed netlists
in place of their RTL, passed the workload with 178 register accesses. A traced rebuild of sign-off's
own gate-level bench (its command with ``--trace``, in a scratch folder) shows the first access:
reg_req falls at 2,619 ns, but the output of gate ``_21522_``, written in sign-off's flattened netlist
as ``n_so1570 = (n_so1561 & n_so966) | ~n_so1568``, holds 1 until the next cfg_clk edge at 2,629 ns
while its three inputs give 0 (``n_so966`` is reg_req at 0, ``n_so1561`` and ``n_so1568`` at 1). The
next state of the ``reg_ack`` register follows that stale value, so reg_ack never falls. The
synthesized netlist has no logic loop (Yosys ``check -assert`` in synthesis), so the row stands in
signoff/pending as a tool item, with the idle-power driver's passing gate-level run as the own check
in its place, until sign-off's simulation of the top is tried again.

The project's own checks on the top after its clock-tree and shift-hold stages (the working tree of
318f918 with the group of runs/08, estimated wires, build/canrx/shift_hold.odb):

=====================================  ===============================================
Check                                  Result
=====================================  ===============================================
Scan flush, 20 chains                  30,691 flops through the four groups' chains, PASS
SLVT share                             1,059 of 37,665 cells, 2.81 %, PASS
Idle power (trial, group of 13:15,     3.51 mW against 27.28 mW, 12.85 %; not a
placement-estimated wires)             sign-off figure
Flat timing and clock checks           Run only on a development copy of the tree
                                       stage (runs/09); not on a routed top
=====================================  ===============================================

The idle trial shows 747 of the top's 4,724 core_clk flops still clocked in the idle window (the
AXI slave's 253 and its read data and write data registers among them) and about 2.3 mW in the top's
clock-tree cells. The group's gate stays open for 84 % of the full-load window, since the store's
``busy`` spans each frame. The development flat run found shift-mode hold at -175 ps at SS inside
the groups, where scan_clk reaches each group's can_clk pin about 200 ps before its core_clk pin, and
three sinks on an inverted core_clk in the tree of 13:38 (``irq[0]`` and the wake synchronizer of group 1),
which was not checked again on the later trees.
