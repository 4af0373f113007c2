# Every module is kept, but logic is still optimised across the borders, so
# the cells match the flat build and each is grouped into a module it came from.
set_keep_hierarchy -all -across

# Kept levels are joined by / in names, so the gate pin that defines reg_clk
# is renamed in a copy of the constraints. Without it reg_clk reaches nothing.
set out $::env(SYNTH_OUT)
set file [open $::env(SYNTH_SDC)]
set text [read $file]
close $file
set renamed [string map {u_clocks.u_reg_gate.u_icg/ u_clocks/u_reg_gate/u_icg/} $text]
if {$renamed eq $text} {
    error "no reg_clk source pin to rename in $::env(SYNTH_SDC)"
}
set file [open $out/units.sdc w]
puts -nonewline $file $renamed
close $file
set ::env(SYNTH_SDC) $out/units.sdc

# libraries, register policy and dont-use list of the flat build
source [file dirname [info script]]/synth.tcl

write_netlist -flat -paths $out/units.v
