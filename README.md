# Hatchetfish-CANRX

Hatchetfish-CANRX is the receive side of a 16-channel CAN FD controller for a zonal gateway. It takes
32-bit words from 16 protocol engines, filters each header against a per-channel acceptance list in
filter RAM and stores accepted frames as 640-bit elements in a banked message RAM, which the host and
the Ethernet DMA read over a 128-bit AXI4 port at 900 MHz. It is built in ASAP7 at SS, 0.63 V, 100 C,
as two levels: the channel-group partition `canrx_group` (four channels), hardened once and placed
four times, and the top `canrx` with the eight 256x128 message banks, the four 64x256 filter RAMs,
the bank crossbar, the AXI4 slave, the register port and the core_clk trunk with its regional gates.

![Top, final layout of the clean build of 9ca7087 (runs/14)](runs/canrx_final.png)

The design is **not signed off**. `canrx_group` is signed off on its own: `signoff run
signoff/canrx_group.toml` ended SIGNOFF PASS on the layout of commit 143433d (runs/08), again with the same
figures in clean clones of 8600338 (runs/11), 9ca7087 (runs/14) and e182e55 (runs/17), and on a layout built
with the shift-mode window and the new ECO route of b4b5fab (runs/16). The last full run of the top is the
clean build of 9ca7087 (runs/14): SIGNOFF OPEN with 25 checks passed and gatesim (a tool row), slack, clocks
and electrical open on the pending list, setup at SS missed by 102.9 ps, 232 pins over the slew limit, and
the clock insertion, skew and port-register targets missed. The RTL is frozen (doc/plan.rst, section RTL
freeze).

Since runs/14 the flow has taken the third revision of the top's clock plan and the fixes that its trials
found (runs/16): the tree stage's clock wire estimate is fitted on extraction (16 ohm and 0.16 fF per um), the
top's branches hang on root buffers beside the trunk's nodes, the tree stage repeats byte for byte from the
same inputs, the ECO's slew repair sizes the buffers it makes for their wires, repeaters go on nets over
160 um at global route, the Liberty views of both levels read their routed SPEF (the group's views had been
written without wires, 117 ps short on `csr_ack`), the ECO route of both levels runs in sessions of their own
and steps round a pin without access, the group's shift mode keeps 30 ps more hold between its two scan
clocks, `make handoff` writes constraints with every budget as a figure, and `make signoff` fails unless both
verdicts are SIGNOFF PASS. `make signoff` of e182e55 (runs/17) signed the group off again, but the top's layout
stopped in its first ECO pass (EST-0104: the placement estimate that the ECO's repair had been given is not
accepted under the incremental global route; the ECO now reads the global route's estimate, tried on run 17's
routed database), so it gave no routed top. On its global route the top's registers lie at 337.6 to
438.7 ps at SS with 101.1 ps of skew, against 321.1 to 495.0 ps and 173.9 ps in runs/14. Rows below name the
run of each figure; the top's routed figures are those of runs/14. CI (`.ci/run`, which runs `make ci`)
passed on a clean clone of commit c9185b4 in 9 min 19 s with an empty HOME and build folder; later commits
change documents, records and the top's ECO script, which CI does not run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained host read, cycles without a beat | 0 | 0 | bench test=workload |
| First read beat after AR, uncontended | 6 cycles | 6 | bench test=latency |
| Header decision, uncontended, from the word-0 handshake | 24 cycles | 23 (22 before the bench's register master moved off the clock edge) | bench test=latency, 3214fd7 |
| Line / branch coverage (top bench, both levels) | 90 % | 99.8 % / 99.7 % (group alone 100 / 100 %) | CI of 3214fd7, runs/18 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 top, 29 of 30 / 19 of 20 group | CI of 3214fd7, runs/18 |
| Group cells at synthesis (planned 24,000) | 48,000 | 24,031 | runs/08 |
| Top's own cells at synthesis (planned 17,000) | 34,000 | 21,474 logic cells | runs/10 |
| Group setup at SS / hold at FF, routed, both modes | 0 ps | +35.2 / +11.4 ps (sign-off) | runs/18 |
| Group core_clk insertion from its pin (plan's share) / can_clk insertion, SS | 160 / 350 ps | 151.6 / 145.1 ps | runs/18 |
| Group core_clk skew / can_clk skew at SS, routed | 80 ps | 33.7 / 32.8 ps | runs/18 |
| Group clock slew at every clock pin, TT | 60 ps | 51.5 ps (`make group-clocks`) | runs/18 |
| Group static IR drop | 1.0 % | 0.15 % | runs/18 |
| Group idle power against full load | 15 % | 2.77 % (0.127 of 4.567 mW at TT) | runs/18 |
| SLVT share of cells | 25 % | 5.07 % group routed (`make group-slvt`), 4.59 % top routed (`make top-slvt`, clean build of 9ca7087) | runs/18, runs/14 |
| core_clk trunk taps matched, SS / TT / FF | 40 ps | 21.2 / 19.1 / 18.3 ps on the final extraction of 9ca7087 (taps at 274.5 to 295.7 ps at SS); 2.1 ps at SS and FF on the global route of e182e55 (taps at 280.9 to 283.1 ps), estimate | runs/14, runs/17 |
| core_clk insertion at top flops and SRAM pins, SS | 350 ps | up to 489.3 ps at the top flops and 444.3 ps at the SRAM pins; 438.7 and 420.8 ps on the global route of e182e55, estimate | runs/14, runs/17 |
| core_clk skew within the top, SS | 80 ps | 158.5 ps; 101.1 ps on the global route of e182e55, estimate | runs/14, runs/17 |
| core_clk insertion at group flops, SS | 600 ps | 468.4 to 490.2 ps, estimate | runs/14 |
| Top and group port registers, SS | 100 ps | 129.3 to 144.8 ps, estimate | runs/14 |
| Top's port registers around their mean clock arrival, SS (sign-off) | 55.6 ps | 66.0 ps, 4 of 535 over | runs/14 |
| Top setup / hold, routed | 0 ps | -102.9 ps setup at SS (total -182.4 ps), hold +28.9 / +19.0 / +12.0 ps at SS / TT / FF (sign-off +12.0 ps); 38db918: -81.6 ps, estimate | runs/14, runs/13 |
| Top flat setup at SS / hold at FF, both netlists | 0 ps | -115.5 / +11.2 ps functional, shift-mode hold -61.4 ps at FF inside the groups, estimate | runs/14 |
| Top router violations, slew misses at SS | 0 | 0, 232 pins (worst 0.509 ns) | runs/14 |
| Top idle power against full load | 15 % | 13.49 % (3.92 of 29.05 mW at TT), estimate | runs/14 |
| Top static IR drop | 2.0 % | 0.95 % (VSS; VDD 0.77 %), sign-off, estimate | runs/14 |

## Status

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst),
the Murphi models of the FIFO index protocol (`make model`), the RTL of both levels, the reference model
and the self-checking testbench, constraints for the func and shift modes of both levels, and the
whole group: scan, clock trees, routing, hold and setup repair on the routed database, GDS, views for
the top (LEF, and Liberty at SS, TT and FF, each corner in a session of its own), and its sign-off
(SIGNOFF PASS, recorded in runs/signoff.csv). The project's own checks exist at both levels, each with
a self-test that fails on a bad input: scan flush of every chain, four-state simulation, SLVT share,
clock insertion, skew, tap matching and slew at every corner, flat timing across the hierarchy, and
idle power by clock domain. `make signoff` rebuilds both levels to GDS, runs sign-off of both and these
checks, and gathers the hand-off folders; it ran in full in a clean clone of 9ca7087 (runs/14). `make
handoff` gathers each level's GDS, LEF, Liberty, netlist, SPEF and constraints. The top runs through the
whole flow to GDS and views with no router violation, and its sign-off run in the clean build passed size,
design, equivalence, structure (axi_wlast listed under [[allow]]), bench, coverage, the RTL checks,
crossings (the top's entries written), grid, placement, mutants, LVS, macros, drc, power, parasitics,
corners, constraints, exceptions, sdc, IR drop, routing, levels, goals and record, and lock in the working
tree. The RTL is frozen at commit 274a552, with coverage in CI.

Open, with the top's sign-off rows in signoff/pending (figures of the clean build of 9ca7087, runs/14, unless
named):

- The top's clock targets. Three well-founded attempts have missed the 350 ps limit at the top's registers:
  the plan's first split (runs/14, up to 489.3 ps), the trials of runs/15, and the third plan of runs/16 and
  runs/17 (up to 438.7 ps on global routing). The trunk from the southwest pin cannot reach its taps much
  before 270 ps on routed wires, and a register behind a gate, one buffer and a leaf lands about 100 ps later
  (doc/plan.rst, section Core clock trunk). A trunk through the SRAM band was 72 ps slower on global routing,
  since the signals crossing the banks fill its M6. The skew within the top (101.1 ps on global routing, against
  80), the top-to-group port registers (129 to 145 ps in runs/14, against 100), sign-off's spread of the top's
  port registers (66.0 ps against 55.6) and the clock slew at TT (158.1 ps in runs/14, against 60) stay open
  with it until run 17's final figures are in.
- Setup at SS misses by 102.9 ps in sign-off (a crossbar input's urgent flag into bank port 0's write data,
  through two BUFx2 that the ECO's repair had sized without their wires) and by 115.5 ps flat (group 3's
  csr_ack into the CSR read data, where the top had read the group's arc without wires). Both causes are fixed
  in the flow; run 17 shows what is left.
- 232 pins over the slew limit at SS in runs/14 (worst 0.509 ns). Detailed routing detours some nets to five
  times their span in the crowded band, and the ECO had sized its buffers for no wire. Both are addressed in
  the flow; run 17 shows what is left.
- Flat shift-mode hold inside the groups (-61.4 ps at FF in runs/14). The scan clock's balance now uses the
  fitted wire model, and the group keeps a 30 ps window between its two scan clocks (b4b5fab, signed off in
  runs/16); run 17 stands on the group without the window, and no top has been built on the new group yet.
- Sign-off's gate-level simulation of the synthesized top stops at its first register access. The cause is
  the simulator's scheduling of a nonblocking write in a bench task called from a class, shown by a 50-line
  case in tests/cases; the netlist needs no fix, and the row stays a tool row (runs/16).
- The group's core_clk tree takes 185.7 ps from its pin against the plan's 160 ps share, and its root net's
  loads see 74.5 ps of slew at TT (`make group-clocks` fails). A trial tree on the branch trial/group-tree
  reached 150.4 ps and 52.0 ps on its detailed route, but its layout was not finished (runs/16).
- The group's gate stays open through whole frames, 84 % of the full-load window (runs/10).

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
| `make pictures`, `make top-route-picture` | The small layout pictures under runs/ (the first from the final pictures of both levels and the top's placement, the second from the top's routed database before its ECO passes) |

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
