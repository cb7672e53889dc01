# Hatchetfish-CANRX

Hatchetfish-CANRX is the receive side of a 16-channel CAN FD controller for a zonal gateway. It takes
32-bit words from 16 protocol engines, filters each header against a per-channel acceptance list in
filter RAM and stores accepted frames as 640-bit elements in a banked message RAM, which the host and
the Ethernet DMA read over a 128-bit AXI4 port at 900 MHz. It is built in ASAP7 at SS, 0.63 V, 100 C,
as two levels: the channel-group partition `canrx_group` (four channels), hardened once and placed
four times, and the top `canrx` with the eight 256x128 message banks, the four 64x256 filter RAMs,
the bank crossbar, the AXI4 slave, the register port and the core_clk trunk with its regional gates.

![Top, final layout of the make signoff of runs/25 with the clock nets drawn and the M8 and M9 mesh hidden](runs/canrx_clock.png)

The design is **not signed off**, and release 1.0 is not made. `canrx_group` is signed off: the `make signoff`
of runs/25 built it again from an empty folder, byte-identical to the group of runs/23 and runs/24, and signed
it off again (SIGNOFF PASS, 28 passed: setup +4.1 ps at SS, hold +10.9 ps at FF); every own check of the group
passed in runs/23. No top has been signed off.

The last top that was laid out to GDS and signed off is that of the `make signoff` of runs/25 (begun at 60665cd,
started again at 844ff4b). Its three ECO passes happened to leave no router violation, and sign-off of that top
ended SIGNOFF FAIL with 28 checks passed, among them routing, lvs, drc, slack (setup +18.8 ps at SS, hold +5.5
ps), clocks (worst clock slew at TT 58.4 ps), IR drop, power (77.6 mW) and the record. It failed two checks:

- crossings: the cfg_clk scan chain still ends on `u_cfg_bridge.u_alive_sync.sync_stage1`. The tree stage's
  fix ran ahead of the stage's own leaf-order stitch, which undid it; ebe462d moves it after that stitch
  (checked on runs/25's `cts.odb`, not yet on a built top).
- electrical: 3 pins over the slew limit at FF, worst 0.3288 ns against 0.32 at `eco_repeater_224437/A`, a
  repeater that the last pass put in (not traced further).

Of the project's own checks on that top, scan flush and the SLVT count pass; flat timing passes but for one
endpoint at -0.0 ps in shift mode at FF; the clock check fails on the thrice-missed insertion (top registers
467.5 ps, SRAM clock pins 403.4 ps at SS) and on skew (146.3 ps at SS against 80). The top's rows in the table
below come from runs/22 (7a046d2), the last top with every own check run, unless a row names another run.

The top's flow since runs/22:

- The trunk has a non-inverting BUFx12f halfway along each 116 um leg from the center node to the half nodes,
  and each drives its half node alone (60665cd).
- The route stage prices wires with the signal layers' figures fitted to the routed top's extraction
  (`make top-wire-rc`), and repairs to the margins that the ECO passes work to (slew 20 % on its estimate,
  hold 12 ps, setup 30 ps). In the `make signoff` of runs/25 the first ECO pass then found setup at -56.5 ps
  on the extraction and put in 260 slew and 29 hold buffers, against 573 and 278 on runs/24's routed top.
- The route stage's detailed route stops after 21 passes and goes on with what it leaves. Each ECO pass's
  detailed route runs the router's full schedule, and a pass that leaves any router violation writes
  `eco_PASS_failed.odb` and stops the build (flow/eco_route.tcl, 832ae2e), so no later stage, nor the final
  database that the finish stage and sign-off read, carries one. The strips stage and the cleanup rounds that
  the last pass ran up to 0d4e886 (flow/eco_strips.tcl, flow/eco_clean.tcl, flow/eco_clean_round.tcl,
  scripts/eco_clean/case.tcl) stay in the tree; no stage or CI runs them, and they run at 0d4e886.
- A scan chain that ends on a synchronizer's first stage has its last other flop moved to its end in the
  top's tree stage (844ff4b).

A `make signoff` of 5a3683d (whose flow is 832ae2e's) from an empty build folder, on the 47 GB machine without
swap (runs/28), signed the group off again with the same figures and had reached the top's route stage, its
detailed route at pass 6 of 21 (1,123 violations after it, at 03:29), when these records were written. The
top's ECO passes with the full-schedule route have not run, so no top with this mend has been laid out, and
the mend is not shown on the top.

CI (`.ci/run`, which runs `make ci`) passed on a clean clone of 5a3683d with an empty HOME and build folder
(exit 0, 21 minutes, beside the top's route stage); the commits after it change only records. Figures below
name their run; every top figure rests on the abstract SRAM models and is an estimate.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained host read, cycles without a beat (except a beat that reads a word with a group write still queued in the crossbar, which waits for it) | 0 | 0 | bench test=workload, 3214fd7 |
| First read beat after AR, uncontended | 6 cycles | 6 | bench test=latency, 3214fd7 |
| Header decision, uncontended, from the word-0 handshake | 24 cycles | 23 (22 before the bench's register master moved off the clock edge) | bench test=latency, 3214fd7 |
| Line / branch coverage (top bench, both levels) | 90 % | 99.8 % / 99.7 % (group alone 100 / 100 %) | sign-off's coverage check on 7d24141, runs/13 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 top, 29 of 30 / 19 of 20 group | CI of 584eeb7, runs/07 |
| Group cells at synthesis (planned 24,000) | 48,000 | 24,031 | runs/08, runs/18 |
| Top's own cells at synthesis (planned 17,000) | 34,000 | 24,034 (sign-off's count, runs/signoff.csv); 21,544 without buffers and tie cells at the first synthesis (runs/02) | runs/13, runs/19 |
| Group setup at SS / hold at FF, routed, both modes | 0 ps | +4.1 / +10.9 ps (sign-off; +35.2 / +11.4 ps in runs/22, before the wider shift window) | runs/23 |
| Group core_clk insertion from its pin (plan's share) / can_clk insertion, SS | 160 / 350 ps | 149.4 / 145.0 ps (`make group-clocks`) | runs/23 |
| Group core_clk skew / can_clk skew at SS, routed | 80 ps | 30.8 / 32.6 ps | runs/23 |
| Group clock slew at every clock pin, TT | 60 ps | 52.2 ps (`make group-clocks`) | runs/23 |
| Group static IR drop | 1.0 % | 0.149 % (sign-off) | runs/23 |
| Group idle power against full load | 15 % | 2.78 % (0.1268 of 4.5685 mW at TT) | runs/23 |
| SLVT share of cells | 25 % | 4.98 % group (runs/23), 4.06 % top (runs/22) (`make group-slvt`, `make top-slvt`) | runs/23, runs/22 |
| core_clk trunk taps matched, SS / TT / FF | 40 ps | 2.2 / 2.1 / 2.2 ps (taps at 259.0 to 261.2 ps at SS) | runs/22 |
| core_clk insertion at top flops / SRAM clock pins, SS | 350 ps | 404.1 / 393.0 ps (`make top-clocks`); 405.0 / 394.2 ps in runs/21 | runs/22 |
| core_clk skew within the top, SS / FF | 80 ps | 87.8 / 82.6 ps (`make top-clocks`); 86.7 / 83.8 ps in runs/21 | runs/22 |
| core_clk insertion at group flops, SS | 600 ps | 416.7 to 419.0 ps (latest flop of each group, `make top-clocks`) | runs/22 |
| core_clk skew within each group, SS | 80 ps | 33.7 ps (`make top-clocks`, and the group alone) | runs/22, runs/18 |
| Top and group port registers, SS / TT / FF | 100 ps | 78.2 to 82.8 / 76.6 to 78.7 / 81.9 to 84.1 ps | runs/22 |
| can_clk insertion / skew per group, SS | 350 / 80 ps | 162.9 to 163.4 / 32.8 ps (`make top-clocks`) | runs/22 |
| Clock slew at every clock tree pin, TT | 60 ps | 109.1 ps (runs/21 traced 110.0 ps to the trunk's half node; 44.3 ps at the worst register) | runs/22, runs/21 |
| Regional gate enables and their copies, setup at their own gate's clock | 0 ps | +46.4 ps at SS, +481.8 ps at FF (35 gates and copies, finish stage) | runs/22 |
| Top setup at SS / hold, routed, both modes (sign-off) | 0 ps | +16.1 / +3.4 ps (shift mode, FF); runs/21 -3.2 ps | runs/22 |
| Top flat setup at SS / hold at FF, both netlists | 0 ps | +16.1 ps functional, shift-mode hold -14.1 ps at FF inside the groups | runs/22 |
| Top router violations / pins over the slew limit, every corner | 0 | 2 (spacing to two SRAMs' edges) / 0 (worst 0.316 ns at SS against 0.32) | runs/22 |
| Top idle power against full load | 15 % | 12.77 % (3.80 of 29.73 mW at TT, standard cells) | runs/22 |
| Top static IR drop | 2.0 % | 1.01 % (sign-off) | runs/22 |

## Status

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst),
the Murphi models of the FIFO index protocol (`make model`), the RTL of both levels, the reference model
and the self-checking testbench, constraints for the func and shift modes of both levels, and the whole
group: scan, clock trees, routing, hold and setup repair on the routed database, GDS, views for the top
(LEF, and Liberty at SS, TT and FF, each corner in a session of its own), its hand-off folder (`make
group-handoff` of the layout of 53e41b3 after f359d73, with both modes' constraints resolved and checked with
the sign-off installation hidden, runs/18, built again in runs/22 and runs/23), and its sign-off (SIGNOFF
PASS in the `make signoff` of c9e9995, runs/23, with its figures recorded in runs/signoff.csv by a `--record`
run; its `--release` run last passed in runs/22, before the wider shift window, and was not run on runs/23's
group). The project's own checks exist at both levels, each with a
self-test that fails on a bad input: scan flush of every chain, four-state simulation, SLVT share, clock
insertion, skew, tap matching and slew at every corner, flat timing across the hierarchy, and idle power by
clock domain. On the top's layout of runs/22, sign-off passes every check but routing, among them setup, hold,
slew and capacitance at every corner, drc, lvs, gate-level simulation of both netlists, IR drop and power, and
the project's own scan flush, SLVT count and idle power pass; `make handoff` built the views of both levels (7a046d2)
from that layout. The RTL is frozen at commit 274a552.

Open, each with its row in signoff/pending, or its item below:

- The top's routing, lvs and drc. The sign-off of df389b8's top failed them with 9 lvs shorts, the M4.S.1 and
  M6.S.2 spacing errors (2 each) and router markers, which the ECO passes' bounded routes and the strips stage
  had left in the final database. Since 832ae2e each ECO pass routes to the router's end and stops the build on
  any violation left. No top has run those passes yet (runs/28), so the items are not shown gone; a top whose
  passes cannot route clean now stops in that pass instead of reaching sign-off. With no routing row in
  signoff/pending, a top whose routing still fails ends SIGNOFF FAIL.
- The time of the top's `make signoff`: on this machine the group's layout took 2 h 16 min and the top's route
  stage more than 2 h 18 min (begun at 01:11 and not ended at 03:29) (runs/28), so a `make signoff` does not fit one working session here. The memory
  of the top's ECO passes with the full-schedule route has not been measured.
- The top's core_clk insertion. Three well-founded attempts have missed 350 ps at the top's flops: the plan's
  first split (runs/14, 489.3 ps), the trials of runs/15, and the third plan (runs/16 to runs/22, 403.8 ps in
  run 19, 405.0 ps in runs/21 and 404.1 ps in runs/22).
  The trunk from the southwest pin reaches its taps at about 260 ps on routed wires, and a register behind a
  gate, a buffer and a leaf lands about 100 ps later (doc/plan.rst, section Core clock trunk). The skew (87.8
  ps at SS, 82.6 ps at FF in runs/22) goes with it.
- The clock slew at TT was 109.1 ps (runs/22), at the input of the trunk's half node, which the center node
  drove over 116 um without a repeater. 767dc39 puts a BUFx12f halfway along each leg. On trial P's routed
  database sign-off's worst clock pin at TT is then one register's clock pin at 67.6 ps, 1 of 4,811 pins
  (runs/24), so the trunk is no longer the worst, and the leaf's slew is still over 60 ps.
- Flat shift-mode hold inside the groups, -14.1 ps at FF in runs/22 (-16.2 ps in runs/21, -61.4 ps in
  runs/14), from can_clk to core_clk registers, where the scan clock reaches the group's two clock pins
  further apart than the group's 30 ps window. On the group with the wider window, flat timing of trial P's
  top (runs/24's database, read in runs/25) reads -1.5 ps in group 1 and +4.5 to +7.4 ps in the others, and
  -16.3 ps at one of the top's own scan inputs, the hold miss that sign-off of that database read.
- Release 1.0: a `make signoff` of the release flow from an empty build folder with both levels passing, then
  `signoff run ... --release` on both levels.

Noted, with no check or limit on it: in the idle trial of runs/10, on placement-estimated wires, the group's
gate stayed open for 84 % of the full-load window, since the store's `busy` spans each frame.

## Use

Tools: the installed `signoff` command (the project's sign-off; nothing here replaces it), Yosys with
read_slang, OpenROAD, OpenSTA (`sta`, for the hand-off constraints, flow/handoff.mk), Verilator, Icarus
Verilog (`iverilog` and `vvp`, for `make xcheck` in `make ci`, scripts/xcheck/xcheck.sh), Python 3, KLayout
with its Python module (`klayout -zz -r flow/stream.py` streams the GDS), ImageMagick for the small pictures,
GNU make, and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: lock, design, bench, coverage and mutants of both levels, the group through placement with its constraint, supply and target checks, `signoff --early` on the placed group and the top's netlist, the four-state run and the self-tests of the project's checks |
| `make group-place`, `make top-place` | A level through placement (`THREADS=4` by default) |
| `make group-layout`, `make top-layout` | A level's clock trees, routing, ECO, final reports and GDS (`canrx_group.views_from=final` for the group's routed views) |
| `make signoff` | Both levels from a clean build to GDS, `signoff run` of both, and every check of the project's own |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and constraints of each level under build/handoff |
| `make group-views` | LEF and Liberty (SS, TT, FF) of the group for the top |
| `make model` | The Murphi models (rumur, outside CI) |
| `make group-scan-shift`, `make xcheck`, `make group-slvt` | The project's own scan flush, four-state simulation and SLVT count, each with a self-test (`make checks-selftest`) |
| `make group-clocks`, `make top-clocks`, `make flat-timing` | The project's own clock insertion, skew and slew check of each routed level, and flat timing of the top with the groups' netlists and SPEF, each with a self-test (`make clock-check-selftest`, `make flat-timing-selftest`) |
| `make group-idle-power`, `make top-idle-power` | Idle against full-load standard-cell power at TT from the gate-level workload, by clock domain (self-test `make idle-power-selftest`) |
| `make pictures`, `make top-route-picture`, `make top-clock-picture` | The small layout pictures under runs/ (the first from the final pictures of both levels and the top's placement, the second from the top's routed database before its ECO passes, the third from the top's final database with the signal wiring and the M8 and M9 mesh hidden) |

Stages are redone when the content of their inputs changes, and each saves a database under
`build/<level>/`.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/ | Testbench, reference model, SRAM models, Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts by stage, settings by level |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification, plan, review table, integration notes |
| runs/ | Run table and records |
| scripts/, tests/cases/ | Own checks and their test inputs |
