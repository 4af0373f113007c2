set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set design_input $::env(FLOW_BUILD)/$stage.odb
set ::env(SDC_FILE) [file normalize [file dirname [info script]]/../constraints/cme_shift.sdc]

# one corner a run, linked to its own libraries, as the hand-off views are written
set ::env(LIB_CORNER) [dict get {slow SS typical TT fast FF} $corner]
source [file dirname [info script]]/../flow/common.tcl
define_scene $corner -liberty $lib_files
read_sdc_on_wires [list read_spef $build/$stage.spef]

# scan_en is an input of the shift budget, so its tree is timed to every
# enable that it reaches. The shift constraints of release 1.2 hold no case
# value on it; a held net would leave no path, and that stops the script.

set endpoints [dict create "scan flop enable" {} "clock gate test enable" {} other {}]
foreach pin [get_pins -hierarchical */SE] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match SDF* $master] ? "scan flop enable" : [string match ICG* $master] ? "clock gate test enable" : "other"}]
  dict lappend endpoints $kind $pin
}
dict set endpoints "scan_out" [get_ports scan_out*]

set negative 0
set report [open $build/scan_en_timing_$corner.txt w]
dict for {kind pins} $endpoints {
  if {[llength $pins] == 0} {
    continue
  }
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      error "no $check path from scan_en to any $kind: is it held at a case value?"
    }
    set worst ""
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name [get_property $path endpoint]]
      }
      if {$slack < 0} {
        incr failing
        incr negative
      }
    }
    set line [format "%s %s %s: worst %.1f ps at %s, %d of %d endpoints negative" $corner $kind $check \
      $worst $worst_pin $failing [llength $paths]]
    puts $report $line
    utl::report $line
  }
}
# named endpoints, such as a moved load, before and after an ECO
if {[info exists ::env(TIMING_PINS)]} {
  set by_name [dict create]
  foreach pin [get_pins -hierarchical */SE] {
    dict set by_name [get_full_name $pin] $pin
  }
  foreach name $::env(TIMING_PINS) {
    if {![dict exists $by_name $name]} {
      error "no enable pin $name"
    }
    set pin [dict get $by_name $name]
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay $delay]
      if {[llength $paths] != 1} {
        error "no $check path from scan_en to $name"
      }
      set slack [get_property [lindex $paths 0] slack]
      if {$slack < 0} {
        incr negative
      }
      set line [format "%s pin %s %s: %.1f ps" $corner $name $check $slack]
      puts $report $line
      utl::report $line
    }
  }
}
close $report
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 1 \
  > $build/scan_en_hold_$corner.rpt
if {$negative > 0} {
  error "$negative scan_en paths with a negative slack at the $corner corner"
}
