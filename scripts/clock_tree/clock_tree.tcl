# Clock insertion, skew and slew of one level at one corner, on its final layout
source scripts/flat_timing/load.tcl
set report [open $::env(REPORT) w]
set failures 0

proc figure {name value limit {judged 1}} {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {!$judged} {
    set verdict REPORT
  } elseif {$verdict eq "FAIL"} {
    incr ::failures
  }
  set line [format "clock %s %s: %.1f ps (limit %s) %s" $name $::corner $value $limit $verdict]
  puts $line
  puts $::report $line
}

proc limit {name} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "no limit $name"
  }
  return $::env($name)
}

# Slew at every pin of the clock trees
# Every pin that a clock source reaches through buffers, muxes and gates counts, up to the register and SRAM clock
# pins. The limit is judged at the corners in SLEW_CORNERS and reported at the others.
set network {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach pin [get_fanout -from $source -flat] {
      dict set network [get_full_name $pin] $pin
    }
  }
}
if {[dict size $network] < 2} {
  error "the clocks of mode $mode reach no clock pin"
}
set worst_slew 0.0
set worst_pin ""
dict for {name pin} $network {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
}
figure slew.$mode $worst_slew [limit CLOCK_SLEW_PS] [expr {$corner in $::env(SLEW_CORNERS)}]
puts "  [dict size $network] clock tree pins, worst at $worst_pin"

# Insertion and skew are judged in the functional mode only.
if {$mode ne "func"} {
  close $report
  exit [expr {$failures > 0}]
}

# Clock arrival at the register and SRAM clock pins
# A pin's latency is the midpoint of its earliest and latest arrival, as sign-off and the flow's reports take it;
# the two differ by the derates and by the Liberty's ranges of pin capacitance. Only the pin's rising transition
# counts, the edge that every sink of this design acts on, in ps from the clock's edge. A sink whose clock arrives
# inverted counts from the clock's falling edge.
sta::worst_slack_cmd max
proc arrivals {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \^(?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} continue
      set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
      dict lappend times $clock [expr {1e12 * ([$path arrival] - $edge_time)}]
      if {$edge eq "v"} {
        dict set ::inverted [get_full_name $pin] $clock
      }
    }
    $paths finish
  }
  return [dict map {clock values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

set inverted {}
set sinks {}
set macro_sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set times [arrivals $pin]
  if {[get_full_name [$pin instance]] in $macro_instances} {
    dict set macro_sinks $name $times
  } else {
    dict set sinks $name $times
  }
}
set unclocked 0
dict for {pin times} $sinks {
  if {![dict size $times]} {
    incr unclocked
  }
}
puts "  [dict size $sinks] registers and [dict size $macro_sinks] SRAMs, $unclocked registers reached by no clock"

# Inverted clocks
# A register or SRAM that sees its clock inverted acts on the wrong edge, which no latency figure shows.
foreach pin [lrange [dict keys $inverted] 0 9] {
  puts "  inverted [dict get $inverted $pin] at $pin"
}
set line [format "clock inverted %s: %d sinks (limit 0) %s" $corner [dict size $inverted] \
  [expr {[dict size $inverted] ? "FAIL" : "PASS"}]]
puts $line
puts $report $line
if {[dict size $inverted]} {
  incr failures
}

# Registers of a clock among the named pins, as {pin latency}
proc clocked {pins clock} {
  set found {}
  foreach pin $pins {
    if {[dict exists $::sinks $pin $clock]} {
      dict set found $pin [dict get $::sinks $pin $clock]
    } elseif {[dict exists $::macro_sinks $pin $clock]} {
      dict set found $pin [dict get $::macro_sinks $pin $clock]
    }
  }
  return $found
}

proc latest {times label} {
  if {![dict size $times]} {
    error "no clock pins among $label"
  }
  return [tcl::mathfunc::max {*}[dict values $times]]
}

proc earliest {times label} {
  if {![dict size $times]} {
    error "no clock pins among $label"
  }
  return [tcl::mathfunc::min {*}[dict values $times]]
}

proc spread {times label} {
  return [expr {[latest $times $label] - [earliest $times $label]}]
}

# A level without blocks
# Each clock's insertion from the level's own pin and its skew. INSERTION_LIMITS names a limit for every clock.
if {![llength $block_instances]} {
  set limits $::env(INSERTION_LIMITS)
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![dict exists $limits $clock]} {
      error "INSERTION_LIMITS has no limit for $clock"
    }
    set times [clocked [dict keys $sinks] $clock]
    puts "  $clock reaches [dict size $times] registers"
    figure $clock.insertion [latest $times $clock] [dict get $limits $clock]
    figure $clock.skew [spread $times $clock] [limit SKEW_PS]
  }
  close $report
  exit [expr {$failures > 0}]
}

# Top with blocks
# Every figure counts from the top's clock pin. The top's registers are those outside every block.
set core $::env(CORE_CLOCK)
set top_pins {}
set block_pins {}
dict for {pin times} $sinks {
  set owner ""
  foreach instance $block_instances {
    if {[string first $instance/ $pin] == 0} {
      set owner $instance
    }
  }
  if {$owner eq ""} {
    lappend top_pins $pin
  } else {
    dict lappend block_pins $owner $pin
  }
}

set top_times [clocked $top_pins $core]
puts "  $core reaches [dict size $top_times] top registers and [dict size [clocked [dict keys $macro_sinks] $core]] SRAMs"
figure $core.insertion.top [latest $top_times "top registers"] [limit TOP_INSERTION_PS]
figure $core.insertion.srams [latest [clocked [dict keys $macro_sinks] $core] SRAMs] [limit TOP_INSERTION_PS]
foreach instance $block_instances {
  set times [clocked [dict get $block_pins $instance] $core]
  puts "  $core reaches [dict size $times] registers of $instance"
  figure $core.insertion.$instance [latest $times $instance] [limit BLOCK_INSERTION_PS]
}
figure $core.skew.top [spread $top_times "top registers"] [limit SKEW_PS]
foreach instance $block_instances {
  figure $core.skew.$instance [spread [clocked [dict get $block_pins $instance] $core] $instance] [limit SKEW_PS]
}

# Port registers
# A block's port registers are the endpoints that its inputs reach and the startpoints that reach its outputs,
# inside the block. The top's registers that face it are found the same way outside. Clock pins and inputs held by
# case analysis (the scan enable reaches every flop) are left out, SRAMs and ports are no registers, and only
# registers of the core clock count. The skew is the largest distance between one register of each side.
set register_of {}
foreach pin [concat $top_pins {*}[dict values $block_pins]] {
  dict set register_of [get_full_name [[sta::find_pin $pin] instance]] $pin
}
proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    set instance [$pin instance]
    if {$instance eq "NULL"} continue
    set name [get_full_name $instance]
    if {[dict exists $::register_of $name]} {
      dict set found [dict get $::register_of $name] 1
    }
  }
  return [dict keys $found]
}
proc held {pin} {
  foreach load [get_fanout -from $pin -pin_levels 1 -flat] {
    if {[sta::pin_sim_logic_value $load] in {0 1}} {
      return 1
    }
  }
  return 0
}
foreach instance $block_instances {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    if {[$pin port_name] in $::env(BLOCK_CLOCK_PINS)} continue
    if {[get_property $pin direction] eq "input"} {
      if {[held $pin]} continue
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set inner {}
  set outer {}
  foreach pin [clock_pins_of [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to $outputs -startpoints_only -flat]]] {
    if {[string first $instance/ $pin] == 0} {
      lappend inner $pin
    }
  }
  foreach pin [clock_pins_of [concat [get_fanin -to $inputs -startpoints_only -flat] \
    [get_fanout -from $outputs -endpoints_only -flat]]] {
    if {[string first $instance/ $pin] != 0} {
      lappend outer $pin
    }
  }
  set inner_times [clocked [lsort -unique $inner] $core]
  set outer_times [clocked [lsort -unique $outer] $core]
  puts "  $instance: [dict size $inner_times] port registers, [dict size $outer_times] top registers facing them"
  set distance [expr {max([latest $inner_times "port registers of $instance"] - \
    [earliest $outer_times "top registers facing $instance"], \
    [latest $outer_times "top registers facing $instance"] - [earliest $inner_times "port registers of $instance"])}]
  figure $core.port_skew.$instance $distance [limit PORT_SKEW_PS]
}

# Regional gates
# The trunk's taps are the clock pins of the gates in TAPS, and TAP_COUNT of them must be found.
set taps {}
foreach pattern $::env(TAPS) {
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        dict set taps [get_full_name $pin] [dict get [arrivals $pin] $core]
      }
    }
  }
}
if {[dict size $taps] != $::env(TAP_COUNT)} {
  error "found [dict size $taps] taps ([join [dict keys $taps] {, }]), not $::env(TAP_COUNT)"
}
dict for {pin latency} $taps {
  puts [format "  tap %s: %.1f ps" $pin $latency]
}
figure $core.tap_spread [spread $taps taps] [limit TAP_SPREAD_PS]

# Other clocks of the blocks
# Each clock that reaches a block's registers, other than the core clock, is judged on all of its registers.
set others {}
foreach instance $block_instances {
  foreach pin [dict get $block_pins $instance] {
    foreach clock [dict keys [dict get $sinks $pin]] {
      if {$clock ne $core} {
        dict set others $clock 1
      }
    }
  }
}
if {![dict size $others]} {
  error "no clock but $core reaches a block"
}
foreach clock [lsort [dict keys $others]] {
  set times [clocked [dict keys $sinks] $clock]
  puts "  $clock reaches [dict size $times] registers"
  figure $clock.insertion [latest $times $clock] [limit OTHER_INSERTION_PS]
  figure $clock.skew [spread $times $clock] [limit SKEW_PS]
}

close $report
exit [expr {$failures > 0}]
