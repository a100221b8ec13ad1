# Detailed route, antenna repair, filler
source flow/common.tcl
open_stage groute two
set ::parasitics global

set top_layer [dict get {mimo_lane M6 mimo_bank M7} $level]
# The global routes already hold the top's trunk to M5 and M6 (see
# global_route.tcl), so the clock range here only bounds the rest.
set clock_layers [dict get {mimo_lane M4-M6 mimo_bank M2-M7} $level]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set route_args [list -output_drc $build_dir/reports/droute.drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Antennas
# As at global route, the kit has no antenna rules; a rule set that has
# them is repaired and routed again, at most three times.
set rounds 0
while {[check_antennas -report_file $build_dir/reports/droute.antenna.rpt] && $rounds < 3} {
  repair_antennas -iterations 5
  detailed_route {*}$route_args
  incr rounds
}

# Filler in every free site, so that the wells and rails are continuous.
# Decap cells are left out, since their metal can break spacing to wires
# that are already routed.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

source $flow_dir/report.tcl
report_stage droute
save_stage droute
