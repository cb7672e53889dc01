# Flat timing self-test constraints (ps, fF)

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports q]
