# ECO on the routed database: insertion, hold and slew repair on extracted
# parasitics, then leakage recovery, all by threshold voltage swaps, which
# keep every cell's footprint and pins, so that no wire changes
source flow/common.tcl
source flow/repair.tcl
open_stage droute two
set block [ord::get_db_block]

# Parasitics
# extract_parasitics drops the router's patches from the database that it
# reads, so the routed database is extracted in a session of its own.
exec env EXTRACT_DB=$build_dir/droute.odb EXTRACT_SPEF=$build_dir/eco.spef \
  openroad -no_init -exit flow/extract.tcl > $build_dir/logs/eco.extract.log 2>@1
foreach corner $::flow_corners {
  read_spef -corner $corner $build_dir/eco.spef
}
set ::parasitics extracted

proc slack_row {label} {
  set setup [sta::worst_slack -max -corner slow]
  set hold_slow [sta::worst_slack -min -corner slow]
  set hold_fast [sta::worst_slack -min -corner fast]
  puts [format "ECO %-7s setup %7.1f ps  hold SS %7.1f ps  hold FF %7.1f ps" $label $setup $hold_slow $hold_fast]
}
slack_row before

# Insertion
# route-g's first final database reached 602.7 ps of eq_clk insertion at SS
# against 600, at the far flops of the operand gate's 648 registers, the
# latest group, whose mean the tree stage set as every group's target. The
# clock cells on the way to the latest flop that are not yet SLVT (the
# group's delay buffers and its gate) take the faster flavour, the cell
# nearest the flop first, until the latest arrival is 5 ps inside the limit.
# This moves the whole group earlier, so it comes ahead of the hold repair.
set insertion_target 595.0
proc latest_sink {} {
  set latest ""
  set latest_arrival 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![llength [get_property $pin clocks]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest_arrival} {
      set latest $pin
      set latest_arrival $arrival
    }
  }
  return [list $latest $latest_arrival]
}
proc clock_path_cells {pin} {
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend cells $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}
set faster {_R _L _L _SL}
set clock_swaps 0
for {set round 0} {$round < 10} {incr round} {
  lassign [latest_sink] sink arrival
  if {$sink eq "" || $arrival <= $insertion_target} break
  set swapped 0
  foreach inst [clock_path_cells $sink] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG).*(_R|_L)$} $master -> kind flavour] || [$inst isDoNotTouch]} continue
    set new_master [regsub {(_R|_L)$} $master [dict get $faster $flavour]]
    puts [format "ECO: %s to %s, latest arrival %.1f ps at %s" [$inst getName] $new_master $arrival [get_full_name $sink]]
    replace_cell [get_cells [$inst getName]] $new_master
    incr clock_swaps
    set swapped 1
    break
  }
  if {!$swapped} break
}
puts "ECO: $clock_swaps clock cells swapped to a faster flavour"

# Hold by threshold voltage
# Buffers for hold need new wires. On the top, 270 of them put the router's
# pin access at odds with the wires around them (DRT-1231 four times, on
# scan enable pins), and routing every net again from the old guides stopped
# at 13,204 markers (route-g). A cell of the next slower flavour (SLVT to
# LVT, LVT to RVT) has the same footprint and pins, and only the GDS
# changes. Each round takes the worst hold endpoint at FF and slows the cell
# on its path with the most setup slack at SS, as long as that slack stays
# above the setup margin; it stops when hold meets the margin or no cell is
# left to slow.
# The lane keeps 11 ps, since flat timing reads its inside 4 to 6 ps worse
# than the lane alone and the specification's margin is 5 ps.
set eco_hold_margin [dict get {mimo_lane 11 mimo_bank 8} $level]
set slower {_SL _L _L _R}
set swaps 0
set stuck {}
for {set round 0} {$round < 3000} {incr round} {
  set path ""
  foreach candidate [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $eco_hold_margin -sort_by_slack] {
    if {![dict exists $stuck [get_full_name [get_property $candidate endpoint]]]} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} break
  set best ""
  set best_slack -1e9
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)(_SL|_L)$} $master -> base flavour]} continue
    if {[regexp {^(ICG|DLL)} $master] || [regexp {^clk|^clock_} [get_full_name $inst]]} continue
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
    # nothing in a clock network: the root muxes, gates and tree cells
    if {[llength [get_property $pin clocks]]} continue
    set clocked 0
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      if {[llength [get_property $input clocks]] && ![regexp {^(SDF|DFF)} $master]} {
        set clocked 1
      }
    }
    if {$clocked} continue
    set slack [get_property $pin slack_max]
    if {$slack > 1e5} continue
    if {$slack > $best_slack} {
      set best $inst
      set best_slack $slack
      set best_master ${base}[dict get $slower $flavour]
    }
  }
  if {$best eq "" || $best_slack < $setup_margin + 15} {
    dict set stuck [get_full_name [get_property $path endpoint]] 1
    continue
  }
  puts "ECO: [get_full_name $best] to $best_master, setup slack [format %.1f $best_slack] ps"
  replace_cell $best $best_master
  incr swaps
}
if {[dict size $stuck]} {
  puts "ECO: [dict size $stuck] endpoints below the margin with no cell left to slow"
}
puts "ECO: $swaps cells swapped to a slower flavour"

# Slew
# Extracted wires left two pins 5 ps over the 320 ps limit at SS
# (route-g). The driver of each net with a pin over the limit takes the
# faster flavour, once or twice.
set slew_swaps 0
for {set round 0} {$round < 2} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  if {![dict size $drivers]} break
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {(_R|_L)$} $master -> flavour] || [$inst isDoNotTouch]} continue
    set new_master [regsub {(_R|_L)$} $master [dict get $faster $flavour]]
    puts "ECO: $name to $new_master for slew"
    replace_cell [get_cells $name] $new_master
    incr slew_swaps
  }
}
puts "ECO: $slew_swaps drivers swapped to a faster flavour for slew"

source $flow_dir/recover_leakage.tcl
slack_row after

save_stage eco
source $flow_dir/report.tcl
report_stage eco
