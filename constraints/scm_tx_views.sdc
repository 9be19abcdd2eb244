# CLOCK
set period 833
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# Clock network pins are limited to 85 ps of slew, sign-off's 60 ps at TT scaled by the tree
# cells' slow-to-typical ratio. The timer's slew report leaves this limit out, so the flat
# timing check judges it at every corner.
set_max_transition -clock_path 85 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# Functional timing: scan shift is off and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_enable]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the on-chip variation.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# PORT BUDGETS
# The top gets 40% of the period to bring an input across the neck, and 20% from an output
# through its clamp, which stands beside the pin, to the clamp register. That leaves 40% for
# the one path straight through, from hold to p_valid.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {0.4 * $period}]
set output_budget [expr {0.2 * $period}]
set data_inputs [get_ports {tx_rst scan_in* hold step_valid step* copy_select operand* store_* build_start build_half build_slot* build_weight*}]

set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
