# STEP is "netlist MODE CORNER" (OpenSTA), "abstract" or "timing SDC CORNER" (OpenROAD).
# Every step writes tab-separated facts to $OUT for scripts/check_views.py.
lassign $::env(STEP) step first second
set handoff_dir $::env(HANDOFF)
set out [open $::env(OUT) w]
set supply_ports {VDD VDD_TX VSS}

proc emit {args} {
  puts $::out [join $args \t]
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# NETLIST, SPEF, SDC AND LIBERTY
# The views are read as an integrator would, with the kit's libraries, and the partition flat
# from its own netlist and SPEF. The shell script fails on any warning printed after the marker.
if {$step eq "netlist"} {
  set mode $first
  set corner $second
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
  }

  puts "check_views: reading the hand-off views"
  read_verilog $handoff_dir/scm.v
  read_verilog $handoff_dir/scm_tx/scm_tx.v
  link_design scm
  read_spef $handoff_dir/scm.spef
  read_spef -path u_tx $handoff_dir/scm_tx/scm_tx.spef
  read_sdc $handoff_dir/scm_${mode}_$corner.sdc

  # A driver without parasitics is allowed only where its net has no load.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects [get_pins $name]] {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    emit unannotated $name $loads
  }

  foreach port [get_ports *] {
    emit port [get_full_name $port] [get_property $port direction]
  }

  # CLOCK TREE
  # The earliest and latest arrival of each clock edge at the flat netlist's register and SRAM
  # clock pins, without derates, for the views' clock tree paths. In shift the case on
  # scan_enable is moved to the scan flops' SE pins, as for the views, because OpenSTA passes no
  # clock edge through an ICG whose SE is held at 1.
  if {$mode eq "scan_shift"} {
    unset_case_analysis [get_ports scan_enable]
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == SE"]
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram*]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram*]
  sta::worst_slack_cmd max
  set extremes {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock_name mark]} {
            continue
          }
          set clock [sta::find_clock $clock_name]
          set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set port_name [get_full_name [lindex [get_property $clock sources] 0]]
          set arrival [expr {[$path arrival] - [$clock time $source_edge]}]
          set key [list $port_name $source_edge $side $edge]
          if {![dict exists $extremes $key] || [tcl::mathfunc::$side $arrival [lindex [dict get $extremes $key] 0]] == $arrival} {
            dict set extremes $key [list $arrival [get_full_name $pin]]
          }
        }
        $paths finish
      }
    }
  }
  dict for {key value} $extremes {
    emit tree {*}$key [ps [lindex $value 0]] [lindex $value 1]
  }

  # The top's view is read last, so that the netlist links to the Verilog module.
  set library_name scm_${mode}_$corner
  read_liberty $handoff_dir/$library_name.lib
  foreach pin [get_lib_pins $library_name/scm/*] {
    emit lib_pin [get_name $pin] [get_property $pin direction]
  }
  foreach cell [get_lib_cells $library_name/*] {
    emit lib_cell [get_name $cell]
  }
}

# ABSTRACT
if {$step eq "abstract"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  puts "check_views: reading the hand-off views"
  read_lef $handoff_dir/scm.lef
  set master [[ord::get_db] findMaster scm]
  set units [expr {double([[ord::get_db] getDbuPerMicron])}]
  emit size [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        emit lef_pin [$term getName] [string tolower [$term getIoType]] [[$box getTechLayer] getName] \
          [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]
      }
    }
  }
  foreach box [$master getObstructions] {
    emit obstruction [[$box getTechLayer] getName] \
      [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]
  }
}

# PORT TIMING
# The routed database with its SPEF and the given SDC, analysed as sign-off does. For every port
# the worst required time (inputs) or arrival (outputs) is written for each transition, first
# with the SDC's derates and then with none, since the Liberty views are made without derates.
if {$step eq "timing"} {
  set ::env(CORNER) $second
  set stage_input $::env(BUILD)/final.odb
  source flow/platform.tcl
  read_spef $::env(BUILD)/final.spef
  if {[string match constraints/* $first]} {
    set timing_views 1
    set clock_tree_built 1
  }
  read_sdc $first
  read_spef $::env(BUILD)/final.spef
  sta::set_analysis_type_cmd on_chip_variation

  foreach derating {signoff none} {
    if {$derating eq "none"} {
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
      set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram*]
      set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram*]
    }
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {$name in $supply_ports || [sta::is_clock_src [sta::get_port_pin $port]]} {
        continue
      }
      emit slack $derating $name [get_property $port slack_max] [get_property $port slack_min]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach side {max min} {
        foreach edge {rise fall} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            regexp {^\S+ \S+ \S+ (\S+)} [$path tag] -> clock_name
            if {$direction eq "input"} {
              set value [$path required]
            } else {
              set value [$path arrival]
            }
            if {abs($value) < 1e-6} {
              emit path $derating $name $direction $side $edge $clock_name [ps $value]
            }
          }
          $paths finish
        }
      }
    }
  }
}

emit end
close $out
