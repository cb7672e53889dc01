Group: full sign-off runs and their fixes
=========================================

Three full ``signoff run signoff/canrx_group.toml`` runs were made on the routed group, each on a
layout rebuilt from synthesis or from the clock tree with the fixes of the run before. Each run took
about 10 minutes on the routed group of 25,000 cells.

First run, layout of commit feba60b
-----------------------------------

SIGNOFF FAIL with 24 checks passed. gatesim failed every run from a random start: the top's RTL
around the group's netlist starts with random registers, and the reset synchronizer's random first
state lowered the core reset for a cycle while the group's netlist was still random, which armed the
first version of the design rules too early (``csr_ack outside the cycle two after csr_req``). slack
failed on setup at SS, -1.1 ps from ``bank_gnt`` to ``bank_wdata[93]``, where the flow's own
extraction had read +0.7 ps, and on hold in shift mode at FF by 0.02 ps. record failed for want of a
row in runs/signoff.csv.

Fixes in commit 274a552: ``canrx_rule_arm`` arms a module's rules after four consecutive reset
cycles; synthesis drops the formal cells right after elaboration, so that assertion edits no longer
move the netlist (the first arming change had moved it by 63 cells); and the ECO on the routed
database repairs setup in the functional pass, with margins of 10 ps of setup and 12 ps of hold.

Second run, layout of commit 6a03392
------------------------------------

SIGNOFF FAIL with 20 checks passed. gatesim passed on the synthesized netlist (the arming works) but
failed on the final one, and equiv found 7 of 6,470 registers whose next state differed from the
synthesized netlist (``u_filter.header_identifier[3][0]``, ``u_ingest_3.final_index[0]`` to ``[3]``
and three more). The workload failed on the final netlist, so power and ir had no activity. The
cause was in the clock-tree stage: placement's repair had put a long-wire buffer between the last
flop of chain 1 and its output buffer, and after a first fix that traced chains through buffers, the
restitch by clock leaf moved a buffer that drove logic as well as the chain's tail onto the new last
flop. slack failed on hold in shift mode at FF, -1.3 ps from ``u_ingest_0.entry_word[52]`` to
``u_filter.header_identifier[0][18]``, where the flow had read +10.8 ps: the kit's ICG clock arcs hold
only when ``ENA + !ENA * SE``, which OpenSTA reads as no rising edge with ``scan_en`` held at 1, so the
flow left every gated register untimed in shift mode. The same database read -1.3 ps in the flow once
that condition was taken out of a copy of the sequential libraries, as sign-off does.

Fixes in commits 1d85bf5 and 143433d: the chain's tail goes back from the port only through buffers
that drive nothing else; the layout stages read the sequential libraries without the ICG condition;
and a clock gate whose leaves spread wider than a mid buffer's reach is copied, one copy for each
cluster of leaves. That run's routed core_clk skew had been 84.6 ps at SS, against the limit of
80 ps, from one ICGx5 whose seven leaves lay scattered over the group; with the copies the skew after
the tree fell from 86.9 to 42.9 ps on the same placement.

Third run, layout of commit 143433d
-----------------------------------

The group was rebuilt from its placement with these fixes (``make group-layout group-views
canrx_group.views_from=final``, 4 threads, about 47 minutes to the views). The flow's final report::

  final slow: wns 10.1 ps, tns 0.0 ps, hold 29.4 ps
  final fast: wns 265.5 ps, tns 0.0 ps, hold 12.0 ps
  final core_clk slow: 3883 registers, arrival 142.5 to 185.7 ps, mean 159.8 ps, skew 43.2 ps
  final can_clk slow: 2587 registers, arrival 130.0 to 168.2 ps, mean 153.9 ps, skew 38.2 ps
  final typical clock slew: 36.5 ps at beat_data[271]$_DFFE_PP_/CLK
  final area: 25649 cells (3700 buffers, 2.4% SLVT), 4436.7 um2 of cells in 7183.1 um2 of core

``signoff run signoff/canrx_group.toml`` ended SIGNOFF FAIL with 26 checks passed and only record
failing, and the same run with ``--record`` then ended **SIGNOFF PASS** and wrote runs/signoff.csv.

============================  ===========================
Figure (sign-off, commit      canrx_group
143433d layout)
============================  ===========================
Setup slack, func SS          +9.4 ps
Hold slack, worst (FF)        +12.0 ps, both modes
core_clk skew / latency, SS   43.2 / 159.8 ps
Port skew                     24.0 ps
Clock slew at registers, TT   36.5 ps
Power (workload, TT)          2.52 mW
Static IR drop                0.13 %
Placed cells, utilization     25,649, 62.2 %
Die                           105.678 x 71.55 um
Router and DRC violations     0 and 0
Lines / branches covered      100 % / 100 %
Mutants killed                96.7 % (29 of 30)
============================  ===========================

The project's own checks on the same layout: scan flush of all four chains (6,470 flops) passes;
SLVT share 2.41 %; idle power 0.075 mW against 4.26 mW of full load, 1.77 %, with every cell pin
annotated in both windows. ``make group-clocks`` fails on two of its figures. The core_clk insertion
from the group's pin is 185.7 ps at SS against the plan's 160 ps share (the 600 ps limit from the top
pin is judged flat at the top), and the slew at the tree's inner pins reaches 74.5 ps at TT against
60 ps, at the input of ``clock_branch_core_clk_1``, on the root net that spans the group; at the
registers' clock pins it is 36.5 ps.
