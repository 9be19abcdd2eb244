set stage_input $::env(BUILD)/9_eco.odb
source flow/platform.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(BUILD)/reports

# PIN-ACCESS VIAS
# Some cells carry V1 cuts inside their pins (ICGx8DC has six on CLK, under an M2 strap). The
# kit's deck wants 23 nm corner to corner between two V1 cuts that both have a 5 nm M2 end-cap
# (V1.S.2), a rule that the router does not know, so it can drop a V1 on the pin's M1 18 nm
# from one of those cuts. Each routed V1 that comes closer than that to a V1 cut of a pin
# that it lands on is blocked where it stands, and its net is routed again.
set spacing [expr {round(0.023 * $dbu)}]
set v1 [[ord::get_db_tech] findLayer V1]

# Boxes are lists: x_min y_min x_max y_max. Cuts that overlap in x or in y face each other
# and fall under the rule for aligned cuts, so they count as no corner pair (0).
proc corner_distance {a b} {
  lassign $a a_x0 a_y0 a_x1 a_y1
  lassign $b b_x0 b_y0 b_x1 b_y1
  set dx [expr {max($a_x0 - $b_x1, $b_x0 - $a_x1)}]
  set dy [expr {max($a_y0 - $b_y1, $b_y0 - $a_y1)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0
  }
  return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

# The V1 cuts of a pin, placed. Row cells stand in R0, MX, MY or R180.
proc pin_cuts {iterm} {
  set cuts {}
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "vias: [$inst getName] stands in $orient"
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach cut [$mpin getGeometry] {
      if {[$cut getTechLayer] ne $::v1} continue
      set x0 [$cut xMin]
      set x1 [$cut xMax]
      set y0 [$cut yMin]
      set y1 [$cut yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend cuts [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
    }
  }
  return $cuts
}

# The routed V1 cuts of a net, from its wire.
proc routed_cuts {net} {
  set cuts {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $cuts
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia] || [set via [$shape getTechVia]] eq "NULL"} continue
      set point [odb::dbWirePathShape_point_get $path_shape]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $::v1} continue
        lappend cuts [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
          [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
      }
    }
  }
  return $cuts
}

set blocked {}
set rerouted {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set cuts [pin_cuts $iterm]
    if {$cuts eq ""} continue
    foreach routed [routed_cuts $net] {
      foreach cut $cuts {
        set distance [corner_distance $routed $cut]
        if {$distance > 0 && $distance < $spacing} {
          lassign $routed x_min y_min x_max y_max
          lappend blocked [odb::dbObstruction_create $block $v1 $x_min $y_min $x_max $y_max]
          dict set rerouted [$net getName] $net
          puts [format "vias: %s at (%.3f, %.3f) um is %.1f nm from a V1 cut of %s/%s" [$net getName] \
            [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] \
            [expr {1000.0 * $distance / $dbu}] [$inst getName] [[$iterm getMTerm] getName]]
        }
      }
    }
  }
}
puts "vias: [dict size $rerouted] nets with [llength $blocked] V1 cuts too near a pin's own"

# REROUTE
# The rest of the routing stays in place, as in the ECO's repair session.
if {$rerouted ne ""} {
  dict for {name net} $rerouted {
    odb::dbWire_destroy [$net getWire]
  }
  set drc_file $::env(BUILD)/reports/9_vias_drc.rpt
  detailed_route -output_drc $drc_file -verbose 1
  foreach obstruction $blocked {
    odb::dbObstruction_destroy $obstruction
  }
  set unrouted 0
  dict for {name net} $rerouted {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted} {
    error "vias: $unrouted nets are not routed again"
  }
  set source [open $drc_file]
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $source]]]
  close $source
  if {$markers} {
    error "vias: $markers violations after the reroute, see $drc_file"
  }
  dict for {name net} $rerouted {
    foreach iterm [$net getITerms] {
      foreach routed [routed_cuts $net] {
        foreach cut [pin_cuts $iterm] {
          set distance [corner_distance $routed $cut]
          if {$distance > 0 && $distance < $spacing} {
            error "vias: $name still has a V1 cut [expr {1000.0 * $distance / $dbu}] nm from one of [[$iterm getInst] getName]"
          }
        }
      }
    }
  }
}

write_db $::env(BUILD)/9_vias.odb
