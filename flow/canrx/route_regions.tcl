# Global-route capacity of the channel under each group's core_clk and bank pins
# The detailed route's violations gather in the channel under the groups, where the long east-west nets meet
# the group gate, the bank pins on M5 and the crossbar's input registers, while the global route saw free
# tracks there. M2 to M4 of that stretch are priced ROUTE_SPOT_ADJUSTMENT lower, ROUTE_SPOT_INSET um inside the
# macro edges. A region that reaches a macro's edge row takes gcells of no capacity below zero, where they wrap
# round to 65,529 tracks (GRT-0114), and the route stage of 767dc39 then read M3 at 5.5 times its tracks and
# setup at -392.8 ps against -183.8 ps without the regions.
if {[info exists ::env(ROUTE_SPOT_ADJUSTMENT)] && $::env(ROUTE_SPOT_ADJUSTMENT) ne ""} {
  set route_block [ord::get_db_block]
  foreach route_group [$route_block getInsts] {
    if {[[$route_group getMaster] getName] ne "canrx_group"} continue
    set group_box [$route_group getBBox]
    set pin_x {}
    foreach term [$route_group getITerms] {
      if {[$term getNet] eq "NULL"} continue
      if {![regexp {^(core_clk|bank_\w+)(\[|$)} [[$term getMTerm] getName]]} continue
      set box [$term getBBox]
      lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {![llength $pin_x]} {
      error "[$route_group getName] has no core_clk or bank pins"
    }
    set margin [ord::microns_to_dbu $::env(ROUTE_SPOT_MARGIN)]
    set x0 [expr {[tcl::mathfunc::min {*}$pin_x] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}$pin_x] + $margin}]
    # From the highest macro edge under the stretch up to the group
    set y0 ""
    foreach macro [$route_block getInsts] {
      if {![[$macro getMaster] isBlock] || $macro eq $route_group} continue
      set box [$macro getBBox]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] > [$group_box yMin]} continue
      if {$y0 eq "" || [$box yMax] > $y0} {
        set y0 [$box yMax]
      }
    }
    if {$y0 eq ""} {
      error "no macro under the channel of [$route_group getName]"
    }
    set inset [ord::microns_to_dbu $::env(ROUTE_SPOT_INSET)]
    set region [lmap value [list $x0 [expr {$y0 + $inset}] $x1 [expr {[$group_box yMin] - $inset}]] \
      {ord::dbu_to_microns $value}]
    foreach layer {M2 M3 M4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(ROUTE_SPOT_ADJUSTMENT)
    }
    puts "Channel under [$route_group getName]: M2 to M4 at $::env(ROUTE_SPOT_ADJUSTMENT) less in\
      [join [lmap value $region {format %.2f $value}] { }] um"
  }
}
