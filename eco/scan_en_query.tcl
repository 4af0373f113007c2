# Release 1.2 ECO, query: the loads of the scan_en port net that are not the
# buffer tree's first cell, and for each the nets of the tree with the true
# polarity near it, with their distance, fanout and arrival at one corner.
# One corner a run, with the shift constraints and the start's parasitics.
set corner $::env(QUERY_CORNER)
set design_input $::env(QUERY_DB)
set ::env(FLOW_BUILD) [file dirname $design_input]
set ::env(SDC_FILE) [file normalize [file dirname [info script]]/../constraints/cme_shift.sdc]
source [file dirname [info script]]/../flow/common.tcl

set suffix [dict get {slow _SS_nldm typical _TT_nldm fast _FF_nldm} $corner]
set corner_files [lmap lib $lib_files {string map [list _SS_nldm $suffix] $lib}]
foreach lib $corner_files {
  if {$lib ni $lib_files} {
    read_liberty $lib
  }
}
define_scene $corner -liberty $corner_files
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(QUERY_SPEF)
# scan_en is an input of the shift budget; the 1.1 constraints hold it at 1
catch {unset_case_analysis [get_ports scan_en]}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {int($::env(QUERY_RADIUS) * $dbu)}]
set port_net [[$block findBTerm scan_en] getNet]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc arrival {iterm kind} {
  set pin [sta::find_pin [pin_name $iterm]]
  set values {}
  foreach edge {rise fall} {
    lappend values [get_property $pin arrival_${kind}_$edge]
  }
  return [expr {$kind eq "min" ? min([lindex $values 0], [lindex $values 1]) : max([lindex $values 0], [lindex $values 1])}]
}
proc slack_of {iterm kind} {
  set pin [sta::find_pin [pin_name $iterm]]
  return [get_property $pin slack_[dict get {min min max max} $kind]]
}

# the tree below the port net, each net with its polarity
set tree {}
set first {}
set moved {}
set pending [list [list $port_net 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      set polarity [expr {[string match INV* $master] ? !$inverted : $inverted}]
      lappend tree [list $out $polarity $inst]
      lappend pending [list $out $polarity]
      if {$net eq $port_net} {
        lappend first $inst
      }
    } elseif {$net eq $port_net} {
      lappend moved $iterm
    }
  }
}
if {[llength $first] != 1} {
  error "the port net drives [llength $first] tree cells, not one"
}
utl::report "tree first cell [[lindex $first 0] getName], [llength $tree] tree nets, [llength $moved] other loads on the port net"

set out [open $::env(QUERY_OUT) w]
puts $out "# corner $corner, radius $::env(QUERY_RADIUS) um; arrival and slack in ps"
foreach load $moved {
  lassign [$load getAvgXY] found lx ly
  set load_min [arrival $load min]
  puts $out [format "load %s at %.3f %.3f: arrival min %.1f max %.1f, hold slack %.1f, setup slack %.1f" [pin_name $load] \
    [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] $load_min [arrival $load max] \
    [slack_of $load min] [slack_of $load max]]
  foreach entry $tree {
    lassign $entry net polarity driver
    if {$polarity} {
      continue
    }
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $iterm]
      }
    }
    lassign $nearest distance pin
    if {$distance > $radius} {
      continue
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set driver_pin [$driver findITerm Y]
    puts $out [format "candidate %s driver %s (%s) fanout %d distance %.3f nearest %s arrival min %.1f max %.1f driver slew %.1f" \
      [$net getName] [$driver getName] [[$driver getMaster] getName] $sinks [expr {double($distance) / $dbu}] [pin_name $pin] \
      [arrival $pin min] [arrival $pin max] \
      [get_property [sta::find_pin [pin_name $pin]] slew_max]]
  }
}
close $out
