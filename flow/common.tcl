set_thread_count 4

set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set build $::env(FLOW_BUILD)
set runs [expr {[info exists ::env(RUNS)] ? $::env(RUNS) : 8}]

# slow corner libraries, every threshold flavour
set vt_flavours {R L SL}
set lib_files {}
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend lib_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
  lappend lib_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
set macro_masters {fakeram7_64x256 fakeram_256x64}
foreach master $macro_masters {
  lappend lib_files $platform/lib/NLDM/$master.lib
}
foreach lib $lib_files {
  read_liberty $lib
}

# design from the netlist, a DEF or the previous stage
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  if {[file extension $design_input] eq ".def"} {
    read_def $design_input
  } else {
    read_verilog $design_input
    link_design cme
  }
}

# parasitics
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# They carry supplies only, so their capacitance stays negligible.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Clock wires are estimated as M5, because the platform's clock value is
# several times the resistance of the layers that the tree uses.
set_wire_rc -clock -layer M5

# signals stay on M2 to M7, so M8 and M9 carry only the grid
set signal_layers M2-M7
set clock_layers M4-M7
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# M6 supply straps, which the west and east ports keep clear of
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$flow_dir/../constraints/cme_func.sdc"}]
read_sdc $sdc_file

# scan_en is held at 0 by the functional constraints, and a net held constant
# shows no slew, so its buffer tree was left out of slew repair and missed the
# limit in shift. Design repair runs with the case lifted.
proc repair_design_all {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}
