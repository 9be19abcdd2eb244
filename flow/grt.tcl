set stage_input $::env(BUILD)/6_cts.odb

# TWO CORNERS
# As in the clock tree stage: SS for setup, FF for hold, typical macro views in both.
define_corners SS FF
rename read_liberty read_liberty_one
proc read_liberty {path} {
  if {[regexp {_SS[_.]} [file tail $path]]} {
    read_liberty_one -corner SS $path
    read_liberty_one -corner FF [file join [file dirname $path] [regsub {_SS([_.])} [file tail $path] {_FF\1}]]
  } else {
    read_liberty_one -corner SS $path
    read_liberty_one -corner FF $path
  }
}
source flow/platform.tcl
rename read_liberty {}
rename read_liberty_one read_liberty

set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${design}_tx_on.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc_file

set block [ord::get_db_block]
file mkdir $::env(BUILD)/reports

# Clock pins are held to the sign-off limit of 60 ps, which the SDC leaves out. Every input pin
# on a clock net counts: buffers, gates, registers and macros.
proc clock_slews {limit} {
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $over $worst $worst_pin]
}

proc report_stage {path title} {
  set report [open $path a]
  puts $report "== $title"
  foreach {label corner side} {"setup wns SS" SS max "hold wns FF" FF min "hold wns SS" SS min} {
    puts $report "$label [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]"
  }
  puts $report "setup tns SS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]]"
  puts $report "slew violations [sta::max_slew_violation_count]"
  puts $report "capacitance violations [sta::max_capacitance_violation_count]"
  lassign [clock_slews 60] over worst worst_pin
  puts $report [format "clock pins over 60 ps %d, worst %.1f ps at %s" $over $worst $worst_pin]
  close $report
}
set summary $::env(BUILD)/reports/7_grt.summary
file delete $summary

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $::env(BUILD)/reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $summary "global route"

# ELECTRICAL REPAIR
# scan_enable is released for the repairs, as in placement and the tree stage.
foreach name {scan_enable scan_mode} {
  if {[$block findBTerm $name] ne "NULL"} {
    unset_case_analysis [get_ports $name]
  }
}
repair_design
read_sdc $sdc_file
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/7_congestion_repair_design.rpt
estimate_parasitics -global_routing
report_stage $summary "design repaired"

# TIMING REPAIR
# A hold margin of 5 ps, as in the tree stage. With 15 ps the partition alone took 1,300 hold
# buffers, most of them on scan paths into SI, and the ECO on the extracted layout mends what
# the estimate leaves.
set hold_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100
foreach name {scan_enable scan_mode} {
  if {[$block findBTerm $name] ne "NULL"} {
    unset_case_analysis [get_ports $name]
  }
}
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc_file
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/7_congestion_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage $summary "timing repaired"

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so this check finds
# nothing to repair today. It stops the stage if that ever changes.
set antenna_nets [check_antennas -report_file $::env(BUILD)/reports/7_antennas.rpt]
if {$antenna_nets > 0} {
  error "grt: $antenna_nets nets break the antenna rules"
}

# REPORTS
set report_file $::env(BUILD)/reports/7_grt.rpt
tee -file $report_file -quiet {report_design_area}
tee -file $report_file -append -quiet {report_clock_skew -setup -scenes SS}
tee -file $report_file -append -quiet {report_clock_skew -hold -scenes FF}
tee -file $report_file -append -quiet {report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $report_file -append -quiet {report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $report_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $::env(BUILD)/7_grt.odb
save_picture $::env(BUILD)/reports/7_grt.png -display_option {Nets/Power false} -display_option {Nets/Ground false}
