# Test case for the last ECO pass's cleanup rounds (flow/eco_clean.tcl), from a routed group database
# Outside the build and CI: no stage runs this script. The top's last ECO pass ran it at commit 0d4e886, before each
# ECO pass's route ran the router's full schedule (flow/eco_route.tcl).
# Two NAND2 cells near the die's center move 108 dbu to the right, and the router's check of a box 3 um round
# them is written as the report that the strips stage would leave. Used in runs/26:
#   CASE_FROM=build/canrx_group/route.odb CASE_TO=OUT/case.odb CASE_REPORT=OUT/reports/eco_test_drc.rpt \
#     openroad -no_init -no_splash -exit scripts/eco_clean/case.tcl
# and then flow/eco_clean.tcl with OUT_DIR=OUT ECO_PASS=test ECO_TO=cleantest ECO_CLEAN_FROM=OUT/case.odb and the
# group's layers (runs/26 gives the whole environment).
read_db $::env(CASE_FROM)
set block [ord::get_db_block]
set die [$block getDieArea]
set cx [expr {([$die xMin] + [$die xMax]) / 2}]
set cy [expr {([$die yMin] + [$die yMax]) / 2}]
set picked {}
foreach inst [$block getInsts] {
  if {![string match NAND2* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {abs($x - $cx) < 20000 && abs($y - $cy) < 20000} {
    lappend picked $inst
    if {[llength $picked] == 2} break
  }
}
set box {}
foreach inst $picked {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 108}] $y
  $inst setPlacementStatus FIRM
  set b [$inst getBBox]
  puts "moved [$inst getName] to [expr {$x + 108}] $y"
  lappend box [$b xMin] [$b yMin] [$b xMax] [$b yMax]
}
set xs [lmap {a b c d} $box {list $a $c}]
set ys [lmap {a b c d} $box {list $b $d}]
set xs [lsort -integer [concat {*}$xs]]
set ys [lsort -integer [concat {*}$ys]]
set dbu [ord::microns_to_dbu 1.0]
set bx [list [expr {[lindex $xs 0] - 3000}] [expr {[lindex $ys 0] - 3000}] [expr {[lindex $xs end] + 3000}] \
  [expr {[lindex $ys end] + 3000}]]
puts "check box $bx"
set_thread_count 3
drt::check_drc -box $bx -output_file $::env(CASE_REPORT)
write_db $::env(CASE_TO)
