# Global route on the built clock tree, repair on the routes' parasitics,
# antenna check
source flow/common.tcl
source flow/repair.tcl
read_two_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
set ::parasitics global

# The lane routes on M2 to M6 and the top on M2 to M7, with the top's
# reserved M7 tracks already blocked by the floorplan.
# The platform derates every layer by 25%. At the top, after the tree and
# 10,000 hold buffers, that left the router in its extra iterations for
# over five minutes (15 of 50 done), while the same placement without the
# derating used 20% of the tracks and had no overflow. The top takes 15%.
set top_layer [dict get {mimo_lane M6 mimo_bank M7} $level]
set_global_routing_layer_adjustment M2-$top_layer [dict get {mimo_lane 0.25 mimo_bank 0.15} $level]

# The router takes the clock nets from the timer, and gives them all one
# layer range. The top's trunk must stay on M6 with M5 drops, but with its
# 2,000 leaf nets on M5 and M6 as well, the route overflowed. So at the top
# the router sees a clock that stops at the regional gates and at the
# spine's branch buffers, which leaves only the trunk on M5 and M6.
if {$level eq "mimo_bank"} {
  create_clock -name trunk -period 888.8 [get_ports eq_clk]
  set branch_cells [get_cells {clock_spine clock_sram u_datapath/u_lane_gates/g_lane*.u_gate/u_cell}]
  set_disable_timing $branch_cells
  set_routing_layers -signal M2-$top_layer -clock M5-M6
} else {
  read_constraints
  set_routing_layers -signal M2-$top_layer -clock M4-M6
}
pin_access
global_route -congestion_report_file $build_dir/reports/groute.congestion.rpt -verbose \
  -congestion_iterations 20 -allow_congestion
if {$level eq "mimo_bank"} {
  unset_disable_timing $branch_cells
  delete_clock [get_clocks trunk]
  read_constraints
  add_macro_hold_margin
}

# Repair on the routes
# The top's extracted wires in run route-d took 55 ps of setup from the
# worst paths at SS, 31 ps of hold at FF and pushed 18 pins past the slew
# limit, against these estimates. The top repairs setup and slew with those
# margins here. Hold keeps its 8 ps: a margin of 40 ps found 17,237
# endpoints to buffer and one of 20 ps 11,755, because the tree stage leaves
# most endpoints just above 8 ps.
estimate_parasitics -global_routing
set_placement_padding -global -left 1 -right 1
global_route -start_incremental
if {$level eq "mimo_bank"} {
  # A wire of 150 um or more gets a buffer: in route-o a BUFx2 of the
  # sample feed drove 209 um to lane 7's pin, and sign-off's extraction
  # read 328.7 ps of slew at SS against 320 after the ECO had made it SLVT.
  repair_design -slew_margin 20 -max_wire_length 150
  repair_timing -setup -setup_margin 60 -repair_tns 100
} else {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
# Hold again on the routes' parasitics. At the top, while its chains still
# crossed clock groups, this put buffers on about 3,000 scan links and the
# incremental reroute ran for over 20 minutes. With chains inside clock
# groups the top was left with -16.5 ps at FF after the tree.
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent} message]} {
  puts "Hold repair stopped: $message"
}
# Clock slew at TT on the global routes
# The top's tree stage holds its clock drivers to the slew limit on the
# placement's estimate, which read 35.7 ps at TT for one clone's register
# whose extracted routes gave 61.6 ps (route-o); the global routes' estimate
# gave 61.5 ps at TT and 72.0 ps at SS: on such a net the wire sets most of
# the slew, and SS reads only 1.17 times TT. So the drivers are judged again
# here, at SS, where 66 ps is about 56 ps at TT on those nets, and each over
# it goes one size up before legalization.
if {$level eq "mimo_bank"} {
  source $flow_dir/mimo_bank/clock_slew.tcl
  estimate_parasitics -global_routing
  set upsized [upsize_slow_clock_drivers 66.0]
  puts "Clock drivers upsized for slew on the global routes: [llength $upsized] [join $upsized { }]"
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/groute.repair.congestion.rpt
check_placement -verbose

# Antennas
# The kit's technology LEF has no antenna rules, so this finds nothing on
# ASAP7; it stays so that a rule set that has them is repaired.
if {[check_antennas -report_file $build_dir/reports/groute.antenna.rpt]} {
  repair_antennas -iterations 5
  check_antennas -report_file $build_dir/reports/groute.antenna.rpt
}

source $flow_dir/report.tcl
report_stage groute
if {[ord::openroad_gui_compiled]} {
  save_image -resolution 0.15 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option [list "Heat Maps/Routing Congestion" true] \
    $build_dir/reports/groute.congestion.png
}
write_guides $build_dir/groute.guide
save_stage groute
