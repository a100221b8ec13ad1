# Lane partition, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# eq_clk, the lane's gated branch
set period 888.8
create_clock -name eq_clk -period $period [get_ports eq_clk]
set_clock_uncertainty -setup 27 [get_clocks eq_clk]
set_clock_uncertainty -hold 8 [get_clocks eq_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan off
# The flow may leave the enable free (scan_enable_free), so that its repairs
# also see the shift paths. Sign-off always holds it.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # Every flop takes D, and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Spine interface
# Every lane input comes from a spine register and every output goes to one,
# so the lane shares each period with the spine. Inputs arrive 40% into the
# period (355.5 ps), which is the spine's share for its column register and
# the route to the column's two lanes, and leaves the lane 506 ps after
# uncertainty from its pin to the input register. Outputs must leave by 50%
# (444.4 ps of output delay), which gives the lane 417 ps after uncertainty
# from its output register to the pin, and the spine the rest for the route
# to its return register.
set spine_inputs [all_inputs -no_clocks]
set spine_outputs [all_outputs]
set spine [at_mean_arrival eq_clk]
set_input_delay {*}$spine -max [expr {0.40 * $period}] $spine_inputs
set_input_delay {*}$spine -min 0 $spine_inputs
set_output_delay {*}$spine -max [expr {0.50 * $period}] $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs
