# Scan flops, stitched later by global_place.tcl
source flow/common.tcl
open_stage pdn

# Every DFFHQN becomes its SDFH twin with SE on scan_en. odb swaps masters
# only between cells with the same pins, so each flop is rebuilt under its
# own name. Both cells have QN, so the function is unchanged. The reset
# synchronizers' flops have an asynchronous clear and stay as they are.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Scan flops: $swapped"

source $flow_dir/report.tcl
report_stage scan
save_stage scan
