set stage_input $::env(BUILD)/3_pdn.odb
source flow/platform.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [expr {[$die dx] / double($dbu)}]

# BUMP ARRAY
# Sites sit on a 40 um grid from the die corner. A site is used only if its whole pad lies in the L,
# and power and ground alternate in a checkerboard. Sites with an odd sum of column and row carry
# power, which gives VDD five of the nine sites outside the partition and one in the far corner
# of the gain zone.
set pitch 40.0
set first 10.0                  ;# keeps every pad of the first three columns left of the notch edge
set pad 16.0                     ;# pad footprint, assumed until the package gives one
set notch_corner [expr {0.6 * $side}]

set partition_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scm_tx"} {
    set partition_box [$inst getBBox]
  }
}
if {$partition_box eq ""} {
  error "bumps: no scm_tx instance in $stage_input"
}
set partition [lmap value [list [$partition_box xMin] [$partition_box yMin] [$partition_box xMax] [$partition_box yMax]] {
  expr {$value / double($dbu)}
}]

proc pad_inside {x y box} {
  lassign $box x1 y1 x2 y2
  set half [expr {$::pad / 2}]
  return [expr {$x - $half >= $x1 && $x + $half <= $x2 && $y - $half >= $y1 && $y + $half <= $y2}]
}

proc pad_overlaps {x y box} {
  lassign $box x1 y1 x2 y2
  set half [expr {$::pad / 2}]
  return [expr {$x + $half > $x1 && $x - $half < $x2 && $y + $half > $y1 && $y - $half < $y2}]
}

# M9 STRAPS BY NET
set straps [dict create]
foreach name {VDD VDD_TX VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "bumps: no supply net $name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {$value / double($dbu)}
        }]
      }
    }
  }
}

# ASSIGNMENT AND FEED POINTS
# Each bump feeds its net at three points along every one of that net's M9 straps under its pad.
set bumps {}
set sources [dict create VDD {} VDD_TX {} VSS {}]
set notch [list $notch_corner $notch_corner $side $side]
for {set column 0} {$first + $column * $pitch + $pad / 2 <= $side} {incr column} {
  for {set row 0} {$first + $row * $pitch + $pad / 2 <= $side} {incr row} {
    set x [expr {$first + $column * $pitch}]
    set y [expr {$first + $row * $pitch}]
    if {![pad_inside $x $y [list 0 0 $side $side]] || [pad_overlaps $x $y $notch]} continue
    if {($column + $row) % 2 == 0} {
      set net VSS
    } elseif {[pad_inside $x $y $partition]} {
      set net VDD_TX
    } elseif {![pad_overlaps $x $y $partition]} {
      set net VDD
    } else {
      continue
    }
    set points {}
    foreach strap [dict get $straps $net] {
      lassign $strap x1 y1 x2 y2
      set half [expr {$pad / 2}]
      set low [expr {max($y1, $y - $half)}]
      set high [expr {min($y2, $y + $half)}]
      if {$x2 <= $x - $half || $x1 >= $x + $half || $high <= $low} continue
      set middle [expr {($x1 + $x2) / 2}]
      foreach share {0.2 0.5 0.8} {
        lappend points [list $middle [expr {$low + $share * ($high - $low)}]]
      }
    }
    if {$points eq ""} {
      error "bumps: no $net strap on M9 under the bump at ($x, $y)"
    }
    lappend bumps [list "BUMP_${column}_${row}" $net $x $y]
    dict lappend sources $net {*}$points
  }
}

# BUMP MAP
set map [open $::env(BUILD)/bumps.csv w]
puts $map "bump,net,x_um,y_um,pad_um"
foreach bump $bumps {
  puts $map [join [list {*}$bump $pad] ,]
}
close $map

# SIGN-OFF SOURCES
# These lines belong under [power] in the level's sign-off configuration.
set toml [open $::env(BUILD)/power_sources.toml w]
dict for {net points} $sources {
  if {$points eq ""} continue
  set entries [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $toml "sources.$net = \[[join $entries {, }]\]"
}
close $toml

set counts [dict create]
foreach bump $bumps {
  dict incr counts [lindex $bump 1]
}
puts "bumps: $counts"
