# Final views: database, DEF, netlist, extracted parasitics, timing at SS
# and FF, GDS and a picture of the routed layout
source flow/common.tcl
open_stage eco two
set block [ord::get_db_block]

# Netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v
write_def $build_dir/final.def
save_stage final

# Parasitics, the same extraction for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $::flow_corners {
  read_spef -corner $corner $build_dir/final.spef
}
set ::parasitics extracted

source $flow_dir/report.tcl
report_stage final
report_clock_skew -setup -corner slow > $build_dir/reports/final.skew.txt
report_clock_skew -hold -corner fast >> $build_dir/reports/final.skew.txt
save_picture $build_dir/reports/final.png

# GDS
# The layer map is the one in the platform's KLayout technology, whose LEF
# list is replaced by this level's LEFs. Cells are kept as instances.
set lyt $build_dir/final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files {*}[lmap file $lef_files {file normalize $file}] \
  --reference-dir [file normalize $build_dir]
set gds_files {}
foreach vt $vt_flavours {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
# The staging and tap-store macros have no layout, so their cells stay
# empty in the GDS; the hardened lane's own GDS is merged in.
set allow_empty ""
if {$level eq "mimo_bank"} {
  lappend gds_files [file normalize $lane_dir/final.gds]
  set allow_empty {fake.*}
}
set ::env(GDS_ALLOW_EMPTY) $allow_empty
exec klayout -zz -rd design_name=$level \
  -rd in_def=[file normalize $build_dir/final.def] \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=[file normalize $build_dir/final.gds] \
  -rd tech_file=[file normalize $lyt] \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $build_dir/logs/final.gds.log 2>@1
puts "GDS written: $build_dir/final.gds"
