# Block geometry shared by the lane and the top (um)

# Grids
# Lane corners and channels sit on 0.432 um, a multiple of both the site
# (0.054) and the M5 pitch (0.048), so lane pins land on the top's tracks.
set site_width 0.054
set row_height 0.27
set lane_x_grid 0.432

# Supply straps on M6 alternate VDD and VSS every half pitch. Lane heights
# and the spine height are odd multiples of the half pitch, so north lanes
# (R0), south lanes (MX) and the spine all put their straps on one grid and
# the top's M7 landing pads form one regular array.
set strap_pitch 4.32
set strap_half [expr {$strap_pitch / 2}]
set vdd_strap_offset 1.08

# Spine and channels
set spine_height 58.32
set channel_min 8.64
set channel_max 11.664

# Lane rows start 1.08 um above its pin edge, which leaves the pins clear of
# the M5 straps, and end one row below the far edge, which keeps the rails'
# vias inside the outline.
set lane_pin_margin 1.08
set lane_far_margin 0.27

# Planned growth from the scan netlist to the routed lane (4.5% in run
# route-b), and the lane's utilization target. The outline is sized one
# point under the target, because the taps and end caps come on top of the
# planned cell area.
set lane_growth 0.06
set lane_utilization 0.60
set lane_planned_utilization 0.59

proc on_grid {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Lane outline for a core area: the top is a 2:1 rectangle of four lanes
# north and four south of the spine, so W = 4w + 3c and W = 2(2h + hs).
# Search the grid near the exact solution for the smallest lane that meets
# the area with a channel in range.
proc lane_outline {core_area} {
  global lane_x_grid strap_half spine_height channel_min channel_max lane_pin_margin lane_far_margin
  set margins [expr {$lane_pin_margin + $lane_far_margin}]
  set c [expr {($channel_min + $channel_max) / 2}]
  set b [expr {3 * $c / 4 - $spine_height / 2 - $margins}]
  set w0 [expr {(-$b + sqrt($b * $b + 4 * $core_area)) / 2}]
  set best {}
  for {set i -40} {$i <= 40} {incr i} {
    set w [expr {(round($w0 / $lane_x_grid) + $i) * $lane_x_grid}]
    foreach k {-2 -1 0 1 2} {
      set half_steps [expr {2 * int(($w + 3 * $c / 4 - $spine_height / 2) / (2 * $strap_half)) + 1 + 2 * $k}]
      set h [expr {$half_steps * $strap_half}]
      if {$w * ($h - $margins) < $core_area} continue
      set die_width [expr {2 * (2 * $h + $spine_height)}]
      set channel [expr {($die_width - 4 * $w) / 3}]
      set channel_steps [expr {$channel / $lane_x_grid}]
      if {abs($channel_steps - round($channel_steps)) > 1e-6} continue
      if {$channel < $channel_min - 1e-6 || $channel > $channel_max + 1e-6} continue
      set area [expr {$w * $h}]
      if {$best eq "" || $area < [lindex $best 0]} {
        set best [list $area $w $h [expr {round($channel_steps) * $lane_x_grid}] $die_width]
      }
    }
  }
  if {$best eq ""} {
    error "no lane outline on the grid for a core of $core_area um2"
  }
  return [lrange $best 1 end]
}
