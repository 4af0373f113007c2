set design_input $::env(FLOW_BUILD)/4_global_place.odb
source [file dirname [info script]]/common.tcl

# slow corner, with the derates and uncertainty of the constraints
estimate_parasitics -placement

# Every port gets its own buffer beside the pin. The buffering passes over an
# input held constant, so cme8 lifts the scan_en case value for it; release
# 1.0 of cme was built without that and keeps its flow.
set lift_scan_case [expr {$::env(CONFIG) ne "cme"}]
if {$lift_scan_case} {
  unset_case_analysis [get_ports scan_en]
}
buffer_ports -inputs -outputs
if {$lift_scan_case} {
  set_case_analysis 0 [get_ports scan_en]
}
repair_design_all
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
global_connect

# each input port net drives its buffer alone
if {$lift_scan_case} {
  source $flow_dir/../scripts/check_port_buffers.tcl
}

write_db $build/5_place.odb
write_def $build/5_place.def

# reports
set report $build/5_place.rpt
tee -file $report -quiet {report_design_area}
foreach clock [all_clocks] {
  set group [get_property $clock name]
  tee -file $report -append -quiet [list report_checks -path_group $group -path_delay max -format end -group_path_count 1]
}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -max -digits 1}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1}
