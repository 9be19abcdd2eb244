# VIEW is unset for the whole job, scm_tx for the partition's netlist, or the mode and corner
# (such as "tx_off FF") whose Liberty one session writes. Each Liberty gets a session of its
# own, because with several corners loaded every view takes the slow corner's clock-to-output.
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set handoff_dir [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]

# Fillers and taps have no function, so the netlists leave them out.
set physical_cells {}
foreach flavor {R L SL} {
  lappend physical_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor TAPCELL_ASAP7_75t_$flavor
}

# PARTITION NETLIST
# The top holds the partition as an abstract, so its netlist comes from its own database.
if {$view eq "scm_tx"} {
  read_db $::env(PARTITION_BUILD)/final.odb
  write_verilog -remove_cells $physical_cells $handoff_dir/scm_tx/scm_tx.v
  exit
}

if {$view ne ""} {
  lassign $view view_mode view_corner
  set ::env(CORNER) $view_corner
}
set stage_input $::env(BUILD)/final.odb
source flow/platform.tcl

# PHYSICAL VIEW
# Every layer is closed over the L and left open over the notch, which holds the convolution
# engine's delay lines. write_abstract_lef closes the whole die, so each of its die-sized
# obstructions is split into the two arms of the L.
if {$view eq ""} {
  puts "handoff: views of $stage_input"
  file mkdir $handoff_dir/scm_tx
  set lef_file $handoff_dir/scm.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  set block [ord::get_db_block]
  set side [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
  set notch_corner [expr {0.6 * $side}]
  set arms [list [list 0 0 $side $notch_corner] [list 0 $notch_corner $notch_corner $side]]
  set rect_pattern {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;}

  set source [open $lef_file]
  set lines {}
  set split_count 0
  foreach line [split [read $source] \n] {
    if {[regexp $rect_pattern $line -> indent x1 y1 x2 y2] && $x1 == 0 && $y1 == 0
        && abs($x2 - $side) < 1e-3 && abs($y2 - $side) < 1e-3} {
      foreach arm $arms {
        lappend lines "${indent}RECT  [join [lmap value $arm {format %.3f $value}]] ;"
      }
      incr split_count
    } else {
      lappend lines $line
    }
  }
  close $source
  set target [open $lef_file w]
  puts -nonewline $target [join $lines \n]
  close $target
  puts "handoff: $split_count die-sized obstructions split around the notch"

  # NOTCH CHECK
  set intruders {}
  set layer ""
  foreach line $lines {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {[regexp $rect_pattern $line -> indent x1 y1 x2 y2]
        && $x2 > $notch_corner + 1e-3 && $y2 > $notch_corner + 1e-3} {
      lappend intruders "$layer ($x1 $y1 $x2 $y2)"
    }
  }
  if {$intruders ne ""} {
    error "handoff: [llength $intruders] shapes of $lef_file reach into the notch, the first on [lindex $intruders 0]"
  }

  # NETLISTS
  write_verilog -remove_cells $physical_cells $handoff_dir/scm.v
  set ::env(PARTITION_BUILD) $partition_build
  set ::env(VIEW) scm_tx
  exec openroad -threads $::env(THREADS) -no_init -exit flow/handoff.tcl >@ stdout 2>@ stderr

  # TIMING VIEWS
  foreach mode_name {tx_on tx_off scan_shift} {
    foreach corner_name {SS TT FF} {
      set ::env(VIEW) "$mode_name $corner_name"
      exec openroad -threads $::env(THREADS) -no_init -exit flow/handoff.tcl >@ stdout 2>@ stderr
    }
  }

  # LIBERTY CHECKS
  # Each view is read back and must hold the one cell scm with a pin for every port. The views
  # share that cell, so OpenSTA pairs them as corners and warns wherever two modes' arcs differ.
  suppress_message STA 1111
  set port_names [lmap port [get_ports *] {get_name $port}]
  foreach mode_name {tx_on tx_off scan_shift} {
    foreach corner_name {SS TT FF} {
      set library_name scm_${mode_name}_$corner_name
      set liberty_file $handoff_dir/$library_name.lib
      read_liberty $liberty_file
      set cell_names [lmap cell [get_lib_cells -quiet $library_name/*] {get_name $cell}]
      if {$cell_names ne "scm"} {
        error "handoff: $liberty_file holds the cells {$cell_names}, not scm alone"
      }
      set missing {}
      foreach name $port_names {
        if {[get_lib_pins -quiet $library_name/scm/$name] eq ""} {
          lappend missing $name
        }
      }
      if {$missing ne ""} {
        error "handoff: $liberty_file has no pin for [llength $missing] ports, the first [lindex $missing 0]"
      }
    }
  }
  puts "handoff: 9 timing views read back, each the cell scm with all [llength $port_names] ports"
  exit
}

# TIMING VIEW
# The SDCs leave out the clock ports' driving cell when timing_views is set, because
# write_timing_model would add that cell's delay to every arc and hide hold outside.
# The parasitics are read before the SDC, as sign-off does, so that the helper picks its
# reference register on the routed clock tree.
read_spef $::env(BUILD)/final.spef
set timing_views 1
set clock_tree_built 1
read_sdc constraints/scm_$view_mode.sdc

# SELF-CONTAINED SDC
# The project SDCs count each port budget from the clock pin of a register that the sign-off
# helper chooses. The copy for integration gives every delay as a number from the clock edge
# at the port instead. The timer reads a reference pin at its late arrival for -max and at its
# early arrival for -min, so those arrivals are added to input delays and subtracted from
# output delays, which keeps every port check exactly as signed off.
set library_name scm_${view_mode}_$corner
set written_sdc $handoff_dir/$library_name.sdc
write_sdc -no_timestamp -digits 3 $written_sdc.raw
sta::worst_slack_cmd max

set source [open $written_sdc.raw]
set lines {}
set references {}
set rewritten 0
foreach line [split [read $source] \n] {
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
        -> command direction value options pin_name objects]} {
    lappend lines $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock_name] || [regexp {\-clock_fall} $options]} {
    error "handoff: cannot resolve the reference of \"$line\""
  }

  # A delay for both sides is split, because each side takes its own arrival.
  set sides {max min}
  if {[regexp {\-(min|max)\M} $options -> side]} {
    set sides $side
  }
  set pin [get_pins $pin_name]
  foreach side $sides {
    set arrival ""
    dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
      if {[lindex $key 0] eq $clock_name} {
        set arrival [sta::time_sta_ui $seconds]
      }
    }
    if {$arrival eq ""} {
      error "handoff: $clock_name has no rising arrival at $pin_name"
    }
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set side_options [expr {[llength $sides] == 1 ? $options : "$options -$side"}]
    lappend lines [format "%s %.3f %s %s" $command [expr {$value + $sign * $arrival}] $side_options $objects]
    dict set references "$clock_name $side $pin_name" [format %.3f $arrival]
  }
  incr rewritten
}
close $source
file delete $written_sdc.raw

set target [open $written_sdc w]
puts $target "# Mode $view_mode at corner $corner, times in ps. Every port delay counts from the clock"
puts $target "# edge at the port and includes the clock arrival at the reference register below."
dict for {key arrival} $references {
  lassign $key clock_name side pin_name
  puts $target "#   $clock_name $side: $arrival at $pin_name"
}
puts -nonewline $target [join $lines \n]
close $target
if {[regexp -- {-reference_pin} [join $lines]]} {
  error "handoff: $written_sdc still names a reference pin"
}
puts "handoff: $written_sdc with $rewritten port delays as numbers"

# In shift the SDC holds scan_enable at 1, and OpenSTA passes no clock edge through an ICG whose
# SE is held at 1, so every register behind a clock gate would drop out of the view. The case is
# moved from the port to the scan flops' SE pins and the partition's pin, which leaves the
# clock gates free and their clocks running as they do in shift.
if {$view_mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_enable]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SE"]
  set_case_analysis 1 [get_pins u_tx/scan_enable]
}

# The parasitics are read again to clear the drivers' reduced models, which still hold the port
# loads from the timing above. write_timing_model sets those loads aside but would otherwise
# count them once more into every clock-to-output arc (7 to 27 ps at SS).
read_spef $::env(BUILD)/final.spef
write_timing_model -library_name $library_name -cell_name scm $handoff_dir/$library_name.lib

# CLOCK TREE PATHS
# The clock tree paths are written again from this database's arrivals at every register and
# SRAM clock pin, with the partition's registers at its clk pin's arrival plus its own view's
# clock tree paths. write_timing_model picks its sinks the same way but writes only the arrival
# at the partition's pin, which put the maximum at SS (95 ps) below the minimum. Clock gates are
# not sinks and are left out, and the derates are dropped, as they are for the arcs.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram*]
sta::worst_slack_cmd max

# Partition insertion from its view
set partition_liberty $partition_build/scm_tx_tx_on_$corner.lib
set partition_insertion {}
set side ""
set source [open $partition_liberty]
foreach line [split [read $source] \n] {
  regexp {^\s*pin\("?([^")]+)"?\)} $line -> partition_pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set side ""
  }
  regexp {timing_type : (min|max)_clock_tree_path;} $line -> side
  regexp {^\s*cell_(rise|fall)\(} $line -> edge
  if {$side ne "" && [regexp {values\("([-0-9.eE]+)"\)} $line -> value]} {
    dict set partition_insertion $partition_pin $side $edge $value
  }
}
close $source

# Earliest and latest sink of each clock
set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}
set tree_paths {}
foreach pin [sta::all_registers -clock_pins] {
  set insertion ""
  if {[get_property [$pin instance] ref_name] eq "scm_tx"} {
    set pin_name [get_property $pin lib_pin_name]
    if {![dict exists $partition_insertion $pin_name]} {
      error "handoff: $partition_liberty has no clock tree paths on $pin_name"
    }
    set insertion [dict get $partition_insertion $pin_name]
  }
  foreach edge {rise fall} {
    foreach side {min max} {
      dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] $edge $side] {
        lassign $key clock_name corner_name source_edge
        if {$source_edge ne $edge} {
          error "handoff: $clock_name reaches [get_full_name $pin] inverted"
        }
        set arrival [sta::time_sta_ui $seconds]
        if {$insertion ne ""} {
          set arrival [expr {$arrival + [dict get $insertion $side $edge]}]
        }
        set port_name [dict get $clock_ports $clock_name]
        if {![dict exists $tree_paths $port_name $side $edge]
            || [tcl::mathfunc::$side $arrival [lindex [dict get $tree_paths $port_name $side $edge] 0]] == $arrival} {
          dict set tree_paths $port_name $side $edge [list $arrival [get_full_name $pin]]
        }
      }
    }
  }
}
dict for {clock_name port_name} $clock_ports {
  foreach side {min max} {
    foreach edge {rise fall} {
      if {![dict exists $tree_paths $port_name $side $edge]} {
        error "handoff: $clock_name reaches no register with a $edge edge"
      }
      lassign [dict get $tree_paths $port_name $side $edge] arrival pin_name
      puts [format "handoff: %s %s_clock_tree_path %s %.1f ps at %s" $port_name $side $edge $arrival $pin_name]
    }
  }
}

# Each clock pin loses the tool's groups and gets the two above before its closing brace.
set liberty_file $handoff_dir/$library_name.lib
set source [open $liberty_file]
set lines {}
set port_name ""
set group {}
set rewritten {}
foreach line [split [read $source] \n] {
  if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> pin_indent name] && [dict exists $tree_paths $name]} {
    set port_name $name
  }
  if {$port_name ne "" && $group eq "" && [regexp {^\s*timing\(\)} $line]} {
    set depth 0
  }
  if {$port_name ne "" && ($group ne "" || [regexp {^\s*timing\(\)} $line])} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {![regexp {_clock_tree_path;} [join $group]]} {
        lappend lines {*}$group
      }
      set group {}
    }
    continue
  }
  if {$port_name ne "" && $line eq "$pin_indent\}"} {
    foreach side {min max} {
      lappend lines "$pin_indent  timing() \{" "$pin_indent    timing_sense : positive_unate;" \
        "$pin_indent    timing_type : ${side}_clock_tree_path;"
      foreach edge {rise fall} {
        lappend lines "$pin_indent    cell_${edge}(scalar) \{" \
          [format {%s      values("%.5f");} $pin_indent [lindex [dict get $tree_paths $port_name $side $edge] 0]] \
          "$pin_indent    \}"
      }
      lappend lines "$pin_indent  \}"
    }
    lappend rewritten $port_name
    set port_name ""
  }
  lappend lines $line
}
close $source
if {[lsort $rewritten] ne [lsort [dict keys $tree_paths]]} {
  error "handoff: clock tree paths written on {$rewritten} of the clock pins {[dict keys $tree_paths]}"
}
set target [open $liberty_file w]
puts -nonewline $target [join $lines \n]
close $target
