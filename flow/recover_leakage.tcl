# Leakage recovery by threshold voltage swaps on the routed database

# Guards
# Setup at SS keeps 20 ps at each level, so that flat timing across the lane
# boundary keeps 15 ps. Hold at SS and FF keeps the flow's hold margin, and
# an endpoint that was already under it keeps what it had.
set leakage_setup_guard 20.0
set leakage_hold_guard $hold_margin
set leakage_tolerance 0.01
set leakage_start [clock seconds]

# Summary figures
proc leakage_mw {} {
  sta::redirect_string_begin
  report_power -corner slow -digits 5
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+\S+\s+\S+\s+(\S+)\s} $line -> watts]} {
      return [expr {$watts * 1e3}]
    }
  }
  error "report_power at SS gave no total leakage"
}

proc leakage_vt_mix {} {
  set mix {SL 0 L 0 R 0 cells 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
        || [string match TAPCELL* [$master getName]]} continue
    dict incr mix cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr mix $vt
    }
  }
  return $mix
}

proc leakage_wns {delay scene} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -corner $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc leakage_row {label} {
  set mix [leakage_vt_mix]
  set share [expr {100.0 * [dict get $mix SL] / max(1, [dict get $mix cells])}]
  set row [format "LEAKAGE %-6s setup SS %6.1f ps  hold FF %6.1f ps  hold SS %6.1f ps  leakage SS %.4f mW  SLVT %d  LVT %d  RVT %d  SLVT share %.1f%%" \
    $label [leakage_wns max slow] [leakage_wns min fast] [leakage_wns min slow] [leakage_mw] \
    [dict get $mix SL] [dict get $mix L] [dict get $mix R] $share]
  puts $row
  return $row
}

# Worst path of each endpoint under its floor (the guard, or the endpoint's
# slack before the swaps where that is lower). The paths are read out at
# once, since a swap deletes the search's path ends.
proc leakage_violators {delay guard floors {scene ""}} {
  global leakage_tolerance
  set corner_args [expr {$scene eq "" ? {} : [list -corner $scene]}]
  set worst {}
  foreach path [find_timing_paths -path_delay $delay {*}$corner_args -slack_max $guard \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set floor $guard
    if {[dict exists $floors $endpoint]} {
      set floor [expr {min($guard, [dict get $floors $endpoint])}]
    }
    if {$slack >= $floor - $leakage_tolerance} continue
    if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
    set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    dict set worst $endpoint [list $slack $floor [get_full_name [get_property $path startpoint]] $pins]
  }
  set rows {}
  dict for {endpoint record} $worst {
    lappend rows [list $endpoint {*}$record]
  }
  return [lsort -real -index 1 $rows]
}

proc leakage_floors {delay guard} {
  set floors {}
  foreach row [leakage_violators $delay $guard {}] {
    dict set floors [lindex $row 0] [lindex $row 1]
  }
  return $floors
}

proc leakage_instance_of {pin_name} {
  set cut [string last / $pin_name]
  if {$cut < 0} {
    return ""
  }
  return [string range $pin_name 0 [expr {$cut - 1}]]
}

# Swaps and reverts
# history keeps each swapped cell's masters, the original first, and added
# the delay that each step put on the cell's slowest arc.
proc leakage_swap {name master delay} {
  global leakage_history leakage_added leakage_cells
  if {![dict exists $leakage_history $name]} {
    dict set leakage_history $name [list [get_property [dict get $leakage_cells $name instance] ref_name]]
    dict set leakage_added $name {}
  }
  replace_cell [dict get $leakage_cells $name instance] $master
  dict lappend leakage_history $name $master
  dict lappend leakage_added $name $delay
}

proc leakage_swapped {name} {
  global leakage_history
  return [expr {[dict exists $leakage_history $name] && [llength [dict get $leakage_history $name]] > 1}]
}

proc leakage_revert_step {name} {
  global leakage_history leakage_added leakage_cells leakage_frozen
  set masters [dict get $leakage_history $name]
  set added [dict get $leakage_added $name]
  replace_cell [dict get $leakage_cells $name instance] [lindex $masters end-1]
  dict set leakage_history $name [lrange $masters 0 end-1]
  dict set leakage_added $name [lrange $added 0 end-1]
  dict set leakage_frozen $name 1
  return [lindex $added end]
}

proc leakage_revert_all {name} {
  set delay 0.0
  while {[leakage_swapped $name]} {
    set delay [expr {$delay + [leakage_revert_step $name]}]
  }
  return $delay
}

# Cells that move a path's timing from beside it: the flops on the clock
# nets of its ends, whose pin capacitance moves the clock arrival, and the
# other loads of its nets
proc leakage_neighbours {startpoint pins} {
  global leakage_flops_by_clock_net leakage_flop_clock_net
  set found {}
  foreach pin [list $startpoint [lindex $pins end]] {
    set inst [leakage_instance_of $pin]
    if {$inst ne ""} {
      dict set found $inst 1
    }
    if {[dict exists $leakage_flop_clock_net $inst]} {
      foreach flop [dict get $leakage_flops_by_clock_net [dict get $leakage_flop_clock_net $inst]] {
        dict set found $flop 1
      }
    }
  }
  foreach pin_name $pins {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || [get_property $pin direction] ne "output"} continue
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      dict set found [leakage_instance_of [get_full_name $load]] 1
    }
  }
  return [dict keys $found]
}

proc leakage_path_cells {pins} {
  set cells {}
  foreach pin $pins {
    set inst [leakage_instance_of $pin]
    if {$inst ne "" && [leakage_swapped $inst] && $inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

# Setup reverts
# On each path under its floor the swapped cells that added the most delay
# go back one step, until their delays cover the shortfall.
proc leakage_settle_setup {} {
  global leakage_setup_guard leakage_setup_floors leakage_added
  set reverted 0
  for {set round 0} {$round < 40} {incr round} {
    set violators [leakage_violators max $leakage_setup_guard $leakage_setup_floors slow]
    if {![llength $violators]} {
      return $reverted
    }
    set credit {}
    foreach row $violators {
      lassign $row endpoint slack floor startpoint pins
      set need [expr {$floor - $slack + 0.5}]
      set cells {}
      foreach cell [leakage_path_cells $pins] {
        if {[dict exists $credit $cell]} {
          set need [expr {$need - [dict get $credit $cell]}]
        } else {
          lappend cells [list $cell [lindex [dict get $leakage_added $cell] end]]
        }
      }
      if {$need <= 0} continue
      if {![llength $cells] && ![dict size $credit]} {
        foreach cell [leakage_neighbours $startpoint $pins] {
          if {[leakage_swapped $cell] && ![dict exists $credit $cell]} {
            dict set credit $cell [leakage_revert_step $cell]
          }
        }
        continue
      }
      foreach item [lsort -real -decreasing -index 1 $cells] {
        if {$need <= 0} break
        lassign $item cell delay
        dict set credit $cell [leakage_revert_step $cell]
        set need [expr {$need - $delay}]
      }
    }
    if {![dict size $credit]} {
      error "LEAKAGE: [llength $violators] endpoints under the setup guard with no swapped cell to revert, worst [lindex $violators 0]"
    }
    incr reverted [dict size $credit]
  }
  error "LEAKAGE: setup still under the guard after $round rounds of reverts"
}

# Hold reverts
# A slower cell on a data path only adds delay, so an endpoint under its
# floor points at a flop or a neighbour. Each time the same endpoint comes
# back the suspects widen: the swapped flops at its ends, then the flops on
# their clock nets, then the other loads of its nets, then the whole path.
proc leakage_settle_hold {} {
  global leakage_hold_guard leakage_hold_floors leakage_flop_clock_net
  set reverted 0
  set tries {}
  for {set round 0} {$round < 40} {incr round} {
    set violators [leakage_violators min $leakage_hold_guard $leakage_hold_floors]
    if {![llength $violators]} {
      return $reverted
    }
    set undone {}
    foreach row $violators {
      lassign $row endpoint slack floor startpoint pins
      set level [dict incr tries $endpoint]
      set ends [lmap pin [list $startpoint [lindex $pins end]] {leakage_instance_of $pin}]
      set on_path [leakage_path_cells $pins]
      set suspects {}
      foreach cell [leakage_neighbours $startpoint $pins] {
        if {![leakage_swapped $cell]} continue
        set flop [dict exists $leakage_flop_clock_net $cell]
        if {($cell in $ends) || ($level >= 2 && $flop) || $level >= 3} {
          lappend suspects $cell
        }
      }
      if {$level >= 4} {
        lappend suspects {*}$on_path
      }
      foreach cell $suspects {
        if {![dict exists $undone $cell]} {
          leakage_revert_all $cell
          dict set undone $cell 1
        }
      }
      if {![llength $suspects] && $level > 4} {
        # With every swapped cell around it undone, an endpoint can stay a
        # fraction of a picosecond short, from the slews and loads of swaps
        # further away. Up to 0.5 ps is left and reported; more stops the stage.
        if {$floor - $slack > 0.5} {
          error "LEAKAGE: hold at $endpoint is $slack ps against $floor ps with no swapped cell left to revert"
        }
        puts [format "LEAKAGE hold at %s left at %.2f ps, %.2f ps under its floor of %.2f ps" $endpoint $slack [expr {$floor - $slack}] $floor]
        dict set leakage_hold_floors $endpoint $slack
      }
    }
    incr reverted [dict size $undone]
  }
  error "LEAKAGE: hold still under the margin after $round rounds of reverts"
}

# Slowest arc of each cell at SS
proc leakage_arc_delays {names} {
  global leakage_cells
  sta::find_delays
  set delays {}
  foreach name $names {
    set arcs {}
    foreach edge [sta::instance_edges [dict get $leakage_cells $name instance]] {
      if {[$edge role] in {hold removal width period skew}} continue
      set delay 0.0
      foreach property {delay_max_rise delay_max_fall} {
        set value [get_property $edge $property]
        if {[string is double -strict $value]} {
          set delay [expr {max($delay, $value)}]
        }
      }
      dict set arcs [$edge to_string] $delay
    }
    dict set delays $name $arcs
  }
  return $delays
}

proc leakage_cell_slack {name} {
  global leakage_cells
  set worst 1e30
  foreach pin [dict get $leakage_cells $name pins] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set leakage_before [leakage_row before]

# Candidates
# The clock network stays as it is: tree buffers and dummy loads (clk* and
# clock_*), gates, latches, and every cell with a clock on an output or on
# an input other than a flop's clock pin.
set block [ord::get_db_block]
set leakage_masters {}
set leakage_cells {}
set leakage_flop_clock_net {}
set leakage_flops_by_clock_net {}
set leakage_latches {}
set leakage_excluded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^(DLL|DHL)} $master_name]} {
    lappend leakage_latches $inst
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> base flavour]} continue
  if {![dict exists $leakage_masters $master_name]} {
    set kind combinational
    if {[regexp {^ICG} $master_name] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set kind none
    } elseif {[regexp {^(DFF|SDF)} $master_name]} {
      set kind flop
    }
    set targets {}
    foreach target_flavour [lrange {SL L R} [expr {$flavour eq "SL" ? 1 : 2}] end] {
      set target $base$target_flavour
      if {[[ord::get_db] findMaster $target] ne "NULL" && [llength [get_lib_cells -quiet */$target]] >= 2} {
        lappend targets $target
      }
    }
    if {![llength $targets]} {
      set kind none
    }
    dict set leakage_masters $master_name $kind
  }
  set kind [dict get $leakage_masters $master_name]
  if {$kind eq "none"} continue
  set instance [sta::find_instance [$inst getName]]
  set name [get_full_name $instance]
  if {[$inst isDoNotTouch] || [regexp {^clk|^clock_} $name]} {
    incr leakage_excluded
    continue
  }
  set clocked 0
  set pins {}
  foreach pin [get_pins -of_objects $instance] {
    set output [expr {[get_property $pin direction] ne "input"}]
    if {[llength [get_property $pin clocks]]} {
      if {$output || $kind ne "flop" || [get_property $pin lib_pin_name] ne "CLK"} {
        set clocked 1
      }
      continue
    }
    lappend pins $pin
  }
  if {$clocked} {
    incr leakage_excluded
    continue
  }
  dict set leakage_cells $name [dict create instance $instance pins $pins kind $kind]
  if {$kind eq "flop"} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
      dict set leakage_flop_clock_net $name [$clock_net getName]
      dict lappend leakage_flops_by_clock_net [$clock_net getName] $name
    }
  }
}

# Flops at the mode boundaries
# The session times mode func with scan_en free, so it sees every scan link
# over the same tree below the root muxes as mode shift, and a flop swap
# moves a link's hold alike in both modes. The flops of links that only
# shift times stay as they are: links through a lockup latch or between two
# clocks, and the flops on a latch's clock net, whose load moves the latch.
proc leakage_scan_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
proc leakage_sta_name {inst} {
  return [get_full_name [sta::find_instance [$inst getName]]]
}
proc leakage_clock_names {inst} {
  set pin [sta::find_pin [leakage_sta_name $inst]/CLK]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}
set leakage_boundary {}
foreach latch $leakage_latches {
  set clock_net [[$latch findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [dict exists $leakage_flops_by_clock_net [$clock_net getName]]} {
    foreach flop [dict get $leakage_flops_by_clock_net [$clock_net getName]] {
      dict set leakage_boundary $flop 1
    }
  }
  set source [leakage_scan_source [$latch findITerm D]]
  if {$source ne ""} {
    dict set leakage_boundary [leakage_sta_name $source] 1
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} continue
  set source [leakage_scan_source $scan_in]
  if {$source eq ""} continue
  set source_master [[$source getMaster] getName]
  if {[regexp {^(DLL|DHL)} $source_master]
      || ([regexp {^(DFF|SDF)} $source_master] && [leakage_clock_names $source] ne [leakage_clock_names $inst])} {
    dict set leakage_boundary [leakage_sta_name $inst] 1
    dict set leakage_boundary [leakage_sta_name $source] 1
  }
}
dict for {name unused} $leakage_boundary {
  if {[dict exists $leakage_cells $name]} {
    dict unset leakage_cells $name
    incr leakage_excluded
  }
}
set leakage_flop_count 0
dict for {name cell} $leakage_cells {
  if {[dict get $cell kind] eq "flop"} {
    incr leakage_flop_count
  }
}
puts [format "LEAKAGE candidates %d cells (%d flops), %d clock, boundary or fixed cells left alone" \
  [dict size $leakage_cells] $leakage_flop_count $leakage_excluded]

# Floors before the swaps
set leakage_setup_floors [leakage_floors max $leakage_setup_guard]
set leakage_hold_floors [leakage_floors min $leakage_hold_guard]
puts [format "LEAKAGE endpoints already under the guards: %d setup, %d hold" \
  [dict size $leakage_setup_floors] [dict size $leakage_hold_floors]]

# Flavour steps
# Each step first swaps every candidate at once and reads back the delay
# that it adds to each cell's slowest arc. The neighbours are slowed too, so
# the figure errs on the safe side. Then the cells go in batches from the
# most slack down, each only where its slack at SS less that delay clears
# the guard, and every path that falls under the guard gets its reverts.
set leakage_history {}
set leakage_added {}
set leakage_frozen {}
set leakage_steps {}
set leakage_targets {}
foreach {from to} {SL L L R} {
  set step_start [clock seconds]
  set eligible {}
  dict for {name cell} $leakage_cells {
    if {[dict exists $leakage_frozen $name]} continue
    set master [get_property [dict get $cell instance] ref_name]
    if {![regexp "^(.*_ASAP7_75t_)${from}\$" $master -> base]} continue
    if {![dict exists $leakage_targets $base$to]} {
      dict set leakage_targets $base$to [llength [get_lib_cells -quiet */$base$to]]
    }
    if {[dict get $leakage_targets $base$to] < 2} continue
    dict set eligible $name $base$to
  }
  set before [leakage_arc_delays [dict keys $eligible]]
  set original {}
  dict for {name target} $eligible {
    set instance [dict get $leakage_cells $name instance]
    dict set original $name [get_property $instance ref_name]
    replace_cell $instance $target
  }
  set after [leakage_arc_delays [dict keys $eligible]]
  set added {}
  dict for {name target} $eligible {
    replace_cell [dict get $leakage_cells $name instance] [dict get $original $name]
    set delay 0.0
    dict for {arc value} [dict get $after $name] {
      if {[dict exists $before $name $arc]} {
        set delay [expr {max($delay, $value - [dict get $before $name $arc])}]
      }
    }
    dict set added $name $delay
  }

  set remaining [dict keys $eligible]
  set swapped 0
  set reverted 0
  set batches 0
  set batch_size [expr {max(1000, [llength $remaining] / 4)}]
  while {[llength $remaining]} {
    set fits {}
    foreach name $remaining {
      set slack [leakage_cell_slack $name]
      if {$slack - [dict get $added $name] >= $leakage_setup_guard} {
        lappend fits [list $name $slack]
      }
    }
    if {![llength $fits]} break
    set fits [lsort -real -decreasing -index 1 $fits]
    set batch [lmap item [lrange $fits 0 [expr {$batch_size - 1}]] {lindex $item 0}]
    set remaining [lmap item [lrange $fits $batch_size end] {lindex $item 0}]
    foreach name $batch {
      leakage_swap $name [dict get $eligible $name] [dict get $added $name]
    }
    incr swapped [llength $batch]
    incr batches
    set undone [leakage_settle_setup]
    incr reverted $undone
    puts [format "LEAKAGE   batch %d: %d swapped down to %.1f ps of slack, %d reverted" \
      $batches [llength $batch] [lindex $fits [expr {[llength $batch] - 1}] 1] $undone]
    # Near the guard the cells of a batch share paths, so the batches shrink
    # while many of their swaps come back.
    if {$undone > 0.1 * [llength $batch]} {
      set batch_size [expr {max(250, $batch_size / 2)}]
    }
  }
  set row [format "LEAKAGE step %s to %s: %d eligible, %d swapped in %d batches, %d reverted for setup, %d s" \
    [dict get {SL SLVT L LVT} $from] [dict get {L LVT R RVT} $to] [dict size $eligible] $swapped $batches $reverted \
    [expr {[clock seconds] - $step_start}]]
  puts $row
  lappend leakage_steps $row
}

# Hold at SS and FF
# A revert for hold can move a neighbour's setup, so setup is settled again.
set hold_start [clock seconds]
set leakage_hold_reverted 0
for {set pass 0} {$pass < 4} {incr pass} {
  set undone [leakage_settle_hold]
  incr leakage_hold_reverted $undone
  set undone_setup [leakage_settle_setup]
  if {!$undone && !$undone_setup} break
}
if {$undone || $undone_setup} {
  error "LEAKAGE: setup and hold reverts did not settle"
}
puts [format "LEAKAGE hold check: %d cells restored, %d s" $leakage_hold_reverted [expr {[clock seconds] - $hold_start}]]

# Slew and capacitance
# A slower flavour drives its net more weakly. In run route-j the swaps put
# 59 pins of the top over the 320 ps slew limit at SS, so the driver of every
# pin over a limit goes back to the flavour it had.
proc leakage_settle_slew {} {
  set reverted 0
  for {set round 0} {$round < 10} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 1
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [leakage_sta_name [$iterm getInst]] 1
        }
      }
    }
    set undone 0
    dict for {name unused} $drivers {
      if {[leakage_swapped $name]} {
        leakage_revert_all $name
        incr undone
      }
    }
    if {!$undone} {
      return $reverted
    }
    incr reverted $undone
  }
  return $reverted
}
set leakage_slew_reverted [leakage_settle_slew]
puts "LEAKAGE slew and capacitance check: $leakage_slew_reverted drivers restored"

# Figures after the swaps
# They come from a full timing update, to rule out anything that the
# incremental updates missed.
sta::find_timing -full_update
if {[llength [leakage_violators max $leakage_setup_guard $leakage_setup_floors slow]]
    || [llength [leakage_violators min $leakage_hold_guard $leakage_hold_floors]]} {
  error "LEAKAGE: endpoints under the guards after a full timing update"
}
set leakage_net {}
dict for {name masters} $leakage_history {
  if {[llength $masters] > 1} {
    set kind [expr {[regexp {^(DFF|SDF)} [lindex $masters 0]] ? "flops" : "cells"}]
    dict incr leakage_net "$kind [regsub {.*_} [lindex $masters 0] {}] to [regsub {.*_} [lindex $masters end] {}]"
  }
}
puts "LEAKAGE cells changed: [join [lmap {change count} $leakage_net {format "%s %d" $change $count}] {, }]"
puts $leakage_before
leakage_row after
puts [format "LEAKAGE recovery took %d s" [expr {[clock seconds] - $leakage_start}]]
