# Macros, blockages and pins of canrx: four groups along the north side, each over its slot of SRAMs
#
# Die size (DIE_SIZE in flow/canrx.mk), from the placed canrx_group of 105.516 x 71.550 um at 58% with
# INGEST_DEPTH = 18. Heights from south to north, on the 0.27 um rows and the 2.16 um SRAM grid:
#   south strip   12.96 um  1.08 um margin and 44 rows: AXI4 slave, read merge, registers, interrupts
#   SRAM band     84.24 um  banks of 84.0 um from 12.96 to 96.96 um, filter RAMs at the top of the band
#   channel        8.64 um  to the groups' south edge at 105.84 um, 7.20 um above the filter RAMs (98.64 um)
#   group row     71.55 um
#   north strip    4.86 um  link buffers and can_clk test muxes, 1.08 um of it margin
#   die          182.25 um  667 rows of core
# Widths: the groups stand on a 0.432 um grid (sites of 0.054 um and M5 tracks of 0.048 um) and step by the
# first multiple of it that leaves 10 um between them, 268 x 0.432 = 115.776 um, so the groups of 105.678 um
# stand 10.10 um apart, inside the 12 um limit. The row of groups spans 3 x 115.776 + 105.678 = 453.01 um. At 3:1
# the 182.25 um height gives 546.75 um (10,125 sites), which leaves 47.09 um at the west end for the register
# port bridge, the clock root and the test muxes, and 46.66 um at the east end. The die is 546.75 x 182.25 um, 3.0:1 and
# 99,643 um2. The same stack held the group of 102.762 x 69.390 um at INGEST_DEPTH = 16 in 540.0 x 180.09 um.
# Everything below is placed from the abstract's own size, so the script follows the group as it changes and
# stops where a group no longer fits these zones.
set block [ord::get_db_block]
set db [ord::get_db]
set die [ord::get_die_area]
set die_width [lindex $die 2]
set die_height [lindex $die 3]

proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Span of a block's pins along x, in the block's own coordinates
proc pin_span {master pattern} {
  set low 1e9
  set high -1e9
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    set low [expr {min($low, [ord::dbu_to_microns [$box xMin]])}]
    set high [expr {max($high, [ord::dbu_to_microns [$box xMax]])}]
  }
  return [list $low $high]
}

proc keep_out {block x0 y0 x1 y1 soft} {
  set blockage [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]]
  if {$soft} {
    $blockage setSoft
  }
}

# Sizes by query
set group [$db findMaster canrx_group]
set group_width [ord::dbu_to_microns [$group getWidth]]
set group_height [ord::dbu_to_microns [$group getHeight]]
set bank [$db findMaster fakeram_256x128]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set filter [$db findMaster fakeram7_64x256]
set filter_width [ord::dbu_to_microns [$filter getWidth]]
set filter_height [ord::dbu_to_microns [$filter getHeight]]

# Zones
set south_strip 12.96
set north_strip 4.86
# The filter port column between filter RAM p and bank 2p holds the RAM's port mux, read-merge-write and the
# crossbar's input buffer of group p. The pair column between the banks takes the rest of the slot.
set filter_column 15.12
set halo 2.0

# Grids for macros
# A group's M5 pins must land on the top's M5 tracks and an SRAM's M4 pins on its M4 tracks, both on 0.048 um
# pitch, so groups move in steps of 0.432 um (tracks and sites) and SRAMs stand on 2.16 um in y (tracks and rows)
# and on sites in x.
set group_grid 0.432
set sram_grid 2.16
set site 0.054
set group_step [expr {ceil(($group_width + 10.0) / $group_grid) * $group_grid}]

set group_y [expr {$die_height - $north_strip - $group_height}]
set bank_y $south_strip
set band_top [expr {$bank_y + $bank_height}]
set filter_y [expr {ceil(($band_top - $filter_height) / $sram_grid) * $sram_grid}]
set row_span [expr {3 * $group_step + $group_width}]
set first_x [on_grid [expr {($die_width - $row_span) / 2}] $group_grid]
if {$group_y < $filter_y + $filter_height + 4.0 || $first_x < 40.0 || $group_step - $group_width > 12.0} {
  error [format "canrx_group of %.3f x %.3f um does not fit the die's zones" $group_width $group_height]
}
puts [format "Groups at y %.3f um, channel %.2f um over the banks and %.2f um over the filter RAMs" $group_y \
  [expr {$group_y - $band_top}] [expr {$group_y - $filter_y - $filter_height}]]

for {set p 0} {$p < 4} {incr p} {
  set group_x [expr {$first_x + $p * $group_step}]
  set group_east [expr {$group_x + $group_width}]

  # Group p along the north side
  place_macro -macro_name u_group_$p -location [list $group_x $group_y] -orientation R0

  # Slot p below it, west to east: filter RAM p with its pins facing east into the filter port column, then
  # bank 2p (MY) and bank 2p+1 (R0) with their pins facing the pair column between them. The SRAMs' pins are on
  # one M4 edge, so they keep R0 or MY.
  set bank_even_x [on_grid [expr {$group_x + $filter_width + $filter_column}] $site]
  set bank_odd_x [expr {floor(($group_east - $bank_width) / $site) * $site}]
  place_macro -macro_name u_filter_ram_$p.u_sram -location [list $group_x $filter_y] -orientation MY
  place_macro -macro_name u_crossbar.u_bank_[expr {2 * $p}].u_sram -location [list $bank_even_x $bank_y] \
    -orientation MY
  place_macro -macro_name u_crossbar.u_bank_[expr {2 * $p + 1}].u_sram -location [list $bank_odd_x $bank_y] \
    -orientation R0

  # Keep-outs
  # Cells stay 2 um clear of every macro, where the tap rows are cut too. The gaps between groups and between
  # slots are routing channels for the crossbar and the trunk, so soft blockages keep the placer's logic out and
  # let buffers in later.
  keep_out $block [expr {$group_x - $halo}] [expr {$group_y - $halo}] [expr {$group_east + $halo}] \
    [expr {$group_y + $group_height + $halo}] 0
  keep_out $block [expr {$group_x - $halo}] [expr {$filter_y - $halo}] \
    [expr {$group_x + $filter_width + $halo}] [expr {$filter_y + $filter_height + $halo}] 0
  foreach x [list $bank_even_x $bank_odd_x] {
    keep_out $block [expr {$x - $halo}] [expr {$bank_y - $halo}] [expr {$x + $bank_width + $halo}] \
      [expr {$band_top + $halo}] 0
  }
  if {$p < 3} {
    set next_x [expr {$group_x + $group_step}]
    keep_out $block [expr {$group_east + $halo}] $group_y [expr {$next_x - $halo}] \
      [expr {$group_y + $group_height}] 1
    keep_out $block [expr {$bank_odd_x + $bank_width + $halo}] $bank_y [expr {$next_x - $halo}] \
      $band_top 1
  }

  # North edge pins above group p
  # Each link sits over the group's own pins of that channel, in a span 2 um wider on each side, since the top
  # spaces its pins two tracks apart. can_clk_p lands on the M5 track straight above the group's can_clk pin,
  # next to its test mux in the north strip.
  for {set c 0} {$c < 4} {incr c} {
    lassign [pin_span $group "rx${c}_*"] low high
    set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$group_x + $low - 2.0}] \
      [expr {$group_x + $high + 2.0}]] -pin_names [port_names "rx[expr {4 * $p + $c}]_*"]
  }
  lassign [pin_span $group can_rst_n] low high
  set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$group_x + $low - 1.0}] \
    [expr {$group_x + $high + 1.0}]] -pin_names can_rst_n_$p
  lassign [pin_span $group can_clk] low high
  place_pin -pin_name can_clk_$p -layer M5 -location [list [expr {$group_x + ($low + $high) / 2}] $die_height] \
    -pin_size {0.024 0.084} -force_to_die_boundary
}

# Clock and test pins at the southwest corner, on M4 tracks
place_pin -pin_name core_clk -layer M4 -location {0 3.036} -pin_size {0.084 0.024} -force_to_die_boundary
place_pin -pin_name scan_clk -layer M4 -location {0 4.524} -pin_size {0.084 0.024} -force_to_die_boundary
set_io_pin_constraint -region left:6-40 -pin_names [port_names {core_rst_n scan_mode scan_en scan_in* scan_out*}]

# Register port on the west edge, beside its bridge in the west end
set_io_pin_constraint -region left:50-140 -pin_names [port_names {cfg_clk cfg_rst_n reg_*}]

# Host AXI4 and interrupts centered on the south edge, under the slave and the register block
# Over a fifth of the edge, the 378 pins and the logic behind them made the densest routing of the die. Left to
# the pin placer within 30 to 70 % of the edge, they gathered where their logic sits: 156 of them within 30 um,
# and at the router's seventh pass 1,635 of its 1,837 violations lay in the 50 x 20 um below them. So they are
# placed here in even steps of whole M5 tracks over 30 to 70 % of the edge, channel by channel in the order of
# the port list (AW, W, B, AR, R, then the interrupts) and each bus from bit 0 up.
set m5_grid [$block findTrackGrid [[$db getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_pitch
set track_origin [ord::dbu_to_microns $track_origin]
set track_pitch [ord::dbu_to_microns $track_pitch]
set bits_of {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  dict lappend bits_of $base [list $bit $name]
}
set host_pins {}
foreach bus {axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awvalid axi_awready axi_wdata axi_wstrb
  axi_wlast axi_wvalid axi_wready axi_bid axi_bresp axi_bvalid axi_bready axi_arid axi_araddr axi_arlen
  axi_arsize axi_arburst axi_arvalid axi_arready axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid axi_rready
  irq} {
  lappend host_pins {*}[lmap bit [lsort -integer -index 0 [dict get $bits_of $bus]] {lindex $bit 1}]
}
if {[llength $host_pins] != [llength [port_names {axi_* irq*}]]} {
  error "the south edge's pin list has [llength $host_pins] of [llength [port_names {axi_* irq*}]] AXI4 and interrupt ports"
}
set host_low [expr {0.30 * $die_width}]
set host_step [expr {floor(0.40 * $die_width / ([llength $host_pins] - 1) / $track_pitch) * $track_pitch}]
set host_x [expr {$track_origin + ceil(($host_low - $track_origin) / $track_pitch) * $track_pitch}]
foreach name $host_pins {
  place_pin -pin_name $name -layer M5 -location [list $host_x 0] -pin_size {0.024 0.084} -force_to_die_boundary
  set host_x [expr {$host_x + $host_step}]
}
puts [format "AXI4 and interrupt pins: %d on the south edge from %.3f to %.3f um, %.3f um apart" \
  [llength $host_pins] $host_low [expr {$host_x - $host_step}] $host_step]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
