# Idle power ratio: standard-cell power of the bench run idle over that of the run workload, at SS
# usage: sta -no_init -exit checks/idle_power.tcl   (after checks/idle_activity.sh)
# BANK_NETLIST and LANE_NETLIST name the netlists that were simulated,
# ACTIVITY_DIR holds workload.saif and idle.saif (default build/checks/idle_power).
# BANK_SPEF and LANE_SPEF name each level's parasitics under those netlists'
# names (checks/write_netlist.tcl with SPEF); without them no wire is counted.
set limit_pct 15.0
set annotated_limit_pct 95.0
set unannotated_limit 0
set work [expr {[info exists ::env(ACTIVITY_DIR)] ? $::env(ACTIVITY_DIR) : "build/checks/idle_power"}]
set bank_netlist [expr {[info exists ::env(BANK_NETLIST)] ? $::env(BANK_NETLIST) : "build/flow/mimo_bank/synth.v"}]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "build/flow/mimo_lane/synth.v"}]
set scope power_trace/bench/dut
set parasitics [expr {[info exists ::env(BANK_SPEF)] + [info exists ::env(LANE_SPEF)]}]
if {$parasitics == 1} {
  puts "MISS parasitics for only one level"
  puts "IDLE POWER FAIL"
  exit 1
}

# One session for each run, so that no activity of one run is left over in the other
if {![info exists ::env(POWER_RUN)]} {
  set sessions {}
  foreach run {workload idle} {
    set ::env(POWER_RUN) $run
    set log $work/$run.power.log
    lappend sessions [list $run $log [open |[list sh -c {exec sta -no_init -exit "$0" > "$1" 2>&1} [info script] $log] r]]
  }
  set misses 0
  foreach session $sessions {
    lassign $session run log channel
    catch {close $channel}
    set handle [open $log]
    set output [read $handle]
    close $handle
    if {![regexp -line {^POWER (\S+) (\S+) (\S+)$} $output -> total macro cells]} {
      puts "MISS no power figure for the run $run, see $log"
      incr misses
      continue
    }
    set power($run) $cells
    if {![regexp -line {^saif\s+(\d+)$} $output -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $output -> left]} {
      puts "MISS no activity annotation for the run $run, see $log"
      incr misses
      continue
    }
    set annotated_pct [expr {100.0 * $annotated / ($annotated + $left)}]
    if {$parasitics} {
      if {![regexp -line {^PARASITICS (\d+) (\d+)$} $output -> bare unloaded]} {
        puts "MISS no parasitics annotation for the run $run, see $log"
        incr misses
        continue
      }
      puts [format "FIGURE idle_power_%s_unannotated_drivers %d" $run $bare]
      puts "$run: $unloaded drivers without a load have no parasitics"
      if {$bare > $unannotated_limit} {
        puts "MISS the run $run leaves $bare drivers with loads without parasitics, over $unannotated_limit"
        incr misses
      }
    }
    puts [format "FIGURE idle_power_%s_annotated_pct %.1f" $run $annotated_pct]
    if {$annotated_pct < $annotated_limit_pct} {
      puts [format "MISS the run %s annotates %.1f%% of the pins, under %.0f%%" $run $annotated_pct $annotated_limit_pct]
      incr misses
    }
    puts [format "FIGURE idle_power_%s_mw %.3f" $run [expr {$cells * 1e3}]]
    puts [format "%s: %.3f mW in all, %.3f mW in macros, %.3f mW in standard cells" $run \
      [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$cells * 1e3}]]
  }
  if {[info exists power(idle)] && [info exists power(workload)]} {
    set ratio_pct [expr {100.0 * $power(idle) / $power(workload)}]
    puts [format "FIGURE idle_power_ratio_pct %.2f" $ratio_pct]
    if {$ratio_pct > $limit_pct} {
      puts [format "MISS idle power is %.2f%% of full load, over %.0f%%" $ratio_pct $limit_pct]
      incr misses
    }
  }
  if {$misses} {
    puts "IDLE POWER FAIL"
    exit 1
  }
  puts "IDLE POWER PASS"
  exit 0
}
set run $::env(POWER_RUN)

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
  if {![file exists $netlist]} {
    puts "MISS no netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design mimo_bank

# Parasitics, each lane's at its instance
# With them the clocks are propagated, as the routed tree drives them.
if {$parasitics} {
  read_spef $::env(BANK_SPEF)
  foreach lane [get_cells -filter "ref_name == mimo_lane" *] {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
  set ::clock_tree_built 1
}
read_sdc constraints/mimo_bank.func.sdc

# Activity of the run, then power by group
set activity $work/$run.saif
if {![file exists $activity]} {
  puts "MISS no activity $activity"
  exit 1
}
read_saif -scope $scope $activity
report_activity_annotation

# Drivers without parasitics
# A driver without a load (a clock tree's dummy load, an unused SRAM output or
# input port) has no wire and so no parasitics, and is counted apart.
if {$parasitics} {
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
      puts "no parasitics at $name"
      incr bare
    }
  }
  puts "PARASITICS $bare $unloaded"
}

report_power
set groups [sta::design_power [sta::cmd_scene]]
set total [lindex $groups 3]
set macro [lindex $groups 19]
puts "POWER $total $macro [expr {$total - $macro}]"
