# VIEW is unset for the whole job, or the mode and corner (such as "tx_on SS") whose Liberty
# one session writes. Each Liberty gets a session of its own, because with several corners
# loaded every view takes the slow corner's clock-to-output.
# The partition has two modes: tx_on (function) and scan_shift. At the top, tx_off is the
# functional view with the partition's outputs clamped, so it needs no view of its own.
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
if {$view ne ""} {
  lassign $view view_mode view_corner
  set ::env(CORNER) $view_corner
}

# The views come from the latest database of the partition: routed, then with its clock tree,
# then stitched, then placed.
foreach stage {final 6_cts 5_scan 4_place} {
  set stage_input $::env(BUILD)/$stage.odb
  if {[file exists $stage_input]} break
}
source flow/platform.tcl

# PHYSICAL VIEW
# Every layer that the partition uses is closed whole, so the top routes no signal across it
# and reaches its supply pins from M9.
if {$view eq ""} {
  puts "abstract: views of $stage_input"
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/scm_tx.lef
  foreach mode_name {tx_on scan_shift} {
    foreach corner_name {SS TT FF} {
      set ::env(VIEW) "$mode_name $corner_name"
      exec openroad -threads $::env(THREADS) -no_init -exit flow/abstract.tcl >@ stdout 2>@ stderr
    }
  }
  exit
}

# TIMING VIEW
# The views' SDC gives the clock port no driving cell, because write_timing_model would add
# that cell's delay to every arc and hide hold at the top.
set view_sdc [dict get {tx_on constraints/scm_tx_views.sdc scan_shift constraints/scm_tx_scan_shift_views.sdc} $view_mode]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : $view_sdc}]
set spef_file [file rootname $stage_input].spef
set clock_tree_built [expr {$stage in {final 6_cts}}]
read_sdc $sdc_file

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift every register
# behind a clock gate would drop out of the view. The case is moved from the port to the scan
# flops' SE pins, which leaves the gates free and their clocks running as they do in shift.
if {$view_mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_enable]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SE"]
}

if {$stage eq "final" && [file exists $spef_file]} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# The mean clock arrival at the partition's registers, for the top's tree to balance against.
set latency_file [open $::env(BUILD)/scm_tx_${view_mode}_$corner.latency w]
puts $latency_file [format "clk %.2f" [mean_clock_arrival clk]]
close $latency_file

write_timing_model -library_name scm_tx_${view_mode}_$corner -cell_name scm_tx \
  $::env(BUILD)/scm_tx_${view_mode}_$corner.lib
