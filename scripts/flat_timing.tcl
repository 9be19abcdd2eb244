# Flat timing of both levels: the top's and the partition's final netlists linked together, each
# with its own extracted parasitics, timed in one mode at one corner. Run once a mode and corner:
#   MODE=tx_on CORNER=SS sta -no_init -exit scripts/flat_timing.tcl
# TOP_OUT and BLOCK_OUT name the sign-off output folders that hold layout/final.v and
# parasitics/CORNER.spef; NETLIST_ONLY=1 times the synthesized netlists without parasitics.

set mode $::env(MODE)
set corner $::env(CORNER)
set top_out [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff/scm"}]
set block_out [expr {[info exists ::env(BLOCK_OUT)] ? $::env(BLOCK_OUT) : "build/signoff/scm_tx"}]
set netlist_only [expr {[info exists ::env(NETLIST_ONLY)] && $::env(NETLIST_ONLY)}]
set sdc_files [dict create tx_on constraints/scm_tx_on.sdc tx_off constraints/scm_tx_off.sdc \
                 scan_shift constraints/scm_scan_shift.sdc]

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
if {$netlist_only} {
  read_verilog build/scm_tx/1_synth.v
  read_verilog build/scm/1_synth.v
} else {
  foreach path [list $block_out/layout/final.v $top_out/layout/final.v] {
    if {![file exists $path]} {
      puts "FLAT FAIL: $path does not exist"
      exit 1
    }
    read_verilog $path
  }
}
link_design scm

# PARASITICS
if {!$netlist_only} {
  set partition [lindex [get_cells -hierarchical -filter "ref_name == scm_tx"] 0]
  if {$partition eq ""} {
    puts "FLAT FAIL: no scm_tx instance in the top"
    exit 1
  }
  foreach {path spef} [list "" $top_out/parasitics/$corner.spef [get_full_name $partition] $block_out/parasitics/$corner.spef] {
    if {![file exists $spef]} {
      puts "FLAT FAIL: $spef does not exist"
      exit 1
    }
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

# CONSTRAINTS
set ::clock_tree_built [expr {!$netlist_only}]
set_propagated_clock [all_clocks]
read_sdc [dict get $sdc_files $mode]
if {!$netlist_only} {
  set_propagated_clock [all_clocks]
}

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
puts [format "FLAT %s %s setup %.1f ps hold %.1f ps" $mode $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {$setup < 0 || $hold < 0} {
  puts "FLAT FAIL: negative slack in $mode at $corner"
  exit 1
}
puts "FLAT PASS: $mode at $corner"
