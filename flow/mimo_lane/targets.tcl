# Lane targets for the floorplan check

# Outline on the block grid
if {![on_pitch $die_width 0 $lane_x_grid]} {
  miss [format "lane width %.3f um is off the %.3f um grid" $die_width $lane_x_grid]
}
set half_steps [expr {round($die_height / $strap_half)}]
if {![on_pitch $die_height 0 $strap_half] || $half_steps % 2 == 0} {
  miss [format "lane height %.3f um is not an odd multiple of %.2f um" $die_height $strap_half]
}

# Utilization
if {$utilization > $lane_utilization + 1e-6} {
  miss [format "utilization %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $lane_utilization}]]
}

# Keep-outs: no cell in the pin margin or the far margin
foreach inst [$block getInsts] {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$y0 < $lane_pin_margin - 1e-6 || $y1 > $die_height - $lane_far_margin + 1e-6} {
    miss "[$inst getName] lies in a keep-out margin"
  }
}

# Pins: all on the south (spine-facing) edge, on M5 tracks
set m5_offset 0.012
set m5_pitch 0.048
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      if {$layer ne "M5" || [um [$box yMin]] > 1e-6 || ![on_pitch $centre $m5_offset $m5_pitch]} {
        miss [format "pin %s is on %s at x %.3f y %.3f, not on an M5 track at the south edge" \
          [$bterm getName] $layer $centre [um [$box yMin]]]
      }
    }
  }
}

# Supply pins on M6
foreach net_name {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {![dict exists $layers M6]} {
    miss "$net_name has no supply pin on M6"
  }
}
