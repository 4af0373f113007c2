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

# The scan_out gates and the buffers after them stand beside the scan_out
# port buffers, next to the scan_en pin, rather than at the chain ends. At
# a chain end in the far half of the die, scan_en reached the gate through
# 19 levels of its fanout tree and back, and scan_out missed setup in shift.
set scan_en_pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set die [$block getDieArea]
set inward [expr {[[$scan_en_pin getBBox] yMin] < ([$die yMin] + [$die yMax]) / 2 ? $row_height : -$row_height}]
set scan_out_gates {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} {
    continue
  }
  set cell [[[$bterm getNet] getFirstOutput] getInst]
  lassign [$cell getLocation] x y
  while {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
    set cell [[[[$cell findITerm A] getNet] getFirstOutput] getInst]
    $cell setLocation $x [expr {$y + $inward}]
    $cell setPlacementStatus PLACED
  }
  if {![string match AND* [[$cell getMaster] getName]]} {
    utl::error FLW 22 "[$bterm getName] is not driven by its scan_out gate through buffers"
  }
  lappend scan_out_gates $cell
}

repair_design_all

# The scan_out gates take scan_en from its port buffer, ahead of the fanout
# tree that the repair built, so their depth no longer follows the tree.
set scan_en_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_en_root [[$scan_en_buffer findITerm Y] getNet]
foreach gate $scan_out_gates {
  set enable [$gate findITerm B]
  $enable disconnect
  $enable connect $scan_en_root
}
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
