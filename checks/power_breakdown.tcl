# Standard-cell power of one bench run by level, group, component and threshold flavour, at SS
# usage: sta -no_init -exit checks/power_breakdown.tcl   (after make check-idle-power CHECK_STAGE=final)
# ACTIVITY_DIR, BANK_NETLIST, LANE_NETLIST, BANK_SPEF and LANE_SPEF as for
# checks/idle_power.tcl, with the netlists in ACTIVITY_DIR by default. Both
# SPEF files are required. POWER_RUN names the run (default workload).
set annotated_limit_pct 95.0
set unannotated_limit 0
set sum_tolerance_pct 0.1
set work [expr {[info exists ::env(ACTIVITY_DIR)] ? $::env(ACTIVITY_DIR) : "build/checks/idle_power"}]
set bank_netlist [expr {[info exists ::env(BANK_NETLIST)] ? $::env(BANK_NETLIST) : "$work/mimo_bank.v"}]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "$work/mimo_lane.v"}]
set run [expr {[info exists ::env(POWER_RUN)] ? $::env(POWER_RUN) : "workload"}]
set activity $work/$run.saif
set scope power_trace/bench/dut
set misses 0

proc give_up {message} {
  puts "MISS $message"
  puts "POWER BREAKDOWN FAIL"
  exit 1
}

# Inputs
foreach variable {BANK_SPEF LANE_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "no parasitics, $variable is not set"
  }
}
foreach file [list $lane_netlist $bank_netlist $::env(BANK_SPEF) $::env(LANE_SPEF) $activity] {
  if {![file exists $file]} {
    give_up "no input $file"
  }
}

# Kit views at SS, as the flow reads them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  dict for {kind suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_$suffix
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}
foreach netlist [list $lane_netlist $bank_netlist] {
  if {[catch {read_verilog $netlist} error]} {
    give_up "can't read $netlist: $error"
  }
}
if {[catch {link_design mimo_bank} error]} {
  give_up "can't link mimo_bank: $error"
}

# Parasitics, each lane's at its instance
set lanes {}
foreach lane [get_cells -filter "ref_name == mimo_lane" *] {
  lappend lanes [get_full_name $lane]
}
if {[llength $lanes] != 8} {
  puts "MISS $bank_netlist holds [llength $lanes] lanes, not 8"
  incr misses
}
if {[catch {read_spef $::env(BANK_SPEF)} error]} {
  give_up "can't read $::env(BANK_SPEF): $error"
}
foreach lane $lanes {
  if {[catch {read_spef -path $lane $::env(LANE_SPEF)} error]} {
    give_up "can't read $::env(LANE_SPEF) at $lane: $error"
  }
}
set ::clock_tree_built 1
read_sdc constraints/mimo_bank.func.sdc

# Activity of the run
if {[catch {read_saif -scope $scope $activity} error]} {
  give_up "can't read $activity: $error"
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp -line {^saif\s+(\d+)$} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $annotation -> left]} {
  give_up "no activity annotation from $activity"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $left)}]
puts [format "FIGURE power_breakdown_%s_annotated_pct %.1f" $run $annotated_pct]
if {$annotated_pct < $annotated_limit_pct} {
  puts [format "MISS the run %s annotates %.1f%% of the pins, under %.0f%%" $run $annotated_pct $annotated_limit_pct]
  incr misses
}

# Drivers without parasitics
# A driver without a load (a clock tree's dummy load, an unused SRAM output or
# input port) has no wire and so no parasitics, and is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare 0
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set own_pins 1
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set own_pins 0
  } else {
    puts "unknown driver $name"
    incr bare
    continue
  }
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] <= $own_pins} {
    incr unloaded
  } else {
    incr bare
  }
}
puts [format "FIGURE power_breakdown_%s_unannotated_drivers %d" $run $bare]
puts "$unloaded drivers without a load have no parasitics"
if {$bare > $unannotated_limit} {
  puts "MISS the run $run leaves $bare drivers with loads without parasitics, over $unannotated_limit"
  incr misses
}

# Flat figures of report_power
# The standard cells' flat figure is the sum of the Sequential, Combinational
# and Clock rows, not Total less Macro. The Total row adds every instance to one
# single-precision sum that also holds the macros, so the small cells' shares
# are rounded off, and with idle activity it reads 0.7% under its own rows.
report_power
set scene [sta::cmd_scene]
set flat [sta::design_power $scene]
set components {internal switching leakage total}
set groups {clock register combinational}
foreach group {register combinational clock macro} offset {4 8 12 16} {
  set opensta($group) [lindex $flat [expr {$offset + 3}]]
}
set flat_cells [expr {$opensta(register) + $opensta(combinational) + $opensta(clock)}]

# Power of every leaf, by level, group and flavour
# The groups are those of report_power. A cell whose outputs all lie in a
# clock network is clock (tree buffers and inverters, clock gates, the root
# muxes), a cell with a sequential element is register (a flop's clock-pin
# power stays with it), and the rest is combinational. Fill and tap cells have
# no Liberty view and no power, and are skipped.
set registers {}
foreach register [all_registers -cells] {
  dict set registers $register 1
}
set levels [concat $lanes top]
foreach level $levels {
  foreach group [concat $groups macro] {
    foreach component $components {
      set power($level,$group,$component) 0.0
    }
  }
  foreach flavour {LVT RVT SLVT other} {
    set cells($level,$flavour) 0
    set leakage($level,$flavour) 0.0
  }
  set hold_cells($level) 0
  foreach component $components {
    set hold($level,$component) 0.0
  }
}
set top_instance [sta::top_instance]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set parent [$inst parent]
  set level top
  if {$parent ne $top_instance} {
    while {[$parent parent] ne $top_instance} {
      set parent [$parent parent]
    }
    if {[get_full_name $parent] in $lanes} {
      set level [get_full_name $parent]
    }
  }

  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    set group macro
  } else {
    set group clock
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_driver] && ![sta::is_clock $pin]} {
        set group [expr {[dict exists $registers $inst] ? "register" : "combinational"}]
        break
      }
    }
    $pins finish
  }

  set figures [sta::instance_power $inst $scene]
  foreach component $components value $figures {
    set power($level,$group,$component) [expr {$power($level,$group,$component) + $value}]
  }
  if {$group eq "macro"} {
    continue
  }

  set master [get_property $inst ref_name]
  set flavour other
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
    set flavour [dict get {L LVT R RVT SL SLVT} $suffix]
  }
  incr cells($level,$flavour)
  set leakage($level,$flavour) [expr {$leakage($level,$flavour) + [lindex $figures 2]}]

  # repair_timing names its buffers holdN, under the module's path where the
  # database kept one, and the netlist writer turned that path's slashes into
  # double underscores.
  if {[regexp {(^|/|__)hold\d+$} [get_full_name $inst]]} {
    incr hold_cells($level)
    foreach component $components value $figures {
      set hold($level,$component) [expr {$hold($level,$component) + $value}]
    }
  }
}

# Lanes together, the bank, and the standard-cell sums
foreach group [concat $groups macro] {
  foreach component $components {
    set power(lanes,$group,$component) 0.0
    foreach lane $lanes {
      set power(lanes,$group,$component) [expr {$power(lanes,$group,$component) + $power($lane,$group,$component)}]
    }
    set power(bank,$group,$component) [expr {$power(lanes,$group,$component) + $power(top,$group,$component)}]
  }
}
foreach flavour {LVT RVT SLVT other} {
  set cells(lanes,$flavour) 0
  set leakage(lanes,$flavour) 0.0
  foreach lane $lanes {
    incr cells(lanes,$flavour) $cells($lane,$flavour)
    set leakage(lanes,$flavour) [expr {$leakage(lanes,$flavour) + $leakage($lane,$flavour)}]
  }
  set cells(bank,$flavour) [expr {$cells(lanes,$flavour) + $cells(top,$flavour)}]
  set leakage(bank,$flavour) [expr {$leakage(lanes,$flavour) + $leakage(top,$flavour)}]
}
set hold_cells(lanes) 0
foreach component $components {
  set hold(lanes,$component) 0.0
  foreach lane $lanes {
    set hold(lanes,$component) [expr {$hold(lanes,$component) + $hold($lane,$component)}]
  }
}
foreach lane $lanes {
  incr hold_cells(lanes) $hold_cells($lane)
}
foreach level [concat $levels lanes bank] {
  foreach component $components {
    set power($level,cells,$component) 0.0
    foreach group $groups {
      set power($level,cells,$component) [expr {$power($level,cells,$component) + $power($level,$group,$component)}]
    }
  }
}
set cells_total $power(bank,cells,total)

# Machine-readable figures, in watts
foreach level {lanes top bank} {
  foreach group [concat $groups cells macro] {
    foreach component $components {
      puts [format "POWER %s %s %s %.6e" $level $group $component $power($level,$group,$component)]
    }
  }
}
foreach lane $lanes {
  puts [format "POWER %s cells total %.6e" $lane $power($lane,cells,total)]
}
foreach level {lanes top bank} {
  foreach flavour {LVT RVT SLVT other} {
    puts [format "LEAKAGE %s %s %.6e" $level $flavour $leakage($level,$flavour)]
    puts [format "CELLS %s %s %d" $level $flavour $cells($level,$flavour)]
  }
}
foreach level {lanes top} {
  puts [format "HOLD %s %d %.6e" $level $hold_cells($level) $hold($level,total)]
}
puts [format "FIGURE power_breakdown_%s_cells_mw %.3f" $run [expr {$cells_total * 1e3}]]

# Readable tables, in milliwatts
puts ""
puts "Standard-cell power of the run $run at SS with extracted parasitics (mW)"
puts [format "%-6s %-14s %9s %9s %9s %9s %7s" level group internal switching leakage total share]
foreach level {lanes top bank} {
  foreach group [concat $groups cells] {
    set row [list $level $group]
    foreach component $components {
      lappend row [expr {$power($level,$group,$component) * 1e3}]
    }
    lappend row [expr {100.0 * $power($level,$group,total) / $cells_total}]
    puts [format "%-6s %-14s %9.3f %9.3f %9.3f %9.3f %6.1f%%" {*}$row]
  }
}
puts [format "%-6s %-14s %9.3f %9.3f %9.3f %9.3f %7s" top macro \
  {*}[lmap component $components {expr {$power(top,macro,$component) * 1e3}}] "apart"]

puts ""
puts "Leakage (mW) and cells by threshold flavour"
puts [format "%-6s %8s %7s %8s %7s %8s %7s %6s" level LVT cells RVT cells SLVT cells other]
foreach level {lanes top bank} {
  set row [list $level]
  foreach flavour {LVT RVT SLVT} {
    lappend row [expr {$leakage($level,$flavour) * 1e3}] $cells($level,$flavour)
  }
  lappend row $cells($level,other)
  puts [format "%-6s %8.4f %7d %8.4f %7d %8.4f %7d %6d" {*}$row]
}

# Each lane from its leaves and from the query on its instance
puts ""
puts "Lanes (mW)"
puts [format "%-10s %9s %9s %9s" lane leaves instance hold]
foreach lane $lanes {
  set query [lindex [sta::instance_power [get_cells $lane] $scene] 3]
  puts [format "%-10s %9.3f %9.3f %9.3f" $lane [expr {$power($lane,cells,total) * 1e3}] [expr {$query * 1e3}] \
    [expr {$hold($lane,total) * 1e3}]]
  if {abs($query - $power($lane,cells,total) - $power($lane,macro,total)) > $sum_tolerance_pct / 100.0 * $query} {
    puts [format "MISS %s sums to %.4f mW over its leaves, %.4f mW as an instance" $lane \
      [expr {($power($lane,cells,total) + $power($lane,macro,total)) * 1e3}] [expr {$query * 1e3}]]
    incr misses
  }
}

puts ""
puts "Hold buffers (mW)"
puts [format "%-6s %7s %9s %9s %9s %9s" level cells internal switching leakage total]
foreach level {lanes top} {
  puts [format "%-6s %7d %9.3f %9.3f %9.3f %9.3f" $level $hold_cells($level) \
    {*}[lmap component $components {expr {$hold($level,$component) * 1e3}}]]
}

# Sums against the flat figures
puts ""
set error_pct [expr {100.0 * abs($cells_total - $flat_cells) / $flat_cells}]
puts [format "FIGURE power_breakdown_%s_sum_error_pct %.4f" $run $error_pct]
puts [format "levels: lanes %.3f mW + top %.3f mW = %.3f mW, report_power's rows %.3f mW, %.4f%% apart" \
  [expr {$power(lanes,cells,total) * 1e3}] [expr {$power(top,cells,total) * 1e3}] [expr {$cells_total * 1e3}] \
  [expr {$flat_cells * 1e3}] $error_pct]
if {$error_pct > $sum_tolerance_pct} {
  puts [format "MISS the levels sum to %.3f mW, report_power's rows to %.3f mW" [expr {$cells_total * 1e3}] \
    [expr {$flat_cells * 1e3}]]
  incr misses
}
foreach group [concat $groups macro] {
  set apart_pct [expr {100.0 * abs($power(bank,$group,total) - $opensta($group)) / $flat_cells}]
  puts [format "%s: %.3f mW over the leaves, %.3f mW in report_power" $group \
    [expr {$power(bank,$group,total) * 1e3}] [expr {$opensta($group) * 1e3}]]
  if {$apart_pct > $sum_tolerance_pct} {
    puts [format "MISS the group %s is %.3f mW over the leaves and %.3f mW in report_power" $group \
      [expr {$power(bank,$group,total) * 1e3}] [expr {$opensta($group) * 1e3}]]
    incr misses
  }
}

# The idle power check's figure for the run, Total less Macro, when its log is there
set log $work/$run.power.log
if {[file exists $log]} {
  set channel [open $log]
  set output [read $channel]
  close $channel
  if {![regexp -line {^POWER (\S+) (\S+) (\S+)$} $output -> total macro idle_check]} {
    puts "no power figure in $log to compare with"
  } else {
    set apart_pct [expr {100.0 * ($cells_total - $idle_check) / $idle_check}]
    puts [format "FIGURE power_breakdown_%s_idle_check_apart_pct %.4f" $run $apart_pct]
    puts [format "standard cells: %.3f mW here, %.3f mW in %s, %+.4f%% apart" \
      [expr {$cells_total * 1e3}] [expr {$idle_check * 1e3}] $log $apart_pct]
  }
} else {
  puts "no $log to compare with"
}

if {$misses} {
  puts "POWER BREAKDOWN FAIL"
  exit 1
}
puts "POWER BREAKDOWN PASS"
