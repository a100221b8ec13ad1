# The top's reserved M7 tracks: free of the block's shapes in the final database and in the LEF abstract
# usage: openroad -no_init -exit checks/m7_tracks.tcl
# BANK_DB and BANK_LEF name the inputs (default build/flow/mimo_bank/final.odb and build/views/mimo_bank/mimo_bank.lef).
set bank_db [expr {[info exists ::env(BANK_DB)] ? $::env(BANK_DB) : "build/flow/mimo_bank/final.odb"}]
set bank_lef [expr {[info exists ::env(BANK_LEF)] ? $::env(BANK_LEF) : "build/views/mimo_bank/mimo_bank.lef"}]
set misses 0
set shown {}

proc miss {kind text} {
  global misses shown
  incr misses
  dict incr shown $kind
  if {[dict get $shown $kind] <= 10} {
    puts "MISS $text"
  }
}

proc give_up {text} {
  puts "MISS $text"
  puts "M7 TRACKS FAIL"
  exit 1
}

foreach file [list $bank_db $bank_lef] {
  if {![file exists $file]} {
    give_up "no file $file"
  }
}
read_db $bank_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m7 [[ord::get_db_tech] findLayer M7]

# Reserved tracks
# The floorplan keeps every third M7 track from the first one, at x =
# 0.016 um, on a 0.064 um pitch. A shape closer than the M7 spacing to a
# reserved track's wire would stop the chip's bus there, so the corridor of
# a track is its wire plus one spacing on each side.
set track_offset 16
set track_pitch 64
set reserved_pitch [expr {3 * $track_pitch}]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
  give_up "no single M7 track pattern in $bank_db"
}
lassign [$grid getGridPatternX 0] first count step
if {$first != $track_offset || $step != $track_pitch} {
  give_up "M7 tracks start at $first on a pitch of $step dbu, not $track_offset on $track_pitch"
}
set corridor [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set reserved_tracks [expr {($die_width - $track_offset + $reserved_pitch - 1) / $reserved_pitch}]
puts "FIGURE m7_reserved_tracks $reserved_tracks"

# Centre of the first reserved track whose corridor an x range enters, or "" if none
proc reserved_hit {x0 x1} {
  global track_offset reserved_pitch corridor die_width
  set index [expr {int(floor(double($x0 - $corridor - $track_offset) / $reserved_pitch)) + 1}]
  set index [expr {max($index, 0)}]
  set centre [expr {$track_offset + $index * $reserved_pitch}]
  if {$centre < $x1 + $corridor && $centre < $die_width} {
    return $centre
  }
  return ""
}

# Whether an x range is exactly one wire on a free track
proc on_free_track {x0 x1} {
  global track_offset track_pitch m7
  set centre [expr {($x0 + $x1) / 2.0}]
  set index [expr {($centre - $track_offset) / double($track_pitch)}]
  return [expr {$x1 - $x0 == [$m7 getWidth] && $index == floor($index) && int($index) % 3 != 0}]
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc check_shape {what x0 y0 x1 y1} {
  global db_shapes db_hits
  incr db_shapes
  set centre [reserved_hit $x0 $x1]
  if {$centre ne ""} {
    incr db_hits
    miss db [format "%s on M7 at x %s to %s, y %s to %s, is on the reserved track at x %s" \
      $what [um $x0] [um $x1] [um $y0] [um $y1] [um $centre]]
  }
}

# M7 boxes of a via placed at x, y
proc check_via {what via x y} {
  global m7 via_boxes
  if {![dict exists $via_boxes $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set via_boxes $via $boxes
  }
  foreach box [dict get $via_boxes $via] {
    lassign $box x0 y0 x1 y1
    check_shape "$what, via [$via getName]," [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

# Database: signal wires and their vias
set db_shapes 0
set db_hits 0
set via_boxes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        check_via "net [$net getName]" $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}]
      } elseif {[$shape getTechLayer] eq $m7} {
        check_shape "net [$net getName]" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# Supply wires, pads and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        check_via "net [$net getName]" $via $x $y
      } elseif {[$box getTechLayer] eq $m7} {
        check_shape "net [$net getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Pins, and the landing pads among them
set db_pads 0
set db_pads_off 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7} continue
      check_shape "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      if {!$supply} continue
      incr db_pads
      if {![on_free_track [$box xMin] [$box xMax]]} {
        incr db_pads_off
        miss pads [format "landing pad of %s at x %s to %s, y %s, is not one wire on a free track" \
          [$bterm getName] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]]]
      }
    }
  }
}

# Cells and lanes stay below M7, so any M7 shape in a master is a miss.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq $m7} {
      miss db "master $name has shapes on M7"
      break
    }
  }
}
puts "FIGURE m7_db_shapes $db_shapes"
puts "FIGURE m7_db_shapes_on_reserved $db_hits"
puts "FIGURE landing_pads_db $db_pads"
if {!$db_pads} {
  miss pads "no landing pads on M7 in $bank_db"
}

# LEF abstract
# Every M7 rectangle of the macro, in a pin or the obstruction, is held to the
# corridors, and every supply pin's M7 rectangle is a pad on a free track.
# Geometry that this reader does not take apart (polygons, paths, vias,
# masks) fails the check on M7.
set handle [open $bank_lef]
set lines [split [read $handle] \n]
close $handle
set macro ""
set pin ""
set use ""
set layer ""
set lef_rects 0
set lef_hits 0
set lef_pads 0
set lef_pads_off 0
set size ""
set line_number 0
foreach line $lines {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  switch -- $keyword {
    MACRO {
      set macro [lindex $words 1]
    }
    SIZE {
      if {$macro eq "mimo_bank"} {
        set size [list [lindex $words 1] [lindex $words 3]]
      }
    }
    PIN {
      set pin [lindex $words 1]
      set use ""
    }
    OBS {
      set pin ""
      set use ""
    }
    USE {
      set use [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
      if {$macro ne "" && [lindex $words 1] eq $macro} {
        set macro ""
      }
      set layer ""
    }
    RECT - POLYGON - PATH - VIA {
      if {$macro ne "mimo_bank" || $layer ne "M7"} continue
      if {$keyword ne "RECT" || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]
          || ![string is double -strict $x0] || ![string is double -strict $x1]} {
        give_up "line $line_number of $bank_lef is M7 geometry that this check does not read: [string trim $line]"
      }
      incr lef_rects
      set x0 [expr {round($x0 * $dbu)}]
      set x1 [expr {round($x1 * $dbu)}]
      set y0 [expr {round($y0 * $dbu)}]
      set y1 [expr {round($y1 * $dbu)}]
      set what [expr {$pin eq "" ? "obstruction" : "pin $pin"}]
      set centre [reserved_hit $x0 $x1]
      if {$centre ne ""} {
        incr lef_hits
        miss lef [format "LEF %s on M7 at x %s to %s, y %s to %s, covers the reserved track at x %s" \
          $what [um $x0] [um $x1] [um $y0] [um $y1] [um $centre]]
      }
      if {$pin ne "" && $use in {POWER GROUND}} {
        incr lef_pads
        if {![on_free_track $x0 $x1]} {
          incr lef_pads_off
          miss pads [format "LEF landing pad of %s at x %s to %s, y %s, is not one wire on a free track" \
            $pin [um $x0] [um $x1] [um $y0]]
        }
      }
    }
  }
}
puts "FIGURE m7_lef_rects $lef_rects"
puts "FIGURE m7_lef_rects_on_reserved $lef_hits"
puts "FIGURE landing_pads_lef $lef_pads"
puts "FIGURE landing_pads_off_free_track [expr {$db_pads_off + $lef_pads_off}]"
if {$size eq ""} {
  miss lef "no macro mimo_bank with a SIZE in $bank_lef"
} elseif {abs([lindex $size 0] * $dbu - $die_width) > 0.5 || abs([lindex $size 1] * $dbu - $die_height) > 0.5} {
  miss lef "the LEF's size [join $size { x }] um is not the database's die"
}
if {$lef_pads != $db_pads} {
  miss pads "the LEF has $lef_pads landing pads, the database $db_pads"
}

dict for {kind count} $shown {
  if {$count > 10} {
    puts "MISS ... [expr {$count - 10}] more of kind $kind"
  }
}
if {$misses} {
  puts "M7 TRACKS FAIL"
  exit 1
}
puts "M7 TRACKS PASS"
exit 0
