# Write a copy of the routed bank with three buffers ahead of lane 0's
# regional gate, which puts its arrival outside the gates' window
source flow/common.tcl
read_views
read_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "$build_dir/final.odb"}]
set block [ord::get_db_block]
set gate [$block findInst {u_datapath/u_lane_gates/g_lane\[0\].u_gate/u_cell}]
for {set stage 0} {$stage < 3} {incr stage} {
  set clock [$gate findITerm CLK]
  [$clock getNet] setDoNotTouch 0
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$clock getName]] \
    -buffer_name spoil_$stage -net_name spoil_$stage
}
write_db $::env(SPOILED_DB)
