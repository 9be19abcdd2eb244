# CLOCKS
set core_period 833
set ring_period 5000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Clock network pins are limited to 85 ps of slew, sign-off's 60 ps at TT scaled by the tree
# cells' slow-to-typical ratio. The timer's slew report leaves this limit out, so the flat
# timing check judges it at every corner.
set_max_transition -clock_path 85 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional timing: scan shift and test mode are off.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the on-chip variation.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# The hand-off timing views set timing_views, since write_timing_model would count the clock
# driver's delay into every arc of the view.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {gain_valid gain_addr* gain_data*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {coef_ready pwr_tx_off_req pwr_tx_rail_good}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {ring_in_valid ring_in_data* rst_n ring_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_enable scan_mode scan_in*}]
set_load 10 [get_ports gain_ready]
set_load 3 [get_ports {coef_valid coef_data* coef_tap* coef_index* coef_last}]
set_load 5 [get_ports {pwr_tx_off_ack pwr_tx_active ring_out_valid ring_out_data* scan_out*}]

# PORT REFERENCES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# GAIN STREAM
set gain_inputs [get_ports {gain_valid gain_addr* gain_data*}]
set_input_delay {*}$core -max 424 $gain_inputs
set_input_delay {*}$core -min 0 $gain_inputs
set_output_delay {*}$core -max 424 [get_ports gain_ready]
set_output_delay {*}$core -min 0 [get_ports gain_ready]

# COEFFICIENTS
set coef_outputs [get_ports {coef_valid coef_data* coef_tap* coef_index* coef_last}]
set_input_delay {*}$core -max 376 [get_ports coef_ready]
set_input_delay {*}$core -min 0 [get_ports coef_ready]
set_output_delay {*}$core -max 376 $coef_outputs
set_output_delay {*}$core -min 0 $coef_outputs

# POWER CONTROL
set power_inputs [get_ports {pwr_tx_off_req pwr_tx_rail_good}]
set power_outputs [get_ports {pwr_tx_off_ack pwr_tx_active}]
set_input_delay {*}$core -max 470 $power_inputs
set_input_delay {*}$core -min 0 $power_inputs
set_output_delay {*}$core -max 470 $power_outputs
set_output_delay {*}$core -min 0 $power_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# TEST
# Chains 0 to 6 shift on clk and chain 7 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_test_budget [expr {0.4 * $core_period}]
set ring_test_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$core -max $core_test_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_test_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max $ring_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $ring_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_n and ring_rst_n are asynchronous and enter a two-stage synchronizer in their own
# domain. A zero input delay against their own clock only starts the timer's paths at the
# pins. The wire to the first stage is bounded to one period of that clock and has no hold
# check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

# RING HANDSHAKE
# The request and acknowledge levels cross through two-stage synchronizers, and the frame
# fields and response stay in registers for the whole handshake. Every path between the two
# clocks is bounded to one core period, which keeps the held fields well inside the two
# synchronizer cycles, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
