# canrx settings by stage

# Every stage
# Clock nets above the leaves (trunk, pads, branches and mids) route on M6 and M7 only, the layers of the tree
# stage's wire estimate (CLOCK_WIRE_RC). With M4 to M7 open to them the router put the trunk on M4 and M5 (run
# 12's layout: 62 to 108 um of M4 on five of its thirteen nets, no M6 or M7 on eleven), and extraction then put
# the eight taps 351 to 385 ps from the pin at SS against the tree stage's 213 to 219 ps.
canrx.clock_layers = M6-M7
canrx.abstracts = $(BUILD)/canrx_group/views/canrx_group.lef
canrx.block_views = $(call view_files,canrx_group)
canrx.level = SYNTH_VT='LVT RVT SLVT' MACROS='fakeram_256x128 fakeram7_64x256' ABSTRACTS='$(canrx.abstracts)'

# Synthesis
# Local gates only on the free-running core clock, outside the gate control and its wake synchronizers
canrx.synth = ABC_DELAY_PS=1111 CLOCK_GATE_MIN_FLOPS=4 CLOCK_GATE_CLOCKS=core_clock CLOCK_GATE_EXCLUDE=u_gate_ctrl \
  BLACKBOXES=canrx_group BLACKBOX_PARAMETERS=INGEST_DEPTH

# Floorplan
# 546.75 x 182.25 um: four groups along the north side over the SRAM band, derived in flow/canrx/floorplan.tcl
canrx.floorplan = CORE_UTILIZATION= ASPECT_RATIO= DIE_SIZE='546.75 182.25' CORE_MARGIN=1.08 \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=$(canrx.clock_layers) MACRO_ROW_HALO=2

# Power grid
canrx.pdn =

# Scan
canrx.scan =

# Placement
# Chains 0 to 2 on the core_clk tree, 3 on the cfg_clk tree. The top's cells take about a tenth of the free
# area, but at a density of 0.60 the middle 150 um of the die packed so tight that 86 % of the router's
# violations lay there, and detailed routing had not converged after 12 passes. At 0.45, with the AXI4 pins
# over the middle 40 % of the south edge, the router was at 3,195 violations after four passes against 7,029.
canrx.place = PLACE_DENSITY=0.45 PLACE_MAX_WIRE=120 PLACE_SLEW_MARGIN=10 PLACE_SETUP_MARGIN=30 \
  SCAN_CHAINS='core_clk {0 1 2} cfg_clk 3'

# Every layout stage of the top runs on twelve threads (eight up to runs/24), so that its route stage and three
# ECO passes, about four hours on eight, fit a working session; runs repeat at a fixed count.
canrx.threads = THREADS=12

# Clock trees
# Clock wires are estimated at 16 ohm and 0.16 fF per um, fitted on the extraction of the clean build of 9ca7087
# (doc/plan.rst, section Core clock trunk).
canrx.clock_wire_rc = '0.016 0.16'
# core_clk: the trunk in flow/canrx/trunk.tcl from the AO22 root mux (SLVT x2 in place of the wrapper's x1) along
# the channel under the groups to the four slot nodes, an inverter every 100 um or less and a BUFx12f SLVT halfway
# along each 116 um leg from the center to the half nodes, with minimum width and
# double spacing, and the eight regional gates (ICGx5 SLVT) on its taps. A line through the middle of the SRAM band
# (TRUNK_LINE_Y=54.96, TRUNK_PAIR_DEPTH=42) put the taps at 252 to 258 ps on the estimate, but global routing
# took the center node's net 50 um south around the M6 that the signals crossing the banks fill, and the taps
# came at 324 to 331 ps. Below each gate and on the free-running branches, pads, mids and leaves of SLVT
# buffers, with leaves of up to 24 registers within 30 um and mids of 6 leaves within 50 um. Pads are added until
# each branch's registers lie at 340 ps at SS on the tree's wire estimate, so that the earliest lie within 80 ps
# of the latest. The registers behind each gate stay where placement put them; the mids more than GATE_REACH um
# from their gate's tap go behind copies of the gate, each hung on the trunk like a free branch. Moved into their
# gates' columns (COLUMN_PITCH=2.0) the registers met the latency limit, but global routing then did not clear
# its overflow.
canrx.cts = CORNERS='SS FF' SCAN_CHAINS='core_clk {0 1 2} cfg_clk 3' \
  TRUNK_ROOT_MUX=AO22x2_ASAP7_75t_SL TRUNK_BUFFER=INVx13_ASAP7_75t_SL TRUNK_SEGMENT=100 TRUNK_WEST_OFFSET=10 \
  TRUNK_LINE_Y= TRUNK_PAIR_DEPTH=6 TRUNK_RULE='0.032 0.064' REGIONAL_GATE=ICGx5_ASAP7_75t_SL \
  TRUNK_LEG_REPEATER=BUFx12f_ASAP7_75t_SL \
  CLOCK_WIRE_RC=$(canrx.clock_wire_rc) \
  CLOCK_BUFFERS='BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL' \
  CLOCK_GATES='ICGx3_ASAP7_75t_SL ICGx5_ASAP7_75t_SL' CLOCK_FANOUT='24 6 10' CLOCK_SPAN='30 50 60' \
  CLOCK_GATE_LADDER='ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL' \
  CLOCK_TARGET_PS=340 CLOCK_PAD_PS=20 CLOCK_TRIM_PS=15 \
  CLOCK_BRANCH_LADDER='BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL' \
  CLOCK_LEAF_LADDER='BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL' \
  GATE_REACH=60 COLUMN_PITCH= SETUP_MARGIN=30 HOLD_MARGIN=8 REPAIR_MAX_WIRE=120 HOLD_SHIFT_INPUTS= $(canrx.threads)
canrx.cts.sources = flow/scan_end.tcl flow/canrx/columns.tcl flow/canrx/trunk.tcl flow/canrx/clock_report.tcl

# Hold of the shift mode before routing, after the scan clock is balanced at the groups' can_clk pins by SLVT
# buffers in front of the can muxes, to a sum of the SS and FF gaps under SCAN_BALANCE_PS
canrx.shift_hold = CORNERS='SS FF' HOLD_MARGIN=8 SCAN_DELAY_BUFFER=BUFx2_ASAP7_75t_SL SCAN_BALANCE_PS=8 \
  CLOCK_WIRE_RC=$(canrx.clock_wire_rc) $(canrx.threads)
canrx.shift_hold.sources = flow/canrx/clock_report.tcl

# Routing
# Clock nets above the leaves take M6 and M7, as in the floorplan. The global router keeps the full track capacity:
# with a quarter of it held back it had not cleared its overflow after 14 extra iterations (20 minutes), where an
# analysis route with the full capacity left an overflow of 132 after ten.
# Detailed routing starts from a global route within 30 ps of setup and hold. The global route's wire estimate
# takes the layers' own 0.15 to 0.18 fF per um for the spaced clock nets too, where extraction gave the trunk
# 0.10, so it puts the top's registers about 140 ps later than the tree stage does (mean 470 against 331 ps at
# SS) and with wider skew; the misses left at that floor go to the hold and setup passes on the extracted route.
canrx.fill = FILL_CELLS='FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL'
# The detailed route stops after the pass numbered ROUTE_PASSES, counting from 0, so 21 passes (2 h 12 min in
# run 12), and the top goes on with the violations that are left (flow/canrx/route.tcl). Each ECO pass's route
# then runs the router's full schedule, and the pass stops if any violation is left (flow/eco_route.tcl), so the
# violations of the route stage are worked on in the functional pass and no later stage reads any.
# Repeaters go in at global route on nets over 160 um: a wire on M2 and M3 (41 ohm and 0.17 fF per um) alone
# takes 0.9 x 41 x 0.17e-3 x 160^2 = 160 ps of slew there, half the 320 ps limit at SS, which leaves the other
# half to the driver.
# The global route's repairs aim at what the ECO passes would otherwise repair on the routed wires. On runs/24's
# routed top, with the layers' fitted figures (flow/canrx/wire_rc.tcl), the global route's estimate put 1,509 pins
# within 20 % of the slew limit where the extraction put 1,590 within the ECO's 10 %, and 216 endpoints within
# 12 ps of hold where the extraction put 445 (4,421 within 20 ps, so a wider hold margin would buffer thousands
# of endpoints); its setup read -8.2 ps at SS where the extraction read -74.1 ps. The ECO passes of that run then
# put in 573 slew buffers and 278 hold buffers on the routed top and left 418 router violations. So the slew
# margin here is 20 %, hold is repaired to the ECO's 12 ps, and setup to 30 ps, about half the gap.
canrx.route = CORNERS='SS FF' SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=$(canrx.clock_layers) ROUTE_ADJUSTMENT=0 SETUP_MARGIN=30 \
  HOLD_MARGIN=12 ROUTE_SLEW_MARGIN=20 ROUTE_SLACK_FLOOR=-30 HOLD_SHIFT_INPUTS= ROUTE_PASSES=20 ROUTE_MAX_WIRE=160 \
  $(canrx.fill) $(canrx.threads)
canrx.route.sources = flow/canrx/clock_report.tcl flow/canrx/wire_rc.tcl

# Hold on the extracted route, functional mode then shift mode, and a last functional pass
canrx.eco = SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=$(canrx.clock_layers) ROUTE_SETUP_MARGIN=10 ROUTE_HOLD_MARGIN=12 HOLD_SHIFT_INPUTS= \
  ECO_SLEW_MARGIN=10 $(canrx.fill) $(canrx.threads)
canrx.eco_func = CORNERS='SS FF' MODE=func ECO_FROM=route ECO_TO=eco $(canrx.eco)
canrx.eco_shift = CORNERS='SS FF' MODE=shift ECO_FROM=eco ECO_TO=shift $(canrx.eco)
canrx.eco_func.sources = flow/canrx/wire_rc.tcl flow/eco_route.tcl flow/eco_write.tcl
canrx.eco_shift.sources = flow/canrx/wire_rc.tcl flow/eco_route.tcl flow/eco_write.tcl
canrx.eco_shift.products = shift.odb shift.spef
# A last functional pass, on the extraction of the shift pass's route. It sizes for setup against a 30 ps margin
# by cell size, threshold voltage and pin order only (ECO_SETUP_MOVES=sizing), so that it makes no net whose
# wire it would have to estimate. The global route prices each resized cell's nets in place of their
# extraction, which put a sizing round's gain at about three times its real size on run 19's layout, so the
# pass sizes in up to ECO_SIZING_ROUNDS rounds and reads the extraction again after each (runs/20, trial B).
# Where the session's global route misses pins (EST-0026), repair_design would stop on those nets, so they are
# held, and each net still over the slew limit gets a repeater half way to its loads when they lie more than
# ECO_REPEATER_REACH um from their driver. The nets of the shift pass's router violations are routed again
# from scratch (runs/20, trial C). With a reach of 60 um, the 37 pins at SS of runs/21 were left: they hang on
# one BUFx24 that drives 81 loads over 22 um of M2 and M3 (7.5 kohm of wire in all), 17 um from the centroid
# of the pins over the limit. At 10 um such a net is split too (runs/22, trial D). Its route, like the other
# passes', runs the router's full schedule and must leave no violation.
canrx.layout_stages = cts shift_hold route eco_func eco_shift eco_setup finish
canrx.eco_setup = CORNERS='SS FF' MODE=func ECO_PASS=setup ECO_FROM=shift ECO_TO=final ECO_SETUP_MOVES=sizing ECO_SIZING_ROUNDS=8 \
  ECO_REPEATER=BUFx12f_ASAP7_75t_SL ECO_REPEATER_REACH=10 \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=$(canrx.clock_layers) ROUTE_SETUP_MARGIN=30 ROUTE_HOLD_MARGIN=12 HOLD_SHIFT_INPUTS= \
  ECO_SLEW_MARGIN=10 $(canrx.fill) $(canrx.threads)
# The pass runs flow/canrx/eco.tcl through flow/canrx/eco_setup.tcl, which leaves pin swaps out of its setup
# repair while nets are held.
canrx.eco_setup.sources = flow/canrx/eco.tcl flow/canrx/wire_rc.tcl flow/eco_route.tcl flow/eco_write.tcl
canrx.eco_setup.products = final.odb final.spef final.def final.v

# Final figures, with the trunk's taps at each corner
canrx.finish = CORNERS='SS TT FF' $(canrx.threads)
canrx.finish.sources = flow/finish.tcl flow/canrx/clock_report.tcl

# GDS with the groups' own layout in place of their abstracts
canrx.stream_inputs = $(BUILD)/canrx_group/final.gds
