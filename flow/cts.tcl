set stage_input $::env(BUILD)/5_scan.odb

# TWO CORNERS
# platform.tcl reads the slow corner alone. Each SS file it reads goes to the SS corner here and
# its FF twin to the FF corner, and the typical macro views go to both, so that one session
# repairs setup at SS and hold at FF.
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

# CLOCK PATH SLEW LIMIT
# The timer keeps a clock's -clock_path transition limit but cannot report it, so the limit is
# noted here as the SDC sets it.
set clock_path_limits {}
rename sta::set_slew_limit_clk sta::set_slew_limit_clk_one
proc sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    dict set ::clock_path_limits [sta::get_name $clock] $slew
  }
  sta::set_slew_limit_clk_one $clock $rise_fall $path_type $min_max $slew
}

set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${design}_tx_on.sdc"}]
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(BUILD)/reports

# GROUPS BY LOCATION
# Items are {object x y name}. A set with more items than the limit, or wider plus taller than the
# span, is cut across its longer side into halves that take their share of the groups needed.
proc split_groups {items limit span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {([llength $items] + $limit - 1) / $limit}]
  if {$count <= 1 && $width + $height <= $span || [llength $items] <= 1} {
    return [list $items]
  }
  set count [expr {max($count, 2)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 3 $items]]
  set cut [expr {round(double([llength $items]) * ($count / 2) / $count)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [split_groups [lrange $sorted $cut end] $limit $span]]
}

# The pin's name goes last, so that ties sort the same way in every run.
proc located {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm [expr {round($x)}] [expr {round($y)}] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc middle {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {round($sum_x / [llength $items])}] [expr {round($sum_y / [llength $items])}]]
}

proc place_at {inst xy} {
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]}]
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# The port that clocks a net or a driver, found through the buffers and gates above it.
proc net_port {net} {
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set net [[clock_input [$driver getInst]] getNet]
  }
  if {$net eq "NULL" || [$net getBTerms] eq ""} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc clock_port {inst} {
  return [net_port [[clock_input $inst] getNet]]
}

# Every register's clock port, to be compared once the tree is done.
proc register_ports {} {
  set ports {}
  foreach inst [$::block getInsts] {
    if {![is_register $inst]} continue
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      dict set ports [$inst getName] [net_port [$pin getNet]]
    }
  }
  return $ports
}

set ports_before [register_ports]

# SRAM CLOCK GATES
# Each SRAM is clocked through the gate in its wrapper, which becomes its tap. The tree builder
# would put the gates on a macro tree of their own, balanced apart from the registers, so they are
# taken off the clock net here and joined to the register tree after it is built. Each gate is
# placed beside the pin and raised to ICGx5, which drives the 25 fF pin in about 55 ps of slew at
# SS. ICGx8DC gave 35 ps, but its enable setup is 40 ps longer, which left the root store's ENA
# with 3 ps in the partition, and its CLK pin loads the tree with 5.7 fF against 2.1.
set root_net [[$block findBTerm clk] getNet]
set sram_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
      || [[[$driver getInst] findITerm CLK] getNet] ne $root_net || [llength [input_loads $net]] != 1} {
    error "cts: [$inst getName] is not clocked alone through a clock gate on clk"
  }
  set gate [$driver getInst]
  $gate swapMaster $sram_gate_master
  $net setSigType CLOCK
  [$gate findITerm CLK] disconnect

  # The pin lies on one long edge of the macro. The gate goes just outside it, and legalizing
  # then moves it to the first free site.
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set width [$sram_gate_master getWidth]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set gate_x [expr {[$box xMin] - $width}]
  } else {
    set gate_x [$box xMax]
  }
  place_at $gate [list [expr {round($gate_x)}] [expr {round($pin_y - [$sram_gate_master getHeight] / 2)}]]
  lappend sram_gates $gate
}

# New nets never take the name of a new cell, since a Verilog netlist cannot hold both.

# CLOCK GATES AT THEIR REGISTERS
# A gate from synthesis clocks up to 535 registers spread over the whole array, and the tree
# builder then puts four or five levels behind it. Each gate is instead copied once for every
# group of up to 16 registers within a 20 um span (width plus height), and every copy sits at
# its group's middle and drives it alone. ICGx8DC drives such a group (about 15 fF) in about
# 25 ps at SS, so every gated register sits one gate below the tree's last level. Groups of 24
# left clock pins at 60 to 70 ps at SS.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set gate_group_limit 16
set gate_group_span [expr {20 * $dbu}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
    lappend gates $inst
  }
}
set gate_copies 0
foreach gate $gates {
  set loads [input_loads [[$gate findITerm GCLK] getNet]]
  set registers_only 1
  foreach iterm $loads {
    if {![is_register [$iterm getInst]]} {
      set registers_only 0
    }
  }
  if {!$registers_only || $loads eq ""} {
    # A gate of a hardened block drives its clock pin and the wire to it alone.
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    puts "cts: [$gate getName] drives [llength $loads] pins outside registers, raised to ICGx4"
    continue
  }
  set groups [split_groups [lmap iterm $loads {located $iterm}] $gate_group_limit $gate_group_span]
  $gate swapMaster $gate_master
  place_at $gate [middle [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    set name clock_gate_copy_$gate_copies
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $copy [middle $group]
    incr gate_copies
  }
}
puts "cts: [llength $gates] clock gates, $gate_copies copies added"

# SCAN ENABLE AND SCAN MODE TREES
# Functional modes hold both ports by case analysis, so repair never buffers them and the
# sign-off slew limit (320 ps) broke at gate SE pins far from the port. Each gets its own tree
# below its port buffer: leaves of up to 16 pins, then up to 8 buffers a branch, each group
# within a 60 um span.
proc buffer_tree {port_name} {
  set bterm [$::block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    return
  }
  set port_loads [input_loads [$bterm getNet]]
  if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "cts: $port_name does not drive a port buffer alone"
  }
  set root [[[lindex $port_loads 0] getInst] findITerm Y]
  set root_net [$root getNet]

  set sinks {}
  set pending [list $root_net]
  set old_buffers {}
  while {$pending ne ""} {
    set pending [lassign $pending net]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne $root_net && [$net getITerms] eq ""} {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }

  set level [lmap iterm $sinks {located $iterm}]
  set limit 16
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set index 0
  set levels 0
  while {[llength $level] > $limit} {
    set next {}
    foreach group [split_groups $level $limit [expr {60 * $::dbu}]] {
      set name ${port_name}_tree_$index
      set buffer [odb::dbInst_create $::block $master $name]
      set net [odb::dbNet_create $::block ${name}_net]
      [$buffer findITerm Y] connect $net
      foreach item $group {
        [lindex $item 0] connect $net
      }
      set xy [middle $group]
      place_at $buffer $xy
      lappend next [list [$buffer findITerm A] {*}$xy $name/A]
      incr index
    }
    set level $next
    set limit 8
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
    incr levels
  }
  foreach item $level {
    [lindex $item 0] connect $root_net
  }
  puts "cts: $port_name drives [llength $sinks] pins through $index buffers in $levels levels"
}
foreach name {scan_enable scan_mode} {
  buffer_tree $name
}

# Each gate's enable now reaches its copies too. The copies are legalized before the tree, since
# the builder leaves one of two sinks on the same point unclocked (a gate copy at the top).
estimate_parasitics -placement
repair_design
detailed_placement

# TREE
# Only the root nets are given to the builder, so that it treats every clock gate as a sink
# and leaves the gated nets as they are.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters
set root_nets {}
foreach name {clk ring_clk} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    lappend root_nets [[$bterm getNet] getName]
  }
}

# Dummy loads are left out, because with two corners loaded the builder finds no layout for its
# dummy inverter (CTS-0118).
# The builder takes the gates for macros, since it knows their insertion delay. It would cluster
# them four at a time over up to 84 um, and the long leaf wires broke the clock pin slew, so a
# leaf takes three gates within 20 um. Registers outside gates go 16 to a leaf within 20 um.
clock_tree_synthesis -clk_nets $root_nets -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -macro_clustering_size 3 -macro_clustering_max_diameter 20 \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L

proc distance {a_x a_y b_x b_y} {
  return [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
}

# LAST-LEVEL DRIVERS
# Gates and leaf buffers that drive registers.
proc last_level {} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [input_loads [$output getNet]] {
      if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# CLOCK PORT BUFFERS
# The builder puts its root buffer at the middle of the sinks, up to 100 um from the pin, and
# the port's driver then gave the root net 95 ps of slew. A BUFx12 at each clock pin takes
# that wire.
foreach name {clk ring_clk} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name ${name}_port_buffer -net_name ${name}_port
  set port_loads [input_loads [$bterm getNet]]
  if {[llength $port_loads] != 1} {
    error "cts: $name drives [llength $port_loads] pins after its port buffer"
  }
  [[[[lindex $port_loads 0] getInst] findITerm Y] getNet] setSigType CLOCK
}

# LEAF GROUPS
# The builder gives registers outside gates no leaf stage of its own: an H-tree buffer can
# drive a dozen of them over 40 um, which left 106 ps of slew at a clock pin. Each buffer
# that drives registers is replaced by a BUFx8 for every group of up to 16 within 20 um, as the
# gates are copied, unless it drives one such group from within 10 um. A copy is fed from the
# net ahead of the last-level driver nearest to its group, so that no branch net has to reach
# across the whole spread, and each such net takes one copy at most, since a leaf net with
# five more loads ran 40 ps late.
proc nearest {drivers xy} {
  set best ""
  foreach driver $drivers {
    lassign [$driver getLocation] x y
    set distance [distance $x $y {*}$xy]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  return [lindex $best 1]
}

set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set drivers [last_level]
set driver_ports [lmap driver $drivers {clock_port $driver}]
set leaf_copies 0
set emptied {}
set fed {}
foreach driver $drivers {
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set port [clock_port $driver]
  set same_clock {}
  foreach other $drivers other_port $driver_ports {
    if {$other_port eq $port} {
      lappend same_clock $other
    }
  }
  set registers {}
  foreach iterm [input_loads [[$driver findITerm Y] getNet]] {
    if {[is_register [$iterm getInst]]} {
      lappend registers [located $iterm]
    }
  }
  set groups [split_groups $registers $gate_group_limit $gate_group_span]
  if {[llength $groups] == 1 && [distance {*}[lrange [$driver getLocation] 0 1] {*}[middle [lindex $groups 0]]] <= 10 * $dbu} continue
  foreach group $groups {
    set xy [middle $group]
    set name clock_leaf_copy_$leaf_copies
    set copy [odb::dbInst_create $block $leaf_master $name]
    set free {}
    foreach other $same_clock {
      if {![dict exists $fed [[[clock_input $other] getNet] getName]]} {
        lappend free $other
      }
    }
    if {$free eq ""} {
      set free $same_clock
    }
    set feed [[clock_input [nearest $free $xy]] getNet]
    dict set fed [$feed getName] 1
    [$copy findITerm A] connect $feed
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $copy $xy
    incr leaf_copies
  }
  if {[input_loads [[$driver findITerm Y] getNet]] eq ""} {
    lappend emptied $driver
  }
}
foreach driver $emptied {
  set net [[$driver findITerm Y] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "cts: $leaf_copies leaf buffers added for registers outside gates, [llength $emptied] emptied buffers removed"

# SRAM TAPS
# Each SRAM gate is fed from the net ahead of the nearest last-level driver, so that the SRAM is
# clocked one stage below the tree's last level, as the registers are.
set drivers {}
foreach driver [last_level] {
  if {[clock_port $driver] eq "clk"} {
    lappend drivers $driver
  }
}
if {$sram_gates ne "" && $drivers eq ""} {
  error "cts: no last-level driver of clk to clock the SRAMs from"
}
foreach gate $sram_gates {
  set feed [[clock_input [nearest $drivers [lrange [$gate getLocation] 0 1]]] getNet]
  [$gate findITerm CLK] connect $feed
  puts "cts: [$gate getName] fed from [$feed getName]"
}

# LEGALIZE
estimate_parasitics -placement
detailed_placement

# Every register must still be clocked from the port that clocked it before the tree.
set moved_registers 0
dict for {name port} [register_ports] {
  if {![dict exists $ports_before $name] || [dict get $ports_before $name] ne $port} {
    incr moved_registers
  }
}
if {$moved_registers || [dict size [register_ports]] != [dict size $ports_before]} {
  error "cts: $moved_registers registers changed clock port"
}

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# CLOCK PIN SLEWS
# Every input pin on a clock net counts: buffers, gates, registers and macros. The stage's own
# target is 60 ps at SS, and it fails over the SDC's -clock_path limit.
proc clock_slews {limit} {
  set over 0
  set worst 0.0
  set worst_pin ""
  set kinds {}
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      set kind [pin_kind [sta::sta_to_db_pin $pin]]
      if {![dict exists $kinds $kind] || $slew > [lindex [dict get $kinds $kind] 0]} {
        dict set kinds $kind [list $slew [get_full_name $pin]]
      }
    }
  }
  return [list $over $worst $worst_pin $kinds]
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return $master
  } elseif {[is_register $inst]} {
    return registers
  } elseif {[string match ICG* $master]} {
    return "clock gates"
  } elseif {[string match clock_leaf_copy_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
    return "leaf buffers"
  }
  return "tree buffers"
}

# The smallest -clock_path limit over the clocks. A clock without one stops the stage, since its
# tree would go unchecked.
proc clock_path_limit {} {
  set limit ""
  foreach clock [sta::all_clocks] {
    if {[$clock is_virtual]} continue
    set name [sta::get_name $clock]
    if {![dict exists $::clock_path_limits $name]} {
      error "cts: the SDC sets no -clock_path transition limit on $name"
    }
    set value [sta::time_sta_ui [dict get $::clock_path_limits $name]]
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  return $limit
}

proc report_stage {path title} {
  set report [open $path a]
  puts $report "== $title"
  foreach {label corner side} {"setup wns SS" SS max "hold wns FF" FF min "hold wns SS" SS min} {
    puts $report "$label [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]"
  }
  puts $report "setup tns SS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]]"
  puts $report "slew violations [sta::max_slew_violation_count]"
  puts $report "capacitance violations [sta::max_capacitance_violation_count]"
  lassign [clock_slews 60] over worst worst_pin
  puts $report [format "clock pins over 60 ps %d, worst %.1f ps at %s" $over $worst $worst_pin]
  set limit [clock_path_limit]
  lassign [clock_slews $limit] over
  puts $report [format "clock pins over the SDC's %.1f ps %d" $limit $over]
  close $report
}

# TREE REPORT
# Clock arrival at every register, SRAM clock pin and partition clock pin, midway between early
# and late as the sign-off SDC helper takes it, by clock and corner.
proc tree_report {path title} {
  set report [open $path a]
  puts $report "== $title"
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
  foreach inst [$::block getInsts] {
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
  set buffers 0
  set gates 0
  foreach inst [$::block getInsts] {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
    } else {
      incr buffers
    }
  }
  set hold 0
  foreach inst [$::block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold
    }
  }
  puts $report "clock buffers $buffers, clock gates $gates, hold buffers $hold"
  close $report
}
set tree_file $::env(BUILD)/reports/6_cts.tree
file delete $tree_file
tree_report $tree_file "tree built"

# BALANCE
# The builder balances registers and gates coarsely. Every last-level driver whose registers are
# clocked early against their clock's mean at SS gets delay buffers ahead of its clock input,
# about 25 ps each, and every SRAM tap is brought to its aim likewise.
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_step 25e-12
set delay_count 0
proc delay_input {inst count} {
  set input [clock_input $inst]
  for {set step 0} {$step < $count} {incr step} {
    set feed [$input getNet]
    set name clock_delay_$::delay_count
    set buffer [odb::dbInst_create $::block $::delay_master $name]
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    place_at $buffer [lrange [$inst getLocation] 0 1]
    incr ::delay_count
  }
}

proc steps_for {early} {
  return [expr {int(floor($early / $::delay_step + 0.5))}]
}

proc arrival_at {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $found {
    return [dict get $corners $corner]
  }
  return ""
}

# Each clock's mean at SS and how early each last-level driver's registers are against it.
proc driver_offsets {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sum 0.0
    set groups {}
    dict for {pin corners} $pins {
      set time [dict get $corners SS]
      set sum [expr {$sum + $time}]
      set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
      dict lappend groups $driver $time
    }
    set mean [expr {$sum / [dict size $pins]}]
    set early {}
    dict for {driver times} $groups {
      dict set early $driver [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    dict set found $clock [list $mean $early]
  }
  return $found
}

# SLOW TREE NETS
# A tree net that still gives a pin more than 10 ps under the SDC's clock path limit gets a
# BUFx12 at the middle of its loads, which takes them over. SRAM taps and their delay chains
# stay on the net, since they are balanced on their own. The nets are split before the late
# branches are raised, so that a split branch that runs late is fed one level up, and again
# after the SRAM taps are fed up. A level-4 H-tree buffer placed 40 um below its leaves, with
# two SRAM taps fed up onto its net, gave its leaf buffers 104 ps.
set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split_count 0
proc split_slow_nets {} {
  set threshold [expr {[clock_path_limit] - 10.0}]
  set slow {}
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $threshold} {
        lappend slow $net
        break
      }
    }
  }
  foreach net $slow {
    set moved {}
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {$inst in $::sram_gates || [string match clock_delay_* [$inst getName]]} continue
      lappend moved [located $iterm]
    }
    if {[llength $moved] < 2} continue
    set name clock_split_$::split_count
    set buffer [odb::dbInst_create $::block $::split_master $name]
    set split_net [odb::dbNet_create $::block ${name}_clock]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    foreach item $moved {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $split_net
    }
    place_at $buffer [middle $moved]
    puts "cts: [$net getName] split, [llength $moved] loads behind $name"
    incr ::split_count
  }
  estimate_parasitics -placement
}

split_slow_nets

# LATE BRANCHES
# Where a branch of the H-tree runs late as a whole (its registers more than 25 ps after the
# mean), its highest late buffer is fed one level further up. Feeding each late leaf up
# instead loaded the H-tree's nets and made the rest later.
proc below {net times} {
  set found {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $times [$inst getName]]} {
      lappend found [dict get $times [$inst getName]]
    } elseif {[string match BUF* $master]} {
      lappend found {*}[below [[$inst findITerm Y] getNet] $times]
    } elseif {[string match ICG* $master]} {
      lappend found {*}[below [[$inst findITerm GCLK] getNet] $times]
    }
  }
  return $found
}

proc raise_late {net times mean} {
  set raised 0
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set found [below $output $times]
    if {$found eq ""} continue
    set late [expr {[tcl::mathop::+ {*}$found] / [llength $found] - $mean}]
    set feed_driver [$net getFirstOutput]
    if {$late > 25e-12 && $feed_driver ne "NULL" && [string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect [[[$feed_driver getInst] findITerm A] getNet]
      incr raised
    } else {
      incr raised [raise_late $output $times $mean]
    }
  }
  return $raised
}

set raised 0
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  set sum 0.0
  dict for {pin corners} $pins {
    dict set times [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners SS]
    set sum [expr {$sum + [dict get $corners SS]}]
  }
  set root [[$block findBTerm $clock] getNet]
  incr raised [raise_late $root $times [expr {$sum / [dict size $pins]}]]
}
estimate_parasitics -placement
puts "cts: $raised late branches fed one level up"

# Cells between a net and its clock port.
proc depth {net} {
  set count 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set net [[clock_input [$driver getInst]] getNet]
    incr count
  }
  return $count
}

proc distance_to {net xy} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set distance [distance $x $y {*}$xy]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Of the tree nets at the depth of the given net, the one that passes nearest to a point. A delay
# chain has a single load and is left out.
proc nearest_branch {net xy} {
  set level [depth $net]
  set best [list [distance_to $net $xy] $net]
  foreach inst [$::block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set other [[$inst findITerm Y] getNet]
    if {$other eq "NULL" || [$other getSigType] ne "CLOCK" || [llength [input_loads $other]] < 2} continue
    if {[depth $other] != $level || [net_port $other] ne [net_port $net]} continue
    set distance [distance_to $other $xy]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  return [lindex $best 1]
}

# SRAM taps aim 20 ps ahead of the mean, measured at the SRAM pin behind its gate. The SRAMs
# need 50 ps of hold at every corner, while their inputs had about 80 ps of setup to spare. A
# gate whose SRAM lands late is fed one level further up until it is early, and an early one
# gets delay buffers ahead of its CLK. One level up is the branch at that depth that passes
# nearest to the gate, because the parent of the gate's own leaf could lie 50 um away, and its
# wire gave the H-tree's pins 70 ps of slew. The SRAMs are balanced ahead of the registers,
# because a gate fed from an H-tree net loads it and made its registers later.
set sram_lead 20e-12
set clk_mean [lindex [dict get [driver_offsets] clk] 0]
foreach gate $sram_gates {
  set pin [lindex [input_loads [[$gate findITerm GCLK] getNet]] 0]
  set input [$gate findITerm CLK]
  set early [expr {$clk_mean - $sram_lead - [arrival_at $pin SS]}]
  set raised 0
  while {$early < -$delay_step / 2} {
    set feed_driver [[$input getNet] getFirstOutput]
    if {$feed_driver eq "NULL" || ![string match BUF* [[[$feed_driver getInst] getMaster] getName]]} break
    set up [[[$feed_driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect [nearest_branch $up [lrange [$gate getLocation] 0 1]]
    estimate_parasitics -placement
    set early [expr {$clk_mean - $sram_lead - [arrival_at $pin SS]}]
    incr raised
  }
  set count [expr {max(0, [steps_for $early])}]
  if {$count > 0} {
    delay_input $gate $count
  }
  puts [format "cts: %s clocked %.1f ps before its aim, fed %d levels up, %d delay buffers added" \
    [[$pin getInst] getName] [sta::time_sta_ui $early] $raised $count]
}
estimate_parasitics -placement

split_slow_nets
puts "cts: $split_count slow tree nets split"

set clock_means {}
dict for {clock offsets} [driver_offsets] {
  dict set clock_means $clock [lindex $offsets 0]
  dict for {driver early} [lindex $offsets 1] {
    set count [steps_for $early]
    if {$count > 0} {
      delay_input $driver $count
    }
  }
}

# PARTITION CLOCK
# The partition's registers sit a fixed latency below its clock pin, as its views give it. Its
# clock gate is fed as far up the tree as needed for that pin to lead the top's mean by the
# latency. If even the port's own net is late, everything else on it is delayed instead.
if {$design eq "scm"} {
  set latency_file [open $partition_build/scm_tx_tx_on_SS.latency]
  lassign [gets $latency_file] latency_clock partition_latency
  close $latency_file
  set partition_pin ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macro_masters} {
      set partition_pin [$inst findITerm clk]
    }
  }
  set target [expr {[dict get $clock_means clk] - $partition_latency * 1e-12}]
  set partition_gate [[[$partition_pin getNet] getFirstOutput] getInst]
  set late [expr {[arrival_at $partition_pin SS] - $target}]
  while {$late > $delay_step / 2} {
    set gate_input [clock_input $partition_gate]
    set feed_driver [[$gate_input getNet] getFirstOutput]
    if {$feed_driver eq "NULL" || ![string match BUF* [[[$feed_driver getInst] getMaster] getName]]} break
    $gate_input disconnect
    $gate_input connect [[[$feed_driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    set late [expr {[arrival_at $partition_pin SS] - $target}]
  }
  set count [steps_for $late]
  if {$count > 0} {
    set root [[clock_input $partition_gate] getNet]
    set others {}
    foreach iterm [input_loads $root] {
      if {[$iterm getInst] ne $partition_gate} {
        lappend others $iterm
      }
    }
    for {set step 0} {$step < $count} {incr step} {
      set name clock_delay_$delay_count
      set buffer [odb::dbInst_create $block $delay_master $name]
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $root
      [$buffer findITerm Y] connect $net
      place_at $buffer [lrange [[[lindex $others 0] getInst] getLocation] 0 1]
      set root $net
      incr delay_count
    }
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $root
    }
  }
  set count [steps_for [expr {-$late}]]
  if {$count > 0} {
    delay_input $partition_gate $count
  }
  puts [format "cts: partition clock pin %.1f ps late against a latency of %.1f ps, fed from %s" \
    [sta::time_sta_ui $late] $partition_latency [[[clock_input $partition_gate] getNet] getName]]
}
puts "cts: $delay_count delay buffers added"

detailed_placement
read_sdc $sdc_file
estimate_parasitics -placement
tree_report $tree_file "balanced"

set summary $::env(BUILD)/reports/6_cts.summary
file delete $summary
report_stage $summary "tree built"

# TIMING REPAIR
# Hold is repaired with scan_enable free, so that the shift paths into SI get their delay too.
# The SDC is then read again for the reports. A margin of 15 ps took 1,300 hold buffers in the
# partition alone, most on scan paths into SI; the ECO on the extracted layout mends the rest.
set hold_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100
report_stage $summary "setup repaired"

foreach name {scan_enable scan_mode} {
  if {[$block findBTerm $name] ne "NULL"} {
    unset_case_analysis [get_ports $name]
  }
}
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc_file
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage $summary "hold repaired"
tree_report $tree_file "hold repaired"

# REPORTS
set report_file $::env(BUILD)/reports/6_cts.rpt
tee -file $report_file -quiet {report_design_area}
tee -file $report_file -append -quiet {report_clock_skew -setup -scenes SS}
tee -file $report_file -append -quiet {report_clock_skew -hold -scenes FF}
tee -file $report_file -append -quiet {report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $report_file -append -quiet {report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $report_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# PORT SKEW
# Registers on port paths must be clocked within 30 ps of their clock's mean arrival, at each
# corner. The latencies are those of the signoff SDC helper, midway between early and late.
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {![[$path pin] is_top_level_port]} {
    dict set port_registers [get_full_name [[$path pin] instance]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
  set start [[$path path] start_path]
  if {$start ne "NULL" && ![[$start pin] is_top_level_port]} {
    dict set port_registers [get_full_name [[$start pin] instance]] 1
  }
}
set report [open $report_file a]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach corner {SS FF} {
    set sum 0.0
    dict for {pin corners} $pins {
      set sum [expr {$sum + [dict get $corners $corner]}]
    }
    set mean [expr {$sum / [dict size $pins]}]
    set worst 0.0
    set worst_pin ""
    dict for {pin corners} $pins {
      set offset [expr {abs([dict get $corners $corner] - $mean)}]
      if {[dict exists $port_registers [get_full_name [$pin instance]]] && $offset > $worst} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
    puts $report [format "port skew %s %s: mean %.1f ps, worst port register %.1f ps off (%s)" $clock $corner \
      [sta::time_sta_ui $mean] [sta::time_sta_ui $worst] $worst_pin]
  }
}

# SRAM GATES AND INPUTS
# A gate's ENA carries the same ce logic as its SRAM's ce_in, but it is checked at the gate's CLK,
# so it loses the gate's delay on top of the SRAM's lead.
foreach gate $sram_gates {
  set enable [get_pins [$gate getName]/ENA]
  set macro [[lindex [input_loads [[$gate findITerm GCLK] getNet]] 0] getInst]
  set slacks {}
  foreach {side corner} {max SS max FF min SS min FF} {
    set path [lindex [find_timing_paths -to $enable -path_delay $side -scenes $corner] 0]
    if {$path eq ""} {
      error "cts: [get_full_name $enable] is not timed"
    }
    lappend slacks [sta::time_sta_ui [$path slack]]
  }
  set inputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    }
  }
  set path [lindex [find_timing_paths -to $inputs -path_delay min -scenes FF] 0]
  if {$path eq ""} {
    error "cts: the inputs of [$macro getName] are not timed"
  }
  puts $report [format "gate %s ENA setup SS %.1f FF %.1f, hold SS %.1f FF %.1f ps; SRAM inputs hold FF %.1f ps at %s" \
    [$gate getName] {*}$slacks [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

# CLOCK PIN SLEW LIMIT
set limit [clock_path_limit]
lassign [clock_slews $limit] over worst worst_pin kinds
dict for {kind found} $kinds {
  puts $report [format "clock slew SS %-16s worst %5.1f ps at %s" $kind {*}$found]
}
close $report
puts [format "cts: worst clock pin slew at SS %.1f ps at %s, limit %.1f ps" $worst $worst_pin $limit]
if {$over} {
  error "cts: $over clock pins over the SDC's clock path limit of $limit ps"
}

write_db $::env(BUILD)/6_cts.odb
save_picture $::env(BUILD)/reports/6_cts.png -display_option {Nets/Power false} -display_option {Nets/Ground false}
