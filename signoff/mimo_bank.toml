# Bank top: spine with eleven SRAMs, eight placed lanes
include = "signoff/mimo_bank.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/mimo_bank/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mimo_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mimo_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# CI's early run reads the placed lane's views with -D lane_views=build/flow/mimo_lane/placed, and a run on a
# copy of the layout names its folder with -D layout=FOLDER
[vars]
lane_views = "build/flow/mimo_lane"
layout = "build/flow/mimo_bank"

[[macro]]
name = "mimo_lane"
lef = "$lane_views/mimo_lane.lef"
gds = "build/flow/mimo_lane/final.gds"
lib = { slow = "$lane_views/mimo_lane_slow.lib", fast = "$lane_views/mimo_lane_fast.lib", typical = "$lane_views/mimo_lane_typical.lib" }

# Ports that are quiet in a mode still get a budget, so that every input and output is constrained in both
# modes; these are the project's own, beside the specification's entries for the active interfaces.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2222]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2222]

[[timing.port]]
name = "scan_clk"
modes = ["func"]
input_ns = [0.0, 0.2222]

[[timing.port]]
name = "ch_*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "cr_*"
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "eq_clk"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement by the flow's own script"
