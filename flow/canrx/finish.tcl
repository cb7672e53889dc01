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
