# Global-route capacity of the channel under each group's core clock and bank pins
# The channel between the SRAMs' north edges and the groups carries the top's long east-west nets. Under each
# group it also takes the group's core_clk pin with the group gate below it, and the 128 bank write data pins,
# 11 address pins and the request on M5 over about 14 um, with the crossbar's input registers of that group
# below them. The global route priced that stretch at its full track count and reported no overflow, but the
# detailed route left its violations there: the make signoff of c7f2399 (runs/23) ended its last ECO pass with 14
# of 18 violations in the stretch under group 1, and sign-off's routing check found 6 of its 7 markers there,
# between signal wires and the supply's via stacks at an M5 strap pair. Routing again every net within 2 um of
# them left 88 violations, and with that stretch's M2 to M4 priced at 0.6 of their tracks as well, more (runs/23,
# trials H and I). Here the global route prices M2 to M4 in that stretch of every group at ROUTE_SPOT_ADJUSTMENT
# less than their tracks from the first route on, so that long nets take other rows or M6 over the SRAMs, and
# every ECO pass prices it the same way.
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
    set region [lmap value [list $x0 $y0 $x1 [$group_box yMin]] {ord::dbu_to_microns $value}]
    foreach layer {M2 M3 M4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(ROUTE_SPOT_ADJUSTMENT)
    }
    puts "Channel under [$route_group getName]: M2 to M4 at $::env(ROUTE_SPOT_ADJUSTMENT) less in\
      [join [lmap value $region {format %.2f $value}] { }] um"
  }
}
