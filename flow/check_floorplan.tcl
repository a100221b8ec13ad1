# Hold a placed database to the floorplan and scan targets of its level
# LEVEL and BUILD_DIR as for the stages; CHECK_DB names another database.
# Exits 1 with one line for each miss.
source flow/common.tcl
source flow/geometry.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/dplace.odb"}]
read_db $database
set block [ord::get_db_block]
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc on_pitch {value offset pitch} {
  set steps [expr {($value - $offset) / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc rect_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_of {object} {
  return [rect_of [$object getBBox]]
}

set die [rect_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# Placement: every instance placed
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    miss "[$inst getName] is not placed"
  }
}

# Utilization of the free core, cells and taps
set core [rect_of [$block getCoreArea]]
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%%" [expr {100 * $utilization}]]

# Routing layers: no signal pin, supply shape or obstruction above the level's top layer
set top_layer [dict get {mimo_lane M6 mimo_bank M7} $level]
set top_number [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        miss "pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_number} {
        miss "[$net getName] has a shape on [$layer getName], above $top_layer"
        break
      }
    }
  }
}

# Scan chains: from scan_in[i] through SI and QN to scan_out[i]. Port and
# repair buffers may stand between the links, and at the top a lockup latch
# (D to Q) or a lane's chain (its scan_in and scan_out pins of one bit).
proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

# The links of a chain as {kind instance output bit}, and whether it reaches scan_out
proc chain_from {index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL" || $out eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {0 {}}
  }
  set links {}
  set net [$bterm getNet]
  set ended 0
  while {$net ne "NULL" && [llength $links] < 100000} {
    set next ""
    foreach load [chain_loads $net] {
      if {$load eq $out} {
        set ended 1
        continue
      }
      if {![string match *dbITerm* $load]} continue
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        set next [list flop $inst [$inst findITerm QN] ""]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        set next [list latch $inst [$inst findITerm Q] ""]
      } elseif {$master eq "mimo_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        set next [list lane $inst [$inst findITerm "scan_out\[$bit\]"] $bit]
      }
    }
    if {$next eq ""} break
    lappend links $next
    set net [[lindex $next 2] getNet]
  }
  return [list $ended $links]
}

# The root clock port of a flop, traced back through buffers, inverters,
# clock gates and, at a clock mux, its functional input
proc clock_root {inst {pin CLK}} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match AO22* $name]} {
      set net [[$cell findITerm A1] getNet]
    } else {
      set net [[$cell findITerm A] getNet]
    }
  }
  return ""
}

# A synchronizer's first stage takes its data from a flop of another clock
proc first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set name [[$driver getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $name]} {
      return [expr {[clock_root $driver] ne [clock_root $flop]}]
    }
    if {![regexp {^(BUF|INV|HB)} $name]} break
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

# Each chain may change clock root only through a lockup latch clocked from
# the launching root, and no run of flops ends on a synchronizer's first
# stage, before a port, a latch or a lane.
set chain_count [dict get {mimo_lane 4 mimo_bank 36} $level]
set chain_ends {}
set chain_lanes {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [chain_from $index] ended links
  if {!$ended} {
    miss "scan chain $index does not run from scan_in\[$index\] to scan_out\[$index\] ([llength $links] links reached)"
    continue
  }
  set roots {}
  set lanes {}
  set flops 0
  set latches 0
  set latch ""
  set previous ""
  foreach link $links {
    lassign $link kind inst output bit
    if {$kind ne "flop" && $previous ne "" && [lindex $previous 0] eq "flop" && [first_stage [lindex $previous 1]]} {
      miss "scan chain $index has [[lindex $previous 1] getName], a synchronizer's first stage, ahead of [$inst getName]"
    }
    if {$kind eq "latch"} {
      if {$previous eq "" || $latch ne ""} {
        miss "scan chain $index has lockup latch [$inst getName] next to a port or another latch"
      }
      set latch $inst
      incr latches
      continue
    }
    if {$kind eq "lane"} {
      set root [clock_root $inst eq_clk]
      lappend lanes [list [$inst getName] $bit]
    } else {
      set root [clock_root $inst]
      dict set scan_flops [$inst getName] 1
      incr flops
    }
    if {$previous ne ""} {
      set previous_root [lindex $roots end]
      if {$latch eq "" && $root ne $previous_root} {
        miss "scan chain $index changes from $previous_root to $root at [$inst getName] without a lockup latch"
      } elseif {$latch ne "" && $root eq $previous_root} {
        miss "scan chain $index has lockup latch [$latch getName] within $root"
      } elseif {$latch ne "" && [clock_root $latch] ne $previous_root} {
        miss "lockup latch [$latch getName] of scan chain $index is clocked from [clock_root $latch], not $previous_root"
      }
    }
    lappend roots $root
    set previous $link
    set latch ""
  }
  if {$latch ne "" || ![llength $roots]} {
    miss "scan chain $index ends on a lockup latch or holds no register"
    continue
  }
  if {[lindex $previous 0] eq "flop" && [first_stage [lindex $previous 1]]} {
    miss "scan chain $index ends on [[lindex $previous 1] getName], a synchronizer's first stage"
  }
  dict set chain_ends $index [list [lindex $roots 0] [lindex $roots end]]
  dict set chain_lanes $index $lanes
  puts "scan chain $index: $flops flops, $latches lockup latches, lanes {$lanes}, [lindex $roots 0] to [lindex $roots end]"
}
set left 0
dict for {name stitched} $scan_flops {
  if {!$stitched} {
    incr left
  }
}
if {$left} {
  miss "$left scan flops are on no chain"
}

# Supply straps on M6: VDD centred at 1.08 um plus a multiple of 4.32 um, VSS half a pitch above
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set offset [expr {$net_name eq "VDD" ? $vdd_strap_offset : $vdd_strap_offset + $strap_half}]
  set checked 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      set centre [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      if {[um [$box getDX]] > [um [$box getDY]] && ![on_pitch $centre $offset $strap_pitch]} {
        miss [format "%s strap on M6 at y %.3f is off the strap grid" $net_name $centre]
        break
      }
      incr checked
    }
  }
  if {!$checked} {
    miss "$net_name has no M6 straps"
  }
}

# Level targets
source $flow_dir/$level/targets.tcl

if {[llength $misses]} {
  puts "FLOORPLAN CHECK FAIL: [llength $misses] misses in $database"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $database"
exit 0
