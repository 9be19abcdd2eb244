# Full reports of the worst setup path of each level in the flat session of
# scripts/flat_timing.tcl: one inside the partition, one at the top, and one between them, with
# the clock paths expanded.

# SESSION
# flat_timing.tcl ends its run with exit, which is caught here so that the session stays open.
rename exit flat_timing_exit
proc exit {args} {
  return -code error "flat timing ended"
}
if {[catch {source scripts/flat_timing.tcl} message] && $message ne "flat timing ended"} {
  puts "WORST_PATHS FAIL: $message"
  flat_timing_exit 1
}
rename exit {}
rename flat_timing_exit exit

# WORST PATH OF EACH LEVEL
set prefix [get_full_name $partition]/
set found [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start_inside [string match $prefix* [get_full_name [get_property $end startpoint]]]
  set end_inside [string match $prefix* [get_full_name [get_property $end endpoint]]]
  set level [expr {$start_inside && $end_inside ? "partition" : (!$start_inside && !$end_inside ? "top" : "between")}]
  if {![dict exists $found $level] || [$end slack] < [lindex [dict get $found $level] 0]} {
    dict set found $level [list [$end slack] [get_full_name [get_property $end endpoint]]]
  }
}
foreach level {partition top between} {
  if {![dict exists $found $level]} {
    puts "WORST_PATHS $level: no path"
    continue
  }
  lassign [dict get $found $level] slack pin
  puts "WORST_PATHS $level: $pin"
  report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded -digits 1
}
