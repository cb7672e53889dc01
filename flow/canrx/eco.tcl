# Hold of one mode on the extracted wires of the routed top, repaired as an ECO where short, and in the last pass
# the final database, DEF and netlist
# This is the shared flow/eco.tcl with a repair of slew and capacitance on every pass. As there, each pass's
# detailed route runs the router's full schedule and the pass stops if any violation is left (flow/eco_route.tcl),
# so that the violations that the top's route stage leaves after its bounded passes (flow/canrx/route.tcl) are
# worked on until none is left, and no later stage reads a database with router violations.
set start $::env(ECO_FROM).odb
# The script that a start of this pass in a session of its own runs: this one, or the one that sourced it
set eco_script [expr {[info exists ::eco_script] ? $::eco_script : [info script]}]
source flow/load_corners.tcl
set mode $::env(MODE)
# A pass is named by its mode, or by ECO_PASS where two passes run in one mode; its files carry that name.
set pass [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) ne "" ? $::env(ECO_PASS) : $mode}]
set ::env(ECO_PASS) $pass
source $platform/setRC.tcl
# New nets are priced by the global route with the layers' figures fitted to an extraction of the routed top.
source flow/canrx/wire_rc.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Parasitics and constraints, in the order that sign-off reads them
foreach corner $corners {
  read_spef -corner $corner $out/$::env(ECO_FROM).spef
}
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
if {$mode eq "func"} {
  shift_hold_budgets
}
report_corner_slack "routed $pass"

# Cells of one footprint
# The kit's LVT, RVT and SLVT views of a cell share their layout, so a cell that only changed threshold voltage
# keeps its place and its wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
  return $stem
}

# Setup and hold repair
# The global-route estimate put the core inputs' hold about 5 ps better than extraction, and in shift mode the
# scan clocks on both trees time the crossings between them for hold. Sign-off's own extraction read setup 2 ps
# and hold 8 ps worse than this one on the group, so the functional pass also repairs setup where it is short of
# its margin. Where either is short, fill comes out, cells are resized and hold buffers go in, the nets of new,
# resized and moved cells lose their wires, and those nets are routed again.
set worst_hold 1.0
foreach corner $corners {
  set worst_hold [expr {min($worst_hold, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
}
set worst_setup [sta::worst_slack_scene [sta::find_scene [lindex $corners 0]] max]
set repair_setup [expr {$mode eq "func" && $worst_setup < $::env(ROUTE_SETUP_MARGIN) * 1e-12}]
# Both passes repair slew and capacitance on the extracted wires too, with a margin. Sign-off read 750 pins over
# the slew limit at SS on the layout of run 12, whose ECO passes repaired timing only, and 379 on that of
# 620e87f, whose functional pass alone had repaired them on its own extraction.
set repair_electrical 1
if {$repair_setup || $repair_electrical || $worst_hold < $::env(ROUTE_HOLD_MARGIN) * 1e-12} {
  # Cells are known by name, since a new buffer can take the handle of a removed filler.
  remove_fillers
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental

  # The global route's estimate goes in under the extraction, which is then read again over every routed net.
  # The resizer thus keeps an estimate for the nets that it makes: with the extraction alone it priced them by a
  # wire load model (EST-0027) and put 225 BUFx2 on the 528 nets of 9ca7087's routed top that it repaired. On
  # 38db918 such a BUFx2 drove a 119 um net with 0.82 ns of slew after the ECO's route. In this order the repair
  # of e182e55's routed top put in BUFx3 to BUFx24 and no BUFx2. The placement estimate in place of the global
  # route's stopped the repair under the incremental global route (EST-0104).
  utl::redirectStringBegin
  estimate_parasitics -global_routing
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  foreach corner $corners {
    read_spef -corner $corner $out/$::env(ECO_FROM).spef
  }

  # Nets without a whole global route
  # The global route that the session takes from the routed wires can miss a pin of a net (EST-0026), and
  # repair_design then stops on that net (RSZ-0074) after it has put in some of its buffers. On the shift pass of
  # f359d73 it missed pins of 4 nets after the functional pass had left 15 router violations, and rerouting them
  # made it miss pins of many more. Such a pass repairs nothing and only routes again, so that the violations that
  # the previous pass left are still worked on. A pass whose setup repair is by sizing alone builds no tree from
  # the global route, so it still sizes for setup with those nets held, and repairs hold where it can.
  # Nets on which an earlier start's repair_design stopped (RSZ-0074, below) count among them.
  set missing [lsort -unique [concat [lmap {match name} [regexp -all -inline -line {in net (\S+)\.$} $text] \
    {set name}] [expr {[info exists ::env(ECO_MISSING_NETS)] ? $::env(ECO_MISSING_NETS) : {}}]]]
  set sizing [expr {[info exists ::env(ECO_SETUP_MOVES)] && $::env(ECO_SETUP_MOVES) eq "sizing"}]
  if {[info exists ::env(ECO_SETUP_MOVES)] && $::env(ECO_SETUP_MOVES) ni {"" sizing}} {
    error "ECO_SETUP_MOVES=$::env(ECO_SETUP_MOVES): only sizing is known"
  }
  # ECO_SETUP_MOVES=sizing keeps the setup repair to cell size, threshold voltage and pin order, so that it makes
  # no net and removes none.
  set moves [expr {$sizing ? {-skip_buffering -skip_buffer_removal -skip_gate_cloning} : {}}]

  # Setup repair
  # Each resized cell's nets are priced by the global route in place of their extraction, which on the routed
  # top put the gain of a sizing round at about three times what the extraction, read again, then showed
  # (runs/20). Sizing therefore runs in rounds, with the extraction read again after each, until the
  # extraction meets the margin or ECO_SIZING_ROUNDS rounds have run. The wires of a resized cell are unchanged
  # until it moves, so the extraction stays valid for them.
  proc repair_setup {moves} {
    global corners out
    set rounds [expr {[llength $moves] ? $::env(ECO_SIZING_ROUNDS) : 1}]
    for {set round 1} {$round <= $rounds} {incr round} {
      repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) {*}$moves -verbose
      if {![llength $moves]} break
      foreach corner $corners {
        read_spef -corner $corner $out/$::env(ECO_FROM).spef
      }
      report_corner_slack "sizing round $round"
      if {[sta::worst_slack_scene [sta::find_scene [lindex $corners 0]] max] >= $::env(ROUTE_SETUP_MARGIN) * 1e-12} break
    }
  }
  if {[llength $missing] && !$sizing} {
    puts "No repair after routing in $mode mode: [llength $missing] nets without a whole global route (EST-0026)"
  } elseif {[llength $missing]} {
    puts "Sizing only after routing in $pass pass: [llength $missing] nets without a whole global route (EST-0026)"
    foreach name $missing {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        puts "Net $name not found in the database, so it is not held"
      } else {
        $net setDoNotTouch 1
      }
    }
    if {$repair_setup} {
      repair_setup $moves
    }
    if {[catch {repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose} message]} {
      puts "Hold repair stopped in $pass pass: $message"
    }
  } else {
    if {$repair_electrical} {
      # The scan enable is constant in either mode and the resizer skips constant nets, so it is freed here.
      unset_case_analysis [get_ports scan_en]
      # The global route can also miss a pin without EST-0026, and repair_design then stops on that net
      # (RSZ-0074), as on the shift pass of the make signoff of runs/26. Its buffers are then already in, so the
      # pass starts again in a session of its own from its first database, with the net among those without a
      # whole global route, at most ten times.
      utl::redirectStringBegin
      set failed [catch {repair_design -slew_margin $::env(ECO_SLEW_MARGIN)} message]
      set text [utl::redirectStringEnd]
      puts -nonewline $text
      if {$failed} {
        set found [regexp -inline {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} \
          $text]
        set known [expr {[info exists ::env(ECO_MISSING_NETS)] ? $::env(ECO_MISSING_NETS) : {}}]
        if {![llength $found] || [lindex $found 1] in $known || [llength $known] >= 10} {
          error "repair_design stopped in $pass pass: $message"
        }
        set ::env(ECO_MISSING_NETS) [concat $known [list [lindex $found 1]]]
        puts "Repair after routing in $pass pass stopped on net [lindex $found 1] (RSZ-0074); the pass starts again\
          with [llength $::env(ECO_MISSING_NETS)] such nets"
        flush stdout
        exec [info nameofexecutable] -no_init -no_splash -exit $eco_script >@ stdout 2>@ stderr
        exit 0
      }
      set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
    }
    if {$repair_setup} {
      repair_setup $moves
    }
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
  }

  # Repeaters on long nets over the slew limit
  # Where the global route misses pins, repair_design cannot run. Pins still over the limit on the extraction
  # get a repeater half way from their driver, since the 4 pins left by run 19 sat at the end of 160 um of wire
  # behind a BUFx16f, which a larger driver would not help.
  if {[info exists ::env(ECO_REPEATER)] && $::env(ECO_REPEATER) ne "" && [llength $missing]} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -digits 1
    set text [utl::redirectStringEnd]
    set loads {}
    foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
      set sta_pin [get_pins -quiet $pin]
      if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} continue
      set net [get_nets -quiet -of_objects $sta_pin]
      if {$net eq ""} continue
      dict lappend loads [get_full_name $net] $sta_pin
    }
    set repeaters 0
    foreach name [dict keys $loads] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found dx dy
      set pins [lsort -unique [dict get $loads $name]]
      set sx 0
      set sy 0
      foreach pin $pins {
        set term [$block findITerm [string map {[ \\[ ] \\]} [get_full_name $pin]]]
        lassign [$term getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set lx [expr {$sx / [llength $pins]}]
      set ly [expr {$sy / [llength $pins]}]
      set reach [expr {(abs($lx - $dx) + abs($ly - $dy)) / 1000.0}]
      if {$reach < $::env(ECO_REPEATER_REACH)} continue
      set x [expr {($dx + $lx) / 2000.0}]
      set y [expr {($dy + $ly) / 2000.0}]
      # Without names of its own the buffer insertion stopped OpenROAD (segmentation fault in makeNewInstName).
      insert_buffer -net [get_nets $name] -load_pins $pins -buffer_cell $::env(ECO_REPEATER) -location [list $x $y] \
        -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
      incr repeaters
      puts [format "Repeater at (%.1f, %.1f) um on %s: %d loads %.0f um from their driver" $x $y $name [llength $pins] $reach]
    }
    puts "Repeaters on nets over the slew limit: $repeaters"
  }

  # Only new and resized cells move: every other placed cell is held firm while they are legalized, and the moving
  # cells keep a site clear on each side. On a copy of run 12's routed database that did not keep the router from
  # the stop on a pin without access (DRT-1231) that the route below provides for.
  set held {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] &&
        [footprint [lindex [dict get $places $name] 1]] eq [footprint [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend moving $name
    }
  }
  puts "Cells legalized in $mode mode: [llength $moving] new or resized"
  # Names are looked up one by one, since they hold brackets that a pattern would read as classes.
  set moving [lmap name $moving {sta::find_instance $name}]
  if {[llength $moving]} {
    set_placement_padding -instances $moving -left 1 -right 1
  }
  detailed_placement
  if {[llength $moving]} {
    set_placement_padding -instances $moving -left 0 -right 0
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [$inst getLocation] &&
        [footprint [lindex [dict get $places $name] 1]] eq [footprint [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  # Nets of the previous route's violations are routed again from scratch. Each one's driver is set down where
  # it stands, so that the incremental global route takes the net again.
  if {[info exists ::env(ECO_REROUTE_FROM)] && [file exists $out/$::env(ECO_REROUTE_FROM)]} {
    set file [open $out/$::env(ECO_REROUTE_FROM)]
    set report [read $file]
    close $file
    set rerouted 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched $net]} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
        set inst [$driver getInst]
        lassign [$inst getLocation] x y
        $inst setLocation $x $y
      }
      dict set touched $net 1
      incr rerouted
    }
    puts "Nets of the previous route's violations routed again: $rerouted"
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Repair after routing in $mode mode: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $out/reports/congestion_eco_$pass.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Detailed route in sessions of their own
  # In run 12 the router stopped once with DRT-1231 on a pin of an untouched register beside new cells, and its
  # second start in the same session routed the whole top again. Each start therefore runs in a session of its
  # own from the database written here, whose wires are whole, and writes the pass's results; after such a stop
  # the next start clears room around the cells named.
  write_db $out/eco_${pass}_placed.odb
  set ::env(ECO_PLACED) $out/eco_${pass}_placed.odb
  set blocked {}
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set ::env(ECO_BLOCKED) $blocked
    file delete $out/eco_${pass}_blocked.txt
    flush stdout
    if {![catch {exec [info nameofexecutable] -no_init -no_splash -exit flow/eco_route.tcl >@ stdout 2>@ stderr}]} {
      exit 0
    }
    if {![file exists $out/eco_${pass}_blocked.txt]} {
      error "the ECO's detailed route stopped in $mode mode"
    }
    set file [open $out/eco_${pass}_blocked.txt]
    set names [read -nonewline $file]
    close $file
    puts "Start $attempt of the ECO's detailed route found no pin access at: $names"
    set blocked [lsort -unique [concat $blocked $names]]
  }
  error "the ECO's detailed route found pins without access in $mode mode after three starts"
}

source flow/eco_write.tcl
