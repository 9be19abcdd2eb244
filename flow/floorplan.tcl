set stage_input $::env(BUILD)/1_synth.v
source flow/platform.tcl

set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${design}_tx_on.sdc"}]
read_sdc $sdc_file

# OUTLINE
set side 165.0                  ;# S, the bounding box of the L
set notch [expr {0.4 * $side}]
set inner_corner [expr {$side - $notch}]
set partition_width [expr {0.6 * $side}]
set partition_height [expr {0.40 * $side}]
set macro_halo 2.0

set core_margin 1.08            ;# keeps the outer rails and their vias inside the die

if {$design eq "scm_tx"} {
  set die [list 0 0 $partition_width $partition_height]
  set core [list $core_margin $core_margin [expr {$partition_width - $core_margin}] [expr {$partition_height - $core_margin}]]
  initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
} else {
  set square [list 0 0 $side 0 $side $side 0 $side]
  set low $core_margin
  set high [expr {$side - $core_margin}]
  set inner [expr {$inner_corner - $core_margin}]
  set l_shape [list $low $low $high $low $high $inner $inner $inner $inner $high $low $high]
  initialize_floorplan -die_area $square -core_area $l_shape -site asap7sc7p5t
}
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc instances_of {master {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc expect_count {instances count role} {
  if {[llength $instances] != $count} {
    error "floorplan: expected $count $role, found [llength $instances]"
  }
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# NOTCH KEEP-OUTS
# The notch holds the convolution engine's delay lines, so it gets no cells and no wire of ours on any layer.
if {$design eq "scm"} {
  set notch_box [lmap value [list $inner_corner $inner_corner $side $side] {to_dbu $value}]
  odb::dbBlockage_create $block {*}$notch_box
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer {*}$notch_box
    }
  }
}

# MACROS
# Every macro has its pins on its left edge, so MY turns them to face logic on the right.
if {$design eq "scm_tx"} {
  set root_store [instances_of fakeram7_256x32]
  set copies [instances_of fakeram7_128x64]
  expect_count $root_store 1 "transmit root store"
  expect_count $copies 2 "transmit working copy halves"

  # Copy halves face each other across the right operand mux at the bottom left.
  set copy_channel 20.0
  set copy_width [expr {[[[lindex $copies 0] getMaster] getWidth] / double($dbu)}]
  put_macro [lindex $copies 0] $core_margin $core_margin MY
  put_macro [lindex $copies 1] [expr {$core_margin + $copy_width + $copy_channel}] $core_margin R0

  # Root store back to back with the second half, facing the interpolator and the store port on the right.
  put_macro [lindex $root_store 0] [expr {$core_margin + 2 * $copy_width + $copy_channel + $macro_halo}] $core_margin MY
} else {
  set partition [instances_of scm_tx]
  set banks [instances_of fakeram_256x64]
  set turn_halves [instances_of fakeram7_128x64 *turn*]
  set half_macros [instances_of fakeram7_128x64]
  set receive_copies {}
  foreach inst $half_macros {
    if {$inst ni $turn_halves} {
      lappend receive_copies $inst
    }
  }
  set receive_store [instances_of fakeram7_256x32]
  expect_count $partition 1 "transmit partition"
  expect_count $banks 4 "gain banks"
  expect_count $turn_halves 2 "corner-turn halves"
  expect_count $receive_copies 2 "receive working copy halves"
  expect_count $receive_store 1 "receive root store"

  # The partition's outline starts at the die corner, below the top's core margin, so it is placed directly.
  [lindex $partition 0] setOrient R0
  [lindex $partition 0] setLocation 0 0
  set partition_top [expr {[[[lindex $partition 0] getMaster] getHeight] / double($dbu)}]

  # Gain banks in two facing pairs, stacked, with the gain port and bank mux in the channel.
  set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
  set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
  set pin_strip 8.0            ;# logic between the gain pins and the first column
  set partition_strip 8.0      ;# rows above the partition for the clamps and operand registers
  set bank_channel 20.0
  set bank_gap 2.0
  set lower_bank_y [expr {$partition_top + $partition_strip}]
  set upper_bank_y [expr {$lower_bank_y + $bank_height + $bank_gap}]
  set right_bank_x [expr {$pin_strip + $bank_width + $bank_channel}]
  put_macro [lindex $banks 0] $pin_strip $lower_bank_y MY
  put_macro [lindex $banks 1] $right_bank_x $lower_bank_y R0
  put_macro [lindex $banks 2] $pin_strip $upper_bank_y MY
  put_macro [lindex $banks 3] $right_bank_x $upper_bank_y R0

  # Corner-turn halves back to back with the right bank column, facing the receive array at the corner.
  set half_height [expr {[[[lindex $half_macros 0] getMaster] getHeight] / double($dbu)}]
  set turn_x [expr {$right_bank_x + $bank_width + $bank_gap}]
  put_macro [lindex $turn_halves 0] $turn_x $lower_bank_y MY
  put_macro [lindex $turn_halves 1] $turn_x [expr {$lower_bank_y + $half_height + $bank_gap}] MY

  # Receive copy halves below the notch, facing the receive array from the right.
  set receive_array_width 18.0
  set copy_x [expr {$inner_corner + $receive_array_width}]
  set upper_copy_y [expr {$inner_corner - $core_margin - $macro_halo - $half_height}]
  put_macro [lindex $receive_copies 0] $copy_x $upper_copy_y R0
  put_macro [lindex $receive_copies 1] $copy_x [expr {$upper_copy_y - $bank_gap - $half_height}] R0

  # Receive root store on the right edge of the arm, facing the interpolator.
  set store_width [expr {[[[lindex $receive_store 0] getMaster] getWidth] / double($dbu)}]
  set store_height [expr {[[[lindex $receive_store 0] getMaster] getHeight] / double($dbu)}]
  set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
  put_macro [lindex $receive_store 0] [expr {$core_right - $store_width}] \
    [expr {$inner_corner - $core_margin - $macro_halo - $store_height}] R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# WELL TAPS
# Endcaps are taps too, so every row segment beside a macro has one at each end.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each group is spread evenly over its stretch of edge, in bit order, on the routing tracks.
# An edge is a side of the die or one of the two notch edges, and stretches are in um along it.
# The partition's left and bottom edges are the die's own at the top, so it has no pins there.
proc spread_pins {names edge low high} {
  set die [$::block getDieArea]
  set depth 0.084
  switch $edge {
    left         { set fixed [expr {[$die xMin] / double($::dbu) + $depth / 2}] }
    right        { set fixed [expr {[$die xMax] / double($::dbu) - $depth / 2}] }
    notch_left   { set fixed [expr {$::inner_corner - $depth / 2}] }
    bottom       { set fixed [expr {[$die yMin] / double($::dbu) + $depth / 2}] }
    top          { set fixed [expr {[$die yMax] / double($::dbu) - $depth / 2}] }
    notch_bottom { set fixed [expr {$::inner_corner - $depth / 2}] }
  }
  set across [expr {$edge in {left right notch_left}}]
  set layer [expr {$across ? $::pin_layer_horizontal : $::pin_layer_vertical}]
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set tracks [expr {$across ? [$grid getGridY] : [$grid getGridX]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  if {$step * $::dbu < 2 * $pitch} {
    error "floorplan: $count pins do not fit on $edge from $low to $high um"
  }
  set along [expr {$low + $step / 2}]
  foreach name $names {
    set on_track [expr {($origin + round(($along * $::dbu - $origin) / double($pitch)) * $pitch) / double($::dbu)}]
    if {$across} {
      place_pin -pin_name $name -layer $layer -location [list $fixed $on_track] -pin_size [list $depth 0.024]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $on_track $fixed] -pin_size [list 0.024 $depth]
    }
    set along [expr {$along + $step}]
  }
}

if {$design eq "scm_tx"} {
  set width $partition_width
  set height $partition_height
  set pin_groups [list \
    [list top [expr {0.01 * $width}] [expr {0.58 * $width}]]     {operand* hold step_valid step* copy_select} \
    [list top [expr {0.60 * $width}] [expr {0.99 * $width}]]     {p_word*} \
    [list right [expr {0.52 * $height}] [expr {0.99 * $height}]] {p_valid p_index* build_busy scan_out*} \
    [list right [expr {0.22 * $height}] [expr {0.50 * $height}]] {store_* build_start build_half build_slot* build_weight*} \
    [list right [expr {0.01 * $height}] [expr {0.20 * $height}]] {clk tx_rst scan_enable scan_in*}]
} else {
  set near_corner [expr {0.1 * $side}]
  set pin_groups [list \
    [list left [expr {0.42 * $side}] [expr {0.98 * $side}]]   {gain_*} \
    [list notch_left [expr {$inner_corner + 1}] [expr {$inner_corner + $near_corner}]] \
      {coef_valid coef_ready coef_data\[[0-9]\] coef_data\[[12][0-9]\] coef_data\[3[01]\]} \
    [list notch_bottom [expr {$inner_corner + 1}] [expr {$inner_corner + $near_corner}]] {coef_*} \
    [list bottom [expr {0.62 * $side}] [expr {0.98 * $side}]] {clk rst_n ring_* pwr_* scan_*}]
}

set grouped {}
foreach {stretch patterns} $pin_groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $grouped || [$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  spread_pins [lsort -dictionary $names] {*}$stretch
  lappend grouped {*}$names
}

set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $grouped && [$bterm getSigType] ni {POWER GROUND}} {
    lappend loose [$bterm getName]
  }
}
if {$loose ne ""} {
  error "floorplan: ports with no side: $loose"
}

# CLAMPS
# Each clamp is fixed on the nearest free sites outside the partition, beside the pin that drives it.
# Its input net is held from buffering, because a clamp must be reached straight from the partition.
if {$design eq "scm"} {
  set clamp_master AND2x2_ASAP7_75t_R
  set partition_box [[lindex $partition 0] getBBox]
  set keep_clear [to_dbu $macro_halo]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$partition_box xMax] && [$box yMin] < [$partition_box yMax]} continue
    lappend rows $row
  }
  set site_width [[[lindex $rows 0] getSite] getWidth]

  set clamps [instances_of $clamp_master *u_clamp*]
  if {$clamps eq ""} {
    error "floorplan: no clamp cells (*u_clamp*, $clamp_master) found"
  }
  foreach clamp $clamps {
    set input [[$clamp findITerm A] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm getInst] eq [lindex $partition 0]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "floorplan: clamp [$clamp getName] is not driven by the partition"
    }
    set pin_box [$driver getBBox]
    if {[$pin_box yMax] >= [$partition_box yMax]} {
      set target_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set target_y [expr {[$partition_box yMax] + $keep_clear}]
    } else {
      set target_x [expr {[$partition_box xMax] + $keep_clear}]
      set target_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set width [[$clamp getMaster] getWidth]

    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set row_y [$box yMin]
      set step_y [expr {abs($row_y - $target_y)}]
      if {$step_y > 20 * [$box dy]} continue
      set origin [$box xMin]
      set start [expr {$origin + max(0, round(($target_x - $origin) / double($site_width))) * $site_width}]
      set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
      set free ""
      for {set shift 0} {$shift < 400 && $free eq ""} {incr shift} {
        foreach x [list [expr {$start + $shift * $site_width}] [expr {$start - $shift * $site_width}]] {
          if {$x < $origin || $x + $width > [$box xMax]} continue
          set clash 0
          foreach span $spans {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set clash 1
              break
            }
          }
          if {!$clash} {
            set free $x
            break
          }
        }
      }
      if {$free eq ""} continue
      set cost [expr {abs($free - $target_x) + $step_y}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $free $row_y [$row getOrient]]
      }
    }
    if {$best eq ""} {
      error "floorplan: no free site for clamp [$clamp getName]"
    }
    lassign $best cost x y orient
    $clamp setOrient $orient
    $clamp setLocation $x $y
    $clamp setPlacementStatus FIRM
    $input setDoNotTouch 1
    dict lappend taken $y [list $x [expr {$x + $width}]]
  }
}

# REPORT
file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/2_floorplan.rpt w]
set die [$block getDieArea]
puts $report "design $design"
puts $report "die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"
set core_area 0.0
foreach row [$block getRows] {
  set core_area [expr {$core_area + [[$row getBBox] area] / double($dbu) / $dbu}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set placed_area [expr {$placed_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
}
puts $report "rows [llength [$block getRows]], row area [format %.0f $core_area] um2"
puts $report "instances [llength [$block getInsts]], area [format %.0f $placed_area] um2"
puts $report "\nmacro                               master            x        y        orient"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-35s %-17s %-8.3f %-8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
set sides [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set where inside
    if {[$box xMin] <= [$die xMin]} { set where left }
    if {[$box xMax] >= [$die xMax]} { set where right }
    if {[$box yMin] <= [$die yMin]} { set where bottom }
    if {[$box yMax] >= [$die yMax]} { set where top }
    dict incr sides $where
  }
}
puts $report "\npins by side: $sides"
close $report

write_db $::env(BUILD)/2_floorplan.odb
save_picture $::env(BUILD)/reports/2_floorplan.png
