set stage_input $::env(BUILD)/final.odb
if {![file exists $stage_input]} {
  error "tree_report: $stage_input does not exist"
}

# TWO CORNERS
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

set ::clock_tree_built 1
read_sdc constraints/${design}_tx_on.sdc
set spef_file $::env(BUILD)/final.spef
if {![file exists $spef_file]} {
  error "tree_report: $spef_file does not exist"
}
read_spef -corner SS $spef_file
read_spef -corner FF $spef_file

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "tree report of $stage_input with $spef_file"

# ARRIVALS
# Midway between early and late, as the sign-off SDC helper takes them.
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach corner {SS FF} {
    set times {}
    dict for {pin corners} $pins {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-8s %s registers %5d  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps" $clock $corner \
      [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}]]
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      puts $report [format "%-8s clock pin %s (%s)  SS %6.1f  FF %6.1f ps" $clock [get_full_name $pin] [$master getName] \
        [sta::time_sta_ui [dict get $corners SS]] [sta::time_sta_ui [dict get $corners FF]]]
    }
  }
}

# CELL COUNTS
set clock_buffers 0
set clock_gates 0
set hold_buffers 0
set delay_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold* $name]} {
    incr hold_buffers
  }
  if {[string match clock_delay_* $name] || [string match delaybuf_* $name]} {
    incr delay_buffers
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr clock_gates
  } else {
    incr clock_buffers
  }
}
puts $report "clock buffers $clock_buffers (of them delay buffers $delay_buffers), clock gates $clock_gates, hold buffers $hold_buffers"
close $report
