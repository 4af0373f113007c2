set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "9_grid"}]
set design_input $::env(FLOW_BUILD)/$stage.odb
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
read_sdc $sdc_file

# extracted wires where the stage is routed, estimates before that
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set parasitics "estimated from the placement"
if {$routed} {
  define_process_corner -ext_model_index 0 X
  if {[catch {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/${stage}_clock.spef
    read_spef $build/${stage}_clock.spef
  } message]} {
    append parasitics ", because extraction refused the layout ($message)"
    estimate_parasitics -placement
  } else {
    set parasitics extracted
  }
} else {
  estimate_parasitics -placement
}

# limits of the specification, in ps and percent
set skew_limit 80.0
set core_insertion_limit 350.0
set reg_insertion_limit 420.0
set gated_limit 90.0
set internal_delay [dict create fakeram_256x64 50.0 fakeram7_64x256 80.0]

# core_clk arrivals, each memory counted with its internal delay
set earliest {}
set latest {}
set core_insertion 0.0
set memory_lines {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[dict exists $internal_delay $master]} {
    set inside [expr {$arrival + [dict get $internal_delay $master]}]
    lappend memory_lines [format "%-48s %7.1f %7.1f" $name $arrival $inside]
    set arrival $inside
  } elseif {$arrival > $core_insertion} {
    set core_insertion $arrival
    set latest_flop $name
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
    set earliest [list $name $arrival]
  }
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list $name $arrival]
  }
}
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]

set reg_insertion 0.0
foreach pin [all_registers -clock reg_clk -edge_triggered -clock_pins] {
  set reg_insertion [expr {max($reg_insertion, [get_property $pin arrival_max_rise])}]
}

# The arrivals count from the clock source, through the driving cell that the
# constraints put on core_clk. The chip balances from the pin, so the driving
# cell's delay is read off a launch path and taken off as well.
set path_report [sta::redirect_string_begin; report_checks -from [get_clocks core_clk] -path_delay max \
  -format full_clock_expanded -fields {} -digits 3; sta::redirect_string_end]
if {![regexp -line {^\s*([0-9.]+)\s+\1\s+\^ core_clk \(in\)$} $path_report -> drive_delay]} {
  puts "clock report: no rising core_clk port line in the launch path"
  exit 1
}
set core_insertion_pin [expr {$core_insertion - $drive_delay}]
set reg_insertion_pin [expr {$reg_insertion - $drive_delay}]

# Segments of the latest register's path from the pin: the trunk up to the
# first cell that drives more than one clock cell, the distribution up to the
# register's clock gate, and the gate with its leaf buffers.
proc clock_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
proc clock_cells_driven {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set path_cells {}
set segment_lines {}
set latest_pin [get_pins $latest_flop]
set latest_cell [get_cells -of_objects $latest_pin]
set inst [$block findInst [get_full_name $latest_cell]]
if {$inst ne "NULL"} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    set path_cells [linsert $path_cells 0 [list $driver $net]]
    set input [clock_input $driver]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
}
set trunk_end ""
set gate_cell ""
foreach entry $path_cells {
  lassign $entry cell net
  if {$trunk_end eq "" && [clock_cells_driven $net] > 1} {
    set trunk_end $cell
  }
  if {[string match ICG* [[$cell getMaster] getName]]} {
    set gate_cell $cell
  }
}
set latest_arrival $core_insertion
if {$trunk_end ne "" && $gate_cell ne ""} {
  set trunk_arrival [get_property [get_pins [$trunk_end getName]/[[[clock_input $trunk_end] getMTerm] getName]] arrival_max_rise]
  set gate_arrival [get_property [get_pins [$gate_cell getName]/CLK] arrival_max_rise]
  set box [$trunk_end getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set from_centre [expr {(abs(([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) / 2.0) \
    + abs(([$box yMin] + [$box yMax] - [$die yMin] - [$die yMax]) / 2.0)) / $dbu}]
  lappend segment_lines [format "driving cell (BUFx2)    %6.1f ps" $drive_delay]
  lappend segment_lines [format "trunk                   %6.1f ps  pin to %s (%s), %.1f um from the die centre" \
    [expr {$trunk_arrival - $drive_delay}] [$trunk_end getName] [[$trunk_end getMaster] getName] $from_centre]
  lappend segment_lines [format "distribution            %6.1f ps  to %s/CLK" [expr {$gate_arrival - $trunk_arrival}] [$gate_cell getName]]
  lappend segment_lines [format "gate and leaf           %6.1f ps  to %s" [expr {$latest_arrival - $gate_arrival}] $latest_flop]
  lappend segment_lines [format "cells on the path       %6d" [llength $path_cells]]
} else {
  lappend segment_lines "segments: the latest sink's clock path has no branching cell or no clock gate"
}

# A flop is gated when the way back from its clock pin through buffers and
# inverters meets a clock gate before the port.
proc behind_gate {net} {
  global gated_nets
  set name [$net getName]
  if {![dict exists $gated_nets $name]} {
    set gated 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gated 1
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set gated [behind_gate [[$inst findITerm A] getNet]]
      }
    }
    dict set gated_nets $name $gated
  }
  return [dict get $gated_nets $name]
}
set gated_nets [dict create]
set flops 0
set gated_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF)} [$master getName]]} {
    continue
  }
  incr flops
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [behind_gate $clock]} {
    incr gated_flops
  }
}
set gated_share [expr {100.0 * $gated_flops / $flops}]

# one line a figure
proc verdict {pass} {
  return [expr {$pass ? "PASS" : "FAIL"}]
}
set figures {}
lappend figures [format "core_clk skew        %6.1f ps  limit %5.1f  %s" $skew $skew_limit [verdict [expr {$skew <= $skew_limit}]]]
lappend figures [format "core_clk insertion   %6.1f ps  limit %5.1f  %s  from the source" $core_insertion $core_insertion_limit \
  [verdict [expr {max($core_insertion, $core_insertion_pin) <= $core_insertion_limit}]]]
lappend figures [format "core_clk insertion   %6.1f ps  limit %5.1f  %s  from the pin" $core_insertion_pin $core_insertion_limit \
  [verdict [expr {max($core_insertion, $core_insertion_pin) <= $core_insertion_limit}]]]
lappend figures [format "reg_clk insertion    %6.1f ps  limit %5.1f  %s  from the source" $reg_insertion $reg_insertion_limit \
  [verdict [expr {max($reg_insertion, $reg_insertion_pin) <= $reg_insertion_limit}]]]
lappend figures [format "reg_clk insertion    %6.1f ps  limit %5.1f  %s  from the pin" $reg_insertion_pin $reg_insertion_limit \
  [verdict [expr {max($reg_insertion, $reg_insertion_pin) <= $reg_insertion_limit}]]]
lappend figures [format "gated flops          %6.1f %%   limit %5.1f  %s" $gated_share $gated_limit \
  [verdict [expr {$gated_share >= $gated_limit}]]]
foreach line $figures {
  puts $line
}

# hand-off report
set report [open $build/cme_clock.txt w]
puts $report "cme clock report, stage $stage"
puts $report "slow corner (SS), late derate 1.05, wires $parasitics"
puts $report [format "arrivals in ps from the core_clk source, whose driving cell (BUFx2) adds %.1f ps ahead of the pin\n" $drive_delay]
foreach line $figures {
  puts $report $line
}
puts $report [format "\nearliest core_clk sink  %-48s %7.1f" {*}$earliest]
puts $report [format "latest core_clk sink    %-48s %7.1f" {*}$latest]
puts $report [format "flops %d, behind a clock gate %d" $flops $gated_flops]
puts $report "\nsegments of the latest sink's clock path, late derate included"
foreach line $segment_lines {
  puts $report $line
}
puts $report "\nmemory clock pins: arrival at the pin, and inside with the internal delay"
foreach line $memory_lines {
  puts $report $line
}
close $report

if {[string match *FAIL* $figures]} {
  exit 1
}
