# Setup endpoints of one level at one flow stage, at SS in tx_on, in the format that
# scripts/path_classes.py reads. STAGE_DB names the database, SPEF its parasitics if it is
# routed (otherwise they are estimated from placement), ENDPOINTS_FILE the output, and
# ENDPOINTS_MARGIN the slack in ps up to which endpoints are listed (0 lists violations only).
set stage_input $::env(STAGE_DB)
source flow/platform.tcl

set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
read_sdc constraints/${design}_tx_on.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set margin [expr {[info exists ::env(ENDPOINTS_MARGIN)] ? $::env(ENDPOINTS_MARGIN) : 0}]
set channel [open $::env(ENDPOINTS_FILE).part w]
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max $margin] {
  if {[$end slack] >= $margin * 1e-12} continue
  puts $channel [format "setup %.1f %s %s - -" [expr {[$end slack] * 1e12}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  incr count
}
close $channel
file rename -force $::env(ENDPOINTS_FILE).part $::env(ENDPOINTS_FILE)
puts [format "stage_endpoints: %s, clock tree %s, worst setup %.1f ps, %d endpoints under %s ps" $stage_input \
  [expr {$::clock_tree_built ? "propagated" : "ideal"}] [expr {[sta::worst_slack_cmd max] * 1e12}] $count $margin]
