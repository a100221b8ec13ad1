# Top targets for the floorplan check

# Die: a 2:1 rectangle
if {abs($die_width - 2 * $die_height) > 0.001} {
  miss [format "die %.3f x %.3f um is not 2:1" $die_width $die_height]
}

# Lanes: 2k north in column k (R0), 2k+1 south (MX), flush with the die edges
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mimo_lane"} {
    regexp {u_lane_(\d+)$} [$inst getName] -> index
    dict set lanes $index $inst
  }
}
if {[dict size $lanes] != 8} {
  miss "[dict size $lanes] lanes placed, not 8"
}
set lane_height [um [[[ord::get_db] findMaster mimo_lane] getHeight]]
set spine_bottom $lane_height
set spine_top [expr {$die_height - $lane_height}]
set column_edges {}
dict for {index inst} $lanes {
  lassign [box_of $inst] x0 y0 x1 y1
  set orient [$inst getOrient]
  if {$index % 2 == 0} {
    if {$orient ne "R0" || abs($y1 - $die_y1) > 1e-6} {
      miss "u_lane_$index is $orient at y $y0, not R0 against the north edge"
    }
  } else {
    if {$orient ne "MX" || abs($y0 - $die_y0) > 1e-6} {
      miss "u_lane_$index is $orient at y $y0, not MX against the south edge"
    }
  }
  dict set column_edges [expr {$index / 2}] [list $x0 $x1]
}
set west [lindex [dict get $column_edges 0] 0]
set east [lindex [dict get $column_edges 3] 1]
if {abs($west - $die_x0) > 1e-6 || abs($east - $die_x1) > 1e-6} {
  miss "the lane columns are not flush with the west and east edges"
}
for {set column 1} {$column < 4} {incr column} {
  set gap [expr {[lindex [dict get $column_edges $column] 0] - [lindex [dict get $column_edges [expr {$column - 1}]] 1]}]
  if {$gap > 12.0 + 1e-6 || $gap < 0} {
    miss [format "channel %d is %.3f um wide" $column $gap]
  }
}

# SRAMs: inside the spine, with their M4 pins on track
set m4_offset 0.012
set m4_pitch 0.048
set stage_macros {}
set tap_macros {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni {fakeregfile_64x64 fakeregfile_32x46}} continue
  lassign [box_of $inst] x0 y0 x1 y1
  if {$y0 < $spine_bottom || $y1 > $spine_top} {
    miss "[$inst getName] is outside the spine"
  }
  if {![on_pitch $y0 0 $m4_pitch]} {
    miss [format "%s at y %.3f puts its M4 pins off track" [$inst getName] $y0]
  }
  if {$name eq "fakeregfile_64x64"} {
    lappend stage_macros [list $x0 $inst]
  } else {
    lappend tap_macros [list $x0 $inst]
  }
}

# Staging store: three macros in the west half, pins east (MY)
if {[llength $stage_macros] != 3} {
  miss "[llength $stage_macros] staging macros, not 3"
}
foreach item $stage_macros {
  set inst [lindex $item 1]
  if {[$inst getOrient] ne "MY" || [lindex $item 0] > $die_width / 2} {
    miss "[$inst getName] is [$inst getOrient] at x [lindex $item 0], not MY in the west half"
  }
}

# Tap store: one row of back-to-back pairs (R0 then MY) with a pin channel
# between pairs; an odd last macro stands alone in R0
set tap_macros [lsort -real -index 0 $tap_macros]
if {[llength $tap_macros] < 2} {
  miss "[llength $tap_macros] tap-store macros"
}
set row_y {}
foreach {west east} $tap_macros {
  set west_inst [lindex $west 1]
  set east_inst [lindex $east 1]
  if {$east_inst eq ""} {
    if {[$west_inst getOrient] ne "R0"} {
      miss "the unpaired tap-store macro [$west_inst getName] is [$west_inst getOrient], not R0"
    }
    dict set row_y [lindex [box_of $west_inst] 1] 1
    break
  }
  if {[$west_inst getOrient] ne "R0" || [$east_inst getOrient] ne "MY"} {
    miss "tap-store pair [$west_inst getName], [$east_inst getName] is [$west_inst getOrient] and [$east_inst getOrient], not R0 and MY"
  }
  if {abs([lindex [box_of $west_inst] 2] - [lindex [box_of $east_inst] 0]) > 1e-6} {
    miss "tap-store pair [$west_inst getName], [$east_inst getName] is not back to back"
  }
  dict set row_y [lindex [box_of $west_inst] 1] 1
  dict set row_y [lindex [box_of $east_inst] 1] 1
}
if {[dict size $row_y] > 1} {
  miss "the tap-store macros are not in one row"
}

# Pairs: one in each equal part of the stretch from column 1's west edge to
# the east end, each centre at least a macro width and 3 um from a column tap
# of the trunk (less half a placement step)
set pairs [expr {([llength $tap_macros] + 1) / 2}]
set tap_width [um [[[ord::get_db] findMaster fakeregfile_32x46] getWidth]]
set engine_west [lindex [dict get $column_edges 1] 0]
set pair_pitch [expr {($die_width - $engine_west) / $pairs}]
for {set i 0} {$i < $pairs} {incr i} {
  lassign [box_of [lindex $tap_macros [expr {2 * $i}] 1]] x0 y0 x1 y1
  set centre [expr {2 * $i + 1 < [llength $tap_macros] ? $x1 : ($x0 + $x1) / 2}]
  set part_west [expr {$engine_west + $i * $pair_pitch}]
  if {$centre < $part_west || $centre > $part_west + $pair_pitch} {
    miss [format "tap-store pair %d is centred at x %.3f, outside %.3f to %.3f" $i $centre $part_west [expr {$part_west + $pair_pitch}]]
  }
  dict for {column edges} $column_edges {
    set tap_column [expr {([lindex $edges 0] + [lindex $edges 1]) / 2}]
    if {abs($centre - $tap_column) < $tap_width + 3.0 - 0.25} {
      miss [format "tap-store pair %d at x %.3f is within %.3f um of column %d's trunk tap" $i $centre [expr {$tap_width + 3.0}] $column]
    }
  }
}
if {$pairs > 1} {
  for {set i 1} {$i < $pairs} {incr i} {
    set gap [expr {[lindex [box_of [lindex $tap_macros [expr {2 * $i}] 1]] 0] - [lindex [box_of [lindex $tap_macros [expr {2 * $i - 1}] 1]] 2]}]
    if {$gap < 4.0} {
      miss [format "the pin channel before tap-store pair %d is %.3f um wide" $i $gap]
    }
  }
}

# Keep-outs: no cell within 1.08 um of a macro or lane
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend macro_boxes [list [expr {$x0 - 1.08}] [expr {$y0 - 1.08}] [expr {$x1 + 1.08}] [expr {$y1 + 1.08}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 - 1e-6 && $x1 > $bx0 + 1e-6 && $y0 < $by1 - 1e-6 && $y1 > $by0 + 1e-6} {
      miss "[$inst getName] lies in a macro keep-out"
      break
    }
  }
}

# Pins by interface and edge, on M4 tracks within the spine
set west_pins {eq_clk eq_rst_n ch_clk ch_rst_n ch_valid ch_tag* ch_data* scan_clk scan_mode scan_en scan_in*}
set east_pins {cr_valid cr_tag* cr_data* scan_out*}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach pattern $west_pins {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east_pins {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [rect_of $box] x0 y0 x1 y1
      set centre [expr {($y0 + $y1) / 2}]
      set edge [expr {abs($x0 - $die_x0) < 1e-6 ? "west" : (abs($x1 - $die_x1) < 1e-6 ? "east" : "")}]
      if {$edge ne $side || [[$box getTechLayer] getName] ne "M4" || ![on_pitch $centre $m4_offset $m4_pitch]
          || $centre < $spine_bottom || $centre > $spine_top} {
        miss [format "pin %s is on %s at the %s edge, y %.3f; it belongs on an M4 track of the %s edge of the spine" \
          $name [[$box getTechLayer] getName] $edge $centre $side]
      }
      if {$name eq "eq_clk" && abs($centre - ($spine_bottom + $spine_top) / 2) > $m4_pitch} {
        miss [format "eq_clk enters at y %.3f, off the spine's centre line" $centre]
      }
    }
  }
}

# M7 reserve: every third track over the whole die
set m7_pitch 0.064
set reserved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  lassign [rect_of $box] x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  if {![on_pitch $centre 0.016 [expr {3 * $m7_pitch}]] || $y0 > $die_y0 + 1e-6 || $y1 < $die_y1 - 1e-6} {
    miss [format "M7 blockage at x %.3f is not a whole reserved track" $centre]
  }
  incr reserved
}
set tracks [expr {int(ceil(($die_width - 0.016) / (3 * $m7_pitch)))}]
if {$reserved < $tracks} {
  miss "$reserved of $tracks reserved M7 tracks are blocked"
}

# Chains: eq_clk registers at every port, chain 4l + c through chain c of lane l
dict for {index ends} $chain_ends {
  if {$ends ne "eq_clk eq_clk"} {
    miss "scan chain $index has registers of [join $ends { and }] at its ports, not of eq_clk"
  }
  set expected {}
  if {$index < 32} {
    set expected [list [list u_lane_[expr {$index / 4}] [expr {$index % 4}]]]
  }
  if {[dict get $chain_lanes $index] ne $expected} {
    miss "scan chain $index runs through lane chains {[dict get $chain_lanes $index]}, not {$expected}"
  }
}
