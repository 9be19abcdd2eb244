# DRT_REPAIR is set for the second session below, which starts from the routed database.
set repair [info exists ::env(DRT_REPAIR)]
set stage_input $::env(BUILD)/[expr {$repair ? "8_route.odb" : "7_grt.odb"}]
source flow/platform.tcl

set block [ord::get_db_block]
file mkdir $::env(BUILD)/reports

if {!$repair && ![grt::have_routes]} {
  error "drt: $stage_input holds no global route"
}

# DETAILED ROUTE
# The layer range is the one that platform.tcl sets, M2 to M7 for signals, so the grid alone uses
# M8 and M9. The database is written at once, so that a failed check below still leaves the
# route to look at.
set drc_file $::env(BUILD)/reports/8_route_drc.rpt
proc marked_nets {path} {
  set source [open $path]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $source]]]
  close $source
  return [lmap name $names {string range $name 4 end}]
}

# A marker left by the router is cleared by routing its nets again with the rest in place, in a
# new session on the routed database (flow/sessions.sh starts it once this one has ended): at the top one M2 wire ended 13 nm from the notch's
# obstruction, and a second pass in the same session put it back exactly there.
if {!$repair} {
  detailed_route -output_drc $drc_file -verbose 1
  set marked [marked_nets $drc_file]
  if {$marked ne ""} {
    write_db $::env(BUILD)/8_route.odb
    puts "drt: routing again [llength $marked] nets with markers in a new session: $marked"
    set file [open $::env(BUILD)/next_session w]
    puts $file "DRT_REPAIR=1"
    close $file
    exit
  }
} else {
  foreach name [marked_nets $drc_file] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_file -verbose 1
}
write_db $::env(BUILD)/8_route.odb
save_picture $::env(BUILD)/reports/8_route.png -display_option {Nets/Power false} -display_option {Nets/Ground false}

# CHECKS
set report_file $::env(BUILD)/reports/8_route.rpt
tee -file $report_file -quiet {report_design_area}
set source [open $drc_file]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $source]]]
close $source
set antenna_nets [check_antennas -report_file $::env(BUILD)/reports/8_antennas.rpt]
set report [open $report_file a]
puts $report "router violations $violations"
puts $report "antenna nets $antenna_nets"
close $report

if {$violations > 0} {
  error "drt: $violations violations left after detailed route, see $drc_file"
}
if {$antenna_nets > 0} {
  error "drt: $antenna_nets nets break the antenna rules"
}
if {![design_is_routed]} {
  error "drt: some nets are not routed"
}
