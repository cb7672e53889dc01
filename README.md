# Hatchetfish-CANRX

Hatchetfish-CANRX is the receive side of a 16-channel CAN FD controller for a zonal gateway. It takes
32-bit words from 16 protocol engines, filters each header against a per-channel acceptance list in
filter RAM and stores accepted frames as 640-bit elements in a banked message RAM, which the host and
the Ethernet DMA read over a 128-bit AXI4 port at 900 MHz. It is built in ASAP7 at SS, 0.63 V, 100 C,
as two levels: the channel-group partition `canrx_group` (four channels), hardened once and placed
four times, and the top `canrx` with the eight 256x128 message banks, the four 64x256 filter RAMs,
the bank crossbar, the AXI4 slave, the register port and the core_clk trunk with its regional gates.

![Group after routing](runs/canrx_group_route.png)

![Top after detailed routing, before its ECO passes (e26341d, runs/12)](runs/canrx_route.png)

The design is **not signed off**. `canrx_group` is signed off on its own: `signoff run
signoff/canrx_group.toml` ended SIGNOFF PASS on the layout of commit 143433d (runs/08), and again with the
same figures in a clean clone of commit 8600338, where `make signoff` rebuilt the group from an empty
build folder (runs/11). The top `canrx` has its core_clk trunk, copies of its regional gates for the
registers that placement puts far from the taps, its other clock trees and a balanced scan clock. With the
AXI4 pins placed in even steps along the south edge (commit e26341d), its detailed route converged to 8
violations in 21 passes, where it had stalled above 1,400 with the pins where the pin placer put them
(runs/12). Its first ECO pass then met a router stop on a pin without access (DRT-1231), and the second
start routed the whole top again within the ECO's five passes (2,804 violations); the shift-mode ECO pass
brought that down to 327. The final database and GDS of e26341d therefore carry 327 router violations,
miss setup by 38.3 ps at SS and the clock insertion and skew targets, and have had no sign-off run yet
(runs/12). RTL freeze is not declared. Figures below come from the runs that each row names, on commits
143433d and 8600338 (group) and 318f918, 8600338 and e26341d (top). CI (`.ci/run`, which runs `make ci`)
passed on a clean clone of commit e26341d in 11 min 51 s with an empty HOME and build folder.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained host read, cycles without a beat | 0 | 0 | bench test=workload |
| First read beat after AR, uncontended | 6 cycles | 6 | bench test=latency |
| Header decision, uncontended, from the word-0 handshake | 24 cycles | 22 | bench test=latency |
| Line / branch coverage (top bench, both levels) | 90 % | 99.8 % / 99.7 % (group alone 100 / 100 %) | runs/10, runs/08 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 top, 29 of 30 group | runs/10, runs/08 |
| Group cells at synthesis (planned 24,000) | 48,000 | 24,031 | runs/08 |
| Top's own cells at synthesis (planned 17,000) | 34,000 | 21,474 logic cells | runs/10 |
| Group setup at SS / hold at FF, routed, both modes | 0 ps | +9.4 / +12.0 ps | runs/08 |
| Group core_clk skew / can_clk skew at SS, routed | 80 ps | 43.2 / 38.2 ps | runs/08 |
| Group clock slew at register clock pins, TT | 60 ps | 36.5 ps (74.5 ps at the root net's loads) | runs/08 |
| Group static IR drop | 1.0 % | 0.13 % | runs/08 |
| Group idle power against full load | 15 % | 1.77 % (0.075 of 4.26 mW) | runs/08 |
| SLVT share of cells | 25 % | 2.41 % group routed, 4.06 % top at global route | runs/08, runs/12 |
| core_clk trunk taps matched, SS / TT / FF | 40 ps | 33.8 / 29.6 / 28.7 ps on the final extraction of e26341d (taps at 351 to 385 ps at SS), estimate | runs/12 |
| core_clk insertion at top flops and SRAM pins, SS | 350 ps | top flops 331.5 to 579.8 ps, SRAM pins 414.2 to 545.3 ps, final extraction of e26341d, estimate | runs/12 |
| core_clk skew within the top, SS | 80 ps | 248.4 ps, final extraction of e26341d, estimate | runs/12 |
| core_clk insertion at group flops, SS | 600 ps | about 375 to 431 ps, estimate | runs/09 |
| Top and group port registers, SS | 100 ps | not measured on a routed top | |
| Top setup / hold, routed | 0 ps | -38.3 ps setup at SS (total -161.9 ps), hold +24.3 / +14.8 / +6.2 ps at SS / TT / FF, final extraction of e26341d with 327 router violations, estimate | runs/12 |
| Top idle power against full load | 15 % | 12.85 % trial on estimated wires, not a sign-off figure | runs/10 |
| Top static IR drop | 2.0 % | not measured | |

## Status

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst),
the Murphi models of the FIFO index protocol (`make model`), the RTL of both levels, the reference model
and the self-checking testbench, constraints for the func and shift modes of both levels, and the
whole group: scan, clock trees, routing, hold and setup repair on the routed database, GDS, views for
the top (LEF, and Liberty at SS, TT and FF, each corner in a session of its own), and its sign-off
(SIGNOFF PASS, recorded in runs/signoff.csv). The project's own checks exist at both levels, each with
a self-test that fails on a bad input: scan flush of every chain, four-state simulation, SLVT share,
clock insertion, skew, tap matching and slew at every corner, flat timing across the hierarchy, and
idle power by clock domain. `make signoff` rebuilds both levels and runs sign-off and these checks,
and `make handoff` gathers each level's GDS, LEF, Liberty, netlist, SPEF and constraints.

Open, with the top's sign-off rows in signoff/pending:

- The top's route is not clean. Its detailed route had stalled above 1,400 violations because the pin
  placer had gathered 156 of the 378 AXI4 and interrupt pins within 30 um of the south edge, over
  their logic, and 89 % of the router's tail lay below them. With the pins in even steps over 30 to
  70 % of the edge the route fell to 8 violations (shorts and spacing on M2 to M4) after the 20 passes
  that the top's route stage allows, and the flow carries them on (runs/12). Extraction of that route
  read setup at -92.7 ps at SS and hold at -34.4 ps at FF before the ECO repair.
- The top's ECO pass after routing is not safe yet. When the router stops on a pin without access
  (DRT-1231) and the script starts it again, the second start routes every net, not only those that
  lost their wires, and the ECO's bound of passes 0 to 4 then leaves thousands of violations (2,804
  from the route stage's 8; the shift-mode pass, which met no stop, brought them down to 327, runs/12). Taking the wires of the nets around the changed cells did not
  prevent the stop; the pass must find and clear pins without access before the router starts, or
  restart from the database written before the first start.
- Sign-off's gate-level simulation of the synthesized top stops at its first register access. Its
  trace shows one gate's output held stale for a cfg_clk cycle while its inputs give the other value,
  so the row is a tool item; the project's own gate-level run of the same netlist passes in its place
  (runs/10). A retry with signoff 1.6d stopped the same way (runs/11).
- In shift mode scan_clk reached each group's can_clk pin about 200 ps before its core_clk pin. Delay
  buffers at the can and cfg muxes now leave 17 to 28 ps late at SS and 7 to 25 ps early at FF on the
  placement estimate; flat timing of the routed top is still to measure what that leaves inside the
  groups (runs/11).
- The group's core_clk tree takes 185.7 ps from its pin against the plan's 160 ps share, and its root
  net's loads see 74.5 ps of slew at TT. `make group-clocks` fails on both (runs/08).
- The group's gate stays open through whole frames, 84 % of the full-load window, and 747 of the top's
  flops still see a clock in the idle window of the trial (runs/10).
- The top's clock trees were balanced on a clock-wire estimate that the routed branches do not meet: on
  the final extraction of e26341d the trunk's taps lie 130 ps later than the tree stage put them (351 to
  385 ps at SS, matched within 33.8 ps), the top's registers at 331.5 to 579.8 ps with 248.4 ps of skew
  and the SRAM clock pins at up to 545.3 ps, against 350 ps of insertion and 80 ps of skew (runs/12).
- A first sign-off run of the top's layout (not finished when this was written) passed equivalence,
  placement, the RTL checks, the grid and power, read 56 shorts in LVS from the router's violations, and
  found two new misses: axi_wlast unread (the slave counts
  write beats by AWLEN) and not listed, and 88 crossings, the can_rst_n inputs among them, without
  entries. `make top-clocks` fails the top's insertion, skew, port skew and clock slew, and passes the
  group flops' insertion from the pin, the skew inside the groups, the taps and the can_clk trees (runs/12).
- Flat timing of the routed top fails setup at SS by 173.2 ps, from group 3's csr_ack into the top's
  CSR read data, and hold at FF by 8.7 ps on three paths into group 0's register block (runs/12).
- A full sign-off run of the top's layout, the rest of its flat timing, its idle power, its views,
  `make signoff` from a clean checkout through the top, and RTL freeze.

## Use

Tools: the installed `signoff` command (the project's sign-off; nothing here replaces it), Yosys with
read_slang, OpenROAD, Verilator, KLayout, ImageMagick for the small pictures, GNU make, and the ASAP7
platform at `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder.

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
| `make pictures`, `make top-route-picture` | The small layout pictures under runs/ (the second from the top's routed database before its ECO passes) |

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
