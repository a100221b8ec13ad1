# Lane views for the top from the routed lane: the abstract (slow session
# only), a timing model at the session's corner (VIEW_CORNER = slow,
# typical or fast) and the clock latency of every flop from the eq_clk pin
source flow/common.tcl
read_views

# ABSTRACT_STAGE = dplace gives early views of the placed lane, with
# estimated wires. They serve the top's synthesis, which needs only the
# lane's outline, pins and arcs, so CI need not route the lane.
set source_stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
read_db $build_dir/$source_stage.odb
source $platform_dir/setRC.tcl
if {$source_stage eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/mimo_lane.lef
}

# The model carries no port driver, uncertainty or derate, since the top
# applies its own to the lane's arcs. A driving cell here would be counted
# into every arc, the clock's too.
# The placed lane has no tree yet, so its early views take ideal clocks:
# propagated through the one unbuffered net, the clock reached 5.7 ns.
create_clock -name eq_clk -period 888.8 [get_ports eq_clk]
if {$source_stage eq "final"} {
  set_propagated_clock [all_clocks]
}
write_timing_model -library_name mimo_lane_$view_corner -cell_name mimo_lane \
  $build_dir/mimo_lane_$view_corner.lib

# Clock latency from the pin to each flop, for the top's clock report
set latency [open $build_dir/mimo_lane_clock_$view_corner.txt w]
foreach pin [all_registers -clock_pins] {
  puts $latency [format "%s %.2f %.2f" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $latency
