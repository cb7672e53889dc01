# Clock check self-test constraints (ps, fF)

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name can_clk -period 12500 [get_ports can_clk]
set_clock_groups -asynchronous -group core_clk -group can_clk

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock core_clk 100 [get_ports d]
set_output_delay -clock core_clk 100 [get_ports q_core]
set_input_delay -clock can_clk 100 [get_ports d_can]
set_output_delay -clock can_clk 100 [get_ports q_can]
