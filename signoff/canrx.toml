# Top level with the twelve SRAMs and four copies of canrx_group
include = "signoff/canrx.limits.toml"
design = "designs/canrx.json"

# About 113,000 placed cells with the four groups, against 25,000 in one group
patience = 3

[files]
synth = "build/canrx/synth.v"
odb = "build/canrx/final.odb"
gds = "build/canrx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/canrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/canrx_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "canrx_group"
lef = "build/canrx_group/views/canrx_group.lef"
gds = "build/canrx_group/final.gds"
lib = { slow = "build/canrx_group/views/canrx_group_slow.lib", typical = "build/canrx_group/views/canrx_group_typical.lib", fast = "build/canrx_group/views/canrx_group_fast.lib" }

# Test ports in functional mode, where the chains are idle and the test controller holds them: a fifth of a core
# period at least. With half a period, the chain ports of group 3, which cross the die from the west edge, missed
# setup by 46 ps at global route.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]

# Every port in shift mode, driven and sampled by the tester at half the scan period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
