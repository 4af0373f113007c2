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

# A run of one other corner links that corner's libraries alone. Some fast
# cells have arcs that their slow twins lack, such as an XNOR2's arc with no
# condition, and a design linked to the slow libraries never times them.
# The fast files are named after the slow ones, since the kit has two names
# for one of them.
if {[info exists ::env(LIB_CORNER)]} {
  set lib_files [lmap lib $lib_files {string map [list _SS_nldm _$::env(LIB_CORNER)_nldm] $lib}]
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

# After the tree the constraints count port budgets from the register nearest
# the mean clock arrival, which they pick when they are read. Read ahead of the
# wires, they picked one that the routed wires put 10 ps after the mean at FF,
# and hold on input paths read that much better than at sign-off. So they are
# read once the wires are loaded, and the wires are loaded again for the
# output loads that they set.
proc read_sdc_on_wires {load_wires} {
  uplevel #0 $load_wires
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  uplevel #0 $load_wires
}

# scan_en is held at 0 by the functional constraints, and a net held constant
# shows no slew, so its buffer tree was left out of slew repair and missed the
# limit in shift. Design repair runs with the case lifted.
proc repair_design_all {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}
