# CLOCKS
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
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
# Scan shift with both rails up: every flop takes SI, scan_enable holds every clock gate
# open, and scan_mode holds the clamps open.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the on-chip variation.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# In shift every port but the clocks has the test port's driver and at least its load.
# The hand-off timing views set timing_views, since write_timing_model would count the clock
# driver's delay into every arc of the view.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [get_ports gain_ready]
set_load 5 [get_ports {coef_valid coef_data* coef_tap* coef_index* coef_last}]
set_load 5 [get_ports {pwr_tx_off_ack pwr_tx_active ring_out_valid ring_out_data* scan_out*}]

# PORT BUDGETS
# Every port gets 40% of the shift period outside, against the clock of its interface.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set budget [expr {0.4 * $period}]

set core_inputs [get_ports {gain_valid gain_addr* gain_data* coef_ready pwr_tx_off_req pwr_tx_rail_good}]
lappend core_inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {gain_ready coef_valid coef_data* coef_tap* coef_index* coef_last pwr_tx_off_ack pwr_tx_active}]
lappend core_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[7]}]

set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max $budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESETS
# rst_n and ring_rst_n are asynchronous and enter a two-stage synchronizer in their own
# domain. A zero input delay only starts the timer's paths at the pins, and the wire to the
# first stage keeps its functional bound with no hold check, because the wire is the same.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 833
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 5000
set_false_path -hold -from [get_ports ring_rst_n]

# RING HANDSHAKE
# The functional crossing stays in place during shift, since no chain crosses between the
# clocks. It keeps its functional bound of one core period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 833
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 833
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
