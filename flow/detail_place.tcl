# Detailed placement with setup repair at SS
source flow/common.tcl
open_stage gplace
set_dont_use $dont_use_cells

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# SLVT share
# Repair takes SLVT freely, and at most 32% of the cells may be SLVT. The
# SLVT cells with the most slack go back to LVT, one at a time while their
# slack stays above the margin, until the share is down to 28%, which leaves
# room for the clock tree and the repairs that follow.
set slvt_limit 0.28
set slvt_margin 30.0
set cells 0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || ![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base vt]} continue
  incr cells
  if {$vt ne "SL"} continue
  set cell [get_cells [$inst getName]]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  lappend candidates [list [get_property $output slack_max] $cell $output $base]
}
set slvt [llength $candidates]
foreach item [lsort -real -decreasing -index 0 $candidates] {
  if {$slvt <= $slvt_limit * $cells} break
  lassign $item slack cell output base
  if {[get_property $output slack_max] < $slvt_margin} continue
  replace_cell $cell ${base}_ASAP7_75t_L
  incr slvt -1
}
puts [format "SLVT share %.1f%%" [expr {100.0 * $slvt / $cells}]]

detailed_placement
optimize_mirroring
check_placement -verbose

source $flow_dir/report.tcl
report_stage dplace
save_stage dplace
