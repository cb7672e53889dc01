# canrx_group, scan shift mode (ps, fF)

# Clocks
# In shift mode the top drives scan_clk through the test muxes onto both clock pins.
create_clock -name scan_clk_core -period 10000 [get_ports core_clk]
create_clock -name scan_clk_can -period 10000 [get_ports can_clk]
set_clock_uncertainty -setup 300 [get_clocks {scan_clk_core scan_clk_can}]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk_core scan_clk_can}]

# The top balances scan_clk at the two pins by the sum of the gaps at SS and FF, but the can_clk pin's path (test
# mux and buffers) scales with corner apart from the core_clk trunk, so the pin comes late at SS and early at FF.
# With 30 ps more hold in both directions, flat timing of the top of 7a046d2 (runs/22) missed shift-mode hold
# from can_clk to core_clk registers at FF by 14.1 ps at 873 endpoints, and kept 10.3 ps at SS in the other
# direction. Hold from can_clk to core_clk therefore keeps 55 ps more, and from core_clk to can_clk 30 ps more.
set_clock_uncertainty -hold 65 -from [get_clocks scan_clk_can] -to [get_clocks scan_clk_core]
set_clock_uncertainty -hold 40 -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_can]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Shift mode holds scan_mode and scan_en high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains
# Chains 0 and 1 run on the core_clk tree and chains 2 and 3 on the can_clk tree. The tester drives and samples
# them at half the scan period.
set outside [at_mean_arrival scan_clk_core]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1]}]
set outside [at_mean_arrival scan_clk_can]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[2] scan_out[3]}]

# Functional ports
# The neighbours shift on the same scan clock, so the functional ports keep half a scan period on each side.
set core_inputs [get_ports {flt_gnt flt_rvalid flt_rdata* bank_gnt csr_req csr_write csr_addr* csr_wdata* core_rst_n}]
set core_outputs [get_ports {bank_req bank_addr* bank_wdata* flt_req flt_row* csr_ack csr_rdata* irq* busy}]
set can_inputs [get_ports {rx*_valid rx*_data* rx*_last rx*_abort}]
set can_outputs [get_ports {rx*_ready wake}]
set outside [at_mean_arrival scan_clk_core]
set_input_delay {*}$outside -max 5000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 5000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set outside [at_mean_arrival scan_clk_can]
set_input_delay {*}$outside -max 5000 $can_inputs
set_input_delay {*}$outside -min 0 $can_inputs
set_output_delay {*}$outside -max 5000 $can_outputs
set_output_delay {*}$outside -min 0 $can_outputs

# Asynchronous inputs
# can_rst_n is the raw reset pin, synchronized on can_clk inside the group. The zero input delay only anchors the
# path, whose bound is the maximum delay.
set_input_delay 0 -clock scan_clk_can [get_ports can_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports can_rst_n]
set_false_path -hold -from [get_ports can_rst_n]
