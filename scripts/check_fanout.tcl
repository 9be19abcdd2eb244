# Data nets over the fanout limit in a database (CHECK_DB), by the rule of the placement stage:
# signal nets whose driver is no clock gate or tie cell and not behind scan_enable or scan_mode,
# counting input pins other than SE and SI. FANOUT_LIMIT defaults to 32 loads.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 32}]

set nets 0
set over {}
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[[$driver getInst] getMaster] getName]
  if {[string match ICG* $master] || [string match TIE* $master]} continue
  set test_net 0
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getName] in {scan_enable scan_mode}} {
        set test_net 1
      }
    }
  }
  if {$test_net} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SE SI}} {
      incr loads
    }
  }
  incr nets
  if {$loads > $widest} {
    set widest $loads
  }
  if {$loads > $limit} {
    lappend over "[$net getName] ($loads)"
  }
}

if {$nets == 0} {
  puts "check_fanout: FAIL, no data net found in $::env(CHECK_DB)"
  exit 1
}
if {[llength $over]} {
  puts "check_fanout: FAIL, [llength $over] of $nets data nets over $limit loads: [lrange $over 0 9]"
  exit 1
}
puts "check_fanout: PASS, $nets data nets, the widest with $widest loads (limit $limit), in $::env(CHECK_DB)"
