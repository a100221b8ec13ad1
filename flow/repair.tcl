# Timing repair on a built clock tree, shared by both levels

# Setup is repaired at SS and hold at SS and FF, each with a margin that
# covers the change from estimated to extracted parasitics and, in the lane,
# the few picoseconds that flat timing loses against a block timed alone.
# At the top a hold margin of 20 ps put a buffer on nearly every scan link
# (9,848 buffers before the limit stopped repair), so it takes 8.
set setup_margin 10
set hold_margin [dict get {mimo_lane 20 mimo_bank 8} $level]

# Scan links between flops whose clocks differ by up to 100 ps need a
# hold buffer each: about 10,000 at the top, which is 20% of its cells
set hold_buffer_percent 40

# Hold into the tap-store macros
# Route-l's tree stage and global route repaired hold to 8 ps, and the
# extracted routes left eight write pins of the tap-store macros at +2.3 ps
# at FF after the ECO, with no cell on those paths left for the ECO's
# threshold voltage swaps. In repair sessions the macros' clock pins
# therefore take 10 ps more hold uncertainty than eq_clk's 8 ps, and keep
# its 27 ps for setup (an uncertainty on a pin replaces the clock's).
# Sign-off and the reports read the constraints alone.
proc add_macro_hold_margin {} {
  global level
  if {$level ne "mimo_bank"} return
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    foreach pin {wclk rclk} {
      lappend pins {*}[get_pins [[$inst findITerm $pin] getName]]
    }
  }
  if {[llength $pins] != 16} {
    error "[llength $pins] tap-store macro clock pins, not 16"
  }
  set_clock_uncertainty -setup 27 $pins
  set_clock_uncertainty -hold 18 $pins
  puts "Hold margin of 10 ps more on [llength $pins] tap-store macro clock pins"
}

proc repair_after_tree {} {
  global dont_use_cells setup_margin hold_margin hold_buffer_percent

  # Port budgets count from the mean arrival on the built tree, so the
  # constraints are read again with the clocks propagated
  set ::clock_tree_built 1
  estimate_parasitics -placement
  read_constraints
  set_dont_use $dont_use_cells
  estimate_parasitics -placement

  add_macro_hold_margin
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  # Hold repair that runs out of buffers stops with an error; what is left
  # shows in the stage's report.
  if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
      -max_buffer_percent $hold_buffer_percent} message]} {
    puts "Hold repair stopped: $message"
  }
  detailed_placement
  check_placement -verbose
}
