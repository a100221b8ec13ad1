# Lane partition: hardened once, placed eight times in mimo_bank
include = "signoff/mimo_lane.limits.toml"
design = "designs/mimo_lane.json"
patience = 3

[files]
synth = "build/flow/mimo_lane/synth.v"
odb = "build/flow/mimo_lane/final.odb"
gds = "build/flow/mimo_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mimo_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mimo_lane.shift.sdc"]

# Lane port budgets, the project's own split of each period with the spine (see constraints/mimo_lane.func.sdc)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3555]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement by the flow's own script"

# Macros of the spine, for the top's bench that tests the lane where it stands
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# The lane's own bench covers what the bank's ports cannot show: the zero code of err_y in CMA mode, which the
# update engine never reads, and the output registers between the loads that the spine captures.
[[extra_bench]]
top = "mimo_lane_tb"
files = ["tests/lane/mimo_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = [""]
