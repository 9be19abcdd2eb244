# ECO_REPAIR is set for the session below that routes the nets at the reroute's markers again,
# and ECO_ROUND for a later round of repair; both start from the rerouted database. ECO_WHOLE
# makes a later round reroute every net, as the first does.
set repair [info exists ::env(ECO_REPAIR)]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set last_round 3
set stage_input $::env(BUILD)/[expr {$repair || $round > 1 ? "9_eco.odb" : "8_route.odb"}]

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

# EXTRACTED PARASITICS
# The kit has one set of extraction rules. Each corner reads the SPEF itself, because a
# single read annotates the first corner only.
define_process_corner -ext_model_index 0 X
proc extract_both_corners {spef_file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef -corner SS $spef_file
  read_spef -corner FF $spef_file
}

# Hold is judged with scan_enable free, as it is repaired, so that the shift paths count too.
proc release_scan {} {
  foreach name {scan_enable scan_mode} {
    if {[$::block findBTerm $name] ne "NULL"} {
      unset_case_analysis [get_ports $name]
    }
  }
}

proc worst {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

# DATA NET FANOUT
# Data nets are held to 32 loads by the placement stage's cuts. Timing repair can remove a buffer
# below a cut and hang its loads on the cut net: in release 2.0 the top's tree stage removed
# place6044 and left fanout_net_8 with 36 loads. The rule is that of the placement stage: a
# signal net whose driver is no clock gate or tie cell and not behind scan_enable or scan_mode,
# counting input pins other than SE and SI.
set fanout_limit 32
proc data_loads {net} {
  if {[$net getSigType] ne "SIGNAL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return {}
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match ICG* $master] || [string match TIE* $master]} {
    return {}
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getName] in {scan_enable scan_mode}} {
        return {}
      }
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SE SI}} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc wide_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[llength [data_loads $net]] > $::fanout_limit} {
      lappend found $net
    }
  }
  return $found
}

proc violations {} {
  set found [dict create \
    setup [expr {[worst SS max] < 0}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [llength [wide_nets]]]
  release_scan
  dict set found hold [expr {min([worst FF min], [worst SS min]) < 0}]
  read_sdc $::sdc_file
  return $found
}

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
    puts $report "$label [format %.1f [worst $corner $side]]"
  }
  puts $report "setup tns SS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]]"
  puts $report "slew violations [sta::max_slew_violation_count]"
  puts $report "capacitance violations [sta::max_capacitance_violation_count]"
  lassign [clock_slews 60] over worst worst_pin
  puts $report [format "clock pins over 60 ps %d, worst %.1f ps at %s" $over $worst $worst_pin]
  close $report
}

proc report_paths {path} {
  tee -file $path -quiet {report_design_area}
  tee -file $path -append -quiet {report_clock_skew -setup -scenes SS}
  tee -file $path -append -quiet {report_clock_skew -hold -scenes FF}
  tee -file $path -append -quiet {report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
  tee -file $path -append -quiet {report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
  tee -file $path -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

proc marked_nets {path} {
  set source [open $path]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $source]]]
  close $source
  return [lmap name $names {string range $name 4 end}]
}

proc marker_count {path} {
  set source [open $path]
  set count [llength [regexp -all -inline -line {^\s*violation type:} [read $source]]]
  close $source
  return $count
}

# flow/sessions.sh runs the session that this one asks for once it has ended.
proc next_session {settings} {
  set file [open $::env(BUILD)/next_session w]
  puts $file $settings
  close $file
}

# A round that leaves a violation starts the next one in a new session, up to the last round.
# The reroute of the first round moves paths that the repair did not touch: at the top one went
# from +13.0 to -3.7 ps (T3). Later rounds therefore route only the nets that they touch.
proc write_result {} {
  write_db $::env(BUILD)/9_eco.odb
  extract_both_corners $::env(BUILD)/9_eco.spef
  report_stage $::summary "after round $::round"
  set found [violations]
  puts "eco: violations after round $::round: $found"
  report_paths $::env(BUILD)/reports/9_eco.rpt
  set left 0
  dict for {kind count} $found {
    if {$count > 0} {
      set left 1
    }
  }
  if {$left && $::round < $::last_round} {
    puts "eco: starting round [expr {$::round + 1}] in a new session"
    next_session "ECO_ROUND=[expr {$::round + 1}]"
  } elseif {$left} {
    error "eco: violations left after round $::round: $found"
  }
}

# SECOND SESSION
# The nets at the reroute's markers are routed again with the rest in place, as in the detailed
# route stage.
set summary $::env(BUILD)/reports/9_eco.summary
set drc_file $::env(BUILD)/reports/9_eco_drc.rpt
if {$repair} {
  foreach name [marked_nets $drc_file] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_file -verbose 1
  if {![design_is_routed]} {
    error "eco: some nets are not routed"
  }
  set drc_count [marker_count $drc_file]
  if {$drc_count > 0} {
    error "eco: $drc_count violations left after the second route, see $drc_file"
  }
  write_result
  exit
}

if {$round == 1} {
  file delete $summary
  extract_both_corners $::env(BUILD)/8_route.spef
  report_stage $summary "routed"
  report_paths $::env(BUILD)/reports/9_eco_routed.rpt
} else {
  read_spef -corner SS $::env(BUILD)/9_eco.spef
  read_spef -corner FF $::env(BUILD)/9_eco.spef
}

set found [violations]
puts "eco: violations at the start of round $round: $found"
lassign [clock_slews 60] clock_over
if {$clock_over > 0} {
  puts "eco: $clock_over clock pins over 60 ps, which only the clock tree stage can mend"
}
set eco_needed 0
dict for {kind count} $found {
  if {$count > 0} {
    set eco_needed 1
  }
}

# NOTHING TO FIX
# The routed database is passed on as it is, byte for byte.
if {!$eco_needed && $round > 1} {
  error "eco: round $round started without a violation"
}
if {!$eco_needed} {
  puts "eco: nothing to fix"
  report_paths $::env(BUILD)/reports/9_eco.rpt
  file copy -force $stage_input $::env(BUILD)/9_eco.odb
  file copy -force $::env(BUILD)/8_route.spef $::env(BUILD)/9_eco.spef
  exit
}

# STATE BEFORE
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# REPAIR
# Setup first with the mode's case analysis, then hold with scan_enable free, as in the earlier
# stages. Small margins keep the patch small. The setup margin covers the reroute below, which
# left one partition path 0.5 ps short with a margin of 2 ps.
global_route -start_incremental

# A net over the fanout limit keeps the loads nearest its driver, and the rest go behind one,
# two or four BUFx12 cells at their middles, in groups of up to 32 by location. The new buffers get their
# supplies and are then kept from removal, as the placement stage's are.
set fanout_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set fanout_cells {}
foreach net [wide_nets] {
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set items {}
  foreach iterm [data_loads $net] {
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm [expr {round($x)}] [expr {round($y)}] \
      [expr {abs($x - $driver_x) + abs($y - $driver_y)}] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set items [lsort -real -index 3 [lsort -index 4 $items]]
  set groups 1
  while {[llength $items] - ($fanout_limit - $groups) > $groups * $fanout_limit} {
    set groups [expr {2 * $groups}]
  }
  set moved [lrange $items [expr {$fanout_limit - $groups}] end]
  set parts [list $moved]
  while {[llength $parts] < $groups} {
    set split {}
    foreach part $parts {
      set half [expr {[llength $part] / 2}]
      set sorted [lsort -integer -index 1 $part]
      lappend split [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set parts $split
  }
  foreach part $parts {
    set index 0
    while {[$block findInst eco_fanout_buffer_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $fanout_master eco_fanout_buffer_$index]
    set branch [odb::dbNet_create $block eco_fanout_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set sum_x 0
    set sum_y 0
    foreach item $part {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $branch
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $buffer setPlacementStatus PLACED
    lappend fanout_cells $buffer
  }
  puts "eco: [$net getName] had [llength $items] loads, [llength $moved] moved behind [llength $parts] BUFx12"
}
if {[llength $fanout_cells]} {
  global_connect
  foreach buffer $fanout_cells {
    $buffer setDoNotTouch 1
  }
}

repair_design
repair_timing -setup -setup_margin 5
release_scan
repair_timing -hold -hold_margin 5
read_sdc $sdc_file

# LEGALIZE THE NEW AND RESIZED CELLS
# Cells that the repair left alone are locked, so that only the patch moves.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed_cells $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]} {
    $inst setPlacementStatus [lindex [dict get $placed_before $name] 2]
  }
}
puts "eco: [llength $changed_cells] cells new or resized"

# REROUTE
# The touched nets are marked for the incremental global route by their changed pins.
set touched {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "eco: [dict size $touched] nets touched by the patch"
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/9_congestion.rpt

# In the first round, routing only the touched nets left other nets broken (checkConnectivity,
# then a crash in the router), and the router can also stop on a pin with no access point
# (DRT-1231) on nets that the patch did not touch. Every signal wire is therefore removed and
# the whole design is routed again on its guides, the untouched nets on their old ones. Later
# rounds patch a few cells and remove only the touched nets' wires, so that the rest keeps its
# timing. A later round that stops on DRT-1231 all the same (a flop's SE pin beside a resized
# cell, in the partition's second round) is made again in a new session from the same
# database, with every wire removed as in the first round.
set whole [expr {$round == 1 || [info exists ::env(ECO_WHOLE)]}]
if {$whole} {
  set rerouted [$block getNets]
} else {
  set rerouted [dict values $touched]
}
foreach net $rerouted {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $rerouted] nets to route in round $round"
if {[catch {detailed_route -output_drc $drc_file -verbose 1} message]} {
  if {$whole || ![string match *DRT-1231* $message]} {
    error $message
  }
  puts "eco: round $round stopped on a pin without access point, made again with every net rerouted"
  next_session "ECO_ROUND=$round ECO_WHOLE=1"
  exit
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

# RESULT
# The database is written ahead of extraction, which drops the router's patches (the first top
# written after it broke min-area and corner spacing in some 20,000 places). At the top the
# reroute put one M2 wire 13 nm from the notch's obstruction again, so its nets are routed once
# more in a new session.
if {[marker_count $drc_file] > 0} {
  write_db $::env(BUILD)/9_eco.odb
  puts "eco: routing again the nets at [marker_count $drc_file] markers in a new session: [marked_nets $drc_file]"
  next_session "ECO_REPAIR=1 ECO_ROUND=$round"
  exit
}
write_result
