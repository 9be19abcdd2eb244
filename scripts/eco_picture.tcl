# Usage: openroad -exit scripts/eco_picture.tcl, with CHECK_DB the ECO's final database,
# START_LIST the start database's cell list (build/scm_eco/eco/database.txt) and PICTURE the
# SVG to write. The patch's cells are drawn red, cells that later repair added orange, and the
# rest grey.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]

set start [dict create]
set source [open $::env(START_LIST)]
while {[gets $source line] >= 0} {
  if {[string index $line 0] eq "I"} {
    dict set start [lindex [split $line " "] 1] 1
  }
}
close $source

# DRAWING
set die [$block getDieArea]
set width [expr {[$die dx] * $scale}]
set height [expr {[$die dy] * $scale}]
set svg [open $::env(PICTURE) w]
puts $svg "<svg xmlns='http://www.w3.org/2000/svg' viewBox='0 0 $width $height' width='800' height='[expr {int(800 * $height / $width)}]'>"
puts $svg "<rect x='0' y='0' width='$width' height='$height' fill='white'/>"

proc box {svg inst scale height fill} {
  set bbox [$inst getBBox]
  set x [expr {[$bbox xMin] * $scale}]
  set y [expr {$height - [$bbox yMax] * $scale}]
  set w [expr {max(0.3, [$bbox getDX] * $scale)}]
  set h [expr {[$bbox getDY] * $scale}]
  puts $svg "<rect x='$x' y='$y' width='$w' height='$h' fill='$fill'/>"
}

set patch {}
set repair {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box $svg $inst $scale $height "#b8c8e0"
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  if {![dict exists $start [$inst getName]]} {
    if {[string match eco_* [$inst getName]] || [string match *_reg [$inst getName]]} {
      lappend patch $inst
    } else {
      lappend repair $inst
    }
    continue
  }
  box $svg $inst $scale $height "#d0d0d0"
}

# New cells are drawn last and larger, so that they show at 800 pixels.
proc mark {svg inst scale height fill} {
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 * $scale}]
  set y [expr {$height - ([$bbox yMin] + [$bbox yMax]) / 2.0 * $scale}]
  puts $svg "<circle cx='$x' cy='$y' r='0.9' fill='$fill'/>"
}
foreach inst $repair {
  mark $svg $inst $scale $height "#f08000"
}
foreach inst $patch {
  mark $svg $inst $scale $height "#e00000"
}
puts $svg "</svg>"
close $svg
puts "eco_picture: [llength $patch] patch cells, [llength $repair] repair cells"
