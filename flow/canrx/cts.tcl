# Clock trees of canrx: core_clk trunk and the trees below it, cfg_clk, can_clk and scan_clk, then timing repair at
# SS and FF against the built trees and detailed placement
set start place.odb
source flow/load_corners.tcl
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl


# Clock wire estimate
# Every clock net above the leaves takes double spacing, with which extraction gave the trunk on M6 and M7 about
# 12 ohm and 0.10 fF per um, against 0.15 to 0.18 fF in the layers' own estimate.
lassign $::env(CLOCK_WIRE_RC) resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance

proc item_extent {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc center_of {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Groups of items {x y term}, split at the median of the longer side until each has at most limit items within a
# half perimeter of span um
proc split_by_place {items limit span} {
  lassign [item_extent $items] x0 y0 x1 y1
  if {[llength $items] <= $limit && ($x1 - $x0 + $y1 - $y0 <= $span || [llength $items] == 1)} {
    return [list $items]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_place [lrange $sorted $half end] $limit $span]]
}

# A sink as an item: a cell's center, or the pin itself on a macro
proc term_item {term} {
  set inst [$term getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$term getBBox] : [$inst getBBox]}]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $term]
}

# A buffer that drives the given loads on a clock net of its own, named after it, at their center unless a place
# is given. Returns the buffer's input as an item.
proc drive_loads {name master loads {place {}}} {
  set block [ord::get_db_block]
  lassign [expr {[llength $place] ? $place : [center_of $loads]}] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    set term [lindex $load 2]
    $term disconnect
    $term connect $net
  }
  return [list $x $y [$buffer findITerm A]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Buffers in front of a group of loads, one cluster at a time
proc cluster {prefix master items limit span} {
  set drivers {}
  foreach group [split_by_place $items $limit $span] {
    lappend drivers [drive_loads ${prefix}_[incr ::clock_count($prefix)] $master $group]
  }
  return $drivers
}

lassign $::env(CLOCK_BUFFERS) branch_master mid_master leaf_master pad_master
lassign $::env(CLOCK_GATES) gate_master wide_gate_master
lassign $::env(CLOCK_FANOUT) leaf_sinks mid_sinks branch_sinks
lassign $::env(CLOCK_SPAN) leaf_span mid_span branch_span

# A local gate gets leaf buffers for its registers and moves to their center. Where its leaves are more than two
# or spread wider than a leaf, a buffer of the branch cell drives them: an ICGx5 with 13 leaves and 60 fF had
# 141 ps of slew at SS. Returns the gate's clock input as an item.
proc gate_leaves {gate prefix} {
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach term [$gated getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [term_item $term]
    }
  }
  set leaves [cluster $prefix $::leaf_master $loads $::leaf_sinks $::leaf_span]
  lassign [item_extent $leaves] x0 y0 x1 y1
  set wide [expr {[llength $leaves] > 2 || $x1 - $x0 + $y1 - $y0 > $::leaf_span}]
  if {$wide} {
    set leaves [list [drive_loads clock_branch_local_[incr ::clock_count(clock_branch_local)] $::branch_master $leaves]]
  }
  foreach leaf $leaves {
    [lindex $leaf 2] connect $gated
  }
  $gate swapMaster [[ord::get_db] findMaster $::gate_master]
  lassign [center_of $leaves] x y
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  return [list $x $y [$gate findITerm CLK]]
}

source flow/canrx/clock_report.tcl

# Columns of the regional gates
# COLUMN_PITCH empty leaves the registers where placement put them.
if {$::env(COLUMN_PITCH) ne ""} {
  source flow/canrx/columns.tcl
}

# core_clk trunk
source flow/canrx/trunk.tcl

# A branch hung on a trunk node through one pad buffer halfway to it. The node is the nearest, counting half a um
# for each um of trunk from the mux to it, so that a branch under the center takes the center node and not a
# slot node two stages later. With an inverter trunk only the nodes behind an even number of stages carry the
# clock upright. The branches of a node hang on root buffers beside it, eight to a root, so that the trunk net
# carries few extra inputs: 27 branches on one root buffer made 125 fF. Returns the pad.
proc hang_on_trunk {name branch} {
  lassign $branch x y input
  set inverting [string match INV* $::env(TRUNK_BUFFER)]
  set nearest ""
  set best 1e9
  foreach node $::trunk_nodes {
    if {$inverting && [lindex $node 3] % 2} continue
    set cost [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y) + 0.5 * [lindex $node 4]}]
    if {$cost < $best} {
      set best $cost
      set nearest $node
    }
  }
  lassign $nearest node_x node_y node_net
  if {![dict exists $::node_roots $node_net] || [dict get $::node_pads $node_net] == 8} {
    set root [drive_loads clock_root_[incr ::root_count] $::branch_master {} [list $node_x $node_y]]
    [lindex $root 2] connect $node_net
    dict set ::node_roots $node_net [[[lindex $root 2] getInst] findITerm Y]
    dict set ::node_pads $node_net 0
  }
  dict incr ::node_pads $node_net
  set pad [drive_loads $name $::pad_master [list $branch] \
    [list [expr {($x + $node_x) / 2}] [expr {($y + $node_y) / 2}]]]
  [lindex $pad 2] connect [[dict get $::node_roots $node_net] getNet]
  return [[lindex $pad 2] getInst]
}
set node_roots {}
set node_pads {}
set root_count 0

# Trees under the regional gates
# A group gate drives its group's core_clk pin and one pad buffer, which feeds the mid buffers of the top's own
# sinks behind the gate. The filter RAM's clock pin is a leaf sink like any register, so the RAM's data reach the
# group no earlier than the group's flt_rdata budget allows. A pair gate drives its pad buffer and one buffer for
# the clock pins of its two banks (25 fF each), which then lead the bank input registers by about 60 ps at SS. That
# covers the 50 ps hold of the fakeram inputs, which took 649 hold buffers at the 1,112 bank inputs with the banks
# on the register leaves.
# Placement puts a gate's registers where their data pull them, and the crossbar's input buffers and pair read
# registers lie up to 250 um from their gate's tap, towards the read merge at the center. Driven from the tap,
# they came 100 ps after the rest (top registers 291 to 436 ps at SS), and moving them to their gates' columns
# left a placement that did not route. So the mids within GATE_REACH um of the tap stay on the gate, and the
# farther ones are split into branch clusters, each behind a copy of the gate (same enable and test enable) at
# its center, which hangs on the nearest upright trunk node through a pad like a free-running branch. The pads
# then bring every copy to the same target as the rest.
set hooks {}
set gate_copies {}
foreach kind {group pair} {
  for {set p 0} {$p < 4} {incr p} {
    set gate [dict get $regional_gates $kind $p]
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    set banks {}
    foreach term [$gated getITerms] {
      set master [[$term getInst] getMaster]
      if {![$term isInputSignal] || [$master getName] eq "canrx_group"} continue
      if {$kind eq "pair" && [$master isBlock]} {
        lappend banks [term_item $term]
      } else {
        lappend loads [term_item $term]
      }
    }
    if {[llength $banks]} {
      set bank_buffer [drive_loads clock_banks_$p $branch_master $banks]
      [lindex $bank_buffer 2] connect $gated
    }
    set leaves [cluster clock_leaf_${kind}_$p $leaf_master $loads $leaf_sinks $leaf_span]
    set mids [cluster clock_mid_${kind}_$p $mid_master $leaves $mid_sinks $mid_span]
    lassign [$gate getLocation] x y
    set gate_x [ord::dbu_to_microns $x]
    set gate_y [ord::dbu_to_microns $y]
    set near {}
    set far {}
    foreach mid $mids {
      if {abs([lindex $mid 0] - $gate_x) + abs([lindex $mid 1] - $gate_y) <= $::env(GATE_REACH)} {
        lappend near $mid
      } else {
        lappend far $mid
      }
    }
    if {[llength $near]} {
      set pad [drive_loads clock_pad_${kind}_${p}_1 $branch_master $near [list $gate_x $gate_y]]
      [lindex $pad 2] connect $gated
      dict set hooks ${kind}_$p [list [[lindex $pad 2] getInst]]
    }
    set index 0
    foreach branch [expr {[llength $far] ? [split_by_place $far $branch_sinks $branch_span] : {}}] {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy[incr index]]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gate getName]_copy${index}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach mid $branch {
        [lindex $mid 2] connect $net
      }
      lassign [center_of $branch] x y
      place_at $copy $x $y
      dict lappend gate_copies $kind $copy
      dict set hooks ${kind}_${p}_copy$index [list [hang_on_trunk clock_pad_${kind}_${p}_copy${index}_1 \
        [list $x $y [$copy findITerm CLK]]]]
    }
    puts [format "Regional gate %s %d: %d mids on the gate, %d behind %d copies" $kind $p [llength $near] \
      [llength $far] $index]
  }
}

# Free-running sinks on branches of the trunk
# Free registers get leaves, mids and branches as in the group, with each local gate from synthesis in a mid's
# place over leaves of its own. Each branch hangs on the nearest trunk node through one pad buffer, and with an
# inverter trunk only the nodes behind an even number of stages carry the clock upright.
set free_registers {}
set local_gates {}
set local_gate_insts {}
foreach term $free_loads {
  if {[is_gate [$term getInst]]} {
    lappend local_gates [gate_leaves [$term getInst] clock_leaf_local]
    lappend local_gate_insts [$term getInst]
  } else {
    lappend free_registers [term_item $term]
  }
}
set leaves [cluster clock_leaf_free $leaf_master $free_registers $leaf_sinks $leaf_span]
set mids [cluster clock_mid_free $mid_master $leaves $mid_sinks $mid_span]
set branches [cluster clock_branch_free $branch_master [concat $mids $local_gates] $branch_sinks $branch_span]
set count 0
foreach branch $branches {
  incr count
  dict set hooks free_$count [list [hang_on_trunk clock_pad_free_${count}_1 $branch]]
}
puts [format "Clock tree of core_clk: %d free registers, %d local gates, %d free branches, 8 regional gates" \
  [llength $free_registers] [llength $local_gates] [llength $branches]]

# cfg_clk tree
# The register port bridge is small: leaves under one root buffer beside the mux.
set cfg_mux [[lindex [[[$block findBTerm cfg_clk] getNet] getITerms] 0] getInst]
$cfg_mux swapMaster [$db findMaster $::env(TRUNK_ROOT_MUX)]
set cfg_net [[$cfg_mux findITerm Y] getNet]
set loads {}
foreach term [$cfg_net getITerms] {
  if {[$term isInputSignal]} {
    lappend loads [term_item $term]
  }
}
set leaves [cluster clock_leaf_cfg $leaf_master $loads $leaf_sinks $leaf_span]
lassign [$cfg_mux getLocation] x y
set root [drive_loads clock_root_cfg $branch_master $leaves \
  [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
[lindex $root 2] connect $cfg_net
puts "Clock tree of cfg_clk: [llength $loads] registers, [llength $leaves] leaves"

# can_clk paths
# Each group's can_clk pin has its own tree inside the group, so the top only moves the test mux right under the
# pin and gives it the stronger cell.
for {set p 0} {$p < 4} {incr p} {
  set mux [[lindex [[[$block findBTerm can_clk_$p] getNet] getITerms] 0] getInst]
  $mux swapMaster [$db findMaster $::env(TRUNK_ROOT_MUX)]
  lassign [term_center [[$block findInst u_group_$p] findITerm can_clk]] x
  lassign [$mux getLocation] - y
  $mux setLocation [ord::microns_to_dbu $x] $y
}

# scan_clk distribution
# The scan clock runs from its pin past the core_clk and cfg_clk muxes up the west end and along the north strip
# to the four can_clk muxes. A buffer stands beside each mux and drives it and the next buffer, with repeaters
# where two muxes lie more than TRUNK_SEGMENT um apart.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_loads {}
foreach term [$scan_net getITerms] {
  lassign [$term getAvgXY] - x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  lappend scan_loads [list [expr {$x < $root_x + 20.0 ? $y : 1000.0 + $x}] $x $y $term]
}
set previous $scan_net
lassign [term_center [$block findBTerm scan_clk]] last_x last_y
set count 0
foreach load [lsort -real -index 0 $scan_loads] {
  lassign $load - x y term
  set gap [expr {abs($x - $last_x) + abs($y - $last_y)}]
  set repeaters [expr {int(ceil($gap / $::env(TRUNK_SEGMENT))) - 1}]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set share [expr {double($k) / ($repeaters + 1)}]
    set repeater [drive_loads clock_scan_[incr count] $branch_master {} \
      [list [expr {$last_x + $share * ($x - $last_x)}] [expr {$last_y + $share * ($y - $last_y)}]]]
    [lindex $repeater 2] connect $previous
    set previous [[[[lindex $repeater 2] getInst] findITerm Y] getNet]
  }
  $term disconnect
  set buffer [drive_loads clock_scan_[incr count] $branch_master [list [list $x $y $term]] [list $x $y]]
  [lindex $buffer 2] connect $previous
  set previous [[[[lindex $buffer 2] getInst] findITerm Y] getNet]
  set last_x $x
  set last_y $y
}
puts "Scan clock: $count buffers"

global_connect
detailed_placement

# Clock path of a register pin: the drivers from the pin back to the root
proc clock_path {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set path {}
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    lappend path $driver
    set input [expr {[is_gate $driver] ? "CLK" : [string match AO22* [[$driver getMaster] getName]] ? "A1" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return $path
}

# Register latencies of one clock at the first corner, by the instance of a given set that lies on their path
proc arrivals_by {clock instances} {
  set found {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    return {}
  }
  dict for {pin corner_times} [dict get $all $clock] {
    foreach driver [clock_path $pin] {
      if {[dict exists $instances $driver]} {
        dict lappend found [dict get $instances $driver] [dict get $corner_times [lindex $::corners 0]]
        break
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
shift_hold_budgets
estimate_parasitics -placement
report_corner_slack tree
report_clock_arrivals tree
report_trunk tree

# Pads
# Every branch of the top's registers, free or behind a regional gate, starts with a pad buffer. While the mean of
# a branch's registers lies more than half a pad's delay before CLOCK_TARGET_PS at SS, more pads go in front, up to
# four a pass and each halfway to the driver above, so the registers that face a group land in their window and the
# rest of the top stays with them. A branch more than a pad late loses its first pad, but never its last: without
# it a far branch hung on its root buffer over an unbuffered wire (130 ps at FF).
set target [expr {$::env(CLOCK_TARGET_PS) * 1e-12}]
set half_pad [expr {$::env(CLOCK_PAD_PS) * 0.5e-12}]
for {set pass 1} {$pass <= 8} {incr pass} {
  estimate_parasitics -placement
  set firsts {}
  dict for {hook pads} $hooks {
    dict set firsts [lindex $pads 0] $hook
  }
  set added 0
  set removed 0
  dict for {hook times} [arrivals_by core_clk $firsts] {
    set short [expr {$target - [mean $times]}]
    set pads [dict get $hooks $hook]
    if {-$short > 2 * $half_pad && [llength $pads] > 1} {
      set first [lindex $pads 0]
      set net [[$first findITerm A] getNet]
      set input [[lindex $pads 1] findITerm A]
      $input disconnect
      $input connect $net
      set output [[$first findITerm Y] getNet]
      odb::dbInst_destroy $first
      odb::dbNet_destroy $output
      dict set hooks $hook [lrange $pads 1 end]
      incr removed
      continue
    }
    if {$short < $half_pad} continue
    for {set k 0} {$k < min(4, max(1, int($short / (2 * $half_pad))))} {incr k} {
      set first [lindex [dict get $hooks $hook] 0]
      set input [$first findITerm A]
      set net [$input getNet]
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
      }
      lassign [$first getLocation] x0 y0
      lassign [$driver getLocation] x1 y1
      set place [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
      set pad [drive_loads clock_pad_${hook}_[expr {[llength [dict get $hooks $hook]] + 1}] $pad_master \
        [list [list 0 0 $input]] $place]
      [lindex $pad 2] connect $net
      dict set hooks $hook [linsert [dict get $hooks $hook] 0 [[lindex $pad 2] getInst]]
      incr added
    }
  }
  puts "Pad pass $pass: $added pads added, $removed removed"
  if {!$added && !$removed} break
}
detailed_placement
estimate_parasitics -placement
set firsts {}
dict for {hook pads} $hooks {
  dict set firsts [lindex $pads 0] $hook
}
dict for {hook times} [arrivals_by core_clk $firsts] {
  puts [format "padded %s: %d registers, %d pads, arrival %.1f to %.1f ps, mean %.1f ps" $hook [llength $times] \
    [llength [dict get $hooks $hook]] [expr {1e12 * [tcl::mathfunc::min {*}$times]}] \
    [expr {1e12 * [tcl::mathfunc::max {*}$times]}] [expr {1e12 * [mean $times]}]]
}
report_clock_arrivals padded
report_trunk padded

# Trim
# Branches, local gates and mids whose registers lie on average more than CLOCK_TRIM_PS before the clock's mean at
# SS take a smaller cell, and those after it a larger one. Leaves are then trimmed alike on their earliest and latest
# register, in a few passes.
set tolerance [expr {$::env(CLOCK_TRIM_PS) * 1e-12}]
set trims [list clock_branch_ mean $::env(CLOCK_BRANCH_LADDER) local_gates mean $::env(CLOCK_GATE_LADDER) \
  clock_mid_ mean $::env(CLOCK_BRANCH_LADDER) clock_leaf_ span $::env(CLOCK_LEAF_LADDER)]
foreach {prefix measure ladder} $trims {
  set drivers {}
  if {$prefix eq "local_gates"} {
    foreach inst $local_gate_insts {
      dict set drivers $inst $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      dict set drivers $inst $inst
    }
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    # A resized cell drops the estimate of its nets, so every pass estimates afresh.
    estimate_parasitics -placement
    set all {}
    foreach clock {core_clk cfg_clk} {
      dict for {pin corner_times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        dict lappend all $clock [dict get $corner_times [lindex $corners 0]]
      }
    }
    set resized 0
    foreach clock {core_clk cfg_clk} {
      set clock_mean [mean [dict get $all $clock]]
      dict for {driver group_times} [arrivals_by $clock $drivers] {
        set early [tcl::mathfunc::min {*}$group_times]
        set late [tcl::mathfunc::max {*}$group_times]
        if {$measure eq "mean"} {
          set early [mean $group_times]
          set late $early
        }
        set step [lsearch -exact $ladder [[$driver getMaster] getName]]
        if {$early < $clock_mean - $tolerance && $step > 0} {
          incr step -1
        } elseif {$late > $clock_mean + $tolerance && $step >= 0 && $step < [llength $ladder] - 1} {
          incr step
        } else {
          continue
        }
        $driver swapMaster [$db findMaster [lindex $ladder $step]]
        incr resized
      }
    }
    puts "Trim of $prefix* pass $pass: $resized resized"
    if {!$resized} break
  }
}
detailed_placement
estimate_parasitics -placement
report_clock_arrivals trimmed

# Clock wiring rule above the leaves
# The root buffers' nets and the regional gates' nets take the trunk's double spacing as well. With it on every
# pad, branch, mid and scan clock net (378 nets) global routing needed 18 extra passes, and 12 with these alone.
set spaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  if {[regexp {^clock_root_} [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
    incr spaced
  }
}
foreach kind {group pair} {
  dict for {p gate} [dict get $regional_gates $kind] {
    [[$gate findITerm GCLK] getNet] setNonDefaultRule $trunk_rule
    incr spaced
  }
  foreach copy [expr {[dict exists $gate_copies $kind] ? [dict get $gate_copies $kind] : {}}] {
    [[$copy findITerm GCLK] getNet] setNonDefaultRule $trunk_rule
    incr spaced
  }
}
puts "Clock nets with the trunk rule besides the trunk: $spaced"

# Scan order by clock leaf
# Placement stitched the chains in location bands, so neighbours in a chain often hang on different leaves and
# nearly every scan input misses hold at FF by the leaves' skew. The flops of each tree are stitched again leaf by
# leaf, as in the group, and only the step from one leaf to the next needs a hold buffer. Without it the hold
# repair ran out of buffers (RSZ-0060). Placement split the long scan wires with repeaters, which the walk below
# passes through, and a repeater left without loads is removed.
set scan_repeaters {}
proc is_scan_flop {term} {
  return [expr {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI" &&
    [string match SDFH* [[[$term getInst] getMaster] getName]]}]
}

# The next flop of a chain: the scan input reached from a net through buffers alone, the nets of a functional
# buffer tree included. Returns the flop and its net, or no flop and the net that ends the chain.
proc next_scan_flop {net out_net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      set inst [$term getInst]
      if {[is_scan_flop $term]} {
        return [list $inst $current]
      }
      if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq $out_net} continue
        lappend ::scan_repeaters $inst
        lappend queue $output
      }
    }
  }
  return [list "" $net]
}

proc scan_chain {block chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set head $port_net
  foreach term [$port_net getITerms] {
    if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
      set head [[[$term getInst] findITerm Y] getNet]
    }
  }
  set flops {}
  set net $head
  while {1} {
    lassign [next_scan_flop $net $out_net] next net
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tail $out_term
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      set tail [[$term getInst] findITerm A]
    }
  }
  set reached [list $net]
  for {set k 0} {$k < [llength $reached]} {incr k} {
    foreach term [[lindex $reached $k] getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && $term ne $tail} {
        lappend reached [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[$tail getNet] ni $reached} {
    error "scan chain $chain does not end at scan_out\[$chain\]"
  }
  return [list $head $flops $tail]
}

foreach {clock chains} $::env(SCAN_CHAINS) {
  set ends {}
  set lengths {}
  set flops {}
  foreach chain $chains {
    lassign [scan_chain $block $chain] head members tail
    lappend ends $head $tail
    lappend lengths [llength $members]
    lappend flops {*}$members
  }

  # Leaves in bands of 8 um, west to east and back, and flops in bands of 2 um within each leaf
  set keyed {}
  foreach flop $flops {
    foreach term [[[$flop findITerm CLK] getNet] getITerms] {
      if {[$term isOutputSignal]} { set leaf [$term getInst] }
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    lassign [$flop getLocation] x y
    set leaf_band [expr {$leaf_y / [ord::microns_to_dbu 8.0]}]
    set band [expr {$y / [ord::microns_to_dbu 2.0]}]
    lappend keyed [list $leaf_band [expr {$leaf_band % 2 ? -$leaf_x : $leaf_x}] [$leaf getName] \
      $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 \
      [lsort -integer -index 3 [lsort -integer -index 4 $keyed]]]]] {
    set flop [lindex $entry 5]
    if {[string match *sync_stage2* [$flop getName]]} continue
    lappend ordered $flop
    if {[string match *sync_stage1* [$flop getName]]} {
      set partner [$block findInst [string map {sync_stage1 sync_stage2} [$flop getName]]]
      if {$partner ne "NULL" && $partner in $flops} {
        lappend ordered $partner
      }
    }
  }
  foreach flop $flops {
    if {$flop ni $ordered} { lappend ordered $flop }
  }

  # Stitch
  set position 0
  foreach chain $chains length $lengths {head tail} $ends {
    set end [expr {$position + $length}]
    if {$chain eq [lindex $chains end]} {
      set end [llength $ordered]
    }
    while {$end < [llength $ordered] && [string match *sync_stage1* [[lindex $ordered [expr {$end - 1}]] getName]]} {
      incr end
    }
    set previous $head
    foreach flop [lrange $ordered $position [expr {$end - 1}]] {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    puts "Scan chain $chain on $clock: [expr {$end - $position}] flops in leaf order"
    set position $end
  }
}

# Repeaters that no chain uses any more, removed from the end of each old run backwards
# They are kept in the order the walk found them. Sorted as handles they followed the cells' memory addresses,
# so each run freed their database slots in another order and the nets made later took other ids.
set repeaters {}
foreach repeater $scan_repeaters {
  if {$repeater ni $repeaters} {
    lappend repeaters $repeater
  }
}
set found [llength $repeaters]
set removed 0
while {1} {
  set left {}
  foreach repeater $repeaters {
    set net [[$repeater findITerm Y] getNet]
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} {
      lappend left $repeater
    } else {
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $net
      incr removed
    }
  }
  if {[llength $left] == [llength $repeaters]} break
  set repeaters $left
}
puts "Scan repeaters removed: $removed of $found"

# Scan chain ends
# The chains stitched again in leaf order above can end on a synchronizer's first stage, and so did the top's
# placement stitch (runs/25), so the ends are mended here, after the last stitch. The fix lies in this stage,
# since flow/scan_stitch.tcl is a placement input of the signed-off group as well. In runs/25 it ran ahead of
# the leaf-order stitch, which undid it, and sign-off's crossings check failed on u_cfg_bridge.u_alive_sync.
source flow/scan_end.tcl

# Port budgets against the built trees
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
shift_hold_budgets
estimate_parasitics -placement
report_corner_slack trimmed

# Timing repair
# Stitching by leaf leaves some scan wires long across the die, so they are split as in placement first. The scan
# enable is constant in this mode, and the resizer skips constant nets, so the regional gates' copies made above
# would keep their test enables unbuffered (sign-off read 1.0 ns of slew at such pins on the layout of run 12):
# it is freed for the electrical repair, as in placement, and held again for timing repair.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose

# No optimize_mirroring here: two runs from the same placement mirrored 15,296 and 15,293 cells, on ties that
# depend on the session's history, so the stage did not repeat.
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_corner_slack cts
report_clock_arrivals cts
report_trunk cts

write_db $out/cts.odb
