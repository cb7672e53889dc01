# Channel-group partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 24,000 cells per group; ceiling of twice that
cells = 48000

[limits]
# static drop is shared with the top, 1.0% here and 2.0% there
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
# crossings and asynchronous inputs bounded by one core_clk period
max_delay_ns = 1.111

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.0333]

[[timing.clock]]
name = "can_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.010, 0.375]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline at RTL freeze: 105.678 x 71.55 um at the 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7562
