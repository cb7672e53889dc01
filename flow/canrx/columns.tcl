# Columns of the regional gates: the top's registers behind each gate move into that gate's column
# Placement drew the pair read registers and the groups' input buffers towards the read merge at the die's
# center, up to 230 um from their gates, and no tree below a gate reached them within the 350 ps limit. Each
# gate's registers therefore move to the free slot of its columns nearest to where their data connections pull
# them, and are legalized there. The channel under the groups stays clear: with the input buffers held to the
# filter port column and the channel, the group's bank bus ran along the channel to them, and most of the global
# router's overflow lay along the groups' south edge. Timing repair after the trees mends the longer data wires.
set block [ord::get_db_block]
set halo 2.0
set row [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Slots on every other row, COLUMN_PITCH um apart, so that legalization finds room beside each
# Slots on every other row, COLUMN_PITCH um apart, so that legalization finds room beside each. A slot that one
# gate's registers took is not offered again.
set taken {}
proc column_slots {boxes} {
  set slots {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set y [expr {ceil($y0 / $::row) * $::row}]} {$y < $y1 - $::row} {set y [expr {$y + 2 * $::row}]} {
      for {set x $x0} {$x < $x1 - 1.5} {set x [expr {$x + $::env(COLUMN_PITCH)}]} {
        if {![dict exists $::taken "$x $y"]} {
          lappend slots [list $x $y]
        }
      }
    }
  }
  return $slots
}

# Where a register's data connections pull it: the mean place of the other pins on its D and QN nets
proc pull_point {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach pin {D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {[$term getInst] eq $inst} continue
      lassign [$term getAvgXY] found tx ty
      if {!$found} continue
      set x [expr {$x + [ord::dbu_to_microns $tx]}]
      set y [expr {$y + [ord::dbu_to_microns $ty]}]
      incr count
    }
  }
  if {!$count} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc fill_column {gate boxes} {
  set block [ord::get_db_block]
  set slots [column_slots $boxes]
  set members {}
  foreach term [[[[$block findInst $gate] findITerm GCLK] getNet] getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && ![[$inst getMaster] isBlock]} {
      lappend members [list {*}[pull_point $inst] $inst]
    }
  }
  if {[llength $slots] < [llength $members]} {
    error "$gate: [llength $members] registers for [llength $slots] slots"
  }
  set moved 0
  foreach member [lsort -real -index 1 $members] {
    lassign $member x y inst
    set best -1
    set distance 1e9
    set k 0
    foreach slot $slots {
      set d [expr {abs([lindex $slot 0] - $x) + abs([lindex $slot 1] - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $k
      }
      incr k
    }
    lassign [lindex $slots $best] x y
    set slots [lreplace $slots $best $best]
    dict set ::taken "$x $y" 1
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    if {$distance > 1.0} {
      incr moved
    }
  }
  return [list [llength $members] $moved]
}

for {set p 0} {$p < 4} {incr p} {
  lassign [macro_box u_filter_ram_$p.u_sram] filter_west filter_south filter_east
  lassign [macro_box u_crossbar.u_bank_[expr {2 * $p}].u_sram] even_west band_south even_east band_north
  lassign [macro_box u_crossbar.u_bank_[expr {2 * $p + 1}].u_sram] odd_west
  set pair_column [list [expr {$even_east + $halo}] $band_south [expr {$odd_west - $halo}] $band_north]

  # Pair column between banks 2p and 2p+1
  lassign [fill_column u_pair_gate_$p.u_icg [list $pair_column]] pair pair_moved

  # Filter port column east of filter RAM p, the space under the RAM and the pair column, where the group's bank
  # bus comes down
  lassign [fill_column u_group_gate_$p.u_icg [list \
    [list [expr {$filter_east + $halo}] $band_south [expr {$even_west - $halo}] $band_north] \
    [list $filter_west $band_south [expr {$filter_east + $halo}] [expr {$filter_south - $halo}]] \
    $pair_column]] group group_moved
  puts "Columns of slot $p: $pair_moved of $pair registers behind the pair gate moved, $group_moved of $group\
    behind the group gate"
}
detailed_placement
