# Bindura-MIMO lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

[[timing.clock]]
name = "eq_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the lane's rows sized for the specification's 60% utilization
[[goal]]
figure = "die_area_um2"
max = 5310
