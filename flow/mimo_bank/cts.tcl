# Top clocks: the eq_clk trunk to the eight regional gates, placed and wired
# by this script, then the tree builder for the spine's registers and ch_clk
source flow/common.tcl
source flow/geometry.tcl
source flow/repair.tcl
read_two_corners
read_db $build_dir/dplace.odb
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set lane_master [[ord::get_db] findMaster mimo_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set spine_bottom $lane_height
set spine_top [expr {$lane_height + $spine_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set channel [expr {($die_width - 4 * $lane_width) / 3}]

# Put a cell on the row that holds (x, y), its west edge at x on the site
# grid, and fix it there. Where a macro's halo covers that place, the
# nearest row above or below is taken, and where a tap or an earlier fixed
# cell stands there, the nearest free sites along the row, two sites clear
# of it, since both cells carry a site of placement padding. Each shift is
# reported.
proc fixed_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
set fixed_cells [fixed_boxes]

proc place_cell {inst x y} {
  global fixed_cells
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set site [ord::microns_to_dbu $::site_width]
  set xd [ord::microns_to_dbu $x]
  set target [ord::microns_to_dbu $y]
  set step [ord::microns_to_dbu $::row_height]
  for {set shift 0} {$shift < 160} {incr shift} {
    set yd [expr {$target + ($shift % 2 ? 1 : -1) * (($shift + 1) / 2) * $step}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$yd < [$box yMin] || $yd >= [$box yMax] || $xd < [$box xMin] || $xd + $width > [$box xMax]} continue
      set base [expr {[$box xMin] + (($xd - [$box xMin]) / $site) * $site}]
      set y0 [$box yMin]
      for {set slide 0} {$slide < 40} {incr slide} {
        set snapped [expr {$base + ($slide % 2 ? 1 : -1) * (($slide + 1) / 2) * $site}]
        set free 1
        foreach other $fixed_cells {
          lassign $other ox0 oy0 ox1 oy1
          if {$snapped < $ox1 + 2 * $site && $snapped + $width + 2 * $site > $ox0 && $y0 < $oy1 && $y0 + $height > $oy0} {
            set free 0
            break
          }
        }
        if {$free} break
      }
      if {!$free} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $snapped $y0
      $inst setPlacementStatus FIRM
      lappend fixed_cells [list $snapped $y0 [expr {$snapped + $width}] [expr {$y0 + $height}]]
      if {$shift || $snapped != $base} {
        puts [format "%s moved %.2f um off its place" [$inst getName] \
          [ord::dbu_to_microns [expr {abs($yd - $target) + abs($snapped - $base)}]]]
      }
      return
    }
  }
  error [format "no row near (%.3f, %.3f) for %s" $x $y [$inst getName]]
}

# A trunk buffer at (x, y), its west edge half a cell west of x, driving a
# new net of its own name with a suffix. A net and a cell of one name can't
# be told apart in a parasitics file or by a Verilog reader.
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  place_cell $inst [expr {$x - [ord::dbu_to_microns [$cell getWidth]] / 2}] $y
  return $output
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Roots
# Each clock mux stands beside its pin on the west edge, on the spine's
# centre line.
set eq_mux [$block findInst u_eq_clock_mux/u_and_or]
set ch_mux [$block findInst u_ch_clock_mux/u_and_or]
place_cell $eq_mux 2.16 $spine_middle
place_cell $ch_mux 2.16 [expr {$spine_middle + 2 * $row_height}]
set eq_root [[$eq_mux findITerm Y] getNet]
set ch_root [[$ch_mux findITerm Y] getNet]

# Sort the loads of eq_clk: the eight regional gates go to the trunk, the
# SRAM clock pins come off until the spine's tree is built, and every
# other load (the spine's registers, its other clock gates and the gates'
# enable registers) goes to the spine branch.
set lane_gates {}
set sram_pins {}
set spine_loads {}
foreach iterm [$eq_root getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[regexp {u_lane_gates/g_lane\\\[(\d+)\\\]\.u_gate/u_cell$} [$inst getName] -> lane]} {
    dict set lane_gates $lane $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_pins [list $iterm eq]
  } else {
    lappend spine_loads $iterm
  }
}
if {[dict size $lane_gates] != 8} {
  error "[dict size $lane_gates] regional gates on eq_clk, not 8"
}
foreach iterm [$ch_root getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins [list $iterm ch]
  }
}
foreach item $sram_pins {
  [lindex $item 0] disconnect
}

# Trunk
# From the mux, BUFx16f stages at the pin, a quarter of the way and the
# midpoint run along the centre line. At the midpoint the H splits west and
# east to an arm buffer between two columns, and each arm to the column taps
# at the columns' centres, with equal cells and equal wire lengths on every
# path. Each tap drives its column's north and south gate, whose drops are
# equal too.
# The top's clock cells are SLVT. With LVT, the gated trees of the spine
# reached 600 ps at SS after 13 buffer stages, over the insertion limit.
set trunk_cell BUFx16f_ASAP7_75t_SL
set branch_cell BUFx12f_ASAP7_75t_SL
set middle_x [expr {$die_width / 2}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$column * ($lane_width + $channel) + $lane_width / 2}]
}
set west_arm_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_arm_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]

set trunk_pin [trunk_buffer clock_trunk_pin $trunk_cell 4.32 $spine_middle $eq_root]
set trunk_quarter [trunk_buffer clock_trunk_quarter $trunk_cell [expr {$middle_x / 2}] $spine_middle $trunk_pin]
set trunk_middle [trunk_buffer clock_trunk_middle $trunk_cell $middle_x $spine_middle $trunk_quarter]
set arms [list \
  [trunk_buffer clock_arm_west $branch_cell $west_arm_x $spine_middle $trunk_middle] \
  [trunk_buffer clock_arm_east $branch_cell $east_arm_x $spine_middle $trunk_middle]]
set taps {}
for {set column 0} {$column < 4} {incr column} {
  set arm [lindex $arms [expr {$column / 2}]]
  lappend taps [trunk_buffer clock_tap_$column $branch_cell [lindex $column_x $column] $spine_middle $arm]
}

# Regional gates
# Each gate stands 1.89 um from its lane's clock pin, north lanes above the
# centre line and south lanes below, so both drops from a tap are equal.
dict for {lane gate} $lane_gates {
  set column [expr {$lane / 2}]
  set x [expr {[lindex $column_x $column] - [ord::dbu_to_microns [[$gate getMaster] getWidth]] / 2}]
  if {$lane % 2 == 0} {
    place_cell $gate $x [expr {$spine_top - 2.16}]
  } else {
    place_cell $gate $x [expr {$spine_bottom + 1.89}]
  }
  move_load [$gate findITerm CLK] [lindex $taps $column]
}

# Spine branch
# It leaves the trunk at the midpoint through its own buffer, so the column
# taps carry only their gates. The spine's clock gates get a branch of
# their own beside it. Hung on the spine's tree with the registers, a gate
# was clocked at the depth of that whole tree and its own tree came on top,
# so the deepest gated registers arrived 100 ps after the ungated ones and
# set the block's insertion.
set spine_root [trunk_buffer clock_spine $trunk_cell $middle_x [expr {$spine_middle - $row_height}] $trunk_middle]
set gate_root [trunk_buffer clock_gates $trunk_cell $middle_x [expr {$spine_middle - 2 * $row_height}] $trunk_middle]
set spine_gates 0
set port_loads {}
foreach iterm $spine_loads {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    move_load $iterm $gate_root
    incr spine_gates
  } elseif {[regexp {u_symbol_collect/cr_(valid|tag)} [$inst getName]]} {
    lappend port_loads $iterm
  } else {
    move_load $iterm $spine_root
  }
}
puts "Spine branch: [expr {[llength $spine_loads] - $spine_gates - [llength $port_loads]}] loads, gate branch: $spine_gates gates"

# Output port registers
# cr_valid and cr_tag run on the ungated clock and cr_data below the output
# gate's clones, and all of them face the east pins under one port budget.
# On the spine branch, cr_valid was clocked 53 ps after cr_data (route-e),
# over the port skew limit. Now they hang on a buffer of the gate branch
# among them, a leaf of the same tree as the clones beside them.
set port_x 0
set port_y 0
foreach iterm $port_loads {
  lassign [$iterm getAvgXY] found x y
  incr port_x $x
  incr port_y $y
}
set port_root [trunk_buffer clock_port_registers BUFx4_ASAP7_75t_SL \
  [ord::dbu_to_microns [expr {$port_x / [llength $port_loads]}]] \
  [ord::dbu_to_microns [expr {$port_y / [llength $port_loads]}]] $gate_root]
[$block findInst clock_port_registers] setPlacementStatus PLACED
foreach iterm $port_loads {
  move_load $iterm $port_root
}
puts "Port register branch: [llength $port_loads] registers"

# Supplies now, since global_connect skips the cells that must not be
# touched later
global_connect

# Spine and ch_clk trees
# The tree builder makes the register branch, the gate branch down to the
# clones, and ch_clk's tree, whose registers all stand in the west part of
# the spine. A gated net gets a tree only when it is listed. Without the
# tree builder's dummy loads, which balance branches by adding capacitance,
# the spine had 1,217 fewer clock cells.
proc gated_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend nets $gated
        }
      }
    }
  }
  return $found
}
# Every gate on the gate branch drives one cluster, which needs no tree of
# its own.
set tree_nets [concat [gated_nets $spine_root] [list [$gate_root getName]] [gated_nets $ch_root] [list [$port_root getName]]]
puts "Tree builder roots: [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -sink_clustering_enable -apply_ndr none \
  -dont_use_dummy_load

# The tree builder left a few flops on the upper nets of the gated trees,
# beside the buffers of the level below: six below g_hold_b[2] hung on a
# 40 um net and saw 104 ps of clock slew at TT (route-e), against 60. Each
# such flop moves to the output of the nearest buffer on its net, until
# only leaf nets drive flops, and long clock wires get buffers.
set moved 0
for {set pass 0} {$pass < 4} {incr pass} {
  set moves {}
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set buffers {}
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend buffers $inst
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend flops $iterm
      }
    }
    if {![llength $buffers]} continue
    foreach flop $flops {
      lassign [$flop getAvgXY] found x y
      set best ""
      set best_distance 1e18
      foreach buffer $buffers {
        lassign [[$buffer findITerm Y] getAvgXY] found bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
          set best $buffer
          set best_distance $distance
        }
      }
      lappend moves $flop [[$best findITerm Y] getNet]
    }
  }
  if {![llength $moves]} break
  foreach {flop net} $moves {
    move_load $flop $net
    incr moved
  }
}
puts "Flops moved from upper tree nets to leaves: $moved"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# SRAM clock pins
# On eq_clk each macro gets a buffer of its own beside its clock pins, fed
# from the spine branch's root through one buffer at the midpoint, and is
# then balanced like a group of flops. Hung on the nearest leaf, the
# tap-store macros found leaves only 35 to 70 um away and were clocked up
# to 140 ps after the registers that write them, which hold repair could
# not mend. The ch_clk pins of the staging macros hang on the nearest leaf
# of ch_clk's tree, one macro to a leaf.
set sram_root [trunk_buffer clock_sram $trunk_cell $middle_x [expr {$spine_middle + $row_height}] \
  [$block findNet clock_spine_net]]
set sram_cell [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set sram_buffers {}
foreach item $sram_pins {
  lassign $item iterm clock
  if {$clock ne "eq"} continue
  set macro [$iterm getInst]
  if {![dict exists $sram_buffers [$macro getName]]} {
    set name clock_sram_[dict size $sram_buffers]
    set buffer [odb::dbInst_create $block $sram_cell $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $sram_root
    [$buffer findITerm Y] connect $net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set sram_buffers [$macro getName] $net
  }
  $iterm connect [dict get $sram_buffers [$macro getName]]
}
proc leaf_nets {root} {
  set nets [list $root]
  set leaves {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        # The tree builder's dummy loads drive nothing
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}
set leaves [dict create ch [leaf_nets $ch_root]]
set taken {}
foreach item $sram_pins {
  lassign $item iterm clock
  if {$clock ne "ch"} continue
  lassign [$iterm getAvgXY] found x y
  set macro [[$iterm getInst] getName]
  set best ""
  set best_distance 1e18
  foreach net [dict get $leaves $clock] {
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] ne $macro} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  dict set taken [$best getName] $macro
  puts [format "%s on %s, %.1f um from its driver" [$iterm getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect

# Clock slew at TT
# Sign-off holds the clock slew at every register to 60 ps at TT, and the
# flow times SS and FF only. Route-l left one register pin of the register
# branch at 66.4 ps at TT. The SLVT buffers' Liberty gives 1.41 times
# the TT transition at SS, so a net whose slowest register or macro sees
# more than 60 ps at SS on the placement's estimate (about 43 ps at TT)
# gets its driver one size up, until it is under or the ladder ends, or a
# repeater where the wire is the cause (below). A clone of ICGx5 that is
# still over takes ICGx6p67DC, whose clock pin is 2.7 times as heavy, which
# only a few clones need. The trunk, the regional gates, which the H
# balances, and the fixed branch roots keep their cells. The placement's
# estimate can read far under the routes: in route-o one clone's register
# read 35.7 ps at TT here and 61.6 ps on the extracted routes, and 61.5 ps on
# the global routes' estimate, so the global route stage judges the clock
# drivers once more (flow/global_route.tcl).
set slew_limit_ss 60.0
source $flow_dir/mimo_bank/clock_slew.tcl
# Where the driver's own output is fast and a sink is still slow, the wire
# to that sink is long, and a larger driver would not help: route-l's
# register branch pin stood on a leaf whose other registers saw 21 ps. Such
# a register moves to the nearest net of the ungated clock with a pin (its
# buffer's or a sink's) at less than half the distance: a leaf of its own
# tree, or, for a register of the spine's register branch, a net of the
# gate branch, which carries the same ungated clock to the clones' clock
# pins. Otherwise (a gated register, a macro, or no nearer pin) it gets
# a repeater halfway along its wire. A repeater adds its delay to that one
# sink: in route-o the register above, 92.7 um from its buffer among the
# clones with no register-branch buffer within 45 um, was then clocked at
# 492.4 ps at SS, 30 ps after any other, and the skew across the block was
# 113.4 ps. The gate branch's nets there reach the clones at 403 to 433 ps.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # The tree builder's buffers, repair's and the repeaters lead up to a
    # branch root, which stands fixed, or to a gate or clock mux
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] ||
        [$driver getPlacementStatus] in {FIRM LOCKED}} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
# Every net of a tree below its root, through its buffers
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}
proc distance_between {a b} {
  lassign [$a getAvgXY] found x0 y0
  lassign [$b getAvgXY] found x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set upsized 0
set repeaters 0
set moved_far 0
for {set pass 0} {$pass < 4} {incr pass} {
  set swaps {}
  set far {}
  set left 0
  foreach item [clock_drivers] {
    lassign $item inst pin
    set output [$inst findITerm $pin]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set slow [slow_sinks $net $slew_limit_ss]
    if {![llength $slow]} continue
    if {[get_property [get_pins [$output getName]] slew_max] < 0.6 * $slew_limit_ss} {
      foreach iterm $slow {
        lappend far $output $iterm
      }
      continue
    }
    set next [next_size [[$inst getMaster] getName]]
    if {$next eq ""} {
      incr left
    } else {
      lappend swaps $inst $next
    }
  }
  if {![llength $swaps] && ![llength $far]} break
  foreach {inst next} $swaps {
    $inst swapMaster [[ord::get_db] findMaster $next]
    incr upsized
  }
  foreach {output iterm} $far {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set here [distance_between $output $iterm]
      set best ""
      set best_distance $here
      set root [tree_root [$output getNet]]
      if {[$root getName] in {clock_spine_net clock_gates_net}} {
        set candidates [concat [tree_nets [$block findNet clock_spine_net]] [tree_nets [$block findNet clock_gates_net]]]
      } else {
        set candidates [leaf_nets $root]
      }
      foreach leaf $candidates {
        if {[$leaf getName] eq [[$output getNet] getName]} continue
        set built 0
        foreach driver [$leaf getITerms] {
          if {[$driver isOutputSignal] && [string match clkbuf_* [[$driver getInst] getName]]} {
            set built 1
          }
        }
        if {!$built} continue
        # The new wire joins the net at its nearest pin, a sink's or the
        # buffer's
        foreach driver [$leaf getITerms] {
          set distance [distance_between $driver $iterm]
          if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
      }
      if {$best ne "" && $best_distance < 0.5 * $here} {
        move_load $iterm $best
        incr moved_far
        puts [format "%s moved to %s, %.1f um from its nearest pin (was %.1f from its buffer)" [$iterm getName] [$best getName] \
          [ord::dbu_to_microns $best_distance] [ord::dbu_to_microns $here]]
        continue
      }
    }
    lassign [$output getAvgXY] found x0 y0
    lassign [$iterm getAvgXY] found x1 y1
    set name clock_slew_[incr repeaters]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] $name]
    set repeated [odb::dbNet_create $block ${name}_net]
    $repeated setSigType CLOCK
    [$buffer findITerm A] connect [$output getNet]
    [$buffer findITerm Y] connect $repeated
    move_load $iterm $repeated
    $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "%s ahead of %s, %.1f um from its driver" $name [$iterm getName] \
      [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
  }
  estimate_parasitics -placement
}
puts "Clock drivers upsized for slew: $upsized, far registers moved to a nearer leaf: $moved_far, repeaters: $repeaters, nets still over $slew_limit_ss ps at SS at the ladder's end: $left"

set_placement_padding -global -left 1 -right 1
detailed_placement

# Balance
# A lane flop sees the trunk, its gate and the lane's own tree. In the
# spine, the tree builder balances neither the register branch against the
# gate branch nor the SRAMs against either, and short paths between such
# groups then need hold buffers by the thousand. The groups of flops (an
# ungated sub-tree, a clone's registers, an SRAM) are brought to a common
# target: the 95th percentile of their mean latencies, at most 570 ps, which
# leaves the spread inside a group under the 600 ps limit. The lanes reach
# it through equal delay stages in both arms of the H, so their gates stay
# alike.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc late_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set internal {}
set handle [open $lane_dir/mimo_lane_clock_slow.txt]
while {[gets $handle line] >= 0} {
  lappend internal [lindex $line 2]
}
close $handle
proc lane_mean {} {
  global block internal
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mimo_lane"} {
      lappend pins [late_arrival [$inst findITerm eq_clk]]
    }
  }
  return [expr {[mean $pins] + [mean $internal]}]
}

# Flops and clock gates below a net, through buffers only
proc sub_tree {net} {
  set flops {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master] || [[[$iterm getInst] getMaster] isBlock]} {
        lappend flops $iterm
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $iterm
      }
    }
  }
  return [list $flops $gates]
}

# Groups below a net: {head pin, flops}
proc groups_below {net} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend groups [list $iterm [lindex [sub_tree $gated] 0]]
      }
      continue
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lassign [sub_tree $output] flops gates
    if {[llength $gates]} {
      lappend groups {*}[groups_below $output]
    } elseif {[llength $flops]} {
      lappend groups [list $iterm $flops]
    }
  }
  return $groups
}

proc delay_ahead_of {pin cell} {
  lassign [[$pin getInst] getLocation] x y
  set name clock_delay_[incr ::delay_count]
  insert_buffer -buffer_cell $cell -load_pins [get_pins [$pin getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
  return $name
}
set delay_count 0
set target_limit 570.0
set groups [concat [groups_below [$block findNet clock_spine_net]] [groups_below [$block findNet clock_gates_net]]]
# The target is the 95th percentile of the groups' means, so that a few
# late clusters at the ends of the gate branch don't delay every other group.
set means [lsort -real [lmap group $groups {mean [lmap flop [lindex $group 1] {late_arrival $flop}]}]]
set latest [lindex $means end]
set late [lindex $means [expr {int(0.95 * ([llength $means] - 1))}]]
set target [expr {min(max($late, [lane_mean]), $target_limit)}]
puts [format "Spine groups: %d, mean latency %.1f to %.1f ps, 95th percentile %.1f ps" \
  [llength $means] [lindex $means 0] $latest $late]
puts [format "Lanes %.1f ps, target %.1f ps" [lane_mean] $target]

# Lanes: a stage at a time ahead of each arm buffer
set arm_stages 0
set arm_delays {}
while {$arm_stages < 8 && [lane_mean] < $target - 10} {
  foreach arm {clock_arm_west clock_arm_east} {
    set delay [delay_ahead_of [[$block findInst $arm] findITerm A] BUFx4_ASAP7_75t_L]
    lappend arm_delays $delay
  }
  incr arm_stages
}
puts [format "Lanes: %d delay stages in each arm, flops at %.1f ps" $arm_stages [lane_mean]]

# Branches
# Delay that every group below a branch lacks goes ahead of the branch's
# root, where the groups share it, and not ahead of each group, where it
# would be clock path that neighbouring groups don't share.
foreach root {clock_spine clock_gates} {
  set below [groups_below [[[$block findInst $root] findITerm Y] getNet]]
  set added 0
  while {$added < 12} {
    set branch_latest 0.0
    foreach group $below {
      set branch_latest [expr {max($branch_latest, [mean [lmap flop [lindex $group 1] {late_arrival $flop}]])}]
    }
    if {$target - $branch_latest < 15} break
    delay_ahead_of [[$block findInst $root] findITerm A] BUFx4_ASAP7_75t_L
    incr added
  }
  puts [format "%s: %d groups, %d delay buffers, latest group %.1f ps" $root [llength $below] $added $branch_latest]
}

# Spine groups
# The clusters below the gates are leaves of one tree, which balances them,
# and a delay buffer ahead of one of them is clock path that its
# neighbours don't share. Only a cluster 40 ps or more early gets one.
foreach group $groups {
  lassign $group head flops
  set gated [string match ICG* [[[$head getInst] getMaster] getName]]
  set step [expr {$gated ? 40 : 15}]
  set added 0
  while {$added < 12} {
    set early [expr {$target - [mean [lmap flop $flops {late_arrival $flop}]]}]
    if {$early < $step} break
    delay_ahead_of $head BUFx4_ASAP7_75t_L
    incr added
  }
  # A smaller SLVT buffer, about half the step, takes the rest down to 8 ps
  # or less, since the groups' last differences set most hold buffers.
  if {!$gated && $early >= 8} {
    delay_ahead_of $head BUFx2_ASAP7_75t_SL
    incr added
    set early [expr {$target - [mean [lmap flop $flops {late_arrival $flop}]]}]
  }
  puts [format "%s: %d flops, %d delay buffers, %.1f ps from the target" [$head getName] [llength $flops] $added $early]
}
global_connect

# The trunk keeps its cells and wires through every repair, and routes
# on M6 at three times the width and twice the spacing. The deck forbids
# an M6 wire whose height is an even multiple of the minimum, which a
# short double-width piece of route-g broke at both ends (M6.W.3). Its M5
# drops keep the single width, since double-width drops broke M5's rule of
# rectangles only at every via (45 markers in run route-d).
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|arm|tap)_} [$inst getName]] || [$inst getName] in [concat $arm_delays]} {
    lappend trunk_cells $inst
  }
}
create_ndr -name clock_trunk -width {M6 *3} -spacing {M5:M6 *2}
foreach inst [concat [list $eq_mux] $trunk_cells] {
  $inst setDoNotTouch 1
  set net [[$inst findITerm Y] getNet]
  $net setDoNotTouch 1
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
save_stage cts_tree
repair_after_tree

source $flow_dir/report.tcl
report_stage cts
save_stage cts
