# Timing ECO on the routed database: repair on extracted parasitics at SS
# and FF, then route only the nets that the repair touched
source flow/common.tcl
source flow/repair.tcl
open_stage droute two
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set top_layer [dict get {mimo_lane M6 mimo_bank M7} $level]

# Parasitics
# extract_parasitics drops the router's patches from the database that it
# reads. The first ECO of the top extracted here and then routed: the
# router saw 1.58 million markers, nearly all of them on nets that were
# never touched. So the routed database is extracted in a session of its
# own, and the one after the ECO only once it is saved.
proc read_extracted {name} {
  global build_dir
  foreach corner $::flow_corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
  set ::parasitics extracted
}
exec env EXTRACT_DB=$build_dir/droute.odb EXTRACT_SPEF=$build_dir/eco_before.spef \
  openroad -no_init -exit flow/extract.tcl > $build_dir/logs/eco.extract.log 2>@1

proc slack_row {label} {
  set setup [sta::worst_slack -max -corner slow]
  set hold_slow [sta::worst_slack -min -corner slow]
  set hold_fast [sta::worst_slack -min -corner fast]
  set cells [llength [[ord::get_db_block] getInsts]]
  puts [format "ECO %-7s setup %7.1f ps  hold SS %7.1f ps  hold FF %7.1f ps  instances %d" \
    $label $setup $hold_slow $hold_fast $cells]
}

remove_fillers
read_extracted eco_before
slack_row before

# Cells and places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Hold takes a margin over the flow's, because flat timing across the lane
# boundary reads hold 4 to 6 ps worse than either level timed alone. Only
# new and resized cells may move in legalization.
set eco_hold_margin [expr {$hold_margin + 6}]
set_global_routing_layer_adjustment M2-$top_layer [dict get {mimo_lane 0.25 mimo_bank 0.15} $level]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin \
    -max_buffer_percent 5} message]} {
  puts "Hold repair stopped: $message"
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of every new, resized or moved cell lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $locked] cells held, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco.congestion.rpt

# Route
detailed_route -output_drc $build_dir/reports/eco.drc.rpt -verbose 1

set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage eco

# Timing on the new routes
exec env EXTRACT_DB=$build_dir/eco.odb EXTRACT_SPEF=$build_dir/eco_after.spef \
  openroad -no_init -exit flow/extract.tcl >> $build_dir/logs/eco.extract.log 2>@1
read_extracted eco_after
slack_row after
source $flow_dir/report.tcl
report_stage eco
