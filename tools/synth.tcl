set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# slow corner, in the flavours of SYNTH_VT
set libs {}
foreach vt $::env(SYNTH_VT) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# the macros' Liberty is in ns and pF, so it must come after the cells
lappend libs $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x64.lib
read_liberty $libs

# DFFHQx4 has no scan twin, the rest follows the platform
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# registers pair by name with the RTL for equivalence and sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set files {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
set includes {}
foreach folder $::env(SYNTH_INCLUDES) { lappend includes -include $folder }
read_rtl -top $::env(SYNTH_TOP) -parameter RUNS=$::env(RUNS) {*}$includes {*}$files
link_design $::env(SYNTH_TOP)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# an always-open gate would otherwise be removed
set_dont_touch [get_cells *u_icg]

synthesize -stages $out/stages
write_netlist $out/synth.v

report_results
report_cell_usage -flat
report_checks -path_count 5

# threshold mix of the standard cells
set count [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} { dict incr count $vt }
}
set total 0
dict for {vt number} $count { incr total $number }
dict for {vt number} $count {
    puts [format "vt %-2s %7d cells %5.1f%%" $vt $number [expr {100.0 * $number / max($total, 1)}]]
}
