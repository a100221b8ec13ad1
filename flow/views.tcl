# Abstract and timing model of one level at the session's corner
source flow/common.tcl
read_views

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views/$level"}]
file mkdir $views_dir

# ABSTRACT_STAGE = dplace gives early views of the placed lane, with
# estimated wires. They serve the top's synthesis, which needs only the
# lane's outline, pins and arcs, so CI need not route the lane.
set source_stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
read_db $build_dir/$source_stage.odb
source $platform_dir/setRC.tcl
if {$source_stage eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

# Abstract, written once in the slow session
if {$view_corner eq "slow"} {
  set lef $views_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef
}

# Top's M7 obstruction
# write_abstract_lef covers the reserved tracks in every mode. Bloated
# shapes merge into one rectangle over the whole layer, and with a bloat
# factor of 0 it copies the floorplan's blockages, which lie on those tracks.
# So the rectangle is replaced by strips between the blockages, each kept
# one M7 spacing from them, which leaves the tracks to the chip's buses.
if {$view_corner eq "slow" && $level eq "mimo_bank"} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set spacing [$m7 getSpacing]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend reserved [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $reserved]} {
    error "no reserved M7 tracks in $build_dir/$source_stage.odb"
  }

  set die [$block getDieArea]
  set strips {}
  set x [$die xMin]
  foreach track [lsort -integer -index 0 $reserved] {
    lassign $track x0 x1
    if {$x0 - $spacing > $x} {
      lappend strips [list $x [expr {$x0 - $spacing}]]
    }
    set x [expr {$x1 + $spacing}]
  }
  if {$x < [$die xMax]} {
    lappend strips [list $x [$die xMax]]
  }
  set y0 [ord::dbu_to_microns [$die yMin]]
  set y1 [ord::dbu_to_microns [$die yMax]]
  set rects [lmap strip $strips {
    format "     RECT  %s %s %s %s ;" [ord::dbu_to_microns [lindex $strip 0]] $y0 [ord::dbu_to_microns [lindex $strip 1]] $y1
  }]

  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regsub {(\n    LAYER M7 ;\n)(     RECT [^\n]*\n)+} $text "\\1[join $rects \n]\n" text]} {
    error "no M7 obstruction in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  puts "M7 obstruction: [llength $strips] strips beside [llength $reserved] reserved tracks"
}

# Timing model
# It is written from the functional clocks alone. A driving cell on the
# clock port would be counted into every arc, and the reader applies its own
# uncertainty and derates to the arcs. scan_en stays free, so the shift
# paths keep their arcs.
create_clock -name eq_clk -period 888.8 [get_ports eq_clk]
if {$level eq "mimo_bank"} {
  create_clock -name ch_clk -period 1000 [get_ports ch_clk]
  set_case_analysis 0 [get_ports scan_mode]
}
# The placed lane has no tree yet, so its early views take ideal clocks:
# propagated through the one unbuffered net, the clock reached 5.7 ns.
if {$source_stage eq "final"} {
  set_propagated_clock [all_clocks]
}
write_timing_model -library_name ${level}_$view_corner -cell_name $level \
  $views_dir/${level}_$view_corner.lib

# Clock latency from the pin to each lane flop, for the top's clock report
if {$level eq "mimo_lane"} {
  set latency [open $views_dir/mimo_lane_clock_$view_corner.txt w]
  foreach pin [all_registers -clock_pins] {
    puts $latency [format "%s %.2f %.2f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  close $latency
}
