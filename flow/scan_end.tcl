# Scan chains that end on a synchronizer's first stage
# A first stage that drives a chain's scan_out port puts a crossing's unsettled flop on an output, and sign-off's
# crossings check fails it. Placement's stitch (flow/scan_stitch.tcl) swaps such a flop with the one before it,
# which in the top of runs/25 was another first stage: its cfg_clk chain ended on
# u_cfg_bridge.u_ack_sync.sync_stage1 and then u_cfg_bridge.u_alive_sync.sync_stage1, since synthesis named their
# second stages ack_seen and alive_seen. Here the last flop of the chain that is not a first stage moves to its
# end. A chain of first stages only stops the stage.
# The chain is read back from its port through buffers and inverters to the flops' SI and QN pins. Returns the
# flops in chain order and the pin on the last flop's output net that leads to the port (a buffer's input or the
# port itself).
proc scan_chain_flops {block port} {
  set flops {}
  set bterm [$block findBTerm $port]
  set toward $bterm
  set lead ""
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![llength $flops]} {
      set lead $toward
    }
    set input [$inst findITerm SI]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
    } else {
      set flops [linsert $flops 0 $inst]
    }
    set toward $input
    set net [$input getNet]
    if {$net eq "NULL" || [$net getBTerms] ne ""} break
  }
  return [list $flops $lead]
}

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match scan_out* $port]} continue
  lassign [scan_chain_flops $block $port] flops lead
  if {![llength $flops] || ![string match *sync_stage1* [[lindex $flops end] getName]]} continue
  set last [lindex $flops end]
  set k [expr {[llength $flops] - 2}]
  while {$k >= 0 && [string match *sync_stage1* [[lindex $flops $k] getName]]} {
    incr k -1
  }
  if {$k < 0} {
    error "the chain of $port holds only synchronizers' first stages"
  }
  # Flop k leaves its place and goes to the end: before, ... a k b ... z -> port; after, ... a b ... z k -> port.
  # b's scan input takes a's output, k's scan input takes z's output, and the path to the port leaves z's output
  # for k's. Functional loads stay where they are, and the count of inverting flops on the chain is the same.
  set moved [lindex $flops $k]
  set next [lindex $flops [expr {$k + 1}]]
  set in_net [[$moved findITerm SI] getNet]
  set out_net [[$moved findITerm QN] getNet]
  set tail_net [[$last findITerm QN] getNet]
  set next_si [$next findITerm SI]
  $next_si disconnect
  $next_si connect $in_net
  set moved_si [$moved findITerm SI]
  $moved_si disconnect
  $moved_si connect $tail_net
  $lead disconnect
  $lead connect $out_net
  set check [lindex [scan_chain_flops $block $port] 0]
  if {[llength $check] != [llength $flops] || [lindex $check end] ne $moved} {
    error "the chain of $port was not reordered: it now ends on [[lindex $check end] getName]"
  }
  puts "Scan chain of $port ended on [$last getName]; [$moved getName] moved to its end"
}
