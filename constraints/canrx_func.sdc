# canrx, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
for {set p 0} {$p < 4} {incr p} {
  create_clock -name can_clk_$p -period 12500 [get_ports can_clk_$p]
}
set_clock_uncertainty -setup 33.3 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -setup 375 [get_clocks can_clk_*]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Mode
# Functional mode holds the test controls low, so every test mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The test controller holds scan_clk low outside shift mode.
set_case_analysis 0 [get_ports scan_clk]

# Drivers and loads
set axi_inputs [get_ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid axi_wdata* axi_wstrb*
  axi_wlast axi_wvalid axi_bready axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid axi_arready axi_rid* axi_rdata*
  axi_rresp* axi_rlast axi_rvalid}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Links to the protocol engines, 5.0 ns of 12.5 ns on each group's can clock
for {set p 0} {$p < 4} {incr p} {
  set outside [at_mean_arrival can_clk_$p]
  set link_inputs {}
  set link_outputs {}
  for {set c [expr {4 * $p}]} {$c < 4 * $p + 4} {incr c} {
    lappend link_inputs rx${c}_valid rx${c}_data* rx${c}_last rx${c}_abort
    lappend link_outputs rx${c}_ready
  }
  set_input_delay {*}$outside -max 5000 [get_ports $link_inputs]
  set_input_delay {*}$outside -min 0 [get_ports $link_inputs]
  set_output_delay {*}$outside -max 5000 [get_ports $link_outputs]
  set_output_delay {*}$outside -min 0 [get_ports $link_outputs]
}

# Host AXI4 and interrupts on core_clk
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 450 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 450 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
set_output_delay {*}$outside -max 500 [get_ports irq*]
set_output_delay {*}$outside -min 0 [get_ports irq*]

# Register port, 5.0 ns of 10 ns on cfg_clk
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 5000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports
# Chains 0 to 2 are the top's core_clk chains, chain 3 its cfg_clk chain, and bits 4 to 19 pass straight to the
# groups. They are idle in this mode, held by the test controller, and the core_clk ones keep a fifth of the
# period on each side. With half a period, the chain ports of group 3, which cross the die from the west edge,
# missed setup by 46 ps at global route.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 222 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$outside -max 222 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[3]}]
for {set p 0} {$p < 4} {incr p} {
  set group_core {}
  set group_can {}
  foreach k {0 1} {
    lappend group_core [expr {4 + 4 * $p + $k}]
  }
  foreach k {2 3} {
    lappend group_can [expr {4 + 4 * $p + $k}]
  }
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 222 [get_ports [lmap bit $group_core {string cat scan_in\[$bit\]}]]
  set_input_delay {*}$outside -min 0 [get_ports [lmap bit $group_core {string cat scan_in\[$bit\]}]]
  set_output_delay {*}$outside -max 222 [get_ports [lmap bit $group_core {string cat scan_out\[$bit\]}]]
  set_output_delay {*}$outside -min 0 [get_ports [lmap bit $group_core {string cat scan_out\[$bit\]}]]
  set outside [at_mean_arrival can_clk_$p]
  set_input_delay {*}$outside -max 5000 [get_ports [lmap bit $group_can {string cat scan_in\[$bit\]}]]
  set_input_delay {*}$outside -min 0 [get_ports [lmap bit $group_can {string cat scan_in\[$bit\]}]]
  set_output_delay {*}$outside -max 5000 [get_ports [lmap bit $group_can {string cat scan_out\[$bit\]}]]
  set_output_delay {*}$outside -min 0 [get_ports [lmap bit $group_can {string cat scan_out\[$bit\]}]]
}

# Crossings
# The register port bridge and the wake synchronizers carry handshakes and held data between unrelated clocks.
# Each path is bounded to one core_clk period so the synchronizers see a settled value, and hold is not checked
# between unrelated clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Nothing at this level runs from core_clk into a can clock, since the groups bound their own crossings.
for {set p 0} {$p < 4} {incr p} {
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks can_clk_$p] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks can_clk_$p] -to [get_clocks core_clk]
}

# Asynchronous inputs
# The raw resets are synchronized in their own domains. The zero input delays only anchor the paths, whose
# bound is the maximum delay.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
for {set p 0} {$p < 4} {incr p} {
  set_input_delay 0 -clock can_clk_$p [get_ports can_rst_n_$p]
}
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n can_rst_n_*}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n can_rst_n_*}]

# Group crossings at the block edge
# Each group's wake leaves a can_clk register for the gate control's synchronizer. The group's timing model
# launches wake from its can_clk pin, so the can_clk to core_clk bound above covers the whole path, the group's
# half of it included. A bound from the wake pin itself would restart the path there, unclocked and without the
# group's delay. The can reset pin takes the raw pin: the top's part of the path, to the group's pin, is bounded to
# half a core period here, and the group bounds its own part from the pin in its own constraints.
set_max_delay 555 -ignore_clock_latency -to [get_pins u_group_*/can_rst_n]
set_false_path -hold -to [get_pins u_group_*/can_rst_n]
