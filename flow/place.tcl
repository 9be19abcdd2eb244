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

repair_design

# FANOUT LIMIT
# Data nets are held to 32 loads, because timing repair left the receive array's operand nets
# with 53 to 56 multiplier inputs on one BUFx6f, on its worst setup paths. repair_design with a
# fanout limit built BUFx2 trees (up to 280 ps of slew, 60 to 100 ps lost on the array paths),
# left a net of 58 loads, and the tree stage's repair removed half of its buffers again. Each
# net over the limit is therefore cut here by location into groups of up to 32, each driven by
# a BUFx12 at its middle (about 55 ps of slew at SS), and these buffers are marked dont_touch so
# that later repair keeps them. Before the tree, clock nets are driven by ports or gates, so
# they are left alone with the scan enable, scan mode and tie nets.
set fanout_limit 32
set fanout_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

proc is_data_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match TIE* $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getName] in {scan_enable scan_mode}} {
        return 0
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {SE SI}} {
      return 0
    }
  }
  return 1
}

set split_nets 0
set split_buffers 0
set split_cells {}
foreach net [$block getNets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit || ![is_data_net $net]} continue
  set items [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm [expr {round($x)}] [expr {round($y)}]
  }]
  foreach group [split_by_location $items $fanout_limit] {
    set buffer [odb::dbInst_create $block $fanout_master fanout_buffer_$split_buffers]
    set branch [odb::dbNet_create $block fanout_net_$split_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set x 0
    set y 0
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $branch
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend split_cells $buffer
    incr split_buffers
  }
  incr split_nets
}
puts "place: $split_nets data nets over $fanout_limit loads cut by $split_buffers BUFx12"

# global_connect leaves dont_touch cells alone, so the buffers get their supplies first.
global_connect
foreach buffer $split_cells {
  $buffer setDoNotTouch 1
}

# Paths still short after the cuts are sized up.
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
