# Global route of the placed design, with its congestion map
source flow/common.tcl
open_stage dplace

# The lane routes on M2 to M6 and the top on M2 to M7, with the top's
# reserved M7 tracks already blocked by the floorplan
set top_layer [dict get {mimo_lane M6 mimo_bank M7} $level]
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -congestion_report_file $build_dir/reports/groute.congestion.rpt -verbose

estimate_parasitics -global_routing
source $flow_dir/report.tcl
report_stage groute
if {[ord::openroad_gui_compiled]} {
  save_image -resolution 0.15 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option [list "Heat Maps/Routing Congestion" true] \
    $build_dir/reports/groute.congestion.png
}
save_stage groute
