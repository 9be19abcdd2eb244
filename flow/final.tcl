set stage_input $::env(BUILD)/9_eco.odb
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
set technology_file $::env(BUILD)/final.lyt
set target [open $technology_file w]
puts -nonewline $target $technology
close $target

set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$final_def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$::env(BUILD)/final.gds -rd tech_file=$technology_file \
  -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
