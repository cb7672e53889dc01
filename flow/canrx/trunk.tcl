# core_clk trunk of canrx: an H-tree of inverters from the root mux to the eight regional gates
set block [ord::get_db_block]
set db [ord::get_db]

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc term_center {term} {
  set box [$term getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Root mux
# The wrapper's AO22 takes the stronger SLVT size here, since it drives the whole trunk through its first stage.
set root_net [[$block findBTerm core_clk] getNet]
set root_mux [[lindex [$root_net getITerms] 0] getInst]
$root_mux swapMaster [$db findMaster $::env(TRUNK_ROOT_MUX)]
set mux_output [$root_mux findITerm Y]
set core_net [$mux_output getNet]
lassign [term_center $mux_output] root_x root_y

# Loads of the root net that the trunk does not serve directly
set regional_gates {}
set free_loads {}
foreach term [$core_net getITerms] {
  if {$term eq $mux_output} continue
  set inst [$term getInst]
  if {[regexp {^u_(group|pair)_gate_(\d+)\.} [$inst getName] -> kind p]} {
    dict set regional_gates $kind $p $inst
  } else {
    lappend free_loads $term
  }
  $term disconnect
}

# Taps
# Group gate p stands in the channel right under group p's core_clk pin, so the gate alone drives that pin. Pair
# gate p stands in the pair column between banks 2p and 2p+1, a few rows under the banks' clock pins.
set halo 2.0
set row [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set taps {}
for {set p 0} {$p < 4} {incr p} {
  set group [$block findInst u_group_$p]
  lassign [term_center [$group findITerm core_clk]] pin_x pin_y
  set group_gate [dict get $regional_gates group $p]
  lassign [macro_box u_group_$p] - group_south
  dict set taps $p group [list $group_gate $pin_x [expr {$group_south - $halo - 2 * $row}]]

  lassign [macro_box u_crossbar.u_bank_[expr {2 * $p}].u_sram] - - even_east bank_north
  lassign [macro_box u_crossbar.u_bank_[expr {2 * $p + 1}].u_sram] odd_west
  set pair_gate [dict get $regional_gates pair $p]
  dict set taps $p pair [list $pair_gate [expr {($even_east + $odd_west) / 2}] \
    [expr {$bank_north - $::env(TRUNK_PAIR_DEPTH)}]]
}

# H-tree nodes
# The nodes lie on one line, the channel under the groups or TRUNK_LINE_Y. A slot node stands between its two
# gates where the Manhattan lengths to both are equal, or at the nearer gate's x where no such point lies
# between them. The four-way and two-way nodes lie midway between their children, so every slot sees the same
# wire at each level.
lassign [macro_box u_filter_ram_0.u_sram] - - - filter_north
lassign [macro_box u_group_0] - group_south
set channel_y [expr {$::env(TRUNK_LINE_Y) ne "" ? $::env(TRUNK_LINE_Y) : ($filter_north + $group_south) / 2}]
set slot_nodes {}
for {set p 0} {$p < 4} {incr p} {
  lassign [dict get $taps $p group] - group_x group_y
  lassign [dict get $taps $p pair] - pair_x pair_y
  set x [expr {($group_x + $pair_x + abs($channel_y - $pair_y) - abs($group_y - $channel_y)) / 2}]
  lappend slot_nodes [expr {min(max($x, min($group_x, $pair_x)), max($group_x, $pair_x))}]
}
set quad_nodes [list [expr {([lindex $slot_nodes 0] + [lindex $slot_nodes 1]) / 2}] \
  [expr {([lindex $slot_nodes 2] + [lindex $slot_nodes 3]) / 2}]]
set center_x [expr {([lindex $quad_nodes 0] + [lindex $quad_nodes 1]) / 2}]

proc trunk_buffer {name x y {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::env(TRUNK_BUFFER)
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_at $buffer $x $y
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Run to the center
# The trunk leaves the mux northwards along the west end, turns east into the channel and runs along it to the
# center node. Its stages are spread evenly over the run, no more than TRUNK_SEGMENT um apart, with the first one
# beside the mux. Inverters take about half the delay of a buffer over these wires, and with an even count from
# the mux to each tap the gates see the clock upright.
set west_x [expr {$root_x + $::env(TRUNK_WEST_OFFSET)}]
set leg [expr {$west_x - $root_x}]
set rise [expr {$channel_y - $root_y}]
set run [expr {$leg + $rise + $center_x - $west_x}]
set stages [expr {int(ceil($run / $::env(TRUNK_SEGMENT)))}]
if {[string match INV* $::env(TRUNK_BUFFER)] && ($stages + 3) % 2} {
  incr stages
}
set step [expr {$run / $stages}]
# Each node is {x y net stages length}, with the number of stages and the trunk's length in um from the mux to it.
set previous $core_net
set trunk_nodes {}
set trunk_repeater_nets {}
for {set k 0} {$k < $stages} {incr k} {
  set distance [expr {$k * $step}]
  if {$distance <= $leg} {
    set x [expr {$root_x + $distance}]
    set y $root_y
  } elseif {$distance <= $leg + $rise} {
    set x $west_x
    set y [expr {$root_y + $distance - $leg}]
  } else {
    set x [expr {$west_x + $distance - $leg - $rise}]
    set y $channel_y
  }
  set buffer [trunk_buffer clock_trunk_$k $x $y]
  [$buffer findITerm A] connect $previous
  set previous [[$buffer findITerm Y] getNet]
  lappend trunk_nodes [list $x $y $previous [expr {$k + 1}] $distance]
}

# Two, four and eight taps
set center [trunk_buffer clock_trunk_center $center_x $channel_y]
[$center findITerm A] connect $previous
lappend trunk_nodes [list $center_x $channel_y [[$center findITerm Y] getNet] [expr {$stages + 1}] $run]
foreach half {0 1} {
  # A leg from the center longer than TRUNK_SEGMENT gets a non-inverting repeater (TRUNK_LEG_REPEATER) at its
  # middle, so the polarity at every node stays as it was. Without one, runs/22's center node drove two legs of
  # 116 um, 38.9 fF and 3.17 kohm in its SPEF, and the half nodes' inputs saw 109.1 ps of slew at TT.
  set feed [[$center findITerm Y] getNet]
  set leg_length [expr {abs([lindex $quad_nodes $half] - $center_x)}]
  if {$::env(TRUNK_LEG_REPEATER) ne "" && $leg_length > $::env(TRUNK_SEGMENT)} {
    set middle_x [expr {($center_x + [lindex $quad_nodes $half]) / 2}]
    set repeater [trunk_buffer clock_trunk_leg_$half $middle_x $channel_y $::env(TRUNK_LEG_REPEATER)]
    [$repeater findITerm A] connect $feed
    set feed [[$repeater findITerm Y] getNet]
    # The repeater drives its half node alone. As a node that branches could take, it had clock_root_3 hung on
    # leg 1's repeater in runs/24's tree stage, loading the middle of the leg.
    lappend trunk_repeater_nets $feed
  }
  set quad [trunk_buffer clock_trunk_half_$half [lindex $quad_nodes $half] $channel_y]
  [$quad findITerm A] connect $feed
  set half_length [expr {$run + abs([lindex $quad_nodes $half] - $center_x)}]
  lappend trunk_nodes [list [lindex $quad_nodes $half] $channel_y [[$quad findITerm Y] getNet] [expr {$stages + 2}] \
    $half_length]
  foreach p [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set slot [trunk_buffer clock_trunk_slot_$p [lindex $slot_nodes $p] $channel_y]
    [$slot findITerm A] connect [[$quad findITerm Y] getNet]
    lappend trunk_nodes [list [lindex $slot_nodes $p] $channel_y [[$slot findITerm Y] getNet] [expr {$stages + 3}] \
      [expr {$half_length + abs([lindex $slot_nodes $p] - [lindex $quad_nodes $half])}]]
    foreach kind {group pair} {
      lassign [dict get $taps $p $kind] gate x y
      $gate swapMaster [$db findMaster $::env(REGIONAL_GATE)]
      place_at $gate $x $y
      [$gate findITerm CLK] connect [[$slot findITerm Y] getNet]
    }
  }
}

# Wiring rule of the trunk
# The kit allows M6 and M7 wires only at 1, 5 and 9 times the minimum width, and extraction gave a five-fold
# 0.16 um trunk wire the same 12 ohm per um as a minimum one, so TRUNK_RULE keeps the minimum width with double
# spacing.
lassign $::env(TRUNK_RULE) trunk_width trunk_spacing
create_ndr -name clock_trunk -width [list M6 $trunk_width M7 $trunk_width] \
  -spacing [list M6 $trunk_spacing M7 $trunk_spacing]
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach node $trunk_nodes {
  [lindex $node 2] setNonDefaultRule $trunk_rule
}
foreach net $trunk_repeater_nets {
  $net setNonDefaultRule $trunk_rule
}
$core_net setNonDefaultRule $trunk_rule
puts [format "Clock trunk: %d stages to the center over %.1f um, nodes at x %s on the line at y %.2f um" \
  [expr {$stages + 1}] $run [join [lmap x [concat $center_x $quad_nodes $slot_nodes] {format %.1f $x}] ", "] \
  $channel_y]
