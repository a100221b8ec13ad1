# Lane views for the top: the abstract (slow session only) and a timing
# model at the session's corner (VIEW_CORNER = slow, typical or fast)
source flow/common.tcl
read_views
read_db $build_dir/dplace.odb
source $platform_dir/setRC.tcl

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/mimo_lane.lef
}

# The model carries no port driver, uncertainty or derate, since the top
# applies its own to the lane's arcs.
create_clock -name eq_clk -period 888.8 [get_ports eq_clk]
estimate_parasitics -placement
write_timing_model -library_name mimo_lane_$view_corner -cell_name mimo_lane \
  $build_dir/mimo_lane_$view_corner.lib
