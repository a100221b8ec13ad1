# Reports after each stage: timing at SS in mode func, area, Vt mix, picture
proc report_stage {stage} {
  global build_dir level
  set block [ord::get_db_block]
  set out $build_dir/reports/$stage

  # Timing
  set placed 0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isEndCap]} {
      set placed 1
      break
    }
  }
  # Parasitics: placement estimates until global route, then the routes'
  # estimate, and after detailed routing the extracted ones that the stage
  # has read (::parasitics)
  set source [expr {[info exists ::parasitics] ? $::parasitics : "placement"}]
  if {$placed && $stage ne "floorplan"} {
    switch $source {
      placement { estimate_parasitics -placement }
      global { estimate_parasitics -global_routing }
    }
  }
  # Slack from the paths themselves: worst_slack can lag behind cell swaps
  set wns 1e9
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set wns [expr {min($wns, [get_property $path slack])}]
  }
  set tns 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock \
    -fields {slew capacitance fanout} -digits 1 > $out.timing.txt
  report_checks -path_delay max -group_path_count 200 -format end > $out.endpoints.txt

  # Hold at each corner that the session has read
  set hold {}
  set corners [expr {[info exists ::flow_corners] ? $::flow_corners : {}}]
  foreach name $corners {
    set hold_wns 1e9
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
    foreach path [find_timing_paths -path_delay min {*}$corner_args -group_path_count 1] {
      set hold_wns [expr {min($hold_wns, [get_property $path slack])}]
    }
    set hold_tns [total_negative_slack {*}$corner_args -min]
    dict set hold $name [list $hold_wns $hold_tns]
  }

  # Register-to-register paths alone, while the clocks are ideal. On a
  # built tree a report from every register to every register ran for
  # over 20 minutes at the top.
  set internal_wns ""
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set registers [all_registers -clock_pins]
    report_checks -path_delay max -from $registers -to [all_registers -data_pins] \
      -group_path_count 10 -format full_clock -fields {slew capacitance fanout} -digits 1 > $out.internal.txt
    set internal_wns 1e9
    foreach path [find_timing_paths -from $registers -to [all_registers -data_pins] -path_delay max -group_path_count 1] {
      set internal_wns [expr {min($internal_wns, [get_property $path slack])}]
    }
  }

  # Area and cells
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set cells 0
  set flops 0
  array set by_vt {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      incr by_vt($vt)
    }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      incr flops
    }
  }
  set free_area [expr {$core_area - $macro_area}]
  set utilization [expr {100.0 * ($cell_area + $tap_area) / $free_area}]
  set slvt [expr {$cells ? 100.0 * $by_vt(SL) / $cells : 0}]

  set summary [open $out.summary.txt w]
  puts $summary [format "stage %s" $stage]
  puts $summary [format "wns_ps %.1f" $wns]
  puts $summary [format "tns_ps %.1f" $tns]
  if {$internal_wns ne ""} {
    puts $summary [format "wns_internal_ps %.1f" $internal_wns]
  }
  dict for {name figures} $hold {
    puts $summary [format "hold_wns_%s_ps %.1f" $name [lindex $figures 0]]
    puts $summary [format "hold_tns_%s_ps %.1f" $name [lindex $figures 1]]
  }
  puts $summary [format "cells %d" $cells]
  puts $summary [format "flops %d" $flops]
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "tap_area_um2 %.1f" $tap_area]
  puts $summary [format "macro_area_um2 %.1f" $macro_area]
  puts $summary [format "core_area_um2 %.1f" $core_area]
  puts $summary [format "utilization_pct %.1f" $utilization]
  puts $summary [format "cells_lvt %d" $by_vt(L)]
  puts $summary [format "cells_rvt %d" $by_vt(R)]
  puts $summary [format "cells_slvt %d" $by_vt(SL)]
  puts $summary [format "slvt_pct %.1f" $slvt]
  close $summary
  puts [exec cat $out.summary.txt]

  # Picture of the layout
  if {[ord::openroad_gui_compiled]} {
    save_picture $out.png
  }
}

proc save_picture {path} {
  if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
  }
  # Cells vanish from the picture above about 0.15 um a pixel
  save_image -resolution 0.15 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $path
}
