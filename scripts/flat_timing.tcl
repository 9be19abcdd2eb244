# SETTINGS
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set stage [setting STAGE flat]
set mode $::env(MODE)
set corner $::env(CORNER)
set top_out [setting TOP_OUT build/signoff/scm]
set block_out [setting BLOCK_OUT build/signoff/scm_tx]
set block_views [setting BLOCK_VIEWS build/scm_tx]
set sdc_dir [setting SDC_DIR constraints]
set reference_file [setting REFERENCE_FILE ""]
set sdc_files [dict create tx_on scm_tx_on.sdc tx_off scm_tx_off.sdc scan_shift scm_scan_shift.sdc]

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc need_file {path} {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
  return $path
}

# The helper's latency of one register clock pin, midway between early and late.
proc pin_arrival {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    fail "[get_full_name $pin] is not reached upright by $clock"
  }
  lindex [dict values [dict get $found $clock]] 0
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The helper is sourced by the SDC, once or more. After every source its at_mean_arrival is
# handed to reference_handler of this stage, and the helper's own version stays callable.
rename ::source ::flat_source
proc ::source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[info procs ::at_mean_arrival] ne "" && [info body ::at_mean_arrival] ne {reference_handler $clock}} {
    catch {rename ::helper_at_mean_arrival {}}
    rename ::at_mean_arrival ::helper_at_mean_arrival
    proc ::at_mean_arrival {clock} {reference_handler $clock}
  }
  return $result
}

if {$stage eq "reference"} {

  # REFERENCE OF THE TOP
  # The top alone, with the partition as its Liberty view, is read and constrained in the order
  # of the sign-off run, so that the helper picks the same reference register.
  proc reference_handler {clock} {
    set words [helper_at_mean_arrival $clock]
    set name [lindex $words 1]
    if {[llength $words] != 4} {
      puts $::reference_out "$name - - -"
      return $words
    }
    lassign [::clock_arrival::measure $name] name pins means
    set pin [lindex $words 3]
    puts $::reference_out [format "%s %s %s %s" $name [get_full_name $pin] \
      [lindex [dict values $means] 0] [pin_arrival $pin $name]]
    return $words
  }
  set reference_out [open $reference_file.part w]

} elseif {$stage eq "flat"} {

  # REFERENCE FROM THE TOP
  # Port budgets count from the register that the top's own sign-off run takes as its
  # reference, so that a budget means the same in the top's views and in flat timing. The mean
  # over both levels would pull the reference toward the partition's registers.
  set references {}
  set channel [open [need_file $reference_file]]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    if {[llength $line] != 4} {
      fail "$reference_file: line '$line' is not understood"
    }
    dict set references [lindex $line 0] [lrange $line 1 end]
  }
  proc reference_handler {clock} {
    set name [get_name [sta::get_clock_error clock $clock]]
    if {![dict exists $::references $name]} {
      fail "the top's reference run gave no reference for $name"
    }
    set pin_name [lindex [dict get $::references $name] 0]
    if {$pin_name eq "-"} {
      return [list -clock $name]
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      fail "reference pin $pin_name of $name is not in the flat netlist"
    }
    return [list -clock $name -reference_pin $pin]
  }

} elseif {$stage eq "slew"} {

  # CLOCK TREE ONLY
  # A corner that is not timed only has its clock pin slew read, so the port budgets need no
  # reference register.
  proc reference_handler {clock} {
    list -clock [get_name [sta::get_clock_error clock $clock]]
  }

} else {
  fail "STAGE is $stage, not reference, flat or slew"
}

proc read_parasitics {} {
  set spef [need_file $::top_out/parasitics/$::corner.spef]
  read_spef $spef
  if {$::stage ne "reference"} {
    read_spef -path [get_full_name $::partition] [need_file $::block_out/parasitics/$::corner.spef]
  }
}

if {[catch {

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
  # The sign-off run times the top with the partition's tx_on view in every mode.
  if {$stage eq "reference"} {
    read_liberty [need_file $block_views/scm_tx_tx_on_$corner.lib]
  } else {
    read_verilog [need_file $block_out/layout/final.v]
  }
  read_verilog [need_file $top_out/layout/final.v]
  link_design scm
  set partition [lindex [get_cells -hierarchical -filter "ref_name == scm_tx"] 0]
  if {$partition eq ""} {
    fail "no scm_tx instance in the top"
  }

  # The helper times the top while the SDC is read, so there the parasitics are needed first.
  if {$stage eq "reference"} {
    read_parasitics
  }

} message]} {
  fail "tool error while reading the design: $message"
}

# CLOCK PIN SLEW LIMITS
# Each set_max_transition -clock_path is recorded as the SDC is read and judged below at every
# clock network pin, because report_check_types -max_slew showed no clock pin over such a limit.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set positional [lsearch -all -inline -not -glob $args -*]
    if {[llength $positional] != 2} {
      fail "set_max_transition $args is not understood"
    }
    lassign $positional value objects
    set edges [expr {"-rise" in $args ? "rise" : ("-fall" in $args ? "fall" : "rise fall")}]
    foreach object $objects {
      set clock [expr {[sta::object_type $object] eq "Clock" ? [get_name $object] : "*"}]
      lappend ::clock_slew_limits [list $clock $edges [sta::time_ui_sta $value]]
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# CONSTRAINTS
# A set_load in the SDC is timed wrongly on nets whose parasitics were read before it, so the
# parasitics are read after the SDC. The flat run reads them only once, because a second
# read_spef -path before any timing update adds the partition's capacitances twice (its own
# paths then lost up to 170 ps at SS).
if {[catch {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc [need_file $sdc_dir/[dict get $sdc_files $mode]]
  set_propagated_clock [all_clocks]
  read_parasitics
} message]} {
  fail "tool error while reading the constraints: $message"
}

set partition_prefix [get_full_name $partition]/

if {$stage eq "reference"} {
  close $reference_out
  file rename -force $reference_file.part $reference_file
  puts "FLAT REFERENCE WRITTEN: $mode at $corner"
  exit 0
}

# CLOCK PIN SLEW
# Every pin of the clock network of both levels (buffers, gates, muxes, register and macro
# clock pins) is held to each limit whose clock reaches it. A Liberty clock input that the
# network does not reach has no slew to judge, so it fails the run, except in the partition
# while VDD_TX is off.
sta::find_delays
set slew_over 0
set slew_unjudged 0
if {$clock_slew_limits ne {}} {
  set partition_off [expr {$mode eq "tx_off"}]
  set counts [dict create pins 0 partition 0 register 0 gate 0 buffer 0 macro 0 other 0 unclocked 0 unread 0]
  set worst {}
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[string match fakeram* $cell]} {
      set kind macro
    } elseif {[get_property $inst is_clock_gate]} {
      set kind gate
    } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      set kind buffer
    } else {
      set kind other
    }
    set inside [string match $partition_prefix* [get_full_name $inst]]
    foreach pin [get_pins -of_objects $inst] {
      if {![sta::is_clock $pin]} {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]
            && !($inside && $partition_off)} {
          dict incr counts unclocked
          puts "CLOCK_SLEW unclocked: [get_full_name $pin] ($cell)"
        }
        continue
      }
      dict incr counts pins
      if {$inside} {
        dict incr counts partition
      }
      dict incr counts [expr {$kind eq "other" && [get_property $pin is_register_clock] ? "register" : $kind}]
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      set vertex [lindex [$pin vertices] 0]
      if {[$vertex slew rise max] <= 0 && [$vertex slew fall max] <= 0} {
        dict incr counts unread
        puts "CLOCK_SLEW unread: [get_full_name $pin] ($cell)"
        continue
      }
      set pin_worst {}
      foreach limit $clock_slew_limits {
        lassign $limit clock edges seconds
        if {$clock ne "*" && $clock ni $clocks} continue
        foreach edge $edges {
          set slew [$vertex slew $edge max]
          if {$pin_worst eq {} || $seconds - $slew < [lindex $pin_worst 0]} {
            set pin_worst [list [expr {$seconds - $slew}] [get_full_name $pin] $slew $seconds]
          }
        }
      }
      if {$pin_worst eq {}} continue
      if {[lindex $pin_worst 0] < 0} {
        incr slew_over
        puts [format "CLOCK_SLEW over: %s %.1f ps, limit %.1f ps, cell %s, net %s" [lindex $pin_worst 1] \
          [expr {[lindex $pin_worst 2] * 1e12}] [expr {[lindex $pin_worst 3] * 1e12}] $cell \
          [get_full_name [$pin net]]]
      }
      if {$worst eq {} || [lindex $pin_worst 0] < [lindex $worst 0]} {
        set worst $pin_worst
      }
    }
  }
  if {$worst eq {}} {
    fail "no clock network pin under a -clock_path limit in $mode at $corner"
  }
  lassign $worst margin name slew seconds
  puts [format "CLOCK_SLEW %s %s worst %.1f ps limit %.1f ps at %s pins %d partition %d registers %d gates %d buffers %d macros %d other %d unclocked %d unread %d over %d" \
    $mode $corner [expr {$slew * 1e12}] [expr {$seconds * 1e12}] $name {*}[dict values $counts] $slew_over]
  set slew_unjudged [expr {[dict get $counts unclocked] + [dict get $counts unread]}]
} else {
  puts "CLOCK_SLEW $mode $corner no limit"
}

proc judge_slew {} {
  if {$::slew_over || $::slew_unjudged} {
    fail "$::slew_over clock pins over their slew limit and $::slew_unjudged not judged in $::mode at $::corner"
  }
}

if {$stage eq "slew"} {
  judge_slew
  puts "FLAT PASS: clock pin slew of $mode at $corner"
  exit 0
}

# PORT REFERENCES
# The reference register's arrival here against the top's own run, and the old reference, the
# mean over the registers of both levels, for comparison.
dict for {clock reference} $references {
  lassign $reference pin_name top_mean top_arrival
  if {$pin_name eq "-"} {
    puts "REFERENCE $mode $corner $clock none"
    continue
  }
  lassign [::clock_arrival::measure $clock] name pins
  set own {}
  set both {}
  dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    lappend both $time
    if {![string match $partition_prefix* [get_full_name $pin]]} {
      lappend own $time
    }
  }
  set flat_arrival [pin_arrival [get_pins $pin_name] $clock]
  puts [format "REFERENCE %s %s %s pin %s top_mean %s top_pin %s flat_pin %s flat_top_mean %s flat_both_mean %s registers %d %d" \
    $mode $corner $clock $pin_name [ps $top_mean] [ps $top_arrival] [ps $flat_arrival] \
    [ps [mean $own]] [ps [mean $both]] [llength $own] [llength $both]]
}

# SLACK BY PATH GROUP
# Every endpoint is counted once in each group that captures it. The worst paths of each group
# go to the report as one line each, and the full reports of violating paths to the log.
set report [open $::env(FLAT_REPORT) w]
puts $report "$mode $corner"
set totals [dict create setup {0 {}} hold {0 {}}]
foreach {check side} {setup max hold min} {
  set worst_overall [sta::worst_slack_cmd $side]
  foreach group [lsort [sta::path_group_names]] {
    if {$group eq "unconstrained"} continue
    set label [string map {" " _} $group]
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 10000000 \
                -endpoint_path_count 1 -slack_max 0]
    set violating [llength [lmap end $ends { if {[$end slack] >= 0} continue; set end }]]
    set worst_ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 5 \
                      -endpoint_path_count 1]
    if {![llength $worst_ends]} {
      puts "GROUP $mode $corner $check $label violating 0 worst none"
      puts $report "  $check $label: no path"
      continue
    }
    set worst [[lindex $worst_ends 0] slack]
    puts "GROUP $mode $corner $check $label violating $violating worst [ps $worst]"
    puts $report "  $check $label: $violating violating endpoints, worst [ps $worst] ps"
    foreach end $worst_ends {
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      puts $report [format "    %8s ps  %s -> %s" [ps [$end slack]] $from $to]
    }
    if {$violating} {
      report_checks -path_delay $side -path_group [list $group] -group_path_count 5 -endpoint_path_count 1 \
        -slack_max 0 -format full_clock_expanded
    }
    lassign [dict get $totals $check] count lowest
    dict set totals $check [list [expr {$count + $violating}] \
      [expr {$lowest eq "" || $worst < $lowest ? $worst : $lowest}]]
  }
  lassign [dict get $totals $check] count lowest
  if {$lowest eq "" || abs($lowest - $worst_overall) > 1e-14} {
    fail "the path groups' worst $check slack ([ps $lowest]) is not the design's ([ps $worst_overall])"
  }
}
close $report

# VIOLATING ENDPOINTS
# ENDPOINTS_FILE, if set, receives one line for every endpoint with negative slack, or with
# less than ENDPOINTS_MARGIN ps: the check, slack, startpoint, endpoint and the clock arrival
# at the launching and capturing register pins (- at a port), for the path class analysis of
# scripts/path_classes.py.
set endpoints_file [setting ENDPOINTS_FILE ""]
set endpoints_margin [expr {[setting ENDPOINTS_MARGIN 0] * 1e-12}]
if {$endpoints_file ne ""} {
  set channel [open $endpoints_file.part w]
  foreach {check side} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                   -slack_max [setting ENDPOINTS_MARGIN 0]] {
      if {[$end slack] >= $endpoints_margin} continue
      set arrivals {}
      foreach kind {startpoint endpoint_clock_pin} {
        set pin [get_property $end $kind]
        set clock [get_property $end [expr {$kind eq "startpoint" ? "startpoint_clock" : "endpoint_clock"}]]
        set clock_pin ""
        set cell {}
        if {$pin ne "" && $clock ne "" && [sta::object_type $pin] eq "Pin"} {
          set cell [get_cells -quiet -of_objects $pin]
        }
        if {$cell ne ""} {
          foreach candidate [get_pins -of_objects $cell] {
            if {[get_property $candidate is_register_clock]} {
              set clock_pin $candidate
            }
          }
        }
        lappend arrivals [expr {$clock_pin eq "" ? "-" : [ps [pin_arrival $clock_pin [get_name $clock]]]}]
      }
      puts $channel [format "%s %s %s %s %s %s" $check [ps [$end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] {*}$arrivals]
    }
  }
  close $channel
  file rename -force $endpoints_file.part $endpoints_file
}

lassign [dict get $totals setup] setup_count setup
lassign [dict get $totals hold] hold_count hold
puts [format "SUMMARY %s %s setup %s ps violating %d hold %s ps violating %d" $mode $corner \
  [ps $setup] $setup_count [ps $hold] $hold_count]

if {$setup_count || $hold_count} {
  fail "$setup_count setup and $hold_count hold endpoints violate in $mode at $corner"
}
judge_slew
puts "FLAT PASS: $mode at $corner"
