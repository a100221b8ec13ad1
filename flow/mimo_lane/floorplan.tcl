# Lane floorplan: outline from the synthesized area, rows, taps and pins
source flow/common.tcl
source flow/geometry.tcl

read_views
read_physical
read_verilog $build_dir/synth.v
link_design mimo_lane
read_constraints

# Cell area at synthesis, with each flop as its scan twin
set cell_area 0
set scan_growth 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [ord::dbu_to_microns [$twin getWidth]] * $row_height - $area}]
  }
}
set core_target [expr {($cell_area + $scan_growth) * (1 + $lane_growth) / $lane_planned_utilization}]
lassign [lane_outline $core_target] lane_width lane_height channel die_width
puts [format "Lane: cells %.1f um2, scan twins +%.1f um2, core target %.1f um2" $cell_area $scan_growth $core_target]
puts [format "Lane outline %.3f x %.3f um (top %.3f um wide, channels %.3f um)" $lane_width $lane_height $die_width $channel]

# Outline and rows
set lane_width [format %.3f $lane_width]
set lane_height [format %.3f $lane_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list 0 $lane_pin_margin $lane_width [expr {$lane_height - $lane_far_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Pins
# All pins stand on the spine-facing (south) edge on M5, three tracks apart,
# in interface groups from west to east. eq_clk sits at the middle of the
# edge, between the two halves of the coefficient bus, so that the regional
# gate in the spine faces the middle of the lane's tree.
set coef [port_bits tap_coef]
set half [expr {[llength $coef] / 2}]
set west_groups [list \
  [concat [port_bits scan_en] [port_bits scan_in]] \
  [concat [port_bits lane_rst_n] [port_bits ctl_valid] [port_bits ctl_half] [port_bits ctl_mode] [port_bits ctl_format]] \
  [port_bits smp_x] \
  [port_bits smp_y] \
  [lrange $coef 0 $half-1]]
set east_groups [list \
  [lrange $coef $half end] \
  [port_bits sym_x] \
  [port_bits sym_y] \
  [port_bits err_x] \
  [port_bits err_y] \
  [port_bits scan_out]]

set pin_pitch 0.144
set group_gap 0.576
set track_offset 0.012
set track_pitch 0.048
set pin_length 0.192
set middle [expr {$track_offset + round(($lane_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]

proc place_on_edge {pin x} {
  global pin_length
  place_pin -pin_name $pin -layer M5 -location [list [format %.3f $x] [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
}

place_on_edge eq_clk $middle
set x [expr {$middle - $group_gap}]
foreach group [lreverse $west_groups] {
  foreach pin [lreverse $group] {
    place_on_edge $pin $x
    set x [expr {$x - $pin_pitch}]
  }
  set x [expr {$x - $group_gap + $pin_pitch}]
}
if {$x + $group_gap < 0} {
  error "lane pins run past the west edge"
}
set x [expr {$middle + $group_gap}]
foreach group $east_groups {
  foreach pin $group {
    place_on_edge $pin $x
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x + $group_gap - $pin_pitch}]
}
if {$x > $lane_width} {
  error "lane pins run past the east edge ($x um)"
}
set placed_pins [llength [concat {*}$west_groups {*}$east_groups]]
if {$placed_pins + 1 != [llength [[ord::get_db_block] getBTerms]]} {
  error "$placed_pins of [llength [[ord::get_db_block] getBTerms]] lane pins have a place"
}

source $flow_dir/report.tcl
report_stage floorplan
save_stage floorplan
