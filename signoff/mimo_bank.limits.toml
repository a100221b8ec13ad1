# Bindura-MIMO bank top: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeregfile_32x46 = 1.2, fakeregfile_64x64 = 1.8 }

[timing]
max_delay_ns = 0.8888

[[timing.clock]]
name = "eq_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ch_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ch_valid"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "ch_tag*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "ch_data*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "cr_*"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_sustained_mbaud"
min = 4000

[[goal]]
figure = "bench_capacity_mbaud"
min = 4500

# Outline at RTL freeze: a 2:1 die around the eight lanes and the spine
[[goal]]
figure = "die_area_um2"
max = 67500
