# Settings shared by the flow's own stages
set level $::env(LEVEL)
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
  set build_dir $::env(BUILD_DIR)
} else {
  set build_dir build/flow/$level
}
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $build_dir/reports

# Kit views, at SS unless a stage asks for another corner
# Synthesis maps flops to LVT, the first flavour it is given. The lane's
# clock tree is LVT. The top's trunk, tree and spine clock gates are SLVT.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set vt_flavours {L R SL}
set lib_dir $platform_dir/lib/NLDM
set macro_names {fakeregfile_64x64 fakeregfile_32x46}
set lane_dir [expr {[info exists ::env(LANE_BUILD_DIR)] ? $::env(LANE_BUILD_DIR) : "build/flow/mimo_lane"}]

proc liberty_files_at {corner} {
  global lib_dir macro_names level lane_dir
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  set kit_libs {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach vt {LVT RVT SLVT} {
    dict for {kind suffix} $kit_libs {
      lappend files $lib_dir/asap7sc7p5t_${kind}_${vt}_${kit_corner}_nldm_$suffix
    }
  }
  # The macros have only a typical view, which every corner reads.
  foreach macro $macro_names {
    lappend files $lib_dir/$macro.lib
  }
  if {$level eq "mimo_bank"} {
    lappend files $lane_dir/mimo_lane_$corner.lib
  }
  return $files
}
set liberty_files [liberty_files_at $view_corner]

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  lappend lef_files $platform_dir/lef/$macro.lef
}

# The hardened lane, as the top sees it
if {$level eq "mimo_bank"} {
  lappend lef_files $lane_dir/mimo_lane.lef
}

proc read_views {} {
  global liberty_files view_corner
  set ::flow_corners [list $view_corner]
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach file $liberty_files {
    read_liberty $file
  }
}

# From the clock tree on, the stages time SS for setup and both SS and FF
# for hold, each corner with its own views
proc read_two_corners {} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  define_corners slow fast
  set ::flow_corners {slow fast}
  foreach corner {slow fast} {
    foreach file [liberty_files_at $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  global lef_files
  foreach file $lef_files {
    read_lef $file
  }
}

# Open the previous stage's database with its constraints. After the
# clock tree the clocks are propagated and both corners are read.
proc open_stage {name {corners one}} {
  global build_dir level
  if {$corners eq "two"} {
    read_two_corners
    set ::clock_tree_built 1
  } else {
    read_views
  }
  read_db $build_dir/$name.odb
  read_constraints
}

# The flow reads mode func with scan_en left free, so that repair buffers
# the scan enable and its timing also covers the shift paths.
proc read_constraints {} {
  global level platform_dir
  set ::scan_enable_free 1
  read_sdc constraints/$level.func.sdc
  # The enable itself is timed in mode shift, against a 4 ns scan_clk. Left
  # free here it would meet the crossing bounds of mode func, from its
  # port's eq_clk delay to the ch_clk registers, which sign-off never sees.
  set_false_path -setup -from [get_ports scan_en]
  source $platform_dir/setRC.tcl
  # The platform takes 51 ohm/um for clock wires, but trees and trunks run
  # on M5 and M6 at 12 to 19 ohm/um.
  set_wire_rc -clock -layer M5
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Cells that synthesis and repair leave alone: the platform's list, and
# DFFHQx4, which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Target density of global placement
# At 0.60 the top's spine logic filled 230 um of the spine and left its east
# 45 um nearly empty; at 0.50 it spreads over the whole spine for 3% more
# wire.
set place_density [dict get {mimo_lane 0.62 mimo_bank 0.50} $level]

# Port names of a bus in bit order, or the name of a single-bit port
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set term [$bterm getName]
    if {$term eq $name} {
      return [list $name]
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $term -> base index] && $base eq $name} {
      lappend bits [list $index $term]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
