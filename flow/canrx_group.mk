# canrx_group settings by stage

# Every stage
canrx_group.abstracts =
canrx_group.block_views =
canrx_group.level = SYNTH_VT='LVT RVT SLVT' MACROS= ABSTRACTS=

# Synthesis
canrx_group.synth = ABC_DELAY_PS=1111 CLOCK_GATE_MIN_FLOPS=4 CLOCK_GATE_CLOCKS= CLOCK_GATE_EXCLUDE= BLACKBOXES= BLACKBOX_PARAMETERS=

# Floorplan
canrx_group.floorplan = CORE_UTILIZATION=58 ASPECT_RATIO=1.5 DIE_SIZE= CORE_MARGIN=1.08 \
  SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 MACRO_ROW_HALO=2

# Power grid
canrx_group.pdn =

# Scan
canrx_group.scan =

# Placement
# Chains 0 and 1 on the core_clk tree, 2 and 3 on the can_clk tree
canrx_group.place = PLACE_DENSITY=0.65 PLACE_MAX_WIRE= PLACE_SLEW_MARGIN=0 PLACE_SETUP_MARGIN=0 \
  SCAN_CHAINS='core_clk {0 1} can_clk {2 3}'

# Views for the top
# Written from the placed group by default, which keeps CI short; the full flow passes
# canrx_group.views_from=final to take them from the routed group with its extracted wires and trees.
canrx_group.views_from ?= place
canrx_group.views = VIEWS_FROM=$(canrx_group.views_from)

# Hold budgets from the shift mode
# There flt_rdata may change at the mean core_clk edge, 80 ps earlier than in the functional mode.
canrx_group.shift_budgets = HOLD_SHIFT_INPUTS='core_clk flt_rdata*'

# Clock tree
# Root, branch, mid and leaf buffers under each clock pin, with every gate level with the mid buffers. Leaves take
# up to 24 registers within 30 um of half perimeter, mids 6 leaves within 50 um, branches 10 mids within 60 um and
# roots 8 branches. Leaves of 32 registers within 40 um reached 98 ps of clock slew at TT where their wires
# detoured in the crowded centre, against the limit of 60 ps.
# One root 12 um from the core_clk pin drove all 16 branches over the whole group, so the far branches saw 74.5 ps
# of slew at TT and the registers came at up to 185.7 ps at SS. Two roots now sit near the pin, each branch sits
# 40% of the way from its mids to the pin, and a gate is copied for every 3 leaves within 40 um. The tree's cells
# are SLVT, about 15% faster than LVT at SS.
# Branches and leaves more than 15 ps off the clock's mean are resized along their ladders. The chains are
# stitched again by clock leaf, on the same trees as in placement. Setup keeps 30 ps for routing.
# Hold is repaired 8 ps past zero at SS and FF, since the top's flat timing reads hold inside the group 4 to 6 ps
# worse than the group alone.
canrx_group.cts = CORNERS='SS FF' SCAN_CHAINS='core_clk {0 1} can_clk {2 3}' \
  CLOCK_BUFFERS='BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL' \
  CLOCK_GATES='ICGx3_ASAP7_75t_SL ICGx5_ASAP7_75t_SL' CLOCK_FANOUT='24 6 10 8' CLOCK_SPAN='30 50 60' \
  CLOCK_GATE_FANOUT='3 40' CLOCK_ROOT_PULL=0.15 CLOCK_BRANCH_PULL=0.4 \
  CLOCK_BRANCH_LADDER='BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL' \
  CLOCK_LEAF_LADDER='BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL' \
  CLOCK_TRIM_PS=15 SETUP_MARGIN=30 HOLD_MARGIN=8 $(canrx_group.shift_budgets)

# Hold of the shift mode before routing, with the tree's margin
canrx_group.shift_hold = CORNERS='SS FF' HOLD_MARGIN=8

# Routing
# The layers are the floorplan's, and fill takes each Vt so that every implant row is closed. Detailed routing
# starts only when the global route is within 5 ps of meeting setup and hold at SS and FF.
canrx_group.fill = FILL_CELLS='FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL'
canrx_group.route = CORNERS='SS FF' SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 ROUTE_ADJUSTMENT=0.25 \
  SETUP_MARGIN=10 HOLD_MARGIN=8 ROUTE_SLACK_FLOOR=-5 $(canrx_group.fill) $(canrx_group.shift_budgets)

# Setup and hold on the extracted route, functional mode then shift mode, repaired where short of 10 ps of setup
# or 12 ps of hold. In runs/22 sign-off read the routed group's slack within 1 ps of the final report's (setup
# 35.2 against 35.9 ps at SS, hold 21.9 ps at SS in both).
canrx_group.eco = SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 ROUTE_SETUP_MARGIN=10 ROUTE_HOLD_MARGIN=12 $(canrx_group.fill) \
  $(canrx_group.shift_budgets)
canrx_group.eco_func = CORNERS='SS FF' MODE=func ECO_FROM=route ECO_TO=eco $(canrx_group.eco)
canrx_group.eco_shift = CORNERS='SS FF' MODE=shift ECO_FROM=eco ECO_TO=final $(canrx_group.eco)
canrx_group.eco_func.sources = flow/eco_route.tcl flow/eco_write.tcl
canrx_group.eco_shift.sources = flow/eco_route.tcl flow/eco_write.tcl

# Final figures, with the typical corner for the clock slew
canrx_group.finish = CORNERS='SS TT FF'
