# Bank top, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# scan_clk, from the tester
set period 4000
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Both clock muxes pass scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Every flop takes SI, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The staging and tap-store macros have only a typical view.
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Tester interface
# The tester also holds the functional ports, with the scan ports' timing.
set tester_inputs [get_ports {scan_mode scan_en scan_in[*] ch_valid ch_tag[*] ch_data[*]}]
set tester_outputs [all_outputs]
set_input_delay {*}[at_mean_arrival scan_clk] -max 1000 $tester_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $tester_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 1000 $tester_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $tester_outputs

# eq_clk and ch_clk are stopped in this mode, and the clock muxes keep them
# from every register. They get the tester's budget like the other quiet
# inputs.
set stopped_clocks [get_ports {eq_clk ch_clk}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 1000 $stopped_clocks
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $stopped_clocks

# Resets
set_input_delay -clock scan_clk 0 [get_ports {eq_rst_n ch_rst_n}]
# Both resets are asynchronous and enter through reset synchronizers, so
# their paths are bounded to one eq_clk period and have no hold check.
set_max_delay -ignore_clock_latency 888.8 -from [get_ports {eq_rst_n ch_rst_n}]
set_false_path -hold -from [get_ports {eq_rst_n ch_rst_n}]

# Functional data inputs of the scan flops
# While scan_en is 1 every scan flop (SDFH, and before scan insertion the
# DFFHQN flops that the flow swaps for them) loads SI, so no scan flop
# samples its D pin in this mode. Those D checks are left out, because under
# one scan_clk they compared the ch_clk tree against the eq_clk tree at the
# crossings' first stages (up to 230 ps of hold) on data that shift never
# captures. The scan shift simulation (checks/scan_shift.sh) shifts a pattern
# through every chain with scan_en at 1 while the logic drives the D pins,
# and checks that it arrives intact. Every other cell that captures D in
# shift stays timed: the lockup latches of chain 32, which take the shift
# data on D, and the reset synchronizers, which are not scanned.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ DFFHQN*"]
set_false_path -to [get_pins -of_objects $scan_flops -filter "name == D"]
