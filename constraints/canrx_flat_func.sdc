# canrx, functional mode, flat with the groups' netlists: crossings inside the groups (ps)

# The top's constraints time each group by its Liberty view, in which the group's own constraints have already
# bounded the core_clk to can_clk paths of its ingest FIFOs. Read flat, those paths start and end inside the group,
# so the same bound (one core_clk period without hold) is set here, after the top's constraints. It cannot stand in
# the top's own file, where it would match no path.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks can_clk_*]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks can_clk_*]
