if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} elseif {[file exists build/scm/final.odb]} {
  set database build/scm/final.odb
} else {
  set database build/scm/5_scan.odb
}

# RULES
set partition_name u_tx
set clamp_pattern {AND2x*}
set enable_flops {u_power.*}
set enable_ports {scan_mode}
set depth_limit 16

set failures 0
set failed_pins {}
proc failure {pin text} {
  set pin [plain $pin]
  puts "FAIL $pin: $text"
  incr ::failures
  lappend ::failed_pins $pin
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

if {![file exists $database]} {
  puts "check_clamps: FAIL, $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set partition [$block findInst $partition_name]
if {$partition eq "NULL"} {
  puts "check_clamps: FAIL, $database has no instance $partition_name"
  exit 1
}
set region [$partition getBBox]

proc outside {inst} {
  set box [$inst getBBox]
  set region $::region
  set overlap [expr {[$box xMin] < [$region xMax] && [$box xMax] > [$region xMin]
                     && [$box yMin] < [$region yMax] && [$box yMax] > [$region yMin]}]
  return [expr {[$inst isPlaced] && !$overlap}]
}

proc sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]
}

# ENABLE CONE
# Walks back from a net through combinational cells to flops and ports. Returns the sources
# and the faults found on the way. The clamps share their enable tree, so nets are cached.
array set cone_cache {}

proc enable_cone {net depth} {
  set key [$net getName]
  if {[info exists ::cone_cache($key)]} {
    return $::cone_cache($key)
  }
  set sources {}
  set faults {}
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list cell $iterm]
    }
  }
  if {[llength $drivers] != 1} {
    lappend faults "net [plain $key] has [llength $drivers] drivers"
  }
  foreach driver $drivers {
    lassign $driver kind object
    if {$kind eq "port"} {
      lappend sources "port $object"
      continue
    }
    set inst [$object getInst]
    set name [plain [$inst getName]]
    if {$inst eq $::partition} {
      lappend faults "driven from $::partition_name pin [[$object getMTerm] getName]"
    } elseif {![outside $inst]} {
      lappend faults "$name ([[$inst getMaster] getName]) lies inside the partition region or is not placed"
    } elseif {[sequential $inst]} {
      lappend sources "flop $name"
    } elseif {[string match TIE* [[$inst getMaster] getName]]} {
      lappend faults "tied by $name"
    } elseif {$depth >= $::depth_limit} {
      lappend faults "more than $::depth_limit cells deep at $name"
    } else {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        if {[$input getNet] eq "NULL"} {
          lappend faults "$name pin [[$input getMTerm] getName] is unconnected"
          continue
        }
        lassign [enable_cone [$input getNet] [expr {$depth + 1}]] more_sources more_faults
        lappend sources {*}$more_sources
        lappend faults {*}$more_faults
      }
    }
  }
  set result [list [lsort -unique $sources] [lsort -unique $faults]]
  set ::cone_cache($key) $result
  return $result
}

# A functional output's clamp opens from the power controller's flops (with scan_mode beside
# them). A scan output's clamp opens in test mode only, so its enable is the scan_mode port alone.
proc enable_faults {net scan_output} {
  lassign [enable_cone $net 0] sources faults
  set owner 0
  foreach source $sources {
    lassign $source kind name
    if {$scan_output} {
      if {$kind eq "port" && $name eq "scan_mode"} {
        set owner 1
      } else {
        lappend faults "scan output enable reaches $kind $name"
      }
    } elseif {$kind eq "flop" && [string match $::enable_flops $name]} {
      set owner 1
    } elseif {!($kind eq "port" && $name in $::enable_ports)} {
      lappend faults "enable reaches $kind $name"
    }
  }
  if {!$owner} {
    lappend faults [expr {$scan_output ? "scan output enable does not reach scan_mode" \
                                        : "enable reaches no flop of $::enable_flops"}]
  }
  return [list $sources $faults]
}

# PARTITION OUTPUTS
set outputs 0
set clamp_of [dict create]
set clamp_users [dict create]
set enable_sources {}
foreach iterm [$partition getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} continue
  incr outputs
  set pin [$mterm getName]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    failure $pin "unconnected"
    continue
  }

  set loads {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend loads $other
    }
  }
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  if {[llength $loads] != 1 || $ports ne ""} {
    set names [lmap load $loads {plain "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
    failure $pin "net [plain [$net getName]] reaches [join [concat $names $ports] {, }], not one clamp alone"
    continue
  }

  set load [lindex $loads 0]
  set clamp [$load getInst]
  set clamp_name [plain [$clamp getName]]
  set master [[$clamp getMaster] getName]
  if {![string match $clamp_pattern $master]} {
    failure $pin "reaches $clamp_name ($master), not an AND2 clamp"
    continue
  }
  if {![outside $clamp]} {
    failure $pin "clamp $clamp_name lies inside the partition region or is not placed"
  }
  dict lappend clamp_users $clamp_name $pin

  # Clamp enable
  set enable ""
  foreach input [$clamp getITerms] {
    if {[$input isInputSignal] && $input ne $load} {
      set enable $input
    }
  }
  if {$enable eq "" || [$enable getNet] eq "NULL"} {
    failure $pin "clamp $clamp_name has no enable"
    continue
  }
  lassign [enable_faults [$enable getNet] [string match scan_out* $pin]] sources faults
  foreach fault $faults {
    failure $pin "clamp $clamp_name, $fault"
  }
  lappend enable_sources {*}$sources
  dict set clamp_of [plain "$partition_name/$pin"] [list $clamp_name [lsort -unique $sources]]
}

dict for {clamp pins} $clamp_users {
  if {[llength $pins] > 1} {
    failure $clamp "clamps several partition outputs: $pins"
  }
}
if {$outputs == 0} {
  failure $partition_name "has no output pins"
}

# POWER INTENT
# Every clamp must be named in the UPF with the partition pin it clamps, and the strategy's
# isolation signal must open exactly the gates whose netlist enable it drives: a port signal
# must be the gate's only enable source, and a net must have the same sources as the gate.
set upf_file [expr {[info exists ::env(UPF)] ? $::env(UPF) : "constraints/scm.upf"}]
set strategies {}
if {![file exists $upf_file]} {
  failure $upf_file "does not exist"
} else {
  set upf [interp create]
  $upf eval {
    set strategies {}
    proc set_isolation {name args} {
      lappend ::strategies [dict merge [dict create name $name] $args]
    }
    proc unknown {args} {}
  }
  if {[catch {$upf eval [list source $upf_file]} message]} {
    failure $upf_file "cannot be read: $message"
  }
  set strategies [$upf eval {set strategies}]
  interp delete $upf
}
if {$strategies eq {} && [file exists $upf_file]} {
  failure $upf_file "has no set_isolation"
}

set named [dict create]
foreach strategy $strategies {
  set name [dict get $strategy name]
  foreach key {-isolation_signal -isolation_sense -clamp_value -instance} {
    if {![dict exists $strategy $key]} {
      failure $name "UPF strategy has no $key"
    }
  }
  if {![dict exists $strategy -instance] || ![dict exists $strategy -isolation_signal]} continue
  if {[dict get $strategy -clamp_value] ne "0" || [dict get $strategy -isolation_sense] ne "low"} {
    failure $name "UPF strategy does not clamp to 0 on a low enable, as an AND2 clamp does"
  }

  set signal [dict get $strategy -isolation_signal]
  set signal_sources ""
  if {[$block findBTerm $signal] ne "NULL"} {
    set signal_sources [list [list port $signal]]
  } elseif {[set signal_net [$block findNet $signal]] ne "NULL"} {
    lassign [enable_cone $signal_net 0] signal_sources
  } else {
    failure $name "UPF isolation signal $signal is neither a port nor a net of the netlist"
  }

  foreach pair [dict get $strategy -instance] {
    lassign $pair gate pin
    if {[dict exists $named $pin]} {
      failure $pin "named by UPF strategies [dict get $named $pin] and $name"
    }
    dict set named $pin $name
    if {![dict exists $clamp_of $pin]} {
      failure $pin "named by UPF strategy $name, but no such clamped partition output"
      continue
    }
    lassign [dict get $clamp_of $pin] clamp_name sources
    if {$clamp_name ne [string map {/ .} $gate]} {
      failure $pin "UPF strategy $name names gate $gate, the netlist clamps it with $clamp_name"
    }
    if {$signal_sources ne "" && $signal_sources ne $sources} {
      failure $pin "UPF strategy $name opens it on $signal (sources: [join $signal_sources {, }]),\
                    the netlist on [join $sources {, }]"
    }
  }
}
dict for {pin data} $clamp_of {
  if {![dict exists $named $pin]} {
    failure $pin "clamp [lindex $data 0] is named by no UPF strategy"
  }
}

set enable_sources [lsort -unique $enable_sources]
if {$failures == 0} {
  puts "check_clamps: PASS, $outputs outputs of $partition_name, each through its own AND2 clamp outside\
        the partition, enabled from [join $enable_sources {, }], and each named in the UPF\
        ([llength $strategies] strategies) with the enable that the netlist gives it ($database, $upf_file)"
} else {
  puts "check_clamps: FAIL, [llength [lsort -unique $failed_pins]] of the $outputs outputs of $partition_name\
        ($database)"
}
exit [expr {$failures ? 1 : 0}]
