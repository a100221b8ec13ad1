# eq_clk figures of the routed bank at SS and FF: arrivals at the regional
# gates, insertion to every flop and SRAM, skew across the block and within
# each lane. One line per target, PASS or FAIL; exits 1 on any miss.
# LEVEL=mimo_bank, BUILD_DIR and LANE_BUILD_DIR as for the stages;
# CLOCK_REPORT_DB names another database (its parasitics are then estimated
# from its placement). Each corner is timed in a session of its own.
source flow/common.tcl

# Targets of the specification (ps)
set gate_window_limit 20.0
set insertion_limit 600.0
set block_skew_limit 100.0
set lane_skew_limit 80.0

if {![info exists ::env(VIEW_CORNER)]} {
  set failed 0
  foreach corner {slow fast} {
    if {[catch {exec env VIEW_CORNER=$corner openroad -no_init -exit [info script] 2>@1} output]} {
      set failed 1
    }
    foreach line [split $output "\n"] {
      if {[regexp {^(PASS|FAIL|INFO|ERROR) } $line]} {
        puts $line
      }
    }
  }
  puts [expr {$failed ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
  exit $failed
}

proc fail_run {text} {
  puts "ERROR $text"
  exit 1
}

set database $build_dir/final.odb
set spef $build_dir/final.spef
if {[info exists ::env(CLOCK_REPORT_DB)]} {
  set database $::env(CLOCK_REPORT_DB)
  set spef ""
}
set lane_latency_file $lane_dir/mimo_lane_clock_$view_corner.txt
foreach file [list $database $lane_latency_file] {
  if {![file exists $file]} {
    fail_run "$file is missing"
  }
}

# Sign-off's view of mode func: propagated clocks, scan held off
read_views
read_db $database
set ::clock_tree_built 1
set ::scan_enable_free 0
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Lane flops' latency from the lane's pin, from the routed lane
set lane_internal {}
set handle [open $lane_latency_file]
while {[gets $handle line] >= 0} {
  lassign $line pin early late
  lappend lane_internal $late
}
close $handle
if {![llength $lane_internal]} {
  fail_run "$lane_latency_file lists no flops"
}
set lane_min [tcl::mathfunc::min {*}$lane_internal]
set lane_max [tcl::mathfunc::max {*}$lane_internal]

# Sinks of eq_clk, traced from the root clock mux through buffers,
# inverters and clock gates: flops, SRAM clock pins and lane clock pins
proc late_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}
set root [[[$block findInst u_eq_clock_mux/u_and_or] findITerm Y] getNet]
set nets [list $root]
set visited {}
set flops {}
set srams {}
set lanes {}
set gates {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    } elseif {[string match ICG* $master]} {
      if {[regexp {u_lane_gates/g_lane\\\[(\d+)\\\]} [$inst getName] -> lane]} {
        dict set gates $lane [late_arrival $iterm]
      }
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend nets $gated
      }
    } elseif {$master eq "mimo_lane"} {
      regexp {u_lane_(\d+)$} [$inst getName] -> lane
      dict set lanes $lane [late_arrival $iterm]
    } elseif {[[$inst getMaster] isBlock]} {
      dict set srams [$iterm getName] [late_arrival $iterm]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      dict set flops [$iterm getName] [late_arrival $iterm]
    }
  }
}
if {[dict size $gates] != 8 || [dict size $lanes] != 8} {
  fail_run "eq_clk reaches [dict size $gates] regional gates and [dict size $lanes] lanes, not 8 of each"
}

proc verdict {pass target text} {
  global view_corner
  set word [expr {$pass ? "PASS" : "FAIL"}]
  puts [format "%s %-6s %-28s %s" $word $view_corner $target $text]
  if {!$pass} {
    set ::misses 1
  }
}
set ::misses 0

# Regional gates
dict for {lane arrival} [lsort -stride 2 -integer -index 0 $gates] {
  puts [format "INFO %-6s gate arrival lane %d      %.1f ps" $view_corner $lane $arrival]
}
set gate_times [dict values $gates]
set window [expr {[tcl::mathfunc::max {*}$gate_times] - [tcl::mathfunc::min {*}$gate_times]}]
verdict [expr {$window <= $gate_window_limit}] "gate arrival window" \
  [format "%.1f ps (%.1f to %.1f), limit %.0f" $window [tcl::mathfunc::min {*}$gate_times] \
    [tcl::mathfunc::max {*}$gate_times] $gate_window_limit]

# Insertion and skew
set all {}
foreach time [concat [dict values $flops] [dict values $srams]] {
  lappend all $time
}
set spine_flops [dict values $flops]
set sram_times [dict values $srams]
puts [format "INFO %-6s spine flops %d, %.1f to %.1f ps" $view_corner [llength $spine_flops] \
  [tcl::mathfunc::min {*}$spine_flops] [tcl::mathfunc::max {*}$spine_flops]]
if {[llength $sram_times]} {
  puts [format "INFO %-6s SRAM clock pins %d, %.1f to %.1f ps" $view_corner [llength $sram_times] \
    [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
}
dict for {lane pin} [lsort -stride 2 -integer -index 0 $lanes] {
  set first [expr {$pin + $lane_min}]
  set last [expr {$pin + $lane_max}]
  lappend all $first $last
  puts [format "INFO %-6s lane %d pin %.1f ps, flops %.1f to %.1f ps" $view_corner $lane $pin $first $last]
}
set latest [tcl::mathfunc::max {*}$all]
set earliest [tcl::mathfunc::min {*}$all]
verdict [expr {$latest <= $insertion_limit}] "insertion" \
  [format "%.1f ps at most, limit %.0f" $latest $insertion_limit]
verdict [expr {$latest - $earliest <= $block_skew_limit}] "skew across the block" \
  [format "%.1f ps (%.1f to %.1f), limit %.0f" [expr {$latest - $earliest}] $earliest $latest $block_skew_limit]
verdict [expr {$lane_max - $lane_min <= $lane_skew_limit}] "skew within a lane" \
  [format "%.1f ps, limit %.0f" [expr {$lane_max - $lane_min}] $lane_skew_limit]
exit $::misses
