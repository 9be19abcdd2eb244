# The patch goes onto release 1.1's routed and repaired top, whose stages are left as they are.
set release_build [expr {[info exists ::env(RELEASE_BUILD)] ? $::env(RELEASE_BUILD) : "build/scm"}]
set stage_input $release_build/9_eco.odb
source flow/platform.tcl

set block [ord::get_db_block]
set work $::env(BUILD)/eco
file delete -force $work
file mkdir $work $::env(BUILD)/reports
set summary [open $::env(BUILD)/reports/8_function_eco.rpt w]

# DATABASE NETLIST
# Every signal pin with its net, every cell with its master, middle and status, every port
# with its middle.
proc middle {box} {
  return "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
}
set graph [open $work/database.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  puts $graph "I $name [[$inst getMaster] getName] [middle [$inst getBBox]] [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    puts $graph "P $name [$mterm getName] [$mterm getIoType] [$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
  puts $graph "B [$bterm getName] [$bterm getIoType] [$net getName] [middle [$bterm getBBox]]"
}
close $graph

# PATCHED NETLIST
set liberty_files {}
foreach flavor $threshold_flavors {
  set vt [dict get {R RVT L LVT SL SLVT} $flavor]
  foreach group {AO OA SIMPLE} {
    lappend liberty_files $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend liberty_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend liberty_files $lib_dir/$master.lib
}
lappend liberty_files $partition_build/scm_tx_tx_on_SS.lib

set script {}
foreach path $liberty_files {
  append script "read_liberty -lib $path; "
}
append script "read_verilog $::env(BUILD)/1_synth.v; hierarchy -top scm; write_json $work/synthesis.json"
exec yosys -q -p $script >@ stdout 2>@ stderr

# PLAN
# The planner compares both netlists on random register states, copies the cones of the
# registers whose next state changed, and writes the edits, the new chains and a list of
# changes.
exec python3 flow/function_eco.py --database $work/database.txt --synthesis $work/synthesis.json \
  --liberty {*}$liberty_files --scan-order $release_build/scan_order.txt \
  --scan-chains $release_build/scan_chains.txt --expect eco/changes.txt --out $work >@ stdout 2>@ stderr
file copy -force $work/scan_order.txt $::env(BUILD)/scan_order.txt
file copy -force $work/scan_chains.txt $::env(BUILD)/scan_chains.txt

# STATE BEFORE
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
set status_before [dict create]
foreach inst [$block getInsts] {
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}

# EDITS
global_route -start_incremental
source $work/edits.tcl
global_connect

# PLACE
# Every release 1.1 cell is locked, so that only the new cells move into free sites.
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $status_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend new_cells $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before $name]} {
    $inst setPlacementStatus [dict get $status_before $name]
  }
}
check_placement -verbose
set floating {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {$floating ne ""} {
  error "function_eco: [llength $floating] supply pins of new cells on no net, the first [lindex $floating 0]"
}
puts $summary "cells added [llength $new_cells]"

# ROUTE
# Only the nets whose pins changed lose their wires. The router then routes them with the rest
# in place.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/8_function_eco_congestion.rpt
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $summary "nets rerouted [llength $touched]"
set drc_file $::env(BUILD)/reports/8_function_eco_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
if {![design_is_routed]} {
  error "function_eco: some nets are not routed"
}
set source [open $drc_file]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $source]]]
close $source
puts $summary "router violations $violations"
close $summary
write_db $::env(BUILD)/8_route.odb
save_picture $::env(BUILD)/reports/8_function_eco.png -display_option {Nets/Power false} -display_option {Nets/Ground false}
if {$violations > 0} {
  error "function_eco: $violations violations left after routing the patch, see $drc_file"
}
