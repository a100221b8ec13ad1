# Bank top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# eq_clk, from the DSP PLL
set eq_period 888.8
create_clock -name eq_clk -period $eq_period [get_ports eq_clk]
set_clock_uncertainty -setup 27 [get_clocks eq_clk]
set_clock_uncertainty -hold 8 [get_clocks eq_clk]

# ch_clk, from the channelizer
create_clock -name ch_clk -period 1000 [get_ports ch_clk]
set_clock_uncertainty -setup 30 [get_clocks ch_clk]
set_clock_uncertainty -hold 8 [get_clocks ch_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Both clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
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
# The staging and tap-store macros have only a typical view.
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Channelizer interface, west
set channelizer [get_ports {ch_valid ch_tag[*] ch_data[*]}]
set_input_delay {*}[at_mean_arrival ch_clk] -max 450 $channelizer
set_input_delay {*}[at_mean_arrival ch_clk] -min 0 $channelizer

# Carrier recovery interface, east
set carrier_recovery [get_ports {cr_valid cr_tag[*] cr_data[*]}]
set_output_delay {*}[at_mean_arrival eq_clk] -max 355 $carrier_recovery
set_output_delay {*}[at_mean_arrival eq_clk] -min 0 $carrier_recovery

# Scan ports
# They are quiet in this mode and get a quarter of the period, as in shift.
# Every chain starts and ends on eq_clk registers; the ch_clk registers sit
# inside chain 32 between lockup latches.
set eq_scan_in [get_ports {scan_mode scan_en scan_in[*]}]
set eq_scan_out [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival eq_clk] -max [expr {0.25 * $eq_period}] $eq_scan_in
set_input_delay {*}[at_mean_arrival eq_clk] -min 0 $eq_scan_in
set_output_delay {*}[at_mean_arrival eq_clk] -max [expr {0.25 * $eq_period}] $eq_scan_out
set_output_delay {*}[at_mean_arrival eq_clk] -min 0 $eq_scan_out
# scan_clk is stopped in this mode, and the clock muxes keep it from every
# register. It gets the quarter period of the other scan ports.
set_input_delay {*}[at_mean_arrival eq_clk] -max [expr {0.25 * $eq_period}] [get_ports scan_clk]
set_input_delay {*}[at_mean_arrival eq_clk] -min 0 [get_ports scan_clk]
# The flow times the scan inputs against the top's own registers, but flat
# timing counts their budget from the mean arrival over the lanes' registers
# too, 15.5 ps earlier at FF in route-s, which left scan_in[32] 2.3 ps short
# of hold in shift. Shift also takes its reference register one corner at a
# time (2 ps off at FF in route-g). So the flow repairs scan input hold
# against 30 ps more.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  set_input_delay {*}[at_mean_arrival eq_clk] -min -30 [get_ports {scan_in[*]}]
}

# Resets
set_input_delay -clock eq_clk 0 [get_ports eq_rst_n]
set_input_delay -clock ch_clk 0 [get_ports ch_rst_n]
# Both resets are asynchronous and enter through reset synchronizers, so
# their paths are bounded to one eq_clk period and have no hold check.
set_max_delay -ignore_clock_latency $eq_period -from [get_ports {eq_rst_n ch_rst_n}]
set_false_path -hold -from [get_ports {eq_rst_n ch_rst_n}]

# Crossings between ch_clk and eq_clk
# The write pointers cross in Gray code, and the read pointers as Gray codes
# of their one-step followers, into two-stage synchronizers. The staging data
# and configuration flags are read only behind the synchronized write pointer,
# so each crossing is bounded to one eq_clk period, without hold.
set_max_delay -ignore_clock_latency $eq_period -from [get_clocks ch_clk] -to [get_clocks eq_clk]
set_max_delay -ignore_clock_latency $eq_period -from [get_clocks eq_clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks eq_clk]
set_false_path -hold -from [get_clocks eq_clk] -to [get_clocks ch_clk]
