# Clock trees, timing repair at SS and FF against the built trees, detailed placement
set start place.odb
source flow/load_corners.tcl
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl

# Clock wire estimate
# The platform prices clock wires at about 51 ohm/um, while the trees run on M4 to M6 at 12 to 20 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]

# Tree levels
# Each tree has four buffer levels under the port: root, branch, mid and leaf. A clock gate takes a mid buffer's
# place and drives leaf buffers of its own, so gated and free registers sit behind the same number of stages.
# The stock builder put up to three more stages behind each gate and reached the registers at 240 ps at SS.
lassign $::env(CLOCK_BUFFERS) root_master branch_master mid_master leaf_master
lassign $::env(CLOCK_GATES) gate_master wide_gate_master
lassign $::env(CLOCK_FANOUT) leaf_sinks mid_sinks branch_sinks root_sinks
set root_pull $::env(CLOCK_ROOT_PULL)
set branch_pull $::env(CLOCK_BRANCH_PULL)
lassign $::env(CLOCK_GATE_FANOUT) gate_sinks gate_span
lassign $::env(CLOCK_SPAN) leaf_span mid_span branch_span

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

# Groups of items {x y term}, split at the median of the longer side until each has at most limit items
# within a half perimeter of span um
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

proc term_item {term} {
  set box [[$term getInst] getBBox]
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

foreach port {core_clk can_clk} {
  set port_term [$block findBTerm $port]
  set port_net [$port_term getNet]
  set registers {}
  set gates {}
  foreach term [$port_net getITerms] {
    if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
      lappend gates [$term getInst]
    } else {
      lappend registers [term_item $term]
    }
  }

  # Gates
  # A gate's registers get leaf buffers, and the gate moves to their center. A gate whose leaves are more than
  # two or spread wider than a leaf gets the stronger cell.
  set count 0
  set copied 0
  set mid_level {}
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach term [$gated getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [term_item $term]
      }
    }
    set leaves {}
    foreach group [split_by_place $loads $leaf_sinks $leaf_span] {
      lappend leaves [drive_loads clock_leaf_${port}_[incr count] $leaf_master $group]
    }
    foreach leaf $leaves {
      [lindex $leaf 2] connect $gated
    }

    # A gate is copied for each cluster of its leaves, at most CLOCK_GATE_FANOUT of them and within its span.
    # With one gate, the long net to its scattered leaves made those registers the latest of the group (84.6 ps
    # of core_clk skew at SS), and copies for six leaves within 50 um still left them 10 ps behind.
    set clusters [split_by_place $leaves $gate_sinks $gate_span]
    set copies [list $gate]
    for {set index 1} {$index < [llength $clusters]} {incr index} {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block [$gate getName]_copy${index}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach leaf [lindex $clusters $index] {
        [lindex $leaf 2] disconnect
        [lindex $leaf 2] connect $net
      }
      lappend copies $copy
      incr copied
    }
    foreach copy $copies cluster $clusters {
      lassign [item_extent $cluster] x0 y0 x1 y1
      set wide [expr {[llength $cluster] > 2 || $x1 - $x0 + $y1 - $y0 > $leaf_span}]
      $copy swapMaster [$db findMaster [expr {$wide ? $wide_gate_master : $gate_master}]]
      lassign [center_of $cluster] x y
      $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $copy setPlacementStatus PLACED
      lappend mid_level [list $x $y [$copy findITerm CLK]]
    }
  }

  # Free registers
  set leaf_level {}
  foreach group [split_by_place $registers $leaf_sinks $leaf_span] {
    lappend leaf_level [drive_loads clock_leaf_${port}_[incr count] $leaf_master $group]
  }
  set count 0
  foreach group [split_by_place $leaf_level $mid_sinks $mid_span] {
    lappend mid_level [drive_loads clock_mid_${port}_[incr count] $mid_master $group]
  }

  # Branches and roots
  # Branches move from their mids' center towards the pin, and each root drives the branches of one part of the
  # group from near the pin.
  set pin [lindex [[lindex [$port_term getBPins] 0] getBoxes] 0]
  lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
  set pin_x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set count 0
  set branch_level {}
  foreach group [split_by_place $mid_level $branch_sinks $branch_span] {
    lassign [center_of $group] center_x center_y
    set place [list [expr {$center_x + $branch_pull * ($pin_x - $center_x)}] \
      [expr {min(max($center_y + $branch_pull * ($pin_y - $center_y), $core_y0 + 0.5), $core_y1 - 1.0)}]]
    lappend branch_level [drive_loads clock_branch_${port}_[incr count] $branch_master $group $place]
  }
  set count 0
  set root_groups [split_by_place $branch_level $root_sinks [expr {$core_x1 - $core_x0 + $core_y1 - $core_y0}]]
  foreach group $root_groups {
    lassign [center_of $group] center_x center_y
    set x [expr {$pin_x + $root_pull * ($center_x - $pin_x)}]
    set y [expr {min(max($pin_y + $root_pull * ($center_y - $pin_y), $core_y0 + 0.5), $core_y1 - 1.0)}]
    set root [drive_loads clock_root_${port}_[incr count] $root_master $group [list $x $y]]
    [lindex $root 2] connect $port_net
  }
  puts [format "Clock tree of %s: %d free registers, %d gates and %d copies, %d free leaves, %d mid drivers, %d branches, %d roots" \
    $port [llength $registers] [llength $gates] $copied [llength $leaf_level] [llength $mid_level] [llength $branch_level] \
    [llength $root_groups]]
}

global_connect
detailed_placement

# Scan order by clock leaf
# Placement stitched the chains in location bands, so neighbours in a chain often hang on different leaves and
# nearly every scan input missed hold at FF by the leaves' skew. The flops of each tree are stitched again leaf by
# leaf, and only the step from one leaf to the next needs a hold buffer. Chain lengths and the rule that a
# synchronizer's first stage is followed by its second and ends no chain stay as in placement.
proc is_scan_flop {term} {
  return [expr {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI" &&
    [string match SDFH* [[[$term getInst] getMaster] getName]]}]
}

# The scan flop whose input a net reaches, directly or through buffers that repair put on the chain, and the
# buffers passed on the way
proc scan_load {net {depth 0}} {
  foreach term [$net getITerms] {
    if {[is_scan_flop $term]} {
      return [list [$term getInst] {}]
    }
  }
  if {$depth < 3} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lassign [scan_load [[$inst findITerm Y] getNet] [expr {$depth + 1}]] flop passed
        if {$flop ne ""} {
          return [list $flop [linsert $passed 0 $inst]]
        }
      }
    }
  }
  return [list "" {}]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# A chain from its scan_in to its scan_out. The buffers between the port and the first flop stay as the head, and
# those between the last flop and the port as the tail. Buffers between two flops are returned apart, since
# stitching again leaves them without loads.
proc scan_chain {block chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [scan_load $head] first passed
  foreach buffer $passed {
    set head [[$buffer findITerm Y] getNet]
  }
  set flops {}
  set bypassed {}
  set net $head
  while {1} {
    lassign [scan_load $net] next passed
    if {$next eq ""} break
    lappend flops $next
    lappend bypassed {*}$passed
    set net [[$next findITerm QN] getNet]
  }
  lassign [scan_load $head] first
  if {[llength $flops] && $first ne [lindex $flops 0]} {
    error "scan chain $chain does not start at scan_in\[$chain\]"
  }
  # The tail goes back from the port through buffers that drive nothing else. A buffer that also drives logic
  # keeps the old last flop's output, so the tail stops at its load on the way to the port.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tail $out_term
  set driver [net_driver [$out_term getNet]]
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] &&
         [llength [[$tail getNet] getITerms]] + [llength [[$tail getNet] getBTerms]] == 2} {
    set tail [$driver findITerm A]
    set driver [net_driver [$tail getNet]]
  }
  set reached [$tail getNet]
  while {$reached ne $net} {
    set driver [net_driver $reached]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan chain $chain does not end at scan_out\[$chain\]"
    }
    set reached [[$driver findITerm A] getNet]
  }
  return [list $head $flops $tail $bypassed]
}

foreach {clock chains} $::env(SCAN_CHAINS) {
  set ends {}
  set bypassed {}
  set lengths {}
  set flops {}
  foreach chain $chains {
    lassign [scan_chain $block $chain] head members tail passed
    lappend ends $head $tail
    lappend bypassed {*}$passed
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

  # Buffers left between flops without loads
  set removed 0
  foreach buffer [lreverse $bypassed] {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "Scan buffers removed on $clock: $removed of [llength $bypassed]"
}

# Clock wiring rule
# The kit's deck forbids M4 to M6 wires at even multiples of the minimum width, and its width table allows only
# 1, 5 and 9 times, so the nets above the leaves keep the minimum width and take double spacing.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M4 M5 M6} {
  set layer [$tech findLayer $name]
  lappend widths $name [ord::dbu_to_microns [$layer getWidth]]
  lappend spacings $name [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_spaced -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_spaced]
set spaced 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [regexp {^clock_(root|branch|mid)_} [$net getName]]} {
    $net setNonDefaultRule $rule
    incr spaced
  }
}
puts "Clock nets with double spacing: $spaced"

# Port budgets against the built trees
# The constraints take their port delays from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
shift_hold_budgets
estimate_parasitics -placement
report_corner_slack tree
report_clock_arrivals tree

# Trim
# The bisection balances stage counts but not wire lengths, so the registers near the pin are clocked early and
# those in the far corners late. A branch whose registers lie on average more than the tolerance before the
# clock's mean at SS takes a smaller buffer, and one after it a larger one. Leaves are then trimmed alike on their
# earliest and latest register, in a few passes.
set ladders [dict create clock_branch_ $::env(CLOCK_BRANCH_LADDER) clock_leaf_ $::env(CLOCK_LEAF_LADDER)]
set tolerance [expr {$::env(CLOCK_TRIM_PS) * 1e-12}]
set drivers {}
foreach pin [sta::all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set path {}
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    lappend path $driver
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  dict set drivers [get_full_name $pin] $path
}
foreach {prefix measure} {clock_branch_ mean clock_leaf_ span} {
  set ladder [dict get $ladders $prefix]
  for {set pass 1} {$pass <= 3} {incr pass} {
    # A resized cell drops the estimate of its nets, the root net's included, so every pass estimates afresh.
    estimate_parasitics -placement
    set resized 0
    dict for {clock pins} [::clock_arrival::latencies] {
      set times {}
      set groups {}
      dict for {pin corner_times} $pins {
        set time [dict get $corner_times [lindex $corners 0]]
        lappend times $time
        foreach driver [dict get $drivers [get_full_name $pin]] {
          if {[string match $prefix* [$driver getName]]} {
            dict lappend groups $driver $time
          }
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict for {driver group_times} $groups {
        set early [tcl::mathfunc::min {*}$group_times]
        set late [tcl::mathfunc::max {*}$group_times]
        if {$measure eq "mean"} {
          set early [expr {[tcl::mathop::+ {*}$group_times] / [llength $group_times]}]
          set late $early
        }
        set step [lsearch -exact $ladder [[$driver getMaster] getName]]
        if {$early < $mean - $tolerance && $step > 0} {
          incr step -1
        } elseif {$late > $mean + $tolerance && $step >= 0 && $step < [llength $ladder] - 1} {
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

# Timing repair
# Hold is repaired with a margin, since a group inside the top's flat timing was found 4 to 6 ps worse than
# alone.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_corner_slack cts
report_clock_arrivals cts

write_db $out/cts.odb
