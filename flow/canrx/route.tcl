# Routing of the top: global route with repair at SS and FF, fill, and a detailed route of a bounded number of
# passes
# Up to the detailed route this is the shared flow/route.tcl. The top's detailed route had not converged after
# 12 passes at a placement density of 0.60, nor after 9 at 0.45 (1,845 violations, falling about 4 % a pass), so
# the router stops here after the pass numbered ROUTE_PASSES, counting from 0, writes a report of the violations
# after each pass, and the stage writes the routed database with the violations that are left. They are counted in the log and in
# reports/route_drc.rpt, and sign-off's drc check and the layout's DRC deck judge the GDS that follows.
set start shift_hold.odb
source flow/load_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
shift_hold_budgets
source $platform/setRC.tcl
# The signal layers' figures fitted to an extraction of the routed top (flow/canrx/wire_rc.tcl). With the kit's
# figures the global route of runs/24's routed top read setup +9.0 ps at SS and hold +0.8 ps at FF where its
# extraction read -74.1 and -16.8 ps; with the fitted ones -8.2 and +0.6 ps. The rest of the gap lies in the
# routes themselves, and the margins below allow for it.
source flow/canrx/wire_rc.tcl
source flow/canrx/clock_report.tcl
set block [ord::get_db_block]

# Layers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# Global route
# The router stops with an error where it cannot clear its overflow, so the steps below see a clean route.
pin_access
global_route -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack global_route

# Repair against the routed wires
# Global-route parasitics replace the placement estimate, so slew, capacitance and both kinds of slack are
# repaired once more and only the nets that moved are routed again. Repeaters go on every net longer than
# ROUTE_MAX_WIRE. The scan enable, constant in this mode, is freed for the electrical repair, since the resizer
# skips constant nets.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $::env(ROUTE_MAX_WIRE) -slew_margin $::env(ROUTE_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement

# Full route of the repaired design
# After the repairs above, the incremental route had rerouted the clock nets of moved cells around the new
# buffers: the group pins came 20 ps later and some top registers 100 ps later than on a full route of the same
# design (515 against 419 ps at SS), with hold at -52 ps. The repaired design is therefore routed again in
# full, and only the last, small repair is routed incrementally.
global_route -congestion_report_file $out/reports/congestion_full.rpt
estimate_parasitics -global_routing
report_corner_slack rerouted
report_top_registers rerouted
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_timing.rpt
estimate_parasitics -global_routing
report_corner_slack repaired
report_clock_arrivals repaired
report_trunk repaired
report_top_registers repaired

# Gate to detailed routing
# Detailed routing takes most of the run, so it starts only when the global route meets timing within the
# floor below at both corners.
set worst_setup 1.0
set worst_hold 1.0
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set worst_setup [expr {min($worst_setup, [sta::worst_slack_scene $scene max])}]
  set worst_hold [expr {min($worst_hold, [sta::worst_slack_scene $scene min])}]
}
set floor [expr {$::env(ROUTE_SLACK_FLOOR) * 1e-12}]
if {$worst_setup < $floor || $worst_hold < $floor} {
  write_db $out/global_route.odb
  error [format "global route: setup %.1f ps, hold %.1f ps, below the floor of %s ps" \
    [expr {$worst_setup * 1e12}] [expr {$worst_hold * 1e12}] $::env(ROUTE_SLACK_FLOOR)]
}

# Antennas
# The kit's technology LEF has no antenna rules, so this finds nothing and no diode is placed.
check_antennas -report_file $out/reports/antenna.rpt

# Fill
# Fill goes in ahead of detailed routing so that the router sees it. Only plain fillers are used, since decap
# cells carry M1 that the router would have to avoid.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $out/global_route.odb
write_guides $out/route.guide

# Detailed route
# -droute_end_iter bounds the passes; -drc_report_iter_step 1 keeps each pass's violations for the record.
detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_PASSES) -verbose 1
set report [open $out/reports/route_drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
close $report
puts "Router violations: $violations after the pass numbered $::env(ROUTE_PASSES), counting from 0, left in the routed\
  database"
write_db $out/route.odb

# Extracted parasitics for the hold check that follows
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
