# Lane partition, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# scan_clk, on the same port as eq_clk
set period 4000
create_clock -name scan_clk -period $period [get_ports eq_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift
# Every flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Spine interface
# Inputs arrive 40% into the period and outputs leave by 50%, as in mode func.
set spine_inputs [all_inputs -no_clocks]
set spine_outputs [all_outputs]
set spine [at_mean_arrival scan_clk]
set_input_delay {*}$spine -max [expr {0.40 * $period}] $spine_inputs
set_input_delay {*}$spine -min 0 $spine_inputs
set_output_delay {*}$spine -max [expr {0.50 * $period}] $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs
