set stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "9_grid"}]
set design_input $::env(FLOW_BUILD)/$stage.odb
set ::env(SDC_FILE) [file normalize [file dirname [info script]]/../constraints/cme_handoff.sdc]

# One corner a run, linked to that corner's libraries. With both scenes
# loaded, the fast model took values of the slow scene, among them its
# minimum period (954 ps instead of 557 ps).
set corner $::env(HANDOFF_CORNER)
lassign [dict get {slow {SS 0.63 100} fast {FF 0.77 0}} $corner] ::env(LIB_CORNER) voltage temperature
source [file dirname [info script]]/common.tcl
define_scene $corner -liberty $lib_files

set handoff $build/handoff
file mkdir $handoff

# The abstract is the same at every corner, so only the slow run writes it.
if {$corner eq "slow"} {
  write_abstract_lef $handoff/cme.lef
}

# extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/cme_$corner.spef
read_sdc_on_wires [list read_spef $handoff/cme_$corner.spef]
file delete $handoff/cme_$corner.spef

# The constraints source a procedure file of the sign-off installation for the port
# budgets, so the slow run also writes them with every value resolved.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $handoff/cme.sdc
}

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

# The model writer counts the derates into the minimum period in a way of its
# own: equal to the timing of the register paths with no derates, 0.12 ps
# above it on the layout of release 1.3 with them. The period that the same
# paths give in this session, which flat timing of the chip gives too,
# replaces it.
set min_period [format %.5f [expr {1e12 * [sta::find_clk_min_period [lindex [get_clocks core_clk] 0] 0]}]]
set pattern {(minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[0-9.]+}
if {[regexp -all {minimum_period;} $model] != 1 || ![regsub $pattern $model "\\1$min_period\\2$min_period" model]} {
  error "core_clk in $model_file has no minimum period to replace"
}
utl::report "$corner corner: core_clk minimum period $min_period ps"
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
