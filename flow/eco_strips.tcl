# Router violations left by an ECO pass's bounded detailed route, routed again beside strips along the macros' edges
# Outside the build and CI: no stage runs this script. The top's last ECO pass ran it at commit 0d4e886, before each
# ECO pass's route ran the router's full schedule (flow/eco_route.tcl).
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
set clocks_kept {}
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
      # A clock net keeps its wires: routed again, it can detour like any net, and the stage repairs no timing
      # (trial S of runs/25: clock_mid_group_1_7_out from 38.6 to 530.5 um). Its violation is left to the other
      # net that the violation names.
      if {[$net getSigType] eq "CLOCK"} {
        lappend clocks_kept [$net getName]
      } elseif {![$net isSpecial]} {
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

  # Strip along the macro's edge nearest the violation
  # Nets at an SRAM's edge, routed again from scratch or for 20 passes, came back beside the same edge, and beside
  # obstructions 4 um long they went on past the obstruction's end (runs/22, trial E). An obstruction
  # ECO_EDGE_STRIP um wide along the whole edge, just outside the macro, keeps them off while they are routed
  # again, and is removed afterwards (runs/22, trial F).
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
  # The strip goes on the violation's layer and every layer above it up to M4. A strip on M3 alone at filter
  # RAM 2's north edge drew M4 wires along the edge within spacing of the SRAM, and one on M2 alone at bank 4's
  # west edge an M4 wire. A strip on M2 as well at the north edge crowded the SRAM's pins at its corner (runs/24,
  # trials L to N).
  set lower {M2 M3 M4}
  foreach strip_layer [expr {$layer in $lower ? [lrange $lower [lsearch $lower $layer] end] : [list $layer]}] {
    dict set strips [list [$macro getName] $edge $strip_layer] $area
  }
}
if {![dict size $nets] && ![llength $clocks_kept]} {
  error "the router's $listed violations name no net"
}
puts "Clock nets named in violations and kept as routed: [llength [lsort -unique $clocks_kept]]"

# Pieces of a strip between the macro's pins on its layer
# A strip across an SRAM's pin edge would shut its signal pins off, so it leaves a gap of 0.2 um on each side of
# every signal pin on that layer that reaches it. The supply pins are reached from above.
proc strip_pieces {macro edge layer area} {
  lassign $area ax0 ay0 ax1 ay1
  set gap [ord::microns_to_dbu 0.2]
  set along [expr {$edge in {west east}}]
  set cuts {}
  foreach term [$macro getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set on_layer 0
    foreach pin [[$term getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer} {
          set on_layer 1
        }
      }
    }
    if {!$on_layer} continue
    set box [$term getBBox]
    if {[$box xMax] < $ax0 - $gap || [$box xMin] > $ax1 + $gap || [$box yMax] < $ay0 - $gap || \
      [$box yMin] > $ay1 + $gap} continue
    if {$along} {
      lappend cuts [list [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]]
    } else {
      lappend cuts [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
    }
  }
  set start [expr {$along ? $ay0 : $ax0}]
  set end [expr {$along ? $ay1 : $ax1}]
  set pieces {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut0 cut1
    if {$cut0 > $start} {
      lappend pieces [list $start [expr {min($cut0, $end)}]]
    }
    set start [expr {max($start, $cut1)}]
  }
  if {$start < $end} {
    lappend pieces [list $start $end]
  }
  return [lmap piece $pieces {
    lassign $piece low high
    expr {$along ? [list $ax0 $low $ax1 $high] : [list $low $ay0 $high $ay1]}
  }]
}

global_route -start_incremental

# Cells at violations away from the macros
# A violation with no macro among its sources lies between cells' own wiring, and routing its nets again beside
# the same cells left it: the last pass of c7f2399 left 14 violations in the channel under group 1, and 5 were
# still there after the named nets were routed again (runs/23, trial G). Every cell within 0.3 um of such a
# violation therefore moves aside by four fifths of its width and is legalized again, and the nets of every cell
# that moves are routed again with the named ones. On that pass's database the spot cleared (runs/24, trial L).
set nudge [ord::microns_to_dbu 0.3]
set windows {}
foreach {match type sources x0 y0 x1 y1 layer} $read {
  if {[regexp {inst:\S+} $sources]} {
    set beside 0
    foreach source [regexp -all -inline {inst:\S+} $sources] {
      set inst [$block findInst [string range $source 5 end]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $source 5 end]]]
      }
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set beside 1
      }
    }
    if {$beside} continue
  }
  lappend windows [list [expr {[ord::microns_to_dbu $x0] - $nudge}] [expr {[ord::microns_to_dbu $y0] - $nudge}] \
    [expr {[ord::microns_to_dbu $x1] + $nudge}] [expr {[ord::microns_to_dbu $y1] + $nudge}]]
}

# Windows by 10 um bucket, so that each cell is tested against the few windows near it
set bucket [ord::microns_to_dbu 10]
set buckets {}
foreach window $windows {
  lassign $window wx0 wy0 wx1 wy1
  # A cell is filed by its lower left corner, which can lie up to a cell's width short of the window
  set reach [ord::microns_to_dbu 2]
  for {set bx [expr {($wx0 - $reach) / $bucket}]} {$bx <= $wx1 / $bucket} {incr bx} {
    for {set by [expr {($wy0 - $reach) / $bucket}]} {$by <= $wy1 / $bucket} {incr by} {
      dict lappend buckets "$bx $by" $window
    }
  }
}
set nudged {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]"
  if {![dict exists $buckets $key]} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAP* [$master getName]]} continue
  if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
  # A cell on a clock net stays, so that no clock wire is routed again unless a violation names it, since the
  # stage repairs no timing. Sign-off of trial P's database read 67.6 ps of clock slew at TT at a register of
  # bank port 4, in the pair column beside bank 4's stripped edge, and -16.4 ps of hold at FF at a scan input;
  # whether the stage had routed their clock nets again was not traced.
  set on_clock 0
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} continue
  foreach window [dict get $buckets $key] {
    lassign $window wx0 wy0 wx1 wy1
    if {[$box xMax] >= $wx0 && [$box xMin] <= $wx1 && [$box yMax] >= $wy0 && [$box yMin] <= $wy1} {
      dict set nudged $inst 1
      break
    }
  }
}
if {[dict size $nudged]} {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  foreach inst [dict keys $nudged] {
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
        dict set nets $net 1
      }
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  puts "Cells beside violations away from the macros: [dict size $nudged] moved aside; $shifted, these included, moved\
    after legalization"
}
# Routed length of nets by name, from the router's own report
proc routed_lengths {nets} {
  # Named nets are found by the timer's exact lookup, since its patterns miss names with escaped brackets.
  set found [lmap net $nets {sta::find_net [$net getName]}]
  utl::redirectStringBegin
  report_wire_length -net $found -detailed_route
  set text [utl::redirectStringEnd]
  set lengths {}
  foreach {match name length} [regexp -all -inline -line {Net (\S+) detailed route wire length: ([0-9.]+)um} $text] {
    dict set lengths [string map {\\ {}} $name] $length
  }
  return $lengths
}
set routed {}
foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    lappend routed $net
  }
}
set lengths [routed_lengths $routed]
if {[dict size $lengths] != [llength $routed]} {
  error "the router reported the length of [dict size $lengths] of the [llength $routed] routed nets"
}
foreach net $routed {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

# Strips for the detailed router only
# The strips are made once the global router has taken the routed layout in (global_route -start_incremental),
# so that they keep only the detailed router off the edges. Made before it, on runs/24's last pass, they left 9
# violations (trial P), and after it 3 (trial Q). Either way some of the nets routed again detour round the
# SRAMs where the channel is full: one of 850 um for a 107 um span in trial P, with 3.26 ns of slew and -967.5 ps
# of setup at sign-off, and 62 of 471 nets more than 20 um longer than before in trial Q, up to 1,074 um for
# 155 um. The stage reports the nets that grew.
set obstructions {}
dict for {key area} $strips {
  lassign $key name edge layer
  set pieces [strip_pieces [$block findInst $name] $edge $layer $area]
  puts "Strip on $layer along the $edge edge of $name: $area, in [llength $pieces] pieces between its pins"
  foreach piece $pieces {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$piece]
  }
}
detailed_route -output_drc $out/reports/eco_${pass}_drc.rpt -droute_end_iter $passes -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set file [open $out/reports/eco_${pass}_drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
close $file
puts "Router violations after the strips in $mode mode: $violations after the pass numbered $passes, with\
  [dict size $nets] nets routed again beside [dict size $strips] strips, left in the database"

# Length of the nets routed again, against their wires before
set after [routed_lengths $routed]
set grown [lsort -real -decreasing -index 0 [lmap net $routed {
  set name [string map {\\ {}} [$net getName]]
  set now [expr {[dict exists $after $name] ? [dict get $after $name] : 0.0}]
  list [expr {$now - [dict get $lengths $name]}] $name [dict get $lengths $name] $now
}]]
set long 0
foreach item $grown {
  if {[lindex $item 0] > 20} {
    incr long
  }
}
set clocks [llength [lsearch -all [lmap net $routed {$net getSigType}] CLOCK]]
puts "Nets routed again: [llength $grown], $clocks of them clock nets, $long more than 20 um longer than before"
foreach item [lrange $grown 0 4] {
  lassign $item delta name before now
  puts [format "  %s: %.1f um, before %.1f um" $name $now $before]
}

# Violations that the strips' route leaves are routed again in rounds of their own (flow/eco_clean.tcl), but not
# from here: this session and the three above it (the pass, its start again after RSZ-0074 and its route) keep
# their databases while a child runs, and with a cleanup round below them the top's sessions took 46.8 GB, all a
# 48 GB machine has (runs/26). The session writes its database, names it in a file for the pass's driver
# (flow/canrx/eco_setup.tcl), which starts the cleanup once every session of the pass has ended, and exits.
if {$violations > 0 && [info exists ::env(ECO_CLEAN_ROUNDS)] && $::env(ECO_CLEAN_ROUNDS) > 0} {
  write_db $out/eco_${pass}_strips.odb
  set file [open $out/eco_${pass}_clean_from.txt w]
  puts $file $out/eco_${pass}_strips.odb
  close $file
  exit 0
}
source flow/eco_write.tcl
