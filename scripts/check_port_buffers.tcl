# Every input port net must drive exactly one buffer or inverter beside its
# pin. Clock ports are left to the clock tree unless PORT_CHECK_CLOCKS is 1,
# which checks them instead, after the tree: each must drive the tree's first
# buffer alone. Sourced at the end of a stage, or run on PORT_CHECK_DB.
if {[info exists ::env(PORT_CHECK_DB)]} {
  set design_input $::env(PORT_CHECK_DB)
  source [file dirname [file normalize [info script]]]/../flow/common.tcl
}
set block [ord::get_db_block]
set check_clocks [expr {[info exists ::env(PORT_CHECK_CLOCKS)] && $::env(PORT_CHECK_CLOCKS) eq "1"}]

# ports that a clock of the constraints starts at
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]] > 0} {
      lappend clock_ports $name
    }
  }
}

set checked 0
set unloaded {}
set failed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || ($net ne "NULL" && [$net isSpecial])} {
    continue
  }
  set is_clock [expr {$name in $clock_ports}]
  if {$is_clock != $check_clocks} {
    continue
  }
  incr checked

  set loads {}
  foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    lappend unloaded $name
    continue
  }
  set master [[[[lindex $loads 0] getInst] getMaster] getName]
  if {[llength $loads] != 1 || ![regexp {^(BUF|INV)} $master]} {
    set names [lmap iterm [lrange $loads 0 7] {format "%s (%s)" [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]}]
    lappend failed [format "%s drives %d loads: %s" $name [llength $loads] [join $names ", "]]
  }
}

set kind [expr {$check_clocks ? "clock" : "non-clock"}]
puts [format "port buffers: %d %s input ports checked, %d with no load, %d failed" \
  $checked $kind [llength $unloaded] [llength $failed]]
if {[llength $unloaded] > 0} {
  puts "ports with no load: [join [lsort -dictionary $unloaded] { }]"
}
foreach line $failed {
  puts "FAIL $line"
}
if {$checked == 0} {
  utl::error FLW 30 "no $kind input port was found to check"
}
if {[llength $failed] > 0} {
  utl::error FLW 31 "[llength $failed] $kind input port nets drive more than one cell or no buffer"
}
puts "port buffers: PASS"
