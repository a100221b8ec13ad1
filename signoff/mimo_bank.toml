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

[[allow]]
what = "unread_input"
names = ["ch_tag[3]", "ch_tag[4]", "ch_tag[5]", "ch_tag[6]"]
reason = "the interface leaves tag bits 6 to 3 unused; the bank reads the subcarrier (bits 2 to 0) and the packet flag (bit 7)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one wherever a chain passes between the ch_clk and eq_clk trees; each is open while its launching flop's clock is low and holds the bit for half a scan_clk period (specification, Test)"

# Clock-domain crossings between ch_clk and eq_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ingress.ring[*].pointer", "u_control.u_ingress.ring[*].pointer_gray", "u_control.u_reset_control.u_ch_ring_reset.ring_reset", "u_control.u_reset_control.u_eq_ring_reset.ring_reset", "u_control.u_scheduler.subcarrier[*].u_state.read_pointer_gray"]
reason = "the rings' write pointers in Gray code, the read pointers' one-step followers in Gray code, and each side's ring reset flag, each into a two-stage synchronizer of the other domain (specification, Staging store and rings, and Resets)"

[[crossing]]
scheme = "reset"
from = ["eq_rst_n"]
to = ["u_control.u_reset_control.u_eq_reset_sync.reset_n_out", "u_control.u_reset_control.u_eq_reset_sync.stage_1"]
modes = ["func"]
reason = "eq_rst_n is asynchronous and enters through a reset synchronizer with asynchronous assertion and synchronous release"

[[crossing]]
scheme = "reset"
from = ["ch_rst_n"]
to = ["u_control.u_reset_control.u_ch_reset_sync.reset_n_out", "u_control.u_reset_control.u_ch_reset_sync.stage_1"]
modes = ["func"]
reason = "ch_rst_n is asynchronous and enters through a reset synchronizer with asynchronous assertion and synchronous release"

[[crossing]]
scheme = "reset"
from = ["u_control.u_reset_control.u_ch_ring_reset.down", "u_control.u_reset_control.u_eq_ring_reset.down"]
modes = ["func"]
reason = "each domain's down flag is a register of its own synchronized reset; the other domain reads it through a two-stage synchronizer without reset (mimo_sync), whose output sets that side's ring reset synchronously (specification, Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_stage_store.config_flags", "u_control.u_stage_store.active_flags"]
to = ["u_control.u_scheduler.look_head_config", "u_control.u_scheduler.look_pair_config", "u_control.u_scheduler.look_head_active", "u_control.u_scheduler.look_pair_active"]
reason = "a staging row's flags are written on ch_clk with the row and read on eq_clk only once the synchronized write pointer shows the row written, and they hold until the row is read"
