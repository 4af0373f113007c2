set design_input $::env(FLOW_BUILD)/6_scan_en.odb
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

set report $build/7_route.rpt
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

# Global route must end without overflow, or the stage stops here.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/7_route_congestion.rpt
read_sdc_on_wires {estimate_parasitics -global_routing}
report_stage_slack $report "global route"

# repair on the global routes
global_route -start_incremental
repair_design_all
repair_timing -setup -setup_margin 10

# Rebuffering for setup left a few nets near the slew limit, which the
# extracted wires then passed, so slew is repaired again with a wide margin.
repair_design_all -slew_margin 30 -cap_margin 20
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_slack $report "after repair"

# detailed route, M8 and M9 stay with the grid
proc route_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}
detailed_route -output_drc $build/7_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# A route that ends with markers goes on from its own wires in a second call.
# On cme8 the first call once left a short between two nets, and extraction
# refuses a layout with shorts.
if {[route_markers $build/7_route_drc.rpt] > 0} {
  detailed_route -output_drc $build/7_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
set antenna_violations [check_antennas -report_file $build/7_route_antenna.rpt]
global_connect

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build/7_route.odb
write_def $build/7_route.def

# Reports are taken on extracted wires. The extraction refuses a layout with
# shorts, which the global route estimate then stands in for.
define_process_corner -ext_model_index 0 X
file delete $build/7_route.spef
if {[catch {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/7_route.spef
  read_spef $build/7_route.spef
} message]} {
  tee -file $report -append -quiet [list puts "extraction refused: $message"]
  estimate_parasitics -global_routing
  report_stage_slack $report "routed, global route estimate"
} else {
  report_stage_slack $report "routed, extracted"
}
set drc_markers [route_markers $build/7_route_drc.rpt]
tee -file $report -append -quiet [list puts "router DRC markers $drc_markers, antenna violations $antenna_violations"]

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set hold_count 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
tee -file $report -append -quiet [list puts [format "hold buffers added %d, %.1f um2" $hold_count $hold_area]]
tee -file $report -append -quiet {report_wire_length -summary}
tee -file $report -append -quiet {report_design_area}
