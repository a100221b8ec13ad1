# Top floorplan: die from the hardened lane, lanes, macros, pins, M7 reserve
source flow/common.tcl
source flow/geometry.tcl

read_views
read_physical
read_verilog $build_dir/synth.v
link_design mimo_bank
read_constraints

# Die
# Four lanes north and four south of the spine, flush with the die edges,
# and a 2:1 die. The channels take what the lane widths leave.
set block [ord::get_db_block]
set lane_master [[ord::get_db] findMaster mimo_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set die_height [expr {2 * $lane_height + $spine_height}]
set die_width [expr {2 * $die_height}]
set channel [expr {($die_width - 4 * $lane_width) / 3}]
if {$channel < $channel_min - 1e-6 || $channel > $channel_max + 1e-6} {
  error [format "channels of %.3f um are out of range" $channel]
}
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
puts [format "Die %s x %s um, lanes %.3f x %.3f um, channels %.3f um" \
  $die_width $die_height $lane_width $lane_height $channel]
# The rows stop one row short of the north and south edges, which keeps the
# rails' vias in the channels inside the die.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Lanes
# Lane 2k is north of the spine in column k (R0), lane 2k+1 south of it (MX),
# so every lane's pin edge faces the spine.
set spine_bottom $lane_height
set spine_top [expr {$lane_height + $spine_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
# The lanes reach past the rows to the die edges, so they are placed in
# the database directly rather than by place_macro.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mimo_lane"} continue
  regexp {u_lane_(\d+)$} [$inst getName] -> index
  set x [ord::microns_to_dbu [expr {($index / 2) * ($lane_width + $channel)}]]
  if {$index % 2 == 0} {
    $inst setOrient R0
    $inst setLocation $x [ord::microns_to_dbu $spine_top]
  } else {
    $inst setOrient MX
    $inst setLocation $x 0
  }
  $inst setPlacementStatus FIRM
  puts "[$inst getName]: [$inst getOrient] at [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]]"
}

# Macros of one master in the order of their names
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Staging store
# Three macros in a row in the west of the spine, pins east towards the
# sample feed, each with a pin channel in front of it. The first one starts
# east of column 0's centre line, which is kept free for the clock trunk's
# column tap.
set stage_macros [macros_of fakeregfile_64x64]
set stage_x 45.792
set stage_pitch 17.28
set stage_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_64x64] getHeight]]
set stage_y [on_grid [expr {$spine_middle - $stage_height / 2}] 2.16]
foreach inst $stage_macros {
  place_macro -macro_name [$inst getName] -location [list [format %.3f $stage_x] [format %.3f $stage_y]] -orientation MY
  set stage_x [expr {$stage_x + $stage_pitch}]
}

# Tap store
# Each half-set is bit-sliced over the eight macros, and the update engine
# holds, updates and writes back every bit beside the macro that stores it.
# The pairs are therefore spread evenly over the spine from column 1's west
# edge, east of the sample feed, to the east end, one to each quarter of
# that stretch, so that each pair carries a quarter of the engine. No pair
# covers a column tap of the clock trunk on the centre line. Each pair is an
# R0 macro, pins west, and an MY macro, pins east, back to back. An odd last
# macro stands alone in R0.
set tap_macros [macros_of fakeregfile_32x46]
set tap_master [[ord::get_db] findMaster fakeregfile_32x46]
set tap_width [ord::dbu_to_microns [$tap_master getWidth]]
set tap_height [ord::dbu_to_microns [$tap_master getHeight]]
set tap_y [on_grid [expr {$spine_middle - $tap_height / 2}] 2.16]
set engine_west [expr {$lane_width + $channel}]
set pairs [expr {([llength $tap_macros] + 1) / 2}]
set pair_pitch [expr {($die_width - $engine_west) / $pairs}]
set pair 0
foreach {west east} $tap_macros {
  set centre [expr {$engine_west + ($pair + 0.5) * $pair_pitch}]
  for {set column 0} {$column < 4} {incr column} {
    set tap_column [expr {$column * ($lane_width + $channel) + $lane_width / 2}]
    set clear [expr {$tap_width + 3.0}]
    if {abs($centre - $tap_column) < $clear} {
      set centre [expr {$tap_column + ($centre < $tap_column ? -$clear : $clear)}]
    }
  }
  set tap_x [on_grid [expr {$centre - $tap_width}] $lane_x_grid]
  place_macro -macro_name [$west getName] -location [list [format %.3f $tap_x] [format %.3f $tap_y]] -orientation R0
  if {$east ne ""} {
    place_macro -macro_name [$east getName] -location [list [format %.3f [expr {$tap_x + $tap_width}]] [format %.3f $tap_y]] -orientation MY
  }
  incr pair
}

# Taps, with rows cut 1.08 um around every macro and lane
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# Channels
# The channels between lanes keep their taps, rails and straps, and the
# trunk's wires, but no spine logic. Open, they drew up to 2,268 of the
# update engine's cells, hold buffers and clock cells out to the die's edges
# (route-e), on wires that crossed the lanes' pin rows. The blockages come
# after the taps, which the channels' rows still get, and are soft: hard
# ones fail the placement check on the taps and end caps that they cover.
for {set column 0} {$column < 3} {incr column} {
  set x0 [ord::microns_to_dbu [expr {($column + 1) * $lane_width + $column * $channel}]]
  set x1 [ord::microns_to_dbu [expr {($column + 1) * ($lane_width + $channel)}]]
  foreach {y0 y1} [list 0 $spine_bottom $spine_top $die_height] {
    set blockage [odb::dbBlockage_create $block $x0 [ord::microns_to_dbu $y0] $x1 [ord::microns_to_dbu $y1]]
    $blockage setSoft
  }
}

# Pins
# West: the channelizer, clocks, resets and scan inputs, with eq_clk on the
# spine's centre line. East: carrier recovery and the scan outputs. All on
# M4, three tracks apart.
set pin_pitch 0.144
set track_offset 0.012
set track_pitch 0.048
set middle_track [expr {$track_offset + round(($spine_middle - $track_offset) / $track_pitch) * $track_pitch}]

proc place_column {pins x y step} {
  global pin_pitch
  foreach pin $pins {
    place_pin -pin_name $pin -layer M4 -location [list $x [format %.3f $y]] -pin_size {0.192 0.024}
    set y [expr {$y + $step * $pin_pitch}]
  }
}

set west_x 0.096
set east_x [expr {$die_width - 0.096}]
set data [port_bits ch_data]
set half [expr {[llength $data] / 2}]
set west_south [concat [lreverse [lrange $data 0 $half-1]] eq_rst_n scan_clk scan_mode scan_en [lreverse [port_bits scan_in]]]
set west_north [concat ch_clk ch_rst_n ch_valid [port_bits ch_tag] [lrange $data $half end]]
place_pin -pin_name eq_clk -layer M4 -location [list $west_x $middle_track] -pin_size {0.192 0.024}
place_column $west_south $west_x [expr {$middle_track - 2 * $pin_pitch}] -1
place_column $west_north $west_x [expr {$middle_track + 2 * $pin_pitch}] 1

set east_pins [concat [port_bits scan_out] cr_valid [port_bits cr_tag] [port_bits cr_data]]
set east_start [expr {$middle_track - (([llength $east_pins] - 1) / 2) * $pin_pitch}]
place_column $east_pins $east_x $east_start 1

# M7 reserve
# Every third M7 track over the whole die is kept for the other banks'
# sample buses, which cross this block.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch 0.064
set m7_offset 0.016
set m7_half_width 0.016
set reserved 0
for {set x $m7_offset} {$x < $die_width} {set x [expr {$x + 3 * $m7_pitch}]} {
  odb::dbObstruction_create $block $m7 \
    [ord::microns_to_dbu [expr {$x - $m7_half_width}]] 0 \
    [ord::microns_to_dbu [expr {$x + $m7_half_width}]] [ord::microns_to_dbu $die_height]
  incr reserved
}
puts "M7 tracks reserved: $reserved"

source $flow_dir/report.tcl
report_stage floorplan
save_stage floorplan
