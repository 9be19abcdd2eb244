package require json

# DESIGN
# DESIGN_JSON may name a scratch design file, for trial runs with other sources.
set level $::env(DESIGN)
set build $::env(BUILD)
if {[info exists ::env(DESIGN_JSON)]} {
  set design_file $::env(DESIGN_JSON)
} elseif {$level eq "scm"} {
  set design_file design.json
} else {
  set design_file designs/$level.json
}
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
file mkdir $build/lib

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc slow_libs {vt groups} {
  global lib_dir build
  set found {}
  foreach group $groups {
    set path [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[file extension $path] eq ".gz"} {
      set plain $build/lib/[file rootname [file tail $path]]
      exec gzip -dc $path > $plain
      set path $plain
    }
    lappend found $path
  }
  return $found
}

set lvt_libs [slow_libs LVT {AO INVBUF OA SIMPLE SEQ}]
set slvt_libs [slow_libs SLVT {AO INVBUF OA SIMPLE}]
set rvt_libs [slow_libs RVT {SIMPLE SEQ}]
set seq_lib [lindex $lvt_libs end]
foreach path [concat $lvt_libs $slvt_libs $rvt_libs] {
  yosys read_liberty -lib $path
}

# ABC reads SLVT cells at a higher area, so that area recovery keeps LVT wherever the
# delay target allows and SLVT lands only on the critical paths.
set slvt_area_scale 1.6
set abc_libs $lvt_libs
foreach path $slvt_libs {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set costly {}
  set start 0
  while {[regexp -start $start -indices {area : ([0-9.]+);} $text whole value]} {
    lassign $value first last
    append costly [string range $text $start [expr {$first - 1}]]
    append costly [format %.5f [expr {[string range $text $first $last] * $slvt_area_scale}]]
    set start [expr {$last + 1}]
  }
  append costly [string range $text $start end]
  set scaled $build/lib/abc_[file tail $path]
  set channel [open $scaled w]
  puts -nonewline $channel $costly
  close $channel
  lappend abc_libs $scaled
}

# MACROS AND PARTITIONS
set slang_options [list --top $top]
set macro_libs {}
foreach macro [dict get $design macros] {
  if {[file exists $lib_dir/$macro.lib]} {
    yosys read_liberty -lib $lib_dir/$macro.lib
    lappend macro_libs $lib_dir/$macro.lib
  } else {
    lappend slang_options --blackboxed-module $macro
  }
}

# READ
yosys read_slang {*}$slang_options {*}[dict get $design files]
yosys hierarchy -check -top $top
yosys chformal -remove

# Kit cells that the RTL instantiates (the clamps and the clock gate wrapper) stay as written,
# even where nothing reads their output.
yosys setattr -set keep 1 t:*_ASAP7_75t_*

# COARSE
yosys synth -top $top -flatten -booth -run begin:fine

# FINE
yosys opt -fast -full
yosys memory_map
yosys opt -full
# Adders map to Kogge-Stone prefix trees. The default ripple carry left a 16-bit Booth
# product about 150 ps over the period at SS.
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys opt -fast

# CLOCK GATES
# A register whose reset outranks its enable is turned into one whose enable is (enable or
# reset) before gating, so that its gate is open during reset. Resets and enables are made
# active high, and the per-bit gates that this adds are merged, so that clockgate sees one
# enable net for each register group.
yosys dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFFE_?P_} 01 -cell {$_SDFF_?P?_} 01 -cell {$_SDFFCE_?P?P_} 01
yosys opt -fast -nodffe -nosdff
set gate_cell ICGx1_ASAP7_75t_L
set gate_smallest_group 4
yosys clockgate -pos $gate_cell ENA:CLK:GCLK -min_net_size $gate_smallest_group
yosys opt_clean

# REGISTER NAMES
yosys splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLOPS
# Only flops with a scan twin are mapped: DFFHQx4 and DFFLQx4 have Q and no SDF version.
yosys dfflibmap -liberty $seq_lib -dont_use DFFHQx4* -dont_use DFFLQx4* -dont_use DFFASRHQN*
yosys opt_clean

# LOGIC
# ABC sees no wire, clock-to-output or setup time, so it aims at 80% of the period.
set period 833
set abc_target [expr {int($period * 0.8)}]
set channel [open $build/abc.constr w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set abc_options [list -D $abc_target -constr $build/abc.constr]
foreach path $abc_libs {
  lappend abc_options -liberty $path
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* TIE* DECAP* FILLER* TAPCELL* SDF* ICG* DFF* DHL* DLL*} {
  lappend abc_options -dont_use $pattern
}
yosys abc {*}$abc_options
yosys opt_clean -purge

# CONSTANTS
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y

# SCAN FLOPS
# Every flop becomes its scan twin with SE on scan_enable and SI tied low. The chains are
# stitched after placement.
foreach {plain scan} {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3} {
  yosys chtype -map ${plain}_ASAP7_75t_L ${scan}_ASAP7_75t_L
}
yosys cd $top
yosys tee -q -o $build/scan_flops.lst select -list t:SDFH* t:SDFL*
yosys tee -q -o $build/clock_gates.lst select -list t:$gate_cell

proc listed {path} {
  set channel [open $path]
  set names {}
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lappend names [string range $line [expr {[string first / $line] + 1}] end]
    }
  }
  close $channel
  return $names
}

foreach cell [listed $build/scan_flops.lst] {
  yosys connect -port $cell SE scan_enable
  yosys connect -port $cell SI 1'0
}
foreach cell [listed $build/clock_gates.lst] {
  yosys connect -port $cell SE scan_enable
}
yosys cd
yosys hilomap -singleton -locell TIELOx1_ASAP7_75t_L L
yosys opt_clean -purge
yosys check -assert

# NETLIST
yosys write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
set stat_options {}
foreach path [concat $lvt_libs $slvt_libs $rvt_libs $macro_libs] {
  lappend stat_options -liberty $path
}
yosys tee -o $build/synth_cells.rpt stat {*}$stat_options

# CHECKS
set channel [open $build/1_synth.v]
set netlist [read $channel]
close $channel
array set count {L 0 SL 0 R 0 flops 0 scan 0 gates 0}
foreach {line cell} [regexp -all -inline -line {^\s+(\S+_ASAP7_75t_(?:L|SL|R))\s} $netlist] {
  regexp {_ASAP7_75t_(\w+)$} $cell -> vt
  incr count($vt)
  if {[regexp {^(DFF|DHL|DLL)} $cell]} {
    incr count(flops)
  }
  if {[regexp {^SDF} $cell]} {
    incr count(scan)
  }
  if {[regexp {^ICG} $cell]} {
    incr count(gates)
  }
}
set cells [expr {$count(L) + $count(SL) + $count(R)}]
set slvt_share [expr {100.0 * $count(SL) / max($cells, 1)}]
yosys log [format "cells %d, LVT %d, SLVT %d (%.1f%%), RVT %d, scan flops %d, clock gates %d" \
  $cells $count(L) $count(SL) $slvt_share $count(R) $count(scan) $count(gates)]

set slvt_limit 32.0
if {$slvt_share >= $slvt_limit} {
  error [format "SLVT cells are %.1f%% of all cells, at or over %.0f%%" $slvt_share $slvt_limit]
}
if {$count(flops) > 0} {
  error "$count(flops) flops or latches have no scan twin"
}
if {[regexp {\n\s+\\\$\w+} $netlist]} {
  error "the netlist holds unmapped internal cells"
}
set loose_enables 0
foreach {whole pins} [regexp -all -inline {\n\s+(?:SDF|ICG)\w+\s+\S+\s*\(([^;]*)\);} $netlist] {
  if {![regexp {\.SE\(scan_enable\)} $pins]} {
    incr loose_enables
  }
}
if {$loose_enables > 0} {
  error "$loose_enables scan flops or clock gates have SE on another net than scan_enable"
}
