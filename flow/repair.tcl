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

proc repair_after_tree {} {
  global dont_use_cells setup_margin hold_margin hold_buffer_percent

  # Port budgets count from the mean arrival on the built tree, so the
  # constraints are read again with the clocks propagated
  set ::clock_tree_built 1
  estimate_parasitics -placement
  read_constraints
  set_dont_use $dont_use_cells
  estimate_parasitics -placement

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
