# Figures of the routed top: those of every level, then the clock figures of the trunk, the regional gates, the
# group pins, the SRAMs and the top registers that face a group
source flow/finish.tcl
source flow/canrx/clock_report.tcl
report_trunk final
report_top_registers final
report_facing_registers final

# Delay of each regional gate, clock pin to gated clock
foreach kind {group pair} {
  for {set p 0} {$p < 4} {incr p} {
    set gate u_${kind}_gate_$p.u_icg
    set input [pin_arrival $gate/CLK core_clk]
    set output [pin_arrival $gate/GCLK core_clk]
    puts "final gate delay $gate: [join [lmap {corner time} $output \
      {format "%s %.1f ps" $corner [expr {1e12 * ($time - [dict get $input $corner])}]}] {, }]"
  }
}

# Setup and hold at the enable of every regional gate and copy, each against its own clock arrival
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]] {
  if {![regexp {^u_(group|pair)_gate_\d+\.u_icg(_copy\d+)?$} $inst]} continue
  set figures {}
  foreach corner $corners {
    foreach {check kind} {max setup min hold} {
      set path [lindex [find_timing_paths -to [get_pins $inst/ENA] -corner $corner -path_delay $check] 0]
      if {$path eq ""} {
        error "no timed path to $inst/ENA at $corner"
      }
      lappend figures [format "%s %s %.1f ps" $corner $kind [get_property $path slack]]
    }
  }
  puts "final gate enable $inst: [join $figures {, }]"
}
