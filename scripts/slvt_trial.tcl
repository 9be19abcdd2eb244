# The SLVT lever of doc/plan.rst, "Release 2.0 speed grade", tried on a routed design in the timer.
# The flat session of scripts/flat_timing.tcl is loaded and timed, then every LVT cell on the
# worst path to each violating setup endpoint is given its SLVT twin with the same footprint,
# and the endpoints are timed again. Parasitics stay as extracted, since the twins have the
# same pins and area. TRIAL_FILE receives the endpoints after the swap in the format of
# ENDPOINTS_FILE, and the log the number of cells swapped.

# SESSION
# flat_timing.tcl ends its run with exit, which is caught here so that the session stays open.
rename exit flat_timing_exit
proc exit {args} {
  return -code error "flat timing ended"
}
if {[catch {source scripts/flat_timing.tcl} message] && $message ne "flat timing ended"} {
  puts "TRIAL FAIL: $message"
  flat_timing_exit 1
}
rename exit {}
rename flat_timing_exit exit

# SWAP
set swapped 0
set cells_on_paths 0
set seen [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
  if {[$end slack] >= 0} continue
  foreach point [get_property $end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || [dict exists $seen [get_full_name $cell]]} continue
    dict set seen [get_full_name $cell] 1
    incr cells_on_paths
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$twin eq ""} continue
    replace_cell $cell [lindex $twin 0]
    incr swapped
  }
}
puts "TRIAL $mode $corner: $cells_on_paths cells on violating paths, $swapped given their SLVT twin"

# RESULT
set channel [open $::env(TRIAL_FILE).part w]
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 60] {
  puts $channel [format "setup %s %s %s - -" [ps [$end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $channel
file rename -force $::env(TRIAL_FILE).part $::env(TRIAL_FILE)
puts "TRIAL worst setup [ps [sta::worst_slack_cmd max]] ps"
