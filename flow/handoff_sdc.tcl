# Hand-off SDC of a routed level with every port budget as a figure (tclsh)
set source_sdc $::env(SDC)
set max_corner $::env(MAX_CORNER)
set min_corner $::env(MIN_CORNER)

# Reference arrivals
# One line per clock from flow/handoff_timing.tcl: clock, reference pin, late and early arrival in ps
proc read_arrivals {path} {
  set file [open $path]
  set arrivals {}
  foreach line [split [string trim [read $file]] \n] {
    lassign $line clock pin late early
    dict set arrivals $clock [dict create pin $pin late $late early $early]
  }
  close $file
  return $arrivals
}

set max_arrivals [read_arrivals $::env(MAX_ARRIVALS)]
set min_arrivals [read_arrivals $::env(MIN_ARRIVALS)]

# Object queries
# The constraints are run in an interpreter of their own, where each query returns tokens of its kind and
# pattern. The tokens pass through concat, lmap and lappend like objects, and every command writes them back as
# the query it came from.
set mark \x1f
set queries {get_ports ports get_pins pins get_clocks clocks get_lib_cells lib_cells}

proc query {kind args} {
  set tokens {}
  foreach pattern [concat {*}$args] {
    if {[string match -* $pattern] || [regexp {[\s{}\\"]} $pattern]} {
      error "get_$kind $args: only plain patterns can be written back"
    }
    lappend tokens "$::mark$kind$::mark$pattern"
  }
  return $tokens
}

proc all_objects {kind} {
  return [list "$::mark$kind$::mark"]
}

proc object_text {tokens} {
  set kinds [lsort -unique [lmap token $tokens {lindex [split $token $::mark] 1}]]
  if {[llength $kinds] != 1} {
    error "a list mixes [join $kinds { and }]"
  }
  set kind [lindex $kinds 0]
  if {[string match all_* $kind]} {
    return "\[$kind\]"
  }
  set patterns [lmap token $tokens {lindex [split $token $::mark] 2}]
  if {[llength $patterns] == 1} {
    return "\[get_$kind [lindex $patterns 0]\]"
  }
  return "\[get_$kind {[join $patterns]}\]"
}

proc is_objects {argument} {
  if {[catch {llength $argument} count] || $count == 0} {
    return 0
  }
  foreach element $argument {
    if {[string index $element 0] ne $::mark} {
      return 0
    }
  }
  return 1
}

proc argument_text {argument} {
  if {[is_objects $argument]} {
    return [object_text $argument]
  }
  if {[string is double -strict $argument] || [regexp {^-[a-z_]+$} $argument]} {
    return $argument
  }
  return [list $argument]
}

# Output lines
set lines {}
proc emit {line} {
  lappend ::lines $line
}

proc record {command args} {
  emit [join [concat $command [lmap argument $args {argument_text $argument}]]]
}

# Port delays
# A budget from the mean arrival is the given figure on top of the reference pin's arrival: the late one at the
# slow corner for -max and the early one at the fast corner for -min. An output delay counts back from the
# capture edge, so it takes the arrival off. A delay for both sides is written once for each side.
proc record_delay {command args} {
  set clock ""
  set options {}
  set sides {}
  set from_mean 0
  set value ""
  set objects ""
  for {set i 0} {$i < [llength $args]} {incr i} {
    set argument [lindex $args $i]
    switch -exact -- $argument {
      -clock {
        set clock [lindex $args [incr i]]
      }
      -mean_arrival {
        set from_mean 1
      }
      -max - -min {
        lappend sides [string range $argument 1 end]
      }
      default {
        if {[string match -* $argument] && ![string is double -strict $argument]} {
          lappend options $argument
        } elseif {[is_objects $argument]} {
          set objects $argument
        } else {
          set value $argument
        }
      }
    }
  }
  if {!$from_mean} {
    record $command {*}$args
    return
  }
  if {[lsearch -exact $options -clock_fall] >= 0 || [lsearch -exact $options -reference_pin] >= 0} {
    error "$command $args: a budget from the falling edge or another pin is not resolved"
  }
  if {$sides eq ""} {
    set sides {max min}
  }
  set sign [expr {$command eq "set_output_delay" ? -1 : 1}]
  foreach side $sides {
    if {$side eq "max"} {
      set arrival [dict get $::max_arrivals $clock late]
    } else {
      set arrival [dict get $::min_arrivals $clock early]
    }
    set figure [format %.2f [expr {$value + $sign * $arrival}]]
    emit [join [list $command -clock $clock -$side {*}$options $figure [object_text $objects]]]
  }
}

# Mean arrival at the registers
# In place of the procedures that the constraints source, the figures are resolved here and the clocks are
# propagated, since the figures count from the routed trees.
proc mean_arrival {clock} {
  if {![dict exists $::max_arrivals $clock] || ![dict exists $::min_arrivals $clock]} {
    error "no reference arrival of $clock"
  }
  return [list -clock $clock -mean_arrival]
}

proc budget_procedures {path} {
  if {[file tail $path] ne "sdc.tcl" || [string match [pwd]/* [file normalize $path]]} {
    error "source $path: only the port budget procedures are resolved"
  }
  emit "# Port budgets from the mean clock arrival of the routed level, taken at the reference pin of each clock,"
  emit "# late at $::max_corner for -max and early at $::min_corner for -min"
  foreach clock [lsort [dict keys $::max_arrivals]] {
    emit [format "# %s: %s ps at %s (%s), %s ps at %s (%s)" $clock \
      [dict get $::max_arrivals $clock late] $::max_corner [dict get $::max_arrivals $clock pin] \
      [dict get $::min_arrivals $clock early] $::min_corner [dict get $::min_arrivals $clock pin]]
  }
  emit "set_propagated_clock \[all_clocks\]"
}

# Interpreter of the constraints
set sdc [interp create -safe]
foreach {command kind} $queries {
  interp alias $sdc $command {} query $kind
}
foreach command {all_inputs all_outputs all_clocks} {
  interp alias $sdc $command {} all_objects $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
  set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load set_input_transition
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout} {
  interp alias $sdc $command {} record $command
}
foreach command {set_input_delay set_output_delay} {
  interp alias $sdc $command {} record_delay $command
}
interp alias $sdc at_mean_arrival {} mean_arrival
interp alias $sdc source {} budget_procedures
interp alias $sdc comment {} emit
interp alias $sdc blank {} emit ""

# Source text
# Comments and blank lines between commands are carried over, and those inside loops dropped.
set file [open $source_sdc]
set script {}
set command {}
foreach line [split [read $file] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set text [string trim $command]
  if {$text eq ""} {
    append script "blank\n"
  } elseif {[string index $text 0] eq "#"} {
    append script [list comment $text] \n
  } else {
    append script $command
  }
  set command {}
}
close $file
interp eval $sdc $script

# Output
set text [regsub -all {\n{3,}} [string trim [join $lines \n]] "\n\n"]
set file [open $::env(SDC_OUT) w]
puts $file "# Generated by flow/handoff_sdc.tcl from $source_sdc and the routed level; do not edit"
puts $file $text
close $file
