# INPUTS
foreach name {DESIGN ODB ACTIVITY} {
  if {![info exists ::env($name)]} {
    error "power_estimate: $name is not set"
  }
}
set stage_input $::env(ODB)
set activity_file $::env(ACTIVITY)
foreach path [list $stage_input $activity_file] {
  if {![file exists $path]} {
    error "power_estimate: $path does not exist"
  }
}
if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) TT
}

# SESSION
source flow/platform.tcl
set ::clock_tree_built 1
read_sdc [expr {$design eq "scm" ? "constraints/scm_tx_on.sdc" : "constraints/scm_tx_tx_on.sdc"}]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# ACTIVITY
# The release's file names pins as instance.pin and sets each by sta::set_power_pin_activity
# with toggles a second and duty. Pins that it does not name are propagated.
namespace eval ::so {}
source $activity_file
set block [ord::get_db_block]

# A clock gate in front of an SRAM passes only the cycles with ce set. Its output and the
# macro's clock pin are set from ce_in, since the release's file has them at the full rate.
set gated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set clock_net [[$inst findITerm clk] getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  set name [$inst getName]
  set key [string map {\\ {}} $name]
  if {![info exists ::so::activity($key.ce_in)] || ![info exists ::so::activity($key.clk)]} {
    error "power_estimate: $activity_file gives no ce_in or clk activity for $key"
  }
  set ce_duty [lindex $::so::activity($key.ce_in) 1]
  set clock_rate [lindex $::so::activity($key.clk) 0]
  set rate [expr {$ce_duty * $clock_rate}]
  foreach pin [list $name/clk [[$driver getInst] getName]/GCLK] {
    sta::set_power_pin_activity [get_pins $pin] $rate [expr {$ce_duty / 2.0}]
  }
  incr gated
}
puts "power_estimate: $gated SRAM clock pins set from ce_in behind their clock gates"

# POWER
set internal 0.0
set switching 0.0
set leakage 0.0
set annotated 0
set pins 0
set flavor_leakage [dict create SLVT 0.0 LVT 0.0 RVT 0.0 macros 0.0 other 0.0]
set flavor_count [dict create SLVT 0 LVT 0 RVT 0 macros 0 other 0]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} continue
  lassign [sta::instance_power $inst [sta::cmd_scene]] cell_internal cell_switching cell_leakage
  if {$cell eq "scm_tx"} {
    puts [format "power_estimate: partition %s left out (%.3f mW in its view)" [get_full_name $inst] \
      [expr {1e3 * ($cell_internal + $cell_switching + $cell_leakage)}]]
    continue
  }
  set internal [expr {$internal + $cell_internal}]
  set switching [expr {$switching + $cell_switching}]
  set leakage [expr {$leakage + $cell_leakage}]
  if {$cell in $macro_masters} {
    set flavor macros
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> suffix]} {
    set flavor [dict get {SL SLVT L LVT R RVT} $suffix]
  } else {
    set flavor other
  }
  dict set flavor_leakage $flavor [expr {[dict get $flavor_leakage $flavor] + $cell_leakage}]
  dict incr flavor_count $flavor
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}

# REPORT
puts [format "ESTIMATE %s corner %s: internal %.3f mW, switching %.3f mW, leakage %.3f mW, total %.3f mW" \
  $stage_input $::env(CORNER) [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
  [expr {1e3 * ($internal + $switching + $leakage)}]]
puts "ANNOTATED $annotated of $pins pins from $activity_file"
dict for {flavor value} $flavor_leakage {
  puts [format "LEAKAGE %-6s %6d cells %10.2f uW" $flavor [dict get $flavor_count $flavor] [expr {1e6 * $value}]]
}

# An activity file of another level or netlist names few of the pins, and the estimate then
# rests on propagated defaults.
if {$annotated < 0.9 * $pins} {
  error "power_estimate: only $annotated of $pins pins are named in $activity_file"
}
