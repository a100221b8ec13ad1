# Bank chains: clock gate clones, then lane chains followed by spine
# segments, lockup latches between clock trees
set block [ord::get_db_block]

# Clock gate clones
# Below one gate, the registers of a large group (up to 648, spread over
# 200 um) hung on a tree of four levels. Between two such groups, as between
# the stages of the tap hold, which load each other's outputs through no
# logic, those levels and the delay buffers ahead of each gate were clock
# path that the two ends did not share, and its 5% derate left most of
# 4,300 links short of hold (route-h). The spine's gated registers are
# therefore cut by location into regions of at most 320, and each gate gets
# a clone for every 24 or fewer of its registers in a region, beside them
# and with the gate's own enables. The clones are the leaves of the gate branch's tree,
# and the clones of one region stand together, so registers of two stages
# share the tree down to their gates.
# A clone drives its registers with no buffer. ICGx3 on 32 registers (up to
# 46 fF) gave 107 ps of clock slew at TT (route-j) against sign-off's 60;
# ICGx5, whose clock pin loads the gate branch as little as ICGx3's, on 24
# or fewer left one pin over, on the register branch (route-l). ICGx8DC
# loads the branch 2.7 times as much, and its tree took 4,660 hold buffers
# (route-k).
set region_size 320
set clone_size 24
set clone_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
proc clusters_of {flops size} {
  if {[llength $flops] <= $size} {
    return [list $flops]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach flop $flops {
    lassign [[$flop getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $flop]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $index $keyed] {lindex $item 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters_of [lrange $sorted 0 $half-1] $size] [clusters_of [lrange $sorted $half end] $size]]
}
proc place_at_centre {inst flops} {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [[$flop getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  $inst setPlacementStatus PLACED
}
set eq_root [[[$block findInst u_eq_clock_mux/u_and_or] findITerm Y] getNet]
set gate_of {}
set gated_flops {}
foreach iterm [$eq_root getITerms] {
  if {![$iterm isInputSignal]} continue
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [string match *u_lane_gates/* [$gate getName]]} continue
  $gate swapMaster $clone_master
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      dict set gate_of $load $gate
      lappend gated_flops $load
    }
  }
}
set regions [clusters_of $gated_flops $region_size]
set clones 0
set placed {}
foreach region $regions {
  set by_gate {}
  foreach flop $region {
    dict lappend by_gate [dict get $gate_of $flop] $flop
  }
  dict for {gate region_flops} $by_gate {
    foreach flops [clusters_of $region_flops $clone_size] {
      if {![dict exists $placed $gate]} {
        dict set placed $gate 1
        place_at_centre $gate $flops
        continue
      }
      set name [$gate getName]_clone_[incr clones]
      set clone [odb::dbInst_create $block $clone_master $name]
      [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
      [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
      [$clone findITerm CLK] connect $eq_root
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach flop $flops {
        $flop disconnect
        $flop connect $net
      }
      place_at_centre $clone $flops
    }
  }
}
puts "Clock gate clones: $clones for [dict size $placed] gates in [llength $regions] regions of at most $region_size registers"

set domains [dict create eq_clk [scan_flops_of eq_clk] ch_clk [scan_flops_of ch_clk]]
set stages [first_stages $domains]
set ::scan_trees {}
dict for {clock flops} $domains {
  foreach flop $flops {
    dict set ::scan_trees [$flop getName] $clock
  }
}
set ::scan_groups {}
foreach flop [concat {*}[dict values $domains]] {
  dict set ::scan_groups [$flop getName] [clock_group $flop]
}

# Lane chains
# The RTL ties each lane's scan_in pins to the ports, and timing-driven
# placement may have buffered those nets.
proc lane_pin_of {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "mimo_lane"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "[$net getName] reaches no lane"
}

set ::lane_pins {}
for {set index 0} {$index < 32} {incr index} {
  dict set ::lane_pins $index [lane_pin_of [[$block findBTerm "scan_in\[$index\]"] getNet]]
}

# Shares
# Test time follows the longest chain, so every chain gets an equal share of
# spine and lane flops. Chain i below 32 runs from scan_in[i] into chain
# i % 4 of lane i / 4, whose scan_out pin drives a segment of spine flops
# that ends at scan_out[i]. Chains 32 to 35 stay in the spine. The lane stitches
# its own chains, of 275 flops in the current lane. Should they differ by a
# few flops, chains 0 to 31 differ by as many.
set lane_chain_flops 275
set eq_count [llength [dict get $domains eq_clk]]
set ch_count [llength [dict get $domains ch_clk]]
set share [expr {double($eq_count + $ch_count + 32 * $lane_chain_flops) / 36}]
if {$ch_count + 2 > $share} {
  error "$ch_count ch_clk flops do not fit into one chain of [expr {int($share)}]"
}

# Spine order
# The eq_clk flops run one clock group after another, groups in order of
# their mean x, so that each chain takes a stretch of the spine from west to
# east. The chains take the stretches column by column: first the spine's
# own chain, then the column's eight lane chains.
set groups {}
foreach flop [dict get $domains eq_clk] {
  dict lappend groups [dict get $::scan_groups [$flop getName]] $flop
}
set keyed {}
dict for {group flops} $groups {
  set x [tcl::mathop::+ {*}[lmap flop $flops {lindex [flop_centre $flop] 0}]]
  lappend keyed [list [expr {$x / [llength $flops]}] $group]
}
set ordered {}
foreach item [lsort -real -index 0 $keyed] {
  lappend ordered {*}[serpentine [dict get $groups [lindex $item 1]] x 1 2.16]
}
set columns [lsort -integer -unique [lmap iterm [dict values $::lane_pins] {[[$iterm getInst] getBBox] xMin}]]
set keyed {}
dict for {index iterm} $::lane_pins {
  lappend keyed [list [lsearch $columns [[[$iterm getInst] getBBox] xMin]] 1 $index]
}
for {set column 0} {$column < [llength $columns]} {incr column} {
  lappend keyed [list $column 0 [expr {32 + $column}]]
}
# by column, the spine chain first, then by index
set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $item 2}]
if {[llength $order] != 36} {
  error "the lanes stand in [llength $columns] columns, not 4"
}

# Cuts
# A chain ends at a clock group's edge when one lies within 4% of a share of
# its ideal end, because each link between groups costs a hold buffer. The
# ideal ends add up from the start, so the snaps don't accumulate.
set edges {}
for {set position 1} {$position < [llength $ordered]} {incr position} {
  if {[dict get $::scan_groups [[lindex $ordered $position] getName]] ne
      [dict get $::scan_groups [[lindex $ordered $position-1] getName]]} {
    dict set edges $position 1
  }
}
set snap [expr {int(0.04 * $share)}]
set ideal 0.0
set start 0
set parts {}
foreach index $order {
  if {$index == 32} {
    set ideal [expr {$ideal + $share - $ch_count}]
  } elseif {$index > 32} {
    set ideal [expr {$ideal + $share}]
  } else {
    set ideal [expr {$ideal + $share - $lane_chain_flops}]
  }
  set end [expr {round($ideal)}]
  for {set step 0} {$step <= $snap} {incr step} {
    if {[dict exists $edges [expr {$end - $step}]]} {
      set end [expr {$end - $step}]
      break
    }
    if {[dict exists $edges [expr {$end + $step}]]} {
      set end [expr {$end + $step}]
      break
    }
  }
  if {$index eq [lindex $order end]} {
    set end [llength $ordered]
  }
  dict set parts $index [lrange $ordered $start $end-1]
  set start $end
}

# Chains
# Chain 32 also takes every ch_clk flop, between two runs of eq_clk flops,
# so that the flops at its ports are on the eq_clk tree like those of every
# other chain. The ch_clk tree is about 300 ps earlier, which broke the port
# skew limit in shift. Every run that ends before a port or a
# lockup latch is kept clear of synchronizer first stages.
set chains {}
foreach index [lsort -integer [dict keys $parts]] {
  set part [dict get $parts $index]
  if {$index == 32} {
    set half [expr {[llength $part] / 2}]
    set ch_run [serpentine [dict get $domains ch_clk] x 1 2.16]
    dict set chains $index [concat [end_clear_of [lrange $part 0 $half-1] $stages] \
      [end_clear_of $ch_run $stages] [end_clear_of [lrange $part $half end] $stages]]
  } else {
    dict set chains $index [end_clear_of $part $stages]
  }
}

# Summary
# A lane chain counts one more group change, out of the lane's own branch.
set lengths {}
dict for {index flops} $chains {
  set group_changes [expr {$index < 32}]
  set tree_changes 0
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set name [[lindex $flops $position] getName]
    set previous [[lindex $flops $position-1] getName]
    if {[dict get $::scan_groups $name] ne [dict get $::scan_groups $previous]} {
      incr group_changes
    }
    if {[dict get $::scan_trees $name] ne [dict get $::scan_trees $previous]} {
      incr tree_changes
    }
  }
  foreach flop [list [lindex $flops 0] [lindex $flops end]] {
    if {[dict get $::scan_trees [$flop getName]] ne "eq_clk"} {
      error "scan chain $index has [$flop getName] of [dict get $::scan_trees [$flop getName]] at a port or lane"
    }
  }
  set lane_flops [expr {$index < 32 ? $lane_chain_flops : 0}]
  lappend lengths [expr {[llength $flops] + $lane_flops}]
  puts [format "Scan chain %2d plan: %4d spine flops + %3d lane flops = %4d, %d clock group changes, %d tree changes" \
    $index [llength $flops] $lane_flops [lindex $lengths end] $group_changes $tree_changes]
}
set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
puts [format "Scan chain balance: longest %d, mean %.1f, ratio %.3f" $longest $mean [expr {$longest / $mean}]]
if {$longest > 1.15 * $mean} {
  error "the longest scan chain is more than 15% over the mean"
}

# Stitching
# global_place.tcl stitches every chain of the dict with stitch_chain, which
# runs a chain from port to port. The bank's own version leaves each lane's
# scan_in pin on its port, as the RTL has it, and runs chains 0 to 31 from
# the lane's scan_out pin through the spine segment to scan_out. It puts a
# lockup latch wherever a chain changes tree. The shared version still
# stitches chains 32 to 35.
rename stitch_chain stitch_port_chain

proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  if {![dict exists $::lane_pins $index]} {
    stitch_port_chain $index $flops
  } else {
    set port [$block findBTerm "scan_out\[$index\]"]
    set lane_pin [lane_output_of [$port getNet]]
    set old [$lane_pin getNet]
    $port disconnect
    $lane_pin disconnect
    remove_undriven $old
    set net [odb::dbNet_create $block "scan_chain${index}_lane"]
    $lane_pin connect $net
    set position 0
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${index}_$position"]
        $output connect $net
      }
      incr position
    }
    $port connect $net
    puts [format "Scan chain %d: %s %s into %d flops" $index \
      [[$lane_pin getInst] getName] [[$lane_pin getMTerm] getName] [llength $flops]]
  }

  set latches 0
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set from [lindex $flops $position-1]
    set to [lindex $flops $position]
    if {[dict get $::scan_trees [$from getName]] ne [dict get $::scan_trees [$to getName]]} {
      insert_lockup scan_lockup_${index}_$latches $from [$to findITerm SI]
      incr latches
    }
  }
  if {$latches} {
    global_connect
    puts "Scan chain $index: $latches lockup latches"
  }
}

# The lane scan_out pin that drives a port's net, through buffers
proc lane_output_of {net} {
  set name [$net getName]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "mimo_lane"} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  error "no lane drives $name"
}

# Buffers left without a driver once the lane's scan_out pin is taken off
# its net, up to the port
proc remove_undriven {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        error "[$net getName] still reaches [$inst getName]"
      }
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
    if {[llength [$net getBTerms]]} {
      error "[$net getName] still reaches a port"
    }
    odb::dbNet_destroy $net
  }
}

# A lockup latch on the link from one flop to the next scan input, clocked
# with the launching flop. It is open while that clock is low, so the bit
# launched on a rising edge waits half a period, which covers the other
# tree's later edge.
proc insert_lockup {name from load} {
  set block [ord::get_db_block]
  set net [$load getNet]
  $load disconnect
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
  set output [odb::dbNet_create $block ${name}_output]
  [$latch findITerm Q] connect $output
  $load connect $output
  $latch setLocation {*}[$from getLocation]
  $latch setPlacementStatus PLACED
}
