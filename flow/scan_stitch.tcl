# Scan chains stitched by location, each within one clock tree
# Sourced after global placement. SCAN_CHAINS pairs each clock port with the chains on its tree.
set block [ord::get_db_block]

proc clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - HB* { set net [[$inst findITerm A] getNet] }
      AO22* { set net [[$inst findITerm A1] getNet] }
      default { return "" }
    }
  }
}

# Flops by clock tree
# A test mux passes its functional clock on A1, so a tree is named after its functional clock port.
set trees {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend trees [clock_root [[$inst findITerm CLK] getNet]] $inst
}
foreach clock [dict keys $trees] {
  if {![dict exists $::env(SCAN_CHAINS) $clock]} {
    error "[llength [dict get $trees $clock]] scan flops on clock tree '$clock' have no chain"
  }
}

# Serpentine order in bands of 4 um, west to east on even bands and back on odd ones
set band [ord::microns_to_dbu 4.0]
foreach {clock chains} $::env(SCAN_CHAINS) {
  set keyed {}
  foreach inst [dict get $trees $clock] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }

  # Each synchronizer's second stage follows its first, so a first stage feeds nothing else.
  set names [lmap inst $ordered {$inst getName}]
  set chain_order {}
  foreach inst $ordered name $names {
    if {[string match *sync_stage2* $name]} continue
    lappend chain_order $inst
    if {[string match *sync_stage1* $name]} {
      set partner [lsearch -exact $names [string map {sync_stage1 sync_stage2} $name]]
      if {$partner >= 0} { lappend chain_order [lindex $ordered $partner] }
    }
  }
  foreach inst $ordered name $names {
    if {[string match *sync_stage2* $name] && [lsearch -exact $chain_order $inst] < 0} { lappend chain_order $inst }
  }

  # Chains of equal length, none ending on a synchronizer's first stage
  set length [expr {int(ceil([llength $chain_order] / double([llength $chains])))}]
  set chain_members {}
  set members {}
  foreach inst $chain_order {
    lappend members $inst
    if {[llength $members] >= $length && ![string match *sync_stage1* [$inst getName]]} {
      lappend chain_members $members
      set members {}
    }
  }
  if {[llength $members]} {
    lappend chain_members $members
  }

  # The last chain ends where the order ends, and a first stage there would drive the scan_out port. In the top
  # of runs/24 the cfg_clk chain ended on u_cfg_bridge.u_alive_sync.sync_stage1, whose second stage synthesis
  # had named alive_seen, and sign-off's crossings check failed on it. Such a flop trades places with the one
  # before it.
  set chain_members [lmap members $chain_members {
    if {[llength $members] > 1 && [string match *sync_stage1* [[lindex $members end] getName]]} {
      set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
    }
    set members
  }]

  foreach chain $chains members $chain_members {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst $members {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $previous
    puts "Scan chain $chain on $clock: [llength $members] flops"
  }
}

# Ties left without a load
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} continue
  set net [[$inst findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] getNet]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
