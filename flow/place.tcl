set design_input $::env(FLOW_BUILD)/4_global_place.odb
source [file dirname [info script]]/common.tcl

# slow corner, with the derates and uncertainty of the constraints
estimate_parasitics -placement

# Every port gets its own buffer beside the pin. The buffering passes over an
# input held constant, so the scan_en case value is lifted for it.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]

# The axi_phase flip-flop stands beside the port's buffer at its pin, since
# its 0.80 ns output budget leaves about 170 ps for the clock path, the
# flip-flop and the route to the pin. It is found from the port, back through
# the port buffer and the inverter after its inverting output, and it and the
# cells between are legalized with the rest.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set phase_buffer [[[[$block findBTerm axi_phase] getNet] getFirstOutput] getInst]
set phase_chain {}
set cell $phase_buffer
while {[regexp {^(BUF|INV)} [[$cell getMaster] getName]] && [llength $phase_chain] < 4} {
  set driver [[$cell findITerm A] getNet]
  set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getFirstOutput]}]
  if {$driver eq "NULL"} {
    break
  }
  set cell [$driver getInst]
  lappend phase_chain $cell
}
if {[llength $phase_chain] == 0 || ![regexp {^(SDF|DFF)} [[$cell getMaster] getName]]} {
  utl::error FLW 21 "the axi_phase port buffer is not reached from a flip-flop through buffers and inverters"
}
set phase_flop $cell
lassign [$phase_buffer getLocation] x y
foreach cell $phase_chain {
  $cell setLocation $x [expr {$y - $row_height}]
  $cell setPlacementStatus PLACED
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
source $flow_dir/../scripts/check_port_buffers.tcl

# where the axi_phase flip-flop ended, from its pin
set pin_box [[lindex [[$block findBTerm axi_phase] getBPins] 0] getBBox]
set flop_box [$phase_flop getBBox]
set phase_distance [expr {(abs([$flop_box xMin] - [$pin_box xMin]) + abs([$flop_box yMax] - [$pin_box yMin])) \
  / double([$block getDbUnitsPerMicron])}]

write_db $build/5_place.odb
write_def $build/5_place.def

# reports
set report $build/5_place.rpt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet [list puts [format "axi_phase flip-flop %s (%s), %.1f um from its pin" \
  [$phase_flop getName] [[$phase_flop getMaster] getName] $phase_distance]]
tee -file $report -append -quiet [list report_checks -to [get_ports axi_phase] -path_delay max -format end]
foreach clock [all_clocks] {
  set group [get_property $clock name]
  tee -file $report -append -quiet [list report_checks -path_group $group -path_delay max -format end -group_path_count 1]
}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -max -digits 1}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1}
