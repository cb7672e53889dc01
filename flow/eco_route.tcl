# Detailed route of an ECO pass in a session of its own, from the pass's legalized database
set out $::env(OUT_DIR)
set mode $::env(MODE)
# The pass's files carry its name, ECO_PASS where the calling pass sets it, else its mode.
set pass [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) ne "" ? $::env(ECO_PASS) : $mode}]
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
read_db $::env(ECO_PLACED)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Room at pins without access
# Each cell that an earlier start found without pin access moves aside by legalization from a spot a few sites
# over, and its nets lose their wires, with those of every net that ends within a micron of it and of every cell
# that legalization moves. The global route is then taken again for their guides. Without the moved cells, the
# group of fae1f78 came out of two such starts with three nets whose wires missed the pins of cells that
# legalization had shifted, which its views' parasitic annotation found.
if {[llength $::env(ECO_BLOCKED)]} {
  remove_fillers
  set cleared {}
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  foreach name $::env(ECO_BLOCKED) {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu 1.0]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach near [$block getInsts] {
      set other [$near getBBox]
      if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
      foreach term [$near getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set cleared $net 1
        }
      }
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 4 * [[$inst getMaster] getWidth] / 5}] $y
  }
  detailed_placement
  set shifted 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [$inst getLocation]} continue
    incr shifted
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set cleared $net 1
      }
    }
  }
  puts "Cells moved by legalization beside the blocked pins: $shifted"
  foreach net [dict keys $cleared] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Nets cleared for pin access: [dict size $cleared]"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  global_route -allow_congestion
}

# Detailed route
# The router runs its full schedule, and the pass writes its database only if no violation is left; otherwise it
# writes eco_PASS_failed.odb for inspection and stops, so that no violation reaches the next stage. The router's
# log is shown as it runs, and kept for the search for pins without access below.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out/reports/eco_${pass}_drc.rpt -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set blocked [lsort -unique [lmap {match name} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} \
    $text] {set name}]]
  if {[llength $blocked]} {
    set file [open $out/eco_${pass}_blocked.txt w]
    puts $file $blocked
    close $file
  }
  error $message
}
set report [open $out/reports/eco_${pass}_drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
close $report
puts "Router violations after the repair in $mode mode: $violations"
if {$violations > 0} {
  write_db $out/eco_${pass}_failed.odb
  error "detailed route left $violations violations"
}

source flow/eco_write.tcl
