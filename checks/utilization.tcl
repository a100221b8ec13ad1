# Lane utilization at the floorplan and after placement, and the top's channels between neighbouring lanes
# usage: openroad -no_init -exit checks/utilization.tcl
# LANE_FLOORPLAN_DB, LANE_DB and BANK_DB name the databases (default build/flow/LEVEL/floorplan.odb and dplace.odb).
set utilization_limit_pct 60.0
set channel_limit_um 12.0
set lane_floorplan_db [expr {[info exists ::env(LANE_FLOORPLAN_DB)] ? $::env(LANE_FLOORPLAN_DB) : "build/flow/mimo_lane/floorplan.odb"}]
set lane_db [expr {[info exists ::env(LANE_DB)] ? $::env(LANE_DB) : "build/flow/mimo_lane/dplace.odb"}]
set bank_db [expr {[info exists ::env(BANK_DB)] ? $::env(BANK_DB) : "build/flow/mimo_bank/dplace.odb"}]
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

proc open_block {database} {
  if {![file exists $database]} {
    puts "MISS no database $database"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  return $db
}

proc um {block value} {
  return [expr {double($value) / [$block getDefUnits]}]
}

# Standard cells, taps included and filler left out, over the area of the rows. With planned
# set, each plain flop counts as its scan twin and the logic cells grow by
# the floorplan's allowance for the clock tree and repair.
proc utilization_pct {database {planned 0}} {
  global lane_growth
  set db [open_block $database]
  set block [[$db getChip] getBlock]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um $block [$box dx]] * [um $block [$box dy]]}]
  }
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match FILLER* $name]} continue
    if {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
      continue
    }
    if {$planned && [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  if {$planned} {
    set cell_area [expr {$cell_area * (1 + $lane_growth)}]
  }
  set cell_area [expr {$cell_area + $tap_area}]
  odb::dbDatabase_destroy $db
  if {$row_area <= 0} {
    puts "MISS $database has no rows"
    exit 1
  }
  return [expr {100.0 * $cell_area / $row_area}]
}

# Lane utilization
source flow/geometry.tcl
foreach {stage database planned} [list planned $lane_floorplan_db 1 floorplan $lane_floorplan_db 0 placed $lane_db 0] {
  set pct [utilization_pct $database $planned]
  puts [format "FIGURE lane_utilization_%s_pct %.2f" $stage $pct]
  if {$pct > $utilization_limit_pct} {
    set where [dict get {planned "planned at the floorplan (scan flops and growth included)" floorplan "at the floorplan" placed "after placement"} $stage]
    miss [format "lane utilization %s is %.2f%%, over %.0f%%" $where $pct $utilization_limit_pct]
  }
}

# Channels
# Two lanes are neighbours when their outlines face each other across
# x with no lane between them.
set db [open_block $bank_db]
set block [[$db getChip] getBlock]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mimo_lane"} continue
  if {![$inst isPlaced]} {
    miss "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  lappend lanes [list [$inst getName] [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
}
if {[llength $lanes] != 8} {
  miss "[llength $lanes] lanes in $bank_db, not 8"
}
set widths {}
foreach lane $lanes {
  lassign $lane name x0 y0 x1 y1
  set neighbour ""
  foreach other $lanes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$other_name eq $name || $oy0 >= $y1 || $oy1 <= $y0 || $ox0 < $x0} continue
    if {$neighbour eq "" || $ox0 < [lindex $neighbour 1]} {
      set neighbour $other
    }
  }
  if {$neighbour eq ""} continue
  set width [expr {[lindex $neighbour 1] - $x1}]
  lappend widths $width
  puts [format "channel %s to %s: %.3f um" $name [lindex $neighbour 0] $width]
  if {$width > $channel_limit_um + 1e-6} {
    miss [format "channel between %s and %s is %.3f um wide, over %.0f um" $name [lindex $neighbour 0] $width $channel_limit_um]
  }
  if {$width < 0} {
    miss [format "%s and %s overlap" $name [lindex $neighbour 0]]
  }
}
odb::dbDatabase_destroy $db
if {[llength $widths] != 6} {
  miss "[llength $widths] channels between neighbouring lanes, not 6"
}
if {[llength $widths]} {
  puts [format "FIGURE channel_max_um %.3f" [tcl::mathfunc::max {*}$widths]]
  puts [format "FIGURE channel_min_um %.3f" [tcl::mathfunc::min {*}$widths]]
}

if {$misses} {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
exit 0
