set stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "9_grid"}]
set design_input $::env(FLOW_BUILD)/$stage.odb
set ::env(SDC_FILE) [file normalize [file dirname [info script]]/../constraints/cme_handoff.sdc]
source [file dirname [info script]]/common.tcl

set handoff $build/handoff
file mkdir $handoff

# The abstract is the same at every corner, so only the slow run writes it.
set corner $::env(HANDOFF_CORNER)
if {$corner eq "slow"} {
  write_abstract_lef $handoff/cme.lef
}

# One corner a run. With both scenes loaded, the fast model took values of
# the slow scene, among them its minimum period (954 ps instead of 557 ps).
lassign [dict get {slow {_SS_nldm 0.63 100} fast {_FF_nldm 0.77 0}} $corner] corner_suffix voltage temperature
set corner_files [lmap lib $lib_files {string map [list _SS_nldm $corner_suffix] $lib}]
foreach lib $corner_files {
  if {$lib ni $lib_files} {
    read_liberty $lib
  }
}
define_scene $corner -liberty $corner_files
set ::clock_tree_built 1
read_sdc $sdc_file

# The constraints source a procedure file of the sign-off installation for the port
# budgets, so the slow run also writes them with every value resolved.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $handoff/cme.sdc
}

# extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/cme_$corner.spef
read_spef $handoff/cme_$corner.spef
file delete $handoff/cme_$corner.spef

# The model keeps the derates in its setup, hold, pulse width and period checks,
# but writes its clock-to-output arcs and clock tree paths without them. The top
# derates those as it derates its own cells.
set model_file $handoff/cme_$corner.lib
write_timing_model -scene $corner -library_name cme_$corner -cell_name cme $model_file

# The model is written with 0.70 V and 25 C at every corner, so the corner's
# own supply and temperature replace them.
set file [open $model_file]
set model [read $file]
close $file
regsub {nom_voltage : [^;]*;} $model "nom_voltage : $voltage;" model
regsub {nom_temperature : [^;]*;} $model "nom_temperature : $temperature;" model
regsub {voltage_map\("VDD", [^)]*\);} $model "voltage_map(\"VDD\", $voltage);" model
set file [open $model_file w]
puts -nonewline $file $model
close $file

# insertion delay on the clock pin, at 0 ps input transition
regexp {pin\("core_clk"\) \{.*?\n    \}} $model clock_pin
foreach type {min max} {
  set pattern [format {%s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $type]
  if {![regexp $pattern $clock_pin -> delay]} {
    error "core_clk in $model_file carries no ${type}_clock_tree_path"
  }
  utl::report "$corner corner: core_clk ${type}_clock_tree_path $delay ps"
}
