# Global placement, then scan stitching by location and electrical repair
source flow/common.tcl
source flow/scan_chains.tcl
open_stage scan
set_dont_use $dont_use_cells

remove_buffers

# The scan enable gets its own tree after placement
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_enable [get_nets [$scan_enable_net getName]]
set_dont_touch $scan_enable
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
unset_dont_touch $scan_enable

# Chains
source $flow_dir/$level/chains.tcl
set stitched 0
dict for {index flops} $chains {
  stitch_chain $index $flops
  incr stitched [llength $flops]
}
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  error "$stitched of $scan_flops scan flops are on a chain"
}
scan_enable_tree

# Ports and electrical rules
buffer_ports
estimate_parasitics -placement
repair_design

source $flow_dir/report.tcl
report_stage gplace
save_stage gplace
