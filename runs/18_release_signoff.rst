Both levels: make signoff of 53e41b3, and the group's recorded sign-off
=======================================================================

This record covers two clean ``make signoff`` runs started side by side from empty build folders: one of
4c8256f, the flow of runs/17 with the ECO fix, and one of 53e41b3, which adds the group's new core_clk tree
(the trial of runs/16). The run of 4c8256f was stopped after its group had signed off, once the group of
53e41b3 was seen to be better, so that the top of 53e41b3 had the machine to itself. It also covers the bench
race that stopped the gate-level simulation of the synthesized top, and the group's sign-off runs with and
after ``--record``. No run with ``--release`` was made here; the release runs will have a record of their
own. Every top figure rests on the abstract SRAM models and is an estimate. Figures are at SS unless
a corner is named.

Gate-level simulation of the synthesized top
--------------------------------------------

With signoff 1.6d the gatesim check of the synthesized top still stopped at the first register access, in
every run and from every start::

    ERROR 6619.192 ns reg: reg_ack stays high after req fell (addr 000)

A trace of the register port bridge in the synthesized netlist showed the cause, which is not the one given
in runs/16. The bench lowered ``reg_req`` with a write at the cfg_clk edge itself, and Verilator ran that
write between the flops of the bridge's one-hot state: ``port_state[0]``, whose next-state gates Verilator
had folded into the flop, took the new ``reg_req`` and entered IDLE, while ``port_state[3]`` and ``reg_ack``
took the old one. The state machine held IDLE and DONE together for a cycle and then IDLE with ``reg_ack``
high. In the final netlist the scan flops' D logic reads only stored nets, so every flop took the old value
and the run passed. A write at the clock edge has no defined order against the flops, so the bench was at
fault, not the simulator or the netlist. Moving the accesses into a module process alone did not help (the
run failed 10 ns earlier). The stale net that tests/cases/verilator_class_nba.sv shows is a separate effect
of the same simulator, and is not what failed here.

The register port master (tb/canrx_tb_reg.sv) now changes ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` 1 ns after the cfg_clk edge, as a real master's outputs change a clock-to-output time after
it. No check, time-out or limit of the bench changed. On the netlists of the clean build of 9ca7087:

=================================  ==========================  ==========================
Figure                             Before (4c8256f)            After (3214fd7)
=================================  ==========================  ==========================
gatesim, synthesized netlist       12 of 24 items              24 of 24 items
bench                              21 of 21                    21 of 21
Header decision, cycles            22                          23 (limit 24)
First read beat after AR, cycles   6                           6
Host beat gaps                     0                           0
Full-load window start             16,568 ns                   18,008 ns
=================================  ==========================  ==========================

The full-load window starts 1,440 ns later, which fits every register access of the RTL run taking one
cfg_clk cycle more than before: in the RTL the write at the edge had raced the other way. The extra cycle of
the decision figure was not traced further; it stays within its limit. CI passed on a
clean clone of 3214fd7 with the new bench, with the top's and the group's bench, coverage and mutant runs.
The pending row ``canrx:gatesim`` is removed.

Group
-----

The two groups differ only in their core_clk and can_clk trees. Finish-stage figures from each build's own
extraction:

=====================================  ==========================  ==========================
Figure                                 4c8256f (one LVT root)      53e41b3 (two SLVT roots)
=====================================  ==========================  ==========================
Setup at SS / TT / FF                  +14.8 / +175.6 / +264.9     +35.9 / +195.1 / +281.4
Hold at SS / TT / FF                   +29.6 / +19.9 / +11.4       +21.9 / +18.8 / +12.0
core_clk registers, SS                 142.2 to 189.2, skew 47.0   117.9 to 151.6, skew 33.7
core_clk registers, TT                 104.5 to 142.8, skew 38.3   88.3 to 117.9, skew 29.6
core_clk registers, FF                 83.6 to 118.1, skew 34.6    73.1 to 101.5, skew 28.4
can_clk registers, SS                  131.3 to 167.0, skew 35.7   112.3 to 145.1, skew 32.8
Worst register clock slew, TT          35.4                        33.5
Cells, buffers, SLVT share             26,189, 4,240, 2.4 %        25,661, 3,697, 5.1 %
Cell area, utilization                 4,476.1 um2, 62.7 %         4,440.1 um2, 62.2 %
=====================================  ==========================  ==========================

The group of 4c8256f ended ``SIGNOFF PASS canrx_group: 28 passed``. The group of 53e41b3 passed every check
but one::

    FAIL  record       19 of 22 items passed, 0 s
            fail excepted_endpoints: 880, recorded as 878 (within 0.02)
            fail power_mw: 2.7168, recorded as 2.5206 (within 0.0504)
            fail setup_slack_ns: 0.035221, recorded as 0.009386 (within 0.0222)
    SIGNOFF FAIL canrx_group (not signed off): 27 passed; failed: record; not applicable: frozen, macros, ...

The record check compares a run's main figures with runs/signoff.csv, and the new tree moved them: setup
gained 26 ps, and power rose by 0.20 mW (8 %), most of it the internal power of the SLVT clock cells. The
group's figures were then recorded from this layout by ``signoff run --record`` at 3214fd7, with that
commit's bench, and committed as 8487986. In a run with ``--record`` the record check is not applicable, as
run 19's output shows, so that run ended SIGNOFF PASS with 27 passed, the count in 8487986's message. Its own
output was not kept.

With the figures recorded, ``signoff run signoff/canrx_group.toml`` without ``--record`` on the same layout at
8487986 ended, with the record check passed::

    SIGNOFF PASS canrx_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and the project's own checks of the group passed on it: ``make group-clocks`` (core_clk 151.6 ps against
160 at SS, worst clock pin slew 51.5 ps at TT against 60), ``make group-slvt`` (5.07 %), ``make
group-scan-shift`` (four chains, 6,470 flops) and ``make group-idle-power`` (0.127 of 4.567 mW, 2.77 % of full
load, at TT). The group's core_clk tree now meets its 160 ps share, so the own row group-clocks is removed
from signoff/pending. Sign-off's report of this run gives a static IR drop of 0.15 % of the supply on VSS and
0.13 % on VDD, against the group's 1.0 % share.

After f359d73 was committed, ``make group-handoff`` was run on this layout in the same build folder. Each
mode's constraints, resolved and read again with the sign-off installation hidden, timed the 645 ports as the
originals did at SS and FF::

    handoff_sdc canrx_group canrx_group_func.sdc.new SS: 1096 max figures of 645 ports, 0 differ, largest difference 0.004 ps: PASS
    handoff_sdc canrx_group canrx_group_shift.sdc.new FF: 1096 min figures of 645 ports, 0 differ, largest difference 0.004 ps: PASS

and so did the other two runs (func at FF, shift at SS).

Top
---

The top of 53e41b3 was built from synthesis on the new group. Its tree stage matched run 17's: taps at 273.2
to 273.7 ps, group pins at 301.9 to 302.3 ps and top registers at 301.9 to 400.1 ps at SS (mean 366.0 ps),
setup +28.8 ps and hold +6.0 ps at FF. Its route stage then stopped at the gate ahead of detailed routing::

    global_route slow: wns -291.6 ps, tns -40720.4 ps, hold -74.1 ps
    global_route fast: wns 151.3 ps, tns 0.0 ps, hold -83.6 ps
    repaired group pins slow: 4 pins, arrival 324.8 to 332.4 ps, spread 7.5 ps
    repaired SRAM clock pins slow: 12 pins, arrival 360.5 to 432.9 ps, spread 72.4 ps
    repaired top registers core_clk slow: 4724 registers, arrival 341.6 to 515.4 ps, mean 393.3 ps, skew 173.8 ps
    Error: route.tcl, 66 global route: setup 11.2 ps, hold -51.7 ps, below the floor of -30 ps

On run 17's global route the group pins had come at 309.0 to 310.8 ps and the top registers at 337.6 to
438.7 ps. ``make signoff`` went on as it should: the top's sign-off ended ``SIGNOFF FAIL canrx (not signed
off): 6 passed`` on missing files. Its own checks then called the top's layout again through make, which
restarted the route stage for each of them, so the run was stopped there.

A session of its own read the repaired database that the stage had written at the gate and routed it again
in full. The same design then gave::

    diag slow: wns -134.5 ps, tns -4808.9 ps, hold -9.1 ps
    diag fast: wns 250.6 ps, tns 0.0 ps, hold -25.6 ps
    diag top registers core_clk slow: 4724 registers, arrival 341.6 to 418.9 ps, mean 382.8 ps, skew 77.2 ps

so the late registers and most of the hold miss came from the incremental route after the repairs, which
reroutes the nets of moved cells around what is already routed. The likely cause is that clock nets of
cells that the detailed placement moved beside the new repeaters and hold buffers detoured, where a full
route gives them their own tracks; this was not traced net by net. The worst hold paths on the full route are two scan inputs of the crossbar's pair read register
(-25.6 and -8.8 ps at FF). The worst setup path of the full route was not traced.
