# canrx, scan shift mode (ps, fF)

# Clocks
# scan_clk reaches every tree through the test muxes.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Mode
# Shift mode holds scan_mode and scan_en high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set axi_inputs [get_ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid axi_wdata* axi_wstrb*
  axi_wlast axi_wvalid axi_bready axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid axi_arready axi_rid* axi_rdata*
  axi_rresp* axi_rlast axi_rvalid}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains and functional ports
# The tester drives and samples every port at half the scan period.
set outside [at_mean_arrival scan_clk]
set shift_inputs [concat [get_ports {rx*_valid rx*_data* rx*_last rx*_abort scan_in*}] $axi_inputs $register_inputs]
set shift_outputs [concat [get_ports {rx*_ready irq* reg_ack reg_rdata* scan_out*}] $axi_outputs]
set_input_delay {*}$outside -max 5000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 5000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

# Asynchronous inputs
# The raw resets are synchronized in their own domains. The zero input delays only anchor the paths, whose
# bound is the maximum delay.
set_input_delay 0 -clock scan_clk [get_ports {core_rst_n cfg_rst_n can_rst_n_*}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n can_rst_n_*}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n can_rst_n_*}]

# Group reset pins
# Each group takes its raw can reset pin. The top's part of the path, to the group's pin, is bounded to half a
# core period here, and the group bounds its own part from the pin in its own constraints.
set_max_delay 555 -ignore_clock_latency -to [get_pins u_group_*/can_rst_n]
set_false_path -hold -to [get_pins u_group_*/can_rst_n]
