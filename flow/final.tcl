set stage_input $::env(BUILD)/9_vias.odb
source flow/platform.tcl

set block [ord::get_db_block]
file mkdir $::env(BUILD)/reports

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
# Each threshold flavour has its own implant, so each gets fillers of its own flavour.
set fillers {}
foreach flavor $threshold_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose

# SUPPLIES
# The repair and fill cells are joined to the rails here, and every supply pin is counted.
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {$floating ne ""} {
  error "final: [llength $floating] supply pins on no net, the first [lindex $floating 0]"
}

# DATABASE
# Both are written before extraction, which drops the router's patches.
set final_db $::env(BUILD)/final.odb
set final_def $::env(BUILD)/final.def
write_db $final_db
write_def $final_def
save_picture $::env(BUILD)/reports/final.png -display_option {Nets/Power false} -display_option {Nets/Ground false}

# SHORT END SEGMENTS
# The router ends some routes with a segment shorter than half the wire width and no extension
# (such as M2 from x = 118.560 to 118.557 um). In the database the segment before it keeps its
# half-width extension, while a DEF path ends at its last point, so the GDS loses up to 9 nm
# of metal there. Each such end gets back the square that the database holds around the
# segment's other point.
set slivers {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous ""
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT} {
      set point [concat [$decoder getPoint] 0]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set point [concat [lrange [$decoder getPoint_ext] 0 1] 1]
    } else {
      continue
    }
    set layer [$decoder getLayer]
    if {$previous ne ""} {
      lassign $previous x0 y0 explicit0
      lassign $point x1 y1 explicit1
      set half [expr {[$layer getWidth] / 2}]
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$length > 0 && $length < $half && $explicit0 != $explicit1} {
        lassign [expr {$explicit1 ? $previous : $point}] x y
        lappend slivers [list [$layer getName] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      }
    }
    set previous $point
  }
}
puts "final: [llength $slivers] short route ends restored"

set dbu [$block getDbUnitsPerMicron]
set listing [open $::env(BUILD)/final_slivers.txt w]
foreach sliver $slivers {
  lassign $sliver layer_name x1 y1 x2 y2
  set gds_layer [dict get {M1 19 M2 20 M3 30 M4 40 M5 50 M6 60 M7 70} $layer_name]
  puts $listing [format "%d %.4f %.4f %.4f %.4f" $gds_layer [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
close $listing

# PARASITICS
# The partition's timing views are written from this SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef

# GDS
# KLayout reads the DEF with the platform's layer map and LEF files, then takes each cell's
# layout from the kit's GDS (and at the top, the partition's own). The cells stay instances.
# The fakeram macros ship no layout and stay empty cells.
# LEF paths in the technology file count from the DEF's folder, so they are written absolute.
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach flavor $threshold_flavors {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_files $lef_dir/$master.lef
}
set gds_files {}
foreach flavor $threshold_flavors {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
if {$design eq "scm"} {
  lappend lef_files [file normalize $partition_build/scm_tx.lef]
  lappend gds_files [file normalize $partition_build/final.gds]
}

set source [open $platform_dir/KLayout/asap7.lyt]
set technology [read $source]
close $source
set entries ""
foreach path $lef_files {
  append entries "<lef-files>[file normalize $path]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
# KLayout's DEF reader splits a route whose first or last segment is shorter than half the wire
# width into two-point paths and loses metal there, unless it joins the paths.
if {![regsub {<read-all-layers>} $technology {<joined-paths>true</joined-paths><read-all-layers>} technology]} {
  error "final: the kit's layer properties have no LEF/DEF reader section"
}
set technology_file $::env(BUILD)/final.lyt
set target [open $technology_file w]
puts -nonewline $target $technology
close $target

set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$final_def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$::env(BUILD)/final.gds -rd tech_file=$technology_file \
  -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
exec klayout -zz -rd gds=$::env(BUILD)/final.gds -rd slivers=$::env(BUILD)/final_slivers.txt \
  -r flow/add_shapes.py >@ stdout 2>@ stderr
