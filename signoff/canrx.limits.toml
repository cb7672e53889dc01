# Top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 17,000 cells of the top's own; ceiling of twice that
cells = 34000

[limits]
# static drop is shared with the groups, 2.0% here and 1.0% there
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0

[timing]
# crossings and asynchronous inputs bounded by one core_clk period
max_delay_ns = 1.111

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.0333]

[[timing.clock]]
name = "can_clk*"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.010, 0.375]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# protocol-engine links on the north edge
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# host AXI4 on the south edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "irq*"
modes = ["func"]
output_ns = [0.0, 0.5]

# register port on the west edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# outline at RTL freeze: 546.75 x 182.25 um, about 3:1
[[goal]]
figure = "die_area_um2"
max = 99646

# one 128-bit host beat in every cycle of a sustained read
[[goal]]
figure = "bench_host_beat_gaps"
max = 0

[[goal]]
figure = "bench_host_first_beat_cycles"
max = 6

[[goal]]
figure = "bench_filter_decision_cycles"
max = 24
