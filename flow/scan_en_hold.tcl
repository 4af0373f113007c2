# Hold of scan_en in shift. The tree stage repairs hold with scan_en held at
# 0, so no path from scan_en is repaired there. Here the shift constraints
# alone are read, and each scan flip-flop or clock-gate enable under the
# margin at either corner gets delay buffers ahead of it and nothing else: a
# repair over the whole shift mode works on the tree's high-fanout nets and
# took thousands of buffers.
set ::env(SDC_FILE) [file normalize [file dirname [info script]]/../constraints/cme_shift.sdc]
set design_input $::env(FLOW_BUILD)/6_cts.odb
source [file dirname [info script]]/common.tcl

set fast_files [lmap lib $lib_files {string map {_SS_nldm _FF_nldm} $lib}]
foreach lib $fast_files {
  if {$lib ni $lib_files} {
    read_liberty $lib
  }
}
define_scene slow -liberty $lib_files
define_scene fast -liberty $fast_files

set block [ord::get_db_block]
set report $build/6_scan_en.rpt
file delete $report
proc note {line} {
  tee -file $::report -append -quiet [list puts $line]
}

# the margin covers the placement estimate against the routed wires, which
# read up to 18 ps less at sign-off; a buffer is taken to add one step at FF
set margin 35.0
set step 10.0
set max_per_pin 6
set max_rounds 4
set buffer_cell BUFx2_ASAP7_75t_R

# The scan_out gates stand at their pins and take scan_en from its port
# buffer, so their inputs from scan_en are delayed here like the enables.
set scan_out_enables {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} {
    continue
  }
  set cell [[[$bterm getNet] getFirstOutput] getInst]
  while {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
    set cell [[[[$cell findITerm A] getNet] getFirstOutput] getInst]
  }
  lappend scan_out_enables [$cell getName]/B
}

# worst hold slack of each enable from scan_en, both corners, in ps
proc enable_slacks {} {
  set enables {}
  foreach pin [get_pins -hierarchical */SE] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $master] || [string match ICG* $master]} {
      lappend enables $pin
    }
  }
  if {[llength $enables] == 0} {
    error "no scan flip-flop or clock-gate enable found"
  }
  set slacks [dict create]
  foreach scene {slow fast} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -scenes $scene]
    if {[llength $paths] == 0} {
      error "no hold path from scan_en to an enable at $scene: is it held at a case value?"
    }
    foreach path $paths {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
    foreach name $::scan_out_enables {
      set paths [find_timing_paths -from [get_ports scan_en] -through [get_pins $name] -path_delay min -scenes $scene]
      if {[llength $paths] == 0} {
        error "no hold path from scan_en through $name at $scene"
      }
      set slack [get_property [lindex $paths 0] slack]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
  }
  return $slacks
}

proc worst_of {slacks} {
  set worst ""
  dict for {name slack} $slacks {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

read_sdc_on_wires {estimate_parasitics -placement}
set slacks [enable_slacks]
note [format "enables timed from scan_en: %d, worst hold %.1f ps before" [dict size $slacks] [worst_of $slacks]]

set added 0
set per_pin [dict create]
for {set round 1} {$round <= $max_rounds} {incr round} {
  set short {}
  dict for {name slack} $slacks {
    if {$slack < $margin} {
      lappend short $name $slack
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach {name slack} $short {
    set count [expr {int(ceil(($margin - $slack) / $step))}]
    set done [expr {[dict exists $per_pin $name] ? [dict get $per_pin $name] : 0}]
    set count [expr {min($count, $max_per_pin - $done)}]
    if {$count <= 0} {
      continue
    }
    for {set k 0} {$k < $count} {incr k} {
      incr added
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
        -buffer_name hold_scan_en_$added -net_name hold_scan_en_net_$added
    }
    dict set per_pin $name [expr {$done + $count}]
    note [format "round %d: %s at %.1f ps, %d buffers" $round $name $slack $count]
  }
  detailed_placement
  estimate_parasitics -placement
  set slacks [enable_slacks]
}
check_placement
global_connect

set worst [worst_of $slacks]
note [format "scan_en hold buffers %d on %d enables, worst enable hold %.1f ps after, margin %.1f ps" \
  $added [dict size $per_pin] $worst $margin]
if {$worst < 0} {
  error [format "an enable still misses hold from scan_en by %.1f ps" [expr {-$worst}]]
}

write_db $build/6_scan_en.odb
write_def $build/6_scan_en.def
