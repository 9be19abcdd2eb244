# The SLVT lever of doc/plan.rst, "Release 2.0 speed grade", tried on a routed design in the
# timer. LVT cells on violating paths get their SLVT twins, which have the same footprint and
# pins, so the parasitics stay as extracted. TRIAL_FILE receives the endpoints within 60 ps
# after the swap, in the format of ENDPOINTS_FILE.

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
# Each round gives the LVT cells on the five worst paths to every violating endpoint their SLVT
# twin, and the rounds go on until no cell changes, since a swap makes the next path to the same
# endpoint the worst.
set swapped 0
set rounds 0
while {$rounds < 20} {
  incr rounds
  set round_swaps 0
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 5 -slack_max 0] {
    if {[$end slack] >= 0} continue
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {$twin eq ""} continue
      replace_cell $cell [lindex $twin 0]
      incr round_swaps
    }
  }
  incr swapped $round_swaps
  puts "TRIAL round $rounds: $round_swaps cells swapped, worst setup [ps [sta::worst_slack_cmd max]] ps"
  if {$round_swaps == 0} break
}
set slvt 0
set cells 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_* $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}
puts [format "TRIAL %s %s: %d cells given their SLVT twin in %d rounds, SLVT %d of %d cells (%.1f%%)" \
  $mode $corner $swapped $rounds $slvt $cells [expr {100.0 * $slvt / $cells}]]

# RESULT
set channel [open $::env(TRIAL_FILE).part w]
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 60] {
  puts $channel [format "setup %s %s %s - -" [ps [$end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $channel
file rename -force $::env(TRIAL_FILE).part $::env(TRIAL_FILE)
puts "TRIAL worst setup [ps [sta::worst_slack_cmd max]] ps"
