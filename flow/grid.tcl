# The power grid's vias are redrawn to the deck's via width rules, and the M6
# straps cut into segments, on the routed database, since the grid generator
# draws neither. Signal nets near the new shapes are routed again.
set design_input $::env(FLOW_BUILD)/8_final.odb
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

set report $build/9_grid.rpt
file delete $report
proc note {line} {
  tee -file $::report -append -quiet [list puts $line]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc make_via {name boxes} {
  set via [odb::dbVia_create $::block $name]
  foreach {layer x1 y1 x2 y2} $boxes {
    odb::dbBox_create $via [$::tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  return $via
}

proc via_name {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    return [[$box getTechVia] getName]
  }
  return [$via getName]
}

# Each cut of the grid's vias lies on an edge of the strap above it, as the
# via width rules of V2.M3, V4.M5 and V6.M7 ask. V2 keeps the two outer cuts
# of its pad. V4 moves to the M5 strap's edges, and its M4 pad grows to
# enclose them by 11 nm. V6 becomes four bars of the M7 strap's width.
set via23 [make_via grid_via23 {
  M2 -50 -9 50 9  M3 -45 -14 45 14  V2 -45 -9 -27 9  V2 27 -9 45 9}]
set via45 [make_via grid_via45 {
  M4 -71 -12 71 12  M5 -60 -23 60 23  V4 -60 -12 -36 12  V4 36 -12 60 12}]
set via67_boxes {M6 -272 -144 272 144  M7 -272 -144 272 144}
foreach center {-117 -39 39 117} {
  lappend via67_boxes V6 -272 [expr {$center - 16}] 272 [expr {$center + 16}]
}
set via67 [make_via grid_via67 $via67_boxes]

# One V5 bar under each end of an M6 segment, on the edge of the M5 strap
# where the segment ends, since V5.M6 asks that a V5 edge meet an M6 edge
# across the strap. The deck passes a cut on no more than two opposite such
# edges, so the bar is the kit's 0.16 um one, clear of the segment's long
# sides. It is placed by its centre, because the power grid checks join a
# via only to the shapes at its origin.
set via56 [make_via grid_via56 {M5 -12 -80 12 80  M6 -12 -80 12 80  V5 -12 -80 12 80}]

# straps by net and layer
set straps [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        dict lappend straps $net_name,[[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc strap_edges {net_name layer x} {
  foreach strap [dict get $::straps $net_name,$layer] {
    lassign $strap x1 y1 x2 y2
    if {$x1 < $x && $x < $x2} {
      return [list $x1 $x2]
    }
  }
  error "no $layer strap of $net_name at x $x"
}

# M6 segments: each M7 strap feeds the M5 straps on either side of it, and
# a segment ends on the inner edge of each. Rows that reach the die's edge
# keep a stub from their pin to the outer M5 strap.
set roles [dict create]
set pairs [dict create]
foreach net_name {VDD VSS} {
  set m5 [lsort -integer [lmap strap [dict get $straps $net_name,M5] {lindex $strap 0}]]
  set m7 [lsort -integer [lmap strap [dict get $straps $net_name,M7] {lindex $strap 0}]]
  foreach x7 $m7 {
    set left ""
    set right ""
    foreach x5 $m5 {
      if {$x5 + 120 <= $x7} {
        set left $x5
      } elseif {$right eq "" && $x5 >= $x7 + 544} {
        set right $x5
      }
    }
    if {$left eq "" || $right eq ""} {
      error "M7 strap of $net_name at $x7 has no M5 strap on one side"
    }
    foreach x5 [list $left $right] role {left right} {
      if {[dict exists $roles $net_name,$x5]} {
        error "M5 strap of $net_name at $x5 pairs with two M7 straps"
      }
      dict set roles $net_name,$x5 $role
    }
    dict lappend pairs $net_name [list [expr {$left + 120 - 24}] [expr {$right + 24}]]
  }
  if {[llength [dict keys $roles $net_name,*]] != [llength $m5]} {
    error "not every M5 strap of $net_name pairs with an M7 strap"
  }
  dict set outer $net_name [list [lindex $m5 0] [expr {[lindex $m5 end] + 120}]]
}

# the M6 pieces of each row, and the bars under their ends
proc row_pieces {net_name x1 x2} {
  lassign [dict get $::outer $net_name] first last
  set pieces {}
  if {$x1 < $first} {
    lappend pieces [list $x1 [expr {$first + 24}]]
  }
  lappend pieces {*}[dict get $::pairs $net_name]
  if {$x2 > $last} {
    lappend pieces [list [expr {$last - 24}] $x2]
  }
  return $pieces
}
set rows [dict create]
foreach net_name {VDD VSS} {
  foreach strap [dict get $straps $net_name,M6] {
    lassign $strap x1 y1 x2 y2
    dict set rows $net_name,[expr {($y1 + $y2) / 2}] [list $x1 $x2]
  }
}

# replace the vias
set replaced [dict create]
set pads {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set name [via_name $box]
      lassign [$box getViaXY] x y
      set type [$box getWireShapeType]
      set via ""
      switch -glob -- $name {
        VIA23_1_3_* {
          set via $via23
        }
        VIA45_1_2_* {
          lassign [strap_edges $net_name M5 $x] x1 x2
          if {$x1 != $x - 60 || $x2 != $x + 60} {
            error "V4 at $x $y is not centred on its strap ($x1 to $x2)"
          }
          set via $via45
          lappend pads [list $x $y]
        }
        via6_7_* {
          lassign [strap_edges $net_name M7 $x] x1 x2
          if {$x1 != $x - 272 || $x2 != $x + 272} {
            error "V6 at $x $y is not centred on its strap ($x1 to $x2)"
          }
          set via $via67
        }
        via5_6_* {
          lassign [dict get $rows $net_name,$y] x1 x2
          set bars {}
          foreach piece [row_pieces $net_name $x1 $x2] {
            lassign $piece start end
            if {$start == $x + 36} {
              lappend bars [expr {$x + 48}]
            }
            if {$end == $x - 36} {
              lappend bars [expr {$x - 48}]
            }
          }
          if {[llength $bars] == 0} {
            error "no M6 piece ends on the M5 strap at $x $y"
          }
          odb::dbSBox_destroy $box
          foreach bar $bars {
            odb::dbSBox_create $swire $via56 $bar $y $type
          }
          dict incr replaced $name
          continue
        }
      }
      if {$via ne ""} {
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $via $x $y $type
        dict incr replaced $name
      }
    }
  }
}
dict for {name count} $replaced {
  note "replaced via $name: $count"
}

# M6 straps become segments
set m6 [$tech findLayer M6]
foreach net_name {VDD VSS} {
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box getWireShapeType] eq "STRIPE"} {
        set y1 [$box yMin]
        set y2 [$box yMax]
        foreach piece [row_pieces $net_name [$box xMin] [$box xMax]] {
          lassign $piece x1 x2
          odb::dbSBox_create $swire $m6 $x1 $y1 $x2 $y2 STRIPE
          incr count
        }
        odb::dbSBox_destroy $box
      }
    }
  }
  note "M6 segments of $net_name: $count"
}

# Signal nets near the larger M4 pads and the moved V4 cuts are routed
# again: M4 within 40 nm along the track or 24 nm across it, V4 within 33 nm.
set buckets [dict create]
foreach pad $pads {
  lassign $pad x y
  dict lappend buckets [expr {$y / 100}] $pad
}
proc near_pad {x1 y1 x2 y2 cut} {
  for {set bucket [expr {($y1 - 60) / 100}]} {$bucket <= ($y2 + 60) / 100} {incr bucket} {
    if {![dict exists $::buckets $bucket]} {
      continue
    }
    foreach pad [dict get $::buckets $bucket] {
      lassign $pad x y
      if {$x1 < $x + 111 && $x2 > $x - 111 && $y1 < $y + 36 && $y2 > $y - 36} {
        return 1
      }
      if {$cut} {
        foreach cx1 [list [expr {$x - 60}] [expr {$x + 36}]] {
          set dx [expr {max(0, max($cx1 - $x2, $x1 - $cx1 - 24))}]
          set dy [expr {max(0, max($y - 12 - $y2, $y1 - $y - 12))}]
          if {$dx * $dx + $dy * $dy < 33 * 33} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
set m4 [$tech findLayer M4]
set touched {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$bottom ne "M4" && $top ne "M4"} {
        continue
      }
      set cut [expr {$bottom eq "M4"}]
    } elseif {[$shape getTechLayer] eq $m4} {
      set cut 0
    } else {
      continue
    }
    if {[near_pad [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $cut]} {
      lappend touched $net
      break
    }
  }
}
note "signal nets near the new M4 pads and V4 cuts: [llength $touched]"

# route the touched nets again
set_global_routing_layer_adjustment M2-M7 0.25
global_route
global_route -start_incremental
foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $build/9_grid_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antenna_violations [check_antennas -report_file $build/9_grid_antenna.rpt]
global_connect

# final checks
tee -file $report -append -quiet {check_placement -verbose}
drt::check_drc -output_file $build/9_grid_drc.rpt
set file [open $build/9_grid_drc.rpt]
set drc_markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
tee -file $report -append -quiet {check_power_grid -net VDD}
tee -file $report -append -quiet {check_power_grid -net VSS}
note "router DRC markers $drc_markers, antenna violations $antenna_violations"

write_db $build/9_grid.odb
write_def $build/9_grid.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/9_grid.v

# timing on extracted wires
define_process_corner -ext_model_index 0 X
file delete $build/9_grid.spef
if {[catch {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/9_grid.spef
} message]} {
  note "extraction refused: $message"
  read_sdc_on_wires {estimate_parasitics -placement}
  set wires "placement estimate"
} else {
  read_sdc_on_wires [list read_spef $build/9_grid.spef]
  set wires extracted
}
foreach name {slow fast} {
  set scene [sta::find_scene $name]
  note [format "%s corner, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name $wires \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# GDS, as the final stage writes it
set cell_gds [lmap vt $vt_flavours {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend cell_lefs $platform/lef/$master.lef
}
exec klayout -zz -r $flow_dir/merge_gds.py \
  -rd design=$build/9_grid.def \
  -rd technology_file=$platform/KLayout/asap7.lyt \
  -rd lef_files=[join $cell_lefs] \
  -rd cell_files=[join $cell_gds] \
  -rd empty_cells=fakeram.* \
  -rd output=$build/9_grid.gds >@ stdout 2>@ stderr
