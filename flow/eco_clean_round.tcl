# One cleanup round of the last ECO pass (flow/eco_clean.tcl): the nets of the router's violations routed again
# Outside the build and CI: no stage runs this script. The top's last ECO pass ran it at commit 0d4e886, before each
# ECO pass's route ran the router's full schedule (flow/eco_route.tcl).
# Every round takes the wires off the nets that the previous report's violations name and off every net of a cell
# within ECO_CLEAN_REACH um of a violation, takes the global route again for them, and routes with the router's
# full schedule of passes, with no bound, since the bounded routes stop before the passes that rip up wider
# areas. A clock net keeps its wires unless a violation names no other net: routed again, a clock net can detour
# like any other (flow/eco_strips.tcl), and no timing is repaired here. The cells that an earlier start of the
# round found without pin access (DRT-1231) have their nets and those of the cells within a micron cleared too.
set out $::env(OUT_DIR)
set mode $::env(MODE)
set pass [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) ne "" ? $::env(ECO_PASS) : $mode}]
set platform $::env(PLATFORM_DIR)
set round $::env(ECO_CLEAN_ROUND)
set rounds $::env(ECO_CLEAN_ROUNDS)
set_thread_count $::env(THREADS)
read_db $::env(ECO_CLEAN_FROM)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Violations of a router report: type, sources, box and layer; one that the pattern does not read stops the round.
proc read_violations {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set listed [llength [regexp -all -inline -line {^\s*violation type:} $text]]
  set read [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
  if {[llength $read] / 8 != $listed} {
    error "the router's report $path lists $listed violations and [expr {[llength $read] / 8}] were read"
  }
  return $read
}

proc find_by_name {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {\\ {}} $name]]
  }
  return $object
}

set before [read_violations $::env(ECO_CLEAN_REPORT)]
puts "Cleanup round $round of $rounds in $pass pass: [expr {[llength $before] / 8}] router violations at the start"
if {![llength $before]} {
  error "cleanup round $round started from a report without violations"
}

# Nets named in the violations, and windows round each violation and each blocked cell
set reach [ord::microns_to_dbu $::env(ECO_CLEAN_REACH)]
set cleared {}
set windows {}
set clocks_kept {}
foreach {match type sources x0 y0 x1 y1 layer} $before {
  puts "  $type on $layer at ($x0 $y0) ($x1 $y1): $sources"
  set signals {}
  set clocks {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![string match net:* $source]} continue
    set net [find_by_name Net [string range $source 4 end]]
    if {$net eq "NULL"} {
      error "violation $type on $layer names the net [string range $source 4 end], which the database lacks"
    }
    if {[$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK"} {
      lappend clocks $net
    } else {
      lappend signals $net
    }
  }
  foreach net [expr {[llength $signals] ? $signals : $clocks}] {
    dict set cleared $net 1
  }
  if {[llength $signals]} {
    lappend clocks_kept {*}[lmap net $clocks {$net getName}]
  }
  lappend windows [list [expr {[ord::microns_to_dbu $x0] - $reach}] [expr {[ord::microns_to_dbu $y0] - $reach}] \
    [expr {[ord::microns_to_dbu $x1] + $reach}] [expr {[ord::microns_to_dbu $y1] + $reach}]]
}
set micron [ord::microns_to_dbu 1.0]
foreach name $::env(ECO_CLEAN_BLOCKED) {
  set inst [find_by_name Inst $name]
  if {$inst eq "NULL"} {
    error "the cell $name without pin access is not in the database"
  }
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $micron}] [expr {[$box yMin] - $micron}] \
    [expr {[$box xMax] + $micron}] [expr {[$box yMax] + $micron}]]
}

# Nets of the cells in the windows; a clock net among them keeps its wires
set near 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAP* [$master getName]]} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {[$box xMax] >= $wx0 && [$box xMin] <= $wx1 && [$box yMax] >= $wy0 && [$box yMin] <= $wy1} {
      incr near
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          dict set cleared $net 1
        }
      }
      break
    }
  }
}
global_route -start_incremental
set clocks 0
foreach net [dict keys $cleared] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clocks
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "Cleanup round $round: [dict size $cleared] nets routed again, $clocks of them clock nets, with the nets of\
  $near cells within $::env(ECO_CLEAN_REACH) um of a violation or a blocked pin;\
  [llength [lsort -unique $clocks_kept]] clock nets named beside other nets kept as routed"

# Detailed route with the router's full schedule
set report $out/reports/eco_${pass}_clean_${round}_drc.rpt
utl::redirectStringBegin
set failed [catch {detailed_route -output_drc $report -verbose 1} message]
set text [utl::redirectStringEnd]
puts $text
if {$failed} {
  set blocked [lsort -unique [lmap {match name} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} \
    $text] {set name}]]
  if {[llength $blocked]} {
    set file [open $out/eco_${pass}_clean_blocked.txt w]
    puts $file $blocked
    close $file
  }
  error $message
}
set left [expr {[llength [read_violations $report]] / 8}]
file copy -force $report $out/reports/eco_${pass}_drc.rpt
puts "Router violations after cleanup round $round in $mode mode: $left"

set status [open $out/eco_${pass}_clean_status.txt w]
if {$left > 0 && $round < $rounds} {
  write_db $out/eco_${pass}_clean_$round.odb
  puts $status again
  close $status
  exit 0
}
puts "Router violations after the cleanup in $mode mode: $left after $round rounds[expr {$left ? ", left in the database" : ""}]"
source flow/eco_write.tcl
puts $status written
close $status
