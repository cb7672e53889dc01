# Port timing of a routed level at one corner under one SDC (OpenSTA)
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out $::env(OUT_DIR)
set corner $::env(CORNER)
set corner_name [dict get {SS slow TT typical FF fast} $corner]
suppress_msg 1212

# Libraries
# The sequential cells come from the build's copies without the clock gate condition, as in the layout stages, so
# that shift mode propagates its clocks through the gates.
set vt_tags {LVT L RVT R SLVT SL}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  set kit_lib [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  read_liberty [file join [file dirname $out] kit [file tail $kit_lib]]
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach abstract $::env(ABSTRACTS) {
  read_liberty [file rootname $abstract]_$corner_name.lib
}

# Routed netlist, parasitics and constraints
read_verilog $out/final.v
link_design $level
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Reference of each mean-arrival budget
# The constraints' budgets count from the clock arrival at one reference pin per clock, a register's clock pin or,
# for a clock that reaches only blocks, a block's clock pin. Its late arrival sets the -max delays and its early
# arrival the -min delays, so both are kept in ps.
if {[info exists ::env(ARRIVALS)]} {
  set file [open $::env(ARRIVALS) w]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set reference [at_mean_arrival $name]
    set index [lsearch -exact $reference -reference_pin]
    if {$index < 0} {
      error "$name: the constraints give no reference pin, so the clock tree is not taken as built"
    }
    set pin [lindex $reference [expr {$index + 1}]]
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    puts $file [list $name [get_full_name $pin] [format %.3f [expr {1e12 * [$late arrival]}]] \
      [format %.3f [expr {1e12 * [$early arrival]}]]]
  }
  close $file
}

# Figures of every port in ps
# Inputs give their latest and earliest arrival at the port for each data edge, which is the input delay on top of
# its clock, and outputs the required time of their worst setup and hold path.
proc path_time {path kind} {
  if {$path eq "NULL"} {
    return none
  }
  return [format %.3f [expr {1e12 * [$path $kind]}]]
}

proc port_figures {} {
  set lines {}
  foreach port [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [get_ports *]] {
    set name [get_name $port]
    set vertex [lindex [sta::Pin_vertices [sta::get_port_pin $port]] 0]
    if {[get_property $port direction] eq "input"} {
      foreach min_max {max min} {
        foreach edge {rise fall} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
          lappend lines [list $name arrival $min_max $edge [path_time $path arrival]]
        }
      }
    } else {
      foreach min_max {max min} {
        set path [sta::vertex_worst_slack_path $vertex $min_max]
        lappend lines [list $name required $min_max - [path_time $path required]]
      }
    }
  }
  return $lines
}

sta::find_timing -full_update
sta::find_requireds
set figures [port_figures]
set file [open $::env(FIGURES) w]
puts $file [join $figures \n]
close $file

# Comparison with the figures of another SDC
# Only the delays of this corner's side are compared (-max at SS, -min at FF); a figure that differs by more than
# the 0.01 ps of rounding, or a port timed in one and not in the other, fails.
if {[info exists ::env(COMPARE)]} {
  set file [open $::env(COMPARE)]
  set reference [split [string trim [read $file]] \n]
  close $file
  set side $::env(COMPARE_DELAY)
  set compared 0
  set largest 0.0
  set misses {}
  foreach line $figures expected $reference {
    lassign $line name kind min_max edge value
    if {[lrange $line 0 3] ne [lrange $expected 0 3]} {
      error "port lists differ: '$line' against '$expected'"
    }
    if {$min_max ne $side} {
      continue
    }
    incr compared
    set expected_value [lindex $expected 4]
    if {$value eq "none" || $expected_value eq "none"} {
      if {$value ne $expected_value} {
        lappend misses "$name $kind $min_max $edge: $value against $expected_value"
      }
      continue
    }
    set difference [expr {abs($value - $expected_value)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > 0.01} {
      lappend misses "$name $kind $min_max $edge: $value against $expected_value ps"
    }
  }
  foreach miss [lrange $misses 0 19] {
    puts "handoff_sdc $level [file tail $::env(SDC)] $corner: $miss"
  }
  set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
  puts [format "handoff_sdc %s %s %s: %d %s figures of %d ports, %d differ, largest difference %.3f ps: %s" \
    $level [file tail $::env(SDC)] $corner $compared $side [llength [get_ports *]] [llength $misses] $largest $verdict]
  if {[llength $misses]} {
    exit 1
  }
}
