# Flat timing of the bank: the top linked with its eight lanes, every mode at SS and FF
# usage: sta -no_init -exit checks/flat_timing.tcl
# BANK_NETLIST and LANE_NETLIST name the levels' netlists (default
# build/checks/flat_timing/LEVEL.v). BANK_SPEF and LANE_SPEF, or BANK_SPEF_SLOW
# and so on for each corner, name parasitics; with them the clocks are
# propagated, without them ideal. REPORT_DIR receives the worst paths.
# SDC_DIR names another folder of the constraints.
set modes {func shift}
set corners {slow fast}
set work build/checks/flat_timing
set bank_netlist [expr {[info exists ::env(BANK_NETLIST)] ? $::env(BANK_NETLIST) : "$work/mimo_bank.v"}]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "$work/mimo_lane.v"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : $work}]
file mkdir $report_dir

# One session for each mode and corner, all four at once. Each reads only
# its own corner's views, because the kit's SS and FF libraries don't
# share every arc, and a session with both drops the ones that differ.
if {![info exists ::env(FLAT_MODE)]} {
  set runs {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set log $report_dir/$mode.$corner.log
      lappend runs [list $mode $corner $log [open |[list sh -c {exec sta -no_init -exit "$0" > "$1" 2>&1} [info script] $log] r]]
    }
  }
  set misses 0
  foreach run $runs {
    lassign $run mode corner log session
    catch {close $session}
    set channel [open $log]
    set output [read $channel]
    close $channel
    set done 0
    foreach line [split $output \n] {
      if {[regexp {^(FIGURE|MISS) } $line]} {
        puts $line
      }
      if {[string match MISS* $line]} {
        incr misses
      }
      if {$line eq "FLAT RUN DONE"} {
        set done 1
      }
    }
    if {!$done} {
      puts "MISS mode $mode at $corner did not run to the end, see $log"
      incr misses
    }
  }
  if {$misses} {
    puts "FLAT TIMING FAIL"
    exit 1
  }
  puts "FLAT TIMING PASS"
  exit 0
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# Kit views, as the flow reads them
# The macros have only a typical view, which both corners read.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  dict for {kind suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_${kit_corner}_nldm_$suffix
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}

# The lane's netlist defines the module that the top instantiates, so the
# lanes are timed flat rather than by their abstract.
foreach netlist [list $lane_netlist $bank_netlist] {
  if {![file exists $netlist]} {
    puts "MISS no netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design mimo_bank
set lanes [get_cells -filter "ref_name == mimo_lane" *]
if {[llength $lanes] != 8} {
  puts "MISS [llength $lanes] lanes linked, not 8"
  exit 1
}

# Parasitics, each lane's at its instance
# ASAP7 has one set of extraction rules, so BANK_SPEF and LANE_SPEF may serve both corners.
set upper [string toupper $corner]
foreach level {BANK LANE} {
  if {![info exists ::env(${level}_SPEF_$upper)] && [info exists ::env(${level}_SPEF)]} {
    set ::env(${level}_SPEF_$upper) $::env(${level}_SPEF)
  }
}
if {[info exists ::env(BANK_SPEF_$upper)] && [info exists ::env(LANE_SPEF_$upper)]} {
  read_spef $::env(BANK_SPEF_$upper)
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF_$upper)
  }
  set ::clock_tree_built 1
} elseif {[info exists ::env(BANK_SPEF_$upper)] || [info exists ::env(LANE_SPEF_$upper)]} {
  puts "MISS parasitics for only one level at $corner"
  exit 1
}
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
read_sdc $sdc_dir/mimo_bank.$mode.sdc

# Scan enable in shift
# OpenSTA passes no rising edge through a clock gate whose SE pin is held at
# 1, which leaves every register behind a gate untimed. The enable's value
# is therefore put on the scan flops' SE pins only, and the gates' SE pins
# are left free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
}

# Registers without a clock, which a broken link or a lost clock path would leave
set registers [llength [all_registers -cells]]
set clocked [llength [all_registers -cells -clock [all_clocks]]]
puts [format "FIGURE flat_unclocked_registers_%s_%s %d" $mode $corner [expr {$registers - $clocked}]]
if {$clocked < $registers} {
  puts "MISS [expr {$registers - $clocked}] of $registers registers have no clock in mode $mode"
}

# Worst slack
set report $report_dir/$mode.$corner.paths.rpt
file delete $report
foreach {check side} {setup max hold min} {
  set slack_ns [expr {[sta::time_ui_sta [sta::worst_slack -$side]] * 1e9}]
  puts [format "FIGURE flat_%s_wns_%s_%s_ns %.4f" $check $mode $corner $slack_ns]
  if {$slack_ns < 0} {
    puts [format "MISS %s slack %.4f ns in mode %s at %s" $check $slack_ns $mode $corner]
  }
  report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout} >> $report
}
# Registers that capture D in shift
# Mode shift leaves out only the scan flops' D pins. The lockup latches and
# the reset synchronizers capture D in shift, so each of their D pins needs a
# setup and a hold check there. A D pin on a tie cell has nothing to time.
if {$mode eq "shift"} {
  set timed 0
  set tied 0
  set worst ""
  foreach cell [all_registers -cells] {
    if {[string match SDFH* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "name == D"] {
      set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        incr tied
        continue
      }
      set checks 0
      foreach side {min max} {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
          puts "MISS [get_full_name $pin] ([get_property $cell ref_name]) has no [dict get {min hold max setup} $side] check in mode shift"
          continue
        }
        incr checks
        if {$side eq "min" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
        if {$slack < 0} {
          puts [format "MISS %s (%s) %s slack %.1f ps in mode shift at %s" [get_full_name $pin] \
            [get_property $cell ref_name] [dict get {min hold max setup} $side] $slack $corner]
        }
      }
      if {$checks == 2} {
        incr timed
      }
    }
  }
  puts [format "FIGURE flat_shift_captures_%s %d timed, %d tied" $corner $timed $tied]
  if {$timed == 0} {
    puts "MISS no register other than a scan flop captures D in mode shift"
  } else {
    puts [format "FIGURE flat_shift_capture_hold_%s_ps %.1f" $corner $worst]
  }
}
puts "FLAT RUN DONE"
