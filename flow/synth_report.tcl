# Synthesized netlist: cells by master and Vt, area, worst paths, constraint check
source flow/common.tcl
read_views
read_physical
read_verilog $build_dir/synth.v
link_design $level

# Mode func as sign-off reads it, with scan_en held low
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl

set out $build_dir/reports/synth
set block [ord::get_db_block]
set area 0.0
set cells 0
array set by_vt {L 0 R 0 SL 0}
array set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    incr by_vt($vt)
  }
  if {![info exists by_master($name)]} {
    set by_master($name) {0 0.0}
  }
  lassign $by_master($name) count total
  set by_master($name) [list [incr count] [expr {$total + $cell_area}]]
}

set report [open $out.cells.txt w]
puts $report [format "%-32s %8s %10s" master count area_um2]
foreach name [lsort [array names by_master]] {
  lassign $by_master($name) count total
  puts $report [format "%-32s %8d %10.2f" $name $count $total]
}
close $report

set summary [open $out.summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "cells_lvt %d" $by_vt(L)]
puts $summary [format "cells_rvt %d" $by_vt(R)]
puts $summary [format "cells_slvt %d" $by_vt(SL)]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $by_vt(SL) / $cells}]]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
close $summary
puts [exec cat $out.summary.txt]

report_checks -path_delay max -group_path_count 10 -format full_clock \
  -fields {slew capacitance fanout} -digits 1 > $out.timing.txt
check_setup -verbose > $out.check_setup.txt
