# Clock arrival at the trunk's taps, the group pins and the SRAM clock pins, in ps at each corner
proc pin_arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock]} {
    return {}
  }
  return [dict get $arrivals $clock]
}

proc report_spread {stage label pins clock} {
  set times {}
  foreach pin $pins {
    dict for {corner time} [pin_arrival $pin $clock] {
      dict lappend times $corner [expr {1e12 * $time}]
    }
  }
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%s %s %s: %d pins, arrival %.1f to %.1f ps, spread %.1f ps" $stage $label $corner \
      [llength $values] $low $high [expr {$high - $low}]]
  }
}

proc report_trunk {stage} {
  set block [ord::get_db_block]
  set taps {}
  set gates {}
  set groups {}
  set srams {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_(group|pair)_gate_\d+\.u_icg$} $name]} {
      lappend taps $name/CLK
      lappend gates $name/GCLK
    } elseif {$master eq "canrx_group"} {
      lappend groups $name/core_clk
    } elseif {[string match fakeram* $master]} {
      lappend srams $name/clk
    }
  }
  report_spread $stage "trunk taps" $taps core_clk
  foreach pin [concat [lsort $taps] [lsort $groups] [lsort $srams]] {
    puts "$stage arrival $pin: [join [lmap {corner time} [pin_arrival $pin core_clk] \
      {format "%s %.1f ps" $corner [expr {1e12 * $time}]}] {, }]"
  }
  report_spread $stage "group pins" $groups core_clk
  report_spread $stage "SRAM clock pins" $srams core_clk
  for {set p 0} {$p < 4} {incr p} {
    puts "$stage arrival u_group_$p/can_clk: [join [lmap {corner time} [pin_arrival u_group_$p/can_clk can_clk_$p] \
      {format "%s %.1f ps" $corner [expr {1e12 * $time}]}] {, }]"
  }
}

# Latency and skew at the top's own registers, macros and blocks aside, as sign-off counts them
proc report_top_registers {stage} {
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corner_times} $pins {
      dict for {corner time} $corner_times {
        dict lappend times $corner [expr {1e12 * $time}]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "%s top registers %s %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $stage $clock $corner [llength $values] $low $high \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
    }
  }
}

# Top registers that face a group: those on a path to or from one of the group's core_clk ports, through at
# most eight levels of logic
proc facing_flops {net direction} {
  set found {}
  set seen {}
  set level [list $net]
  for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
    set next {}
    foreach current $level {
      foreach term [$current getITerms] {
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $seen $inst]} continue
        set sequential [regexp {^(SDFH|ICG)} [$master getName]]
        if {$direction eq "in" && [$term isOutputSignal]} {
          dict set seen $inst 1
          if {$sequential} {
            lappend found $inst
          } else {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
            }
          }
        } elseif {$direction eq "out" && [$term isInputSignal]} {
          dict set seen $inst 1
          if {$sequential} {
            if {[string match SDFH* [$master getName]]} { lappend found $inst }
          } else {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
          }
        }
      }
    }
    set level $next
  }
  return $found
}

proc report_facing_registers {stage} {
  set block [ord::get_db_block]
  set facing {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "canrx_group"} continue
    foreach term [$inst getITerms] {
      set name [[$term getMTerm] getName]
      set net [$term getNet]
      if {$net eq "NULL" || ![regexp {^(flt_|bank_|csr_|busy|irq|core_rst_n)} $name]} continue
      set direction [expr {[$term isInputSignal] ? "in" : "out"}]
      foreach flop [facing_flops $net $direction] {
        dict set facing [$flop getName] 1
      }
    }
  }
  set times {}
  foreach name [dict keys $facing] {
    dict for {corner time} [pin_arrival $name/CLK core_clk] {
      dict lappend times $corner [expr {1e12 * $time}]
    }
  }
  dict for {corner values} $times {
    puts [format "%s facing registers %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" $stage $corner \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
