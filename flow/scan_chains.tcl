# Scan chain stitching by location, for placed scan flops

# Scan flops of one clock, by the clock that the functional constraints
# give their clock pins
proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock [list $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The flop that drives a pin, through buffers and inverters
proc driving_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $name]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# First stages of synchronizers: flops whose data comes from a flop that
# another clock drives
proc first_stages {domains} {
  set owner {}
  dict for {clock flops} $domains {
    foreach flop $flops {
      dict set owner [$flop getName] $clock
    }
  }
  set found {}
  dict for {clock flops} $domains {
    foreach flop $flops {
      set source [driving_flop [$flop findITerm D]]
      if {$source eq ""} continue
      set source_name [$source getName]
      if {[dict exists $owner $source_name] && [dict get $owner $source_name] ne $clock} {
        dict set found [$flop getName] 1
      }
    }
  }
  return $found
}

# The cell that drives a flop's clock pin before the tree is built: a clock
# gate, a clock mux or the port
proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc flop_centre {flop} {
  set box [$flop getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Split flops into equal parts along x or y
proc split_flops {flops axis parts} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [flop_centre $flop] $index] $flop]
  }
  set sorted [lsort -real -index 0 $keyed]
  set groups {}
  set count [llength $sorted]
  for {set i 0} {$i < $parts} {incr i} {
    set first [expr {$i * $count / $parts}]
    set last [expr {($i + 1) * $count / $parts - 1}]
    set group {}
    foreach item [lrange $sorted $first $last] {
      lappend group [lindex $item 1]
    }
    lappend groups $group
  }
  return $groups
}

# Order flops in bins along one axis, turning back and forth across the
# other, so that neighbours in the chain are neighbours on the die
proc serpentine {flops axis ascending bin} {
  set along [expr {$axis eq "x" ? 0 : 1}]
  set across [expr {1 - $along}]
  set keyed {}
  foreach flop $flops {
    set centre [flop_centre $flop]
    set position [lindex $centre $along]
    if {!$ascending} {
      set position [expr {-$position}]
    }
    set step [expr {int(floor($position / $bin))}]
    set side [lindex $centre $across]
    if {$step % 2} {
      set side [expr {-$side}]
    }
    lappend keyed [list $step $side $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain must not end on a synchronizer's first stage: the last flop that
# is not one moves to the end
proc end_clear_of {flops stages} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $stages [[lindex $flops $index] getName]]} break
  }
  if {$index < 0} {
    error "every flop of a chain is a synchronizer's first stage"
  }
  return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}

# Connect one chain from scan_in[index] through the flops to scan_out[index].
# QN of each flop feeds SI of the next, so the chain inverts at every flop.
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port pair $index is missing"
  }
  set net [$scan_in getNet]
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

  # The RTL ties scan_out low until the chain is stitched
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [$driver getITerms]] <= 3} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
  puts [format "Scan chain %d: %d flops" $index [llength $flops]]
}

# Loads of a net as {x y pin}, pins by their STA names
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $x $y [get_pins [$iterm getName]]]
  }
  return $loads
}

# Split points into groups of at most size, halving the longer side each time
proc cluster {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 $half-1] $size] [cluster [lrange $sorted $half end] $size]]
}

# The scan enable fans out to every scan flop. Left to repair, such a net
# becomes a chain of buffers along its Steiner tree, so it gets a tree by
# location first: a buffer for every 24 loads, then one for every 12 buffers
# of the level below, up to the port.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_en] getNet]
  set level 0
  while {[llength [set loads [net_loads $net]]] > 12} {
    set size [expr {$level ? 12 : 24}]
    set cell [expr {$level ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set index 0
    foreach group [cluster $loads $size] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 2}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scan_enable_buffer_${level}_$index -net_name scan_enable_net_${level}_$index
      incr index
    }
    puts "Scan enable tree level $level: $index buffers"
    incr level
  }
}
