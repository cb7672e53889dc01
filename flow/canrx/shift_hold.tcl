# Shift mode of canrx before routing: the scan clock balanced at the groups' clock pins, then hold repair
set start cts.odb
source flow/load_corners.tcl
source $platform/setRC.tcl
lassign $::env(CLOCK_WIRE_RC) resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
source flow/canrx/clock_report.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc constraints/${level}_shift.sdc
estimate_parasitics -placement
report_corner_slack "placed shift"

# Scan clock at the groups' can_clk pins
# In shift mode scan_clk reaches each group's core_clk pin through the root mux, the trunk and the group gate, and
# its can_clk pin through the can mux in the north strip alone, about 200 ps earlier at SS. Inside a group that
# skew lands on every path between its can_clk and core_clk registers, which the shift mode times as one clock
# (flat hold -175 ps on a development tree). A chain of delay buffers in front of each can mux's scan input brings
# the can_clk pin to the core_clk pin's arrival. The buffers are of the trunk's threshold voltage, but the trunk's
# delay is half wire, so the chain speeds up more than the trunk from SS to FF (a chain balanced at SS left the
# can_clk pin 40 ps early at FF). Buffers are therefore added while the sum of the two corners' gaps is at least
# SCAN_BALANCE_PS, which leaves the can_clk pin a little late at SS and a little early at FF.
proc scan_gap {p} {
  set gap 0.0
  set core [pin_arrival u_group_$p/core_clk scan_clk]
  dict for {corner time} [pin_arrival u_group_$p/can_clk scan_clk] {
    set gap [expr {$gap + [dict get $core $corner] - $time}]
  }
  return $gap
}

# The input of a clock mux that the scan clock drives
proc scan_input {mux} {
  foreach term [$mux getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal] && [string match clock_scan_* [[$other getInst] getName]]} {
        return $term
      }
    }
  }
  error "no scan clock input on [$mux getName]"
}

proc driver_of {term} {
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  error "[[$term getInst] getName] has no driver"
}

# Delay buffers in front of a mux's scan input while the gap that the given script measures, summed over the
# corners, is at least SCAN_BALANCE_PS
proc balance_scan {name mux gap_script} {
  set block [ord::get_db_block]
  set input [scan_input $mux]
  lassign [$input getAvgXY] - x y
  set count 0
  while {[eval $gap_script] >= $::env(SCAN_BALANCE_PS) * 1e-12 && $count < 60} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_DELAY_BUFFER)] \
      clock_scan_delay_${name}_[incr count]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [$input getNet]
    set output [odb::dbNet_create $block clock_scan_delay_${name}_${count}_out]
    $output setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $input connect $output
    estimate_parasitics -placement
  }
  return $count
}

proc corner_times {arrivals} {
  join [lmap {corner time} $arrivals {format "%s %.1f ps" $corner [expr {1e12 * $time}]}] {, }
}

for {set p 0} {$p < 4} {incr p} {
  set mux [driver_of [[$block findInst u_group_$p] findITerm can_clk]]
  set count [balance_scan can_$p $mux [list scan_gap $p]]
  puts "Scan clock of group $p: $count delay buffers, core_clk pin [corner_times [pin_arrival u_group_$p/core_clk \
    scan_clk]], can_clk pin [corner_times [pin_arrival u_group_$p/can_clk scan_clk]]"
}

# Scan clock at the cfg_clk tree
# The register port bridge's cfg_clk registers take scan_clk through the cfg mux beside the root, about 250 ps
# before the core_clk registers behind the trunk. Shift mode times the bridge's crossings as paths of one clock,
# and their hold repair put chains of ten or more buffers on them, which then missed the crossings' functional
# max delay by up to 49 ps at global route. The cfg mux gets delay buffers in the same way, against the mean
# arrival of the core_clk registers (every tenth register on a core_clk leaf).
proc leaf_clock_pins {pattern step} {
  set pins {}
  set k 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal] && [incr k] % $step == 0} {
        lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
      }
    }
  }
  return $pins
}

proc mean_arrivals {pins} {
  set sums {}
  foreach pin $pins {
    dict for {corner time} [pin_arrival $pin scan_clk] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time / [llength $pins]}]
    }
  }
  return $sums
}

set core_mean [mean_arrivals [leaf_clock_pins {^clock_leaf_(free|group|pair|local)_} 10]]
set cfg_pins [leaf_clock_pins {^clock_leaf_cfg_} 1]
proc cfg_gap {} {
  set gap 0.0
  dict for {corner time} [mean_arrivals $::cfg_pins] {
    set gap [expr {$gap + [dict get $::core_mean $corner] - $time}]
  }
  return $gap
}
set cfg_mux [[lindex [[[$block findBTerm cfg_clk] getNet] getITerms] 0] getInst]
set count [balance_scan cfg $cfg_mux cfg_gap]
puts "Scan clock of the cfg_clk tree: $count delay buffers, core_clk registers [corner_times $core_mean],\
  cfg_clk registers [corner_times [mean_arrivals $cfg_pins]]"
detailed_placement
estimate_parasitics -placement
report_corner_slack "balanced shift"

# Hold repair
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_corner_slack "repaired shift"

write_db $out/shift_hold.odb
