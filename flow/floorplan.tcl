set design_input [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$::env(FLOW_BUILD)/1_synth.v"}]
source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl

# scan flops go in first, so that the outline counts their area
scan_swap_flops

set block [ord::get_db_block]

# macros by role
set prefetch {}
set fence_banks {}
set output_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {g_pair\[(\d+)\]\.u_pair.u_macro([01])} $name -> pair half]} {
    lappend prefetch [list $pair $half $inst]
  } elseif {[regexp {u_candidate_table} $name]} {
    set candidate_table $inst
  } elseif {[regexp {u_next_table} $name]} {
    set next_table $inst
  } elseif {[regexp {g_bank\[(\d+)\]\.u_fence} $name -> bank]} {
    lappend fence_banks [list $bank $inst]
  } elseif {[regexp {g_ring\[(\d+)\]\.u_output} $name -> half]} {
    lappend output_buffers [list $half $inst]
  } else {
    utl::error FLW 10 "macro $name has no place in the floorplan"
  }
}
set pairs [expr {[llength $prefetch] / 2}]
if {$pairs != ($runs + 1) / 2 || [llength $fence_banks] != $runs} {
  utl::error FLW 11 "netlist has $pairs prefetch pairs and [llength $fence_banks] fence banks, RUNS is $runs"
}

# columns, each listed from the bottom up
set west_pairs [expr {($pairs + 1) / 2}]
set column_west [list $candidate_table]
set column_middle [list $next_table]
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $prefetch]] {
  lassign $entry pair half inst
  if {$pair < $west_pairs} {
    lappend column_west $inst
  } else {
    lappend column_middle $inst
  }
}
set column_east {}
foreach entry [lsort -integer -index 0 $output_buffers] {
  lappend column_east [lindex $entry 1]
}
set fence_west {}
set fence_east {}
foreach entry [lsort -integer -index 0 $fence_banks] {
  lassign $entry bank inst
  if {$bank < ($runs + 1) / 2} {
    set fence_west [linsert $fence_west 0 $inst]
  } else {
    set fence_east [linsert $fence_east 0 $inst]
  }
}

# sizes in um
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  lassign [master_size $inst] width height
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set utilization 0.54
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Macro origins step by the 0.048 um M4 track pitch, so that every macro pin
# lands on a track. Two halos then cover every gap in a column.
set site_width 0.054
set row_height 0.27
set macro_grid 0.048
set halo 2.0
lassign [master_size $candidate_table] wide_width wide_height
lassign [master_size [lindex $fence_west 0]] bank_width bank_height
set wide_pitch [snap_up [expr {$wide_height + 2 * $halo}] $macro_grid]
set bank_pitch [snap_up [expr {$bank_height + 2 * $halo}] $macro_grid]

proc column_height {count pitch height} {
  return [expr {($count - 1) * $pitch + $height}]
}
set tallest [column_height [llength $column_west] $wide_pitch $wide_height]
foreach {count pitch height} [list [llength $column_middle] $wide_pitch $wide_height \
                                   [llength $column_east] $wide_pitch $wide_height \
                                   [llength $fence_west] $bank_pitch $bank_height] {
  set tallest [expr {max($tallest, [column_height $count $pitch $height])}]
}

# height from the tallest column, width from the area
set core_height [snap_up [expr {max($tallest, sqrt($core_area))}] $row_height]
set core_width [snap_up [expr {$core_area / $core_height}] $site_width]

# an outline frozen from an earlier netlist replaces the derived one
if {[info exists ::env(FROZEN_OUTLINE)] && $::env(FROZEN_OUTLINE) ne ""} {
  lassign $::env(FROZEN_OUTLINE) core_width core_height
}
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > 1.3} {
  utl::error FLW 12 [format "core %.2f x %.2f um has aspect %.2f" $core_width $core_height $aspect]
}

# three channels of equal width between the four columns
set fence_width [expr {2 * $bank_width}]
set channel [expr {($core_width - 3 * $wide_width - $fence_width) / 3.0}]
set x_west 0.0
set x_fence [snap_down [expr {$wide_width + $channel}] $site_width]
set x_middle [snap_down [expr {$x_fence + $fence_width + $channel}] $site_width]
set x_east [snap_down [expr {$core_width - $wide_width}] $site_width]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

proc place_column {macros x bottom pitch orientation} {
  set y $bottom
  foreach inst $macros {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + $pitch}]
  }
}
set fence_bottom [snap_down [expr {$core_height - [column_height [llength $fence_west] $bank_pitch $bank_height]}] $macro_grid]
place_column $column_west $x_west 0.0 $wide_pitch MY
place_column $fence_west $x_fence $fence_bottom $bank_pitch R0
place_column $fence_east [expr {$x_fence + $bank_width}] $fence_bottom $bank_pitch MY
place_column $column_middle $x_middle 0.0 $wide_pitch R0
place_column $column_east $x_east 0.0 $wide_pitch R0

# keep-outs
proc blockage {x1 y1 x2 y2 soft} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $box setSoft
  }
}

# Channel mouths are kept light for the placer, because routes to the logic
# south of the fence banks and north of the output buffers turn there.
set mouth 10.0
blockage [expr {$wide_width + $halo}] [expr {$fence_bottom - $mouth}] \
  [expr {$x_middle - $halo}] [expr {$fence_bottom + $mouth}] 1
set east_top [column_height [llength $column_east] $wide_pitch $wide_height]
blockage [expr {$x_middle + $wide_width + $halo}] [expr {$east_top - $mouth}] \
  [expr {$x_east - $halo}] [expr {$east_top + $mouth}] 1

# rows, taps and supplies
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# West and east ports sit on M6 above the edge columns, in bus order, on
# evenly spaced tracks clear of the M6 straps. They are placed by hand because
# the pin placer keeps off edges that a macro touches.
set m6_track_offset 0.016
set m6_track_pitch 0.064
set strap_low [expr {$m6_strap_offset - $m6_strap_width / 2 - 0.06}]
set strap_high [expr {$m6_strap_offset + 1.5 * $m6_strap_width + $m6_strap_spacing + 0.06}]
proc spread_ports {patterns x low high} {
  global m6_track_offset m6_track_pitch m6_strap_pitch strap_low strap_high
  set tracks {}
  for {set y [expr {$m6_track_offset + ceil(($low - $m6_track_offset) / $m6_track_pitch) * $m6_track_pitch}]} \
      {$y < $high} {set y [expr {$y + $m6_track_pitch}]} {
    set phase [expr {fmod($y, $m6_strap_pitch)}]
    if {$phase < $strap_low || $phase > $strap_high} {
      lappend tracks $y
    }
  }
  set ports [lsort -dictionary [lmap port [get_ports $patterns] {get_property $port name}]]
  # the clock enters at the middle of its edge, toward the root gate
  set clock [lsearch -exact $ports core_clk]
  if {$clock >= 0} {
    set ports [linsert [lreplace $ports $clock $clock] [expr {[llength $ports] / 2}] core_clk]
  }
  set step [expr {double([llength $tracks]) / [llength $ports]}]
  set index [expr {$step / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer M6 -location [list $x [lindex $tracks [expr {int($index)}]]] -force_to_die_boundary
    set index [expr {$index + $step}]
  }
}
spread_ports {core_clk rd_*} 0 0 $core_height
spread_ports {wr_* desc_*} $core_width 0 $east_top

# north and south ports where their logic sits
set_io_pin_constraint -pin_names [get_ports {job_* core_rst_n}] -region top:$x_fence-[expr {$x_middle + $wide_width}]
set_io_pin_constraint -pin_names [get_ports {axi_* reg_rst_n}] -region top:$x_middle-$core_width
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:*
# North and south pins stay off the M5 straps, which would short them.
set strap_exclusions {}
for {set x $m5_strap_offset} {$x < $core_width} {set x [expr {$x + $m5_strap_pitch}]} {
  set low [expr {max(0.0, $x - 0.3)}]
  set high [expr {min($core_width, $x + 2 * $m5_strap_width + $m5_strap_spacing + 0.3)}]
  lappend strap_exclusions -exclude top:$low-$high -exclude bottom:$low-$high
}
place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 2 {*}$strap_exclusions

set summary [format "core %.3f x %.3f um, aspect %.3f\ncells %.1f um2, macros %.1f um2, utilization %.2f %%\n" \
  $core_width $core_height $aspect $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
append summary [format "columns at x %.3f %.3f %.3f %.3f um, channels %.3f %.3f %.3f um\n" \
  $x_west $x_fence $x_middle $x_east [expr {$x_fence - $wide_width}] \
  [expr {$x_middle - $x_fence - $fence_width}] [expr {$x_east - $x_middle - $wide_width}]]
append summary [format "fence banks from y %.3f um, output buffers up to y %.3f um\n" $fence_bottom $east_top]
utl::report $summary
set report [open $build/2_floorplan.rpt w]
puts -nonewline $report $summary
close $report

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
