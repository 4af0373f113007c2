set design_input $::env(FLOW_BUILD)/5_place.odb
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
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the reg_clk gate at the die centre, where the engine's root gate stood
# before its enable moved into the leaf gates
set die [$block getDieArea]
set inst [$block findInst u_clocks.u_reg_gate.u_icg]
$inst setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
$inst setPlacementStatus PLACED

# The wrapper's ICGx2 drove each gate's subtree with slow edges, so every
# gate takes the strongest gate of the same footprint, in SLVT like the tree.
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_L"} {
    $inst swapMaster $strong_gate
  }
}
detailed_placement

# The memories leave the tree and rejoin it afterwards, ahead of their
# neighbours by their internal clock delay. Left in, the tree builder would
# balance their pins against the flops and clock them late.
set internal_delay [dict create fakeram_256x64 50 fakeram7_64x256 80]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend memories [list $inst [[[$iterm getNet] getFirstOutput] getInst]]
    $iterm disconnect
  }
}

# tree
# Clock cells are SLVT. With LVT cells the insertion delay of core_clk stayed
# 38 ps over its limit after routing.
set clock_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# Leaf clusters of at most 32 sinks within 60 um: with 64 within 80 um the
# latest register of the new placement came 1.9 ps over the insertion limit.
set tree_options [list -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_cells \
  -sink_clustering_size 32 -sink_clustering_max_diameter 60]
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/6_cts.tcl]} {
  source $::env(PNR_HOOKS)/6_cts.tcl
}

# the configuration's own tree settings, where it has them
set config_script $flow_dir/$::env(CONFIG)/6_cts.tcl
if {[file exists $config_script]} {
  source $config_script
}
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options

# budgets follow the tree
read_sdc_on_wires {estimate_parasitics -placement}

# mean register arrival, which the memories aim at
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_mean [expr {$total / $count}]

# nets of a tree down to its gates and registers, each with its driver and
# the driver's arrival
proc tree_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend found [list [$output getNet] $inst $arrival]
    lappend found {*}[tree_nets [$output getNet]]
  }
  return $found
}

proc distance {inst x y} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
}

# Each memory gets a copy of its unit's gate beside the clock pin, with the
# same enable, and the copy takes a tap of the core_clk tree. The unit's own
# gate is reached too late in the tree for a memory to be clocked early.
set taps [tree_nets [[$block findBTerm core_clk] getNet]]
set memory_taps {}
foreach entry $memories {
  lassign $entry inst gate
  set pin_box [[$inst findITerm clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set name memory_gate_[string map {\\ {} . _ [ _ ] _} [$inst getName]]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  # instance and net need different names, or the written netlist declares one name twice
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  [$inst findITerm clk] connect $copy_net
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set wanted [expr {$register_mean - [dict get $internal_delay [[$inst getMaster] getName]]}]
  lappend memory_taps [list $inst $copy $wanted]
}
detailed_placement

# The taps near a memory lie 20 to 40 ps apart, so each memory tries its six
# likeliest taps, each with three gate sizes, and keeps the closest arrival.
# A tap is rated with about 45 ps for the gate and 0.2 ps/um of wire, and a
# far tap pays 0.1 ps/um more because its branch loads the tree. All
# memories try their n-th choice in the same round.
set gate_sizes {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set choices {}
foreach entry $memory_taps {
  lassign $entry inst copy wanted
  lassign [$copy getLocation] x y
  set ranked {}
  foreach tap $taps {
    lassign $tap net driver arrival
    set reach [distance $driver $x $y]
    lappend ranked [list $net [expr {abs($arrival + 45.0 + 0.2 * $reach - $wanted) + 0.1 * $reach}]]
  }
  set options {}
  foreach tap [lrange [lsort -real -index 1 $ranked] 0 5] {
    foreach size $gate_sizes {
      lappend options [list [lindex $tap 0] $size]
    }
  }
  lappend choices $options
}

proc take_choice {copy choice} {
  lassign $choice net size
  set input [$copy findITerm CLK]
  $input disconnect
  $copy swapMaster [[ord::get_db] findMaster $size]
  $input connect $net
}

set best [lrepeat [llength $memory_taps] {{} 1e9}]
set rounds [expr {6 * [llength $gate_sizes]}]
for {set round 0} {$round < $rounds} {incr round} {
  foreach entry $memory_taps options $choices {
    if {$round < [llength $options]} {
      take_choice [lindex $entry 1] [lindex $options $round]
    }
  }
  estimate_parasitics -placement
  set index 0
  foreach entry $memory_taps options $choices {
    lassign $entry inst copy wanted
    set error [expr {abs([get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $wanted)}]
    if {$round < [llength $options] && $error < [lindex $best $index 1]} {
      lset best $index [list [lindex $options $round] $error]
    }
    incr index
  }
}
foreach entry $memory_taps choice $best {
  if {[lindex $choice 0] ne ""} {
    take_choice [lindex $entry 1] [lindex $choice 0]
  }
}
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
repair_timing -setup -setup_margin 0

# cells before hold repair, to count its buffers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_connect

# core_clk drives the trunk's first buffer alone
set ::env(PORT_CHECK_CLOCKS) 1
source $flow_dir/../scripts/check_port_buffers.tcl

write_db $build/6_cts.odb
write_def $build/6_cts.def

# reports
estimate_parasitics -placement
set report $build/6_cts.rpt
tee -file $report -quiet {report_design_area}
foreach name {slow fast} {
  set scene [sta::find_scene $name]
  set line [format "%s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  tee -file $report -append -quiet [list puts $line]
}
tee -file $report -append -quiet {report_clock_latency -scenes slow -digits 1}

# scan_en tree
set scan_buffers 0
set scan_loads 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr scan_buffers
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[$iterm isInputSignal]} {
      incr scan_loads
    }
  }
}

set hold_count 0
set hold_area 0.0
set cell_count 0
set slvt_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  if {![dict exists $before [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set summary [format "scan_en tree: %d buffers, %d loads\n" $scan_buffers $scan_loads]
append summary [format "hold buffers %d, %.1f um2, %.2f %% of cell area\nSLVT cells %d of %d, %.1f %%\n" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]
foreach entry $memory_taps {
  lassign $entry inst copy wanted
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  append summary [format "memory %s clock %.1f ps, wanted %.1f ps\n" [$inst getName] $arrival $wanted]
}
utl::report $summary
set file [open $report a]
puts -nonewline $file $summary
close $file
