set design_input $::env(FLOW_BUILD)/3_pdn.odb
source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl

# The cells fill only the rows left between the macro columns, so the target
# density follows their share of the row area, with room for the repairs.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [expr {min(0.85, max(0.60, $cell_area / $row_area + 0.15))}]
utl::report [format "cells fill %.1f %% of the rows, density %.2f" [expr {100 * $cell_area / $row_area}] $density]

# a first pass that only orders the scan chains
global_placement -skip_io -density $density
scan_stitch_chains

global_placement -incremental -timing_driven -routability_driven -density $density

estimate_parasitics -placement
set report $build/4_global_place.rpt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -max -digits 1}

write_db $build/4_global_place.odb
write_def $build/4_global_place.def
