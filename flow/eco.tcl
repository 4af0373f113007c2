set design_input $::env(FLOW_BUILD)/7_route.odb
source [file dirname [info script]]/common.tcl

# fast corner beside the slow one
set fast_files [lmap lib $lib_files {string map {_SS_nldm _FF_nldm} $lib}]
foreach lib $fast_files {
  if {$lib ni $lib_files} {
    read_liberty $lib
  }
}
define_scene slow -liberty $lib_files
define_scene fast -liberty $fast_files

set report $build/7_eco.rpt
proc report_stage_slack {report stage} {
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    set line [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $name \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    tee -file $report -append -quiet [list puts $line]
  }
}
file delete $report

# The route stage's own extraction, since extracting here would drop the
# router's patches from the database that this stage writes.
if {![file exists $build/7_route.spef]} {
  error "the route stage wrote no extracted wires, because extraction refused its layout"
}
read_sdc_on_wires [list read_spef $build/7_route.spef]
report_stage_slack $report "routed, extracted"

# Spare setup slack goes to leakage, which weighs most in the idle power at
# SS. Data-path cells of LVT and SLVT whose output has slack to spare take
# RVT, and the SLVT cells left then take LVT, a batch at a time from the most
# slack down; a batch that takes the worst setup slack under the margin, or
# under the routed slack where that is already less, is taken back. Cells with no timed path in the functional mode, such as the
# scan_en tree, keep their threshold. A change of threshold keeps the cell's
# pins and wires. The router's own recovery swaps
# thousands of cells on one database and none on the next, so it is not used.
set block [ord::get_db_block]
set recovery_margin 15.0
proc output_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
proc recovery_candidates {flavours target_flavour} {
  set candidates {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(L|SL)$} $master -> base flavour] || $flavour ni $flavours
        || [regexp {^(ICG|SDF|DFF)} $master]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    set target [[ord::get_db] findMaster ${base}_$target_flavour]
    if {!$clock && $target ne "NULL"} {
      lappend candidates [list $inst $target]
    }
  }
  return $candidates
}

# one batch a floor; the batch that breaks the bar is taken back and ends the pass
proc recover {candidates floors margin} {
  set swaps [dict create]
  set bar [expr {min($margin, 1e12 * [sta::worst_slack_cmd max])}]
  foreach floor $floors {
    set batch {}
    set kept {}
    foreach candidate $candidates {
      lassign $candidate inst target
      set slack [output_slack $inst]
      if {$slack ne "" && $slack >= $floor} {
        lappend batch [list $inst [$inst getMaster] $target]
        $inst swapMaster $target
      } else {
        lappend kept $candidate
      }
    }
    if {1e12 * [sta::worst_slack_cmd max] < $bar} {
      foreach entry $batch {
        lassign $entry inst master
        $inst swapMaster $master
      }
      break
    }
    foreach entry $batch {
      lassign $entry inst master target
      dict incr swaps "[regsub {.*_} [$master getName] {}] to [regsub {.*_} [$target getName] {}]"
    }
    set candidates $kept
  }
  return $swaps
}

set swaps [recover [recovery_candidates {L SL} R] {120 80 60 45 35 28 22} $recovery_margin]
set swaps [dict merge $swaps [recover [recovery_candidates {SL} L] {40 30 22} $recovery_margin]]
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set changed {}
tee -file $report -append -quiet [list puts [format "power recovery: %s; worst setup %.1f ps, margin %.1f ps" \
  [join [lmap {kind count} $swaps {format "%s %d" $kind $count}] ", "] $wns $recovery_margin]]
report_stage_slack $report "after power recovery, extracted"

# Hold repair on the extracted wires. Hold at the fast corner read about
# 3 ps less at sign-off than here, and a chip timed flat loses 4 to 6 ps
# more, so the margin is 15 ps. Repair on the global route estimates at a
# margin of 20 ps took 17,500 buffers and still lost 9 ps to the extraction.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route
global_route -start_incremental
repair_timing -hold -hold_margin 15

# only the new buffers and the cells that the recovery resized or moved are
# legalized
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# every net on a new, resized or moved cell is routed again
set touched [dict create]
foreach inst [concat $added $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
tee -file $report -append -quiet [list puts [format "hold buffers added %d, nets routed again %d" \
  [llength $added] [dict size $touched]]]

detailed_route -output_drc $build/7_eco_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antenna_violations [check_antennas -report_file $build/7_eco_antenna.rpt]
global_connect

write_db $build/7_eco.odb
write_def $build/7_eco.def

# reports on extracted wires
define_process_corner -ext_model_index 0 X
file delete $build/7_eco.spef
if {[catch {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/7_eco.spef
  read_spef $build/7_eco.spef
} message]} {
  tee -file $report -append -quiet [list puts "extraction refused: $message"]
  estimate_parasitics -global_routing
  report_stage_slack $report "after repair, global route estimate"
} else {
  report_stage_slack $report "after repair, extracted"
}
set drc_markers 0
if {[file exists $build/7_eco_drc.rpt]} {
  set file [open $build/7_eco_drc.rpt]
  set drc_markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
tee -file $report -append -quiet [list puts "router DRC markers $drc_markers, antenna violations $antenna_violations"]

set dbu [$block getDbUnitsPerMicron]
set hold_area 0.0
foreach inst $added {
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
tee -file $report -append -quiet [list puts [format "hold buffers added %d, %.1f um2" [llength $added] $hold_area]]
tee -file $report -append -quiet {report_design_area}
