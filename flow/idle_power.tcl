set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]

# one corner a run: slow (SS, 0.63 V, 100 C), where the target is judged, or
# typical (TT, 0.70 V, 25 C); every threshold flavour
set corner [dict get {slow SS typical TT} $::env(POWER_CORNER)]
set lib_files {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend lib_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
  }
  lappend lib_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
}
# the memories have a typical view only, read at both corners
foreach master {fakeram7_64x256 fakeram_256x64} {
  lappend lib_files $platform/lib/NLDM/$master.lib
}
foreach lib $lib_files {
  read_liberty $lib
}

# routed design with its extracted wires
read_db $::env(POWER_DESIGN)
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/cme_func.sdc
read_spef $::env(POWER_SPEF)

# activity of one window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
tee -file $::env(POWER_OUT).annotation -quiet {report_activity_annotation}
report_power -digits 4
report_power -digits 4 -format json > $::env(POWER_OUT).json
