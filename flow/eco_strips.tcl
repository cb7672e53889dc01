# Router violations left by an ECO pass's bounded detailed route, routed again beside strips along the macros' edges
# The top's last ECO pass of 7a046d2 (runs/22) left 2 spacing violations, each between a signal wire on M2 or M3
# and an SRAM's obstruction at the SRAM's edge. Routed again from scratch, or for 20 passes, such nets came back
# beside the same edge; beside obstructions 4 um long they went on past the obstruction's end (runs/22, trial E).
# Here each violation against a macro puts a routing obstruction ECO_EDGE_STRIP um wide along the whole of the
# macro's nearest edge, on the violation's layer and just outside the macro. The nets named in every violation
# lose their wires, the incremental global route and a detailed route of ECO_ROUTE_PASSES take them again, the
# obstructions are removed, and the pass's files are written (flow/eco_write.tcl). On a scratch copy of runs/22's
# final database this left no violation, and sign-off's routing check passed (runs/22, trial F).
set out $::env(OUT_DIR)
set mode $::env(MODE)
set pass [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) ne "" ? $::env(ECO_PASS) : $mode}]
set platform $::env(PLATFORM_DIR)
set passes $::env(ECO_ROUTE_PASSES)
set_thread_count $::env(THREADS)
read_db $::env(ECO_ROUTED)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set strip [ord::microns_to_dbu $::env(ECO_EDGE_STRIP)]

# Each violation of the router's report names its type, its sources (nets and instances), its box and its layer;
# a violation that the pattern does not read stops the pass.
set file [open $out/reports/eco_${pass}_drc.rpt]
set report [read $file]
close $file
set listed [llength [regexp -all -inline -line {^\s*violation type:} $report]]
set read [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report]
if {[llength $read] / 8 != $listed} {
  error "the router's report lists $listed violations and [expr {[llength $read] / 8}] were read"
}
set strips {}
set nets {}
foreach {match type sources x0 y0 x1 y1 layer} $read {
  set named {}
  set macro ""
  # The sources are split at white space, not read as a Tcl list, which would drop the backslashes that the
  # database keeps in names such as bank_wdata\[227\] (the make signoff of c9e9995 stopped here on that net).
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[string match net:* $source]} {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "violation $type on $layer names the net $name, which the database lacks"
      }
      if {![$net isSpecial]} {
        dict set nets $net 1
        lappend named [$net getName]
      }
    } elseif {[string match inst:* $source]} {
      set name [string range $source 5 end]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set macro $inst
      }
    }
  }
  puts "Violation $type on $layer at ($x0 $y0) ($x1 $y1): nets {$named}[expr {$macro eq "" ? "" : " beside [$macro getName]"}]"
  if {$macro eq ""} continue
  # The macro's edge nearest the violation
  set box [$macro getBBox]
  set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]
  set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
  set edge [lindex [lsort -integer -index 0 [list [list [expr {abs($x - [$box xMin])}] west] \
    [list [expr {abs($x - [$box xMax])}] east] [list [expr {abs($y - [$box yMin])}] south] \
    [list [expr {abs($y - [$box yMax])}] north]]] 0 1]
  switch $edge {
    west  { set area [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]] }
    south { set area [list [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]] }
    north { set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]] }
  }
  dict set strips [list [$macro getName] $edge $layer] $area
}
if {![dict size $nets]} {
  error "the router's $listed violations name no signal net"
}

set obstructions {}
dict for {key area} $strips {
  lassign $key name edge layer
  puts "Strip on $layer along the $edge edge of $name: $area"
  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$area]
}
global_route -start_incremental
foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out/reports/eco_${pass}_drc.rpt -droute_end_iter $passes -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set file [open $out/reports/eco_${pass}_drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
close $file
puts "Router violations after the strips in $mode mode: $violations after the pass numbered $passes, with\
  [dict size $nets] nets routed again beside [dict size $strips] strips, left in the database"

source flow/eco_write.tcl
