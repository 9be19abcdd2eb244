set stage_input $::env(BUILD)/3_pdn.odb
source flow/platform.tcl

set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${design}_tx_on.sdc"}]
read_sdc $sdc_file

set block [ord::get_db_block]
file mkdir $::env(BUILD)/reports

# GLOBAL PLACEMENT
# The target density follows the free row area, with a tenth to spare for repair buffers.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set density [expr {min(0.9, $cell_area / $row_area + 0.10)}]
global_placement -timing_driven -density $density

# CONSTRAINT CHECK
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  error "place: the SDC leaves endpoints or registers unconstrained"
}

# REPAIR AND LEGALIZE
# repair_design leaves nets under case analysis alone, and the functional SDC holds the scan enables
# at 0, so they are released here to give the scan enable its buffer tree. The SDC is read again for the reports.
foreach name {scan_enable scan_mode} {
  if {[$block findBTerm $name] ne "NULL"} {
    unset_case_analysis [get_ports $name]
  }
}

# PORT BUFFERS
# Every port that meets logic gets a buffer of its own beside its pin, with the case analysis
# on the scan enables released as above. Clock ports are left to the clock tree, and the scan
# inputs, which have no load before stitching, get theirs from the scan stage.
buffer_ports -inputs -outputs

# FANOUT LIMIT
# A data net is held to 32 loads, because timing repair left the receive array's operand nets
# with 53 to 56 multiplier inputs on one BUFx6f, on its worst setup paths. The limit is set for
# this session only, since the tie and scan nets that sign-off reads are not data nets.
set_max_fanout 32 [current_design]
repair_design

# The fanout repair builds its trees of BUFx2, which took 32 loads (31 to 42 fF) with 190 to
# 280 ps of slew and cost the array paths 60 to 100 ps. Each such buffer becomes a BUFx12,
# which drives that load in about 55 ps of slew at SS, and the paths still short are sized up.
set fanout_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set fanout_buffers 0
foreach inst [$block getInsts] {
  if {[string match fanout* [$inst getName]]} {
    $inst swapMaster $fanout_master
    incr fanout_buffers
  }
}
puts "place: $fanout_buffers fanout buffers made BUFx12"
estimate_parasitics -placement
repair_timing -setup -sequence sizeup -skip_last_gasp
detailed_placement
check_placement -verbose
read_sdc $sdc_file

# SUPPLY CHECK
set supplies [list VSS [expr {$design eq "scm_tx" ? "VDD_TX" : "VDD"}]]
if {$design eq "scm"} {
  lappend supplies VDD_TX
}
foreach net $supplies {
  check_power_grid -net $net
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
group_path -name input_to_register -from [all_inputs] -to [all_registers]
group_path -name register_to_register -from [all_registers] -to [all_registers]
group_path -name register_to_output -from [all_registers] -to [all_outputs]
group_path -name input_to_output -from [all_inputs] -to [all_outputs]
set report_file $::env(BUILD)/reports/4_place.rpt
tee -file $report_file -quiet {report_design_area}
tee -file $report_file -append -quiet {report_worst_slack -max}
tee -file $report_file -append -quiet {report_worst_slack -min}
tee -file $report_file -append -quiet {report_tns}
tee -file $report_file -append -quiet {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
}
tee -file $report_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $::env(BUILD)/4_place.odb
save_picture $::env(BUILD)/reports/4_place.png -display_option {Nets/Power false} -display_option {Nets/Ground false}
