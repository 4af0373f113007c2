set design_input $::env(FLOW_BUILD)/7_eco.odb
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

# Filler cells of every flavour, each gap filled in its neighbours' implant.
# Decaps are left out because after routing they can break the spacing to
# the wires.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# final checks
set report $build/8_final.rpt
tee -file $report -quiet {check_placement -verbose}
drt::check_drc -output_file $build/8_final_drc.rpt
set file [open $build/8_final_drc.rpt]
set drc_markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antenna_violations [check_antennas -report_file $build/8_final_antenna.rpt]
tee -file $report -append -quiet {check_power_grid -net VDD}
tee -file $report -append -quiet {check_power_grid -net VSS}
tee -file $report -append -quiet [list puts "router DRC markers $drc_markers, antenna violations $antenna_violations"]

write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/8_final.v

# timing on extracted wires
define_process_corner -ext_model_index 0 X
file delete $build/8_final.spef
if {[catch {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/8_final.spef
} message]} {
  tee -file $report -append -quiet [list puts "extraction refused: $message"]
  read_sdc_on_wires {estimate_parasitics -placement}
  set wires "placement estimate"
} else {
  read_sdc_on_wires [list read_spef $build/8_final.spef]
  set wires extracted
}
foreach name {slow fast} {
  set scene [sta::find_scene $name]
  set line [format "%s corner, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name $wires \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  tee -file $report -append -quiet [list puts $line]
}
tee -file $report -append -quiet {report_design_area}

# threshold mix, physical cells aside
set cell_count 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER)} $master]} {
    continue
  }
  incr cell_count
  if {[string match *_SL $master]} {
    incr slvt_count
  }
}
tee -file $report -append -quiet [list puts [format "SLVT cells %d of %d, %.1f %%" $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]]

# GDS of the design and its cells. The memories come with no layout, so
# their cells stay empty, as in the platform's own flow.
set cell_gds [lmap vt $vt_flavours {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]

# The DEF reader places a mirrored row's cells by their LEF size, so every
# cell LEF must be read with the DEF, or flipped rows land one row low.
set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend cell_lefs $platform/lef/$master.lef
}
exec klayout -zz -r $flow_dir/merge_gds.py \
  -rd design=$build/8_final.def \
  -rd technology_file=$platform/KLayout/asap7.lyt \
  -rd lef_files=[join $cell_lefs] \
  -rd cell_files=[join $cell_gds] \
  -rd empty_cells=fakeram.* \
  -rd output=$build/8_final.gds >@ stdout 2>@ stderr
