# Lane clock tree from the eq_clk pin, then repair on the built tree
source flow/common.tcl
source flow/repair.tcl
read_two_corners
read_db $build_dir/dplace.odb
read_constraints
set_dont_use $dont_use_cells

# Tree
# LVT buffers of x8 and x12 on M5 wires keep the pin-to-flop insertion within
# the 250 ps that the budget gives the lane. The tree builder's dummy loads,
# which balance branches by adding capacitance, took 118 cells and clock
# power in every lane for 10 ps of skew against the 80 ps allowed.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_placement_padding -global -left 1 -right 1
detailed_placement

repair_after_tree

source $flow_dir/report.tcl
report_stage cts
save_stage cts
