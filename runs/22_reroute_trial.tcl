# Trials E and F of runs/22, run by hand on scratch copies of the final database, not part of the flow:
# openroad -exit runs/22_reroute_trial.tcl with DB, DRC (the last ECO pass's router report), OUT, STRIP (width in
# database units), THREADS, and FULL=1 for obstructions along the whole SRAM edge (trial F) or 4 um long ones (trial E).
set out $::env(OUT)
set_thread_count $::env(THREADS)
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal M2-M7 -clock M6-M7
set file [open $::env(DRC)]
set report [read $file]
close $file
set obstructions {}
set nets {}
foreach {match type srcs x0 y0 x1 y1 layer} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]+)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report] {
  set net ""; set inst ""
  foreach src $srcs {
    if {[string match net:* $src]} { set net [string range $src 4 end] }
    if {[string match inst:* $src]} { set inst [string range $src 5 end] }
  }
  puts "violation $type $net $inst ($x0 $y0) ($x1 $y1) $layer"
  if {$net eq "" || $inst eq ""} continue
  set box [[$block findInst $inst] getBBox]
  set mx [expr {round($x0 * 1000)}]; set my [expr {round($y0 * 1000)}]
  set d 2000
  set full [expr {[info exists ::env(FULL)] && $::env(FULL)}]
  set w $::env(STRIP)
  # the macro edge nearest the marker
  set edges [list [list [expr {abs($mx - [$box xMin])}] west] [list [expr {abs($mx - [$box xMax])}] east] \
    [list [expr {abs($my - [$box yMin])}] south] [list [expr {abs($my - [$box yMax])}] north]]
  set edge [lindex [lsort -integer -index 0 $edges] 0 1]
  switch $edge {
    west  { set r [list [expr {[$box xMin] - $w}] [expr {$my - $d}] [$box xMin] [expr {$my + $d}]] }
    east  { set r [list [$box xMax] [expr {$my - $d}] [expr {[$box xMax] + $w}] [expr {$my + $d}]] }
    south { set r [list [expr {$mx - $d}] [expr {[$box yMin] - $w}] [expr {$mx + $d}] [$box yMin]] }
    north { set r [list [expr {$mx - $d}] [$box yMax] [expr {$mx + $d}] [expr {[$box yMax] + $w}]] }
  }
  if {$full} {
    if {$edge in {west east}} { set r [list [lindex $r 0] [$box yMin] [lindex $r 2] [$box yMax]] } else { set r [list [$box xMin] [lindex $r 1] [$box xMax] [lindex $r 3]] }
  }
  puts "strip on $layer at the $edge edge of $inst: $r"
  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$r]
  dict set nets $net 1
}
global_route -start_incremental
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $out/clean_drc.rpt -droute_end_iter 10 -verbose 1
foreach o $obstructions { odb::dbObstruction_destroy $o }
write_db $out/final.odb
