# Release 1.2: every load of the scan_en port net other than the buffer
# tree's first cell moves onto a net of the tree with the true polarity, so
# that the port drives its first tree cell alone. A metal-only change on the
# routed release 1.1 database: no cell is added, removed, resized or moved,
# and only the port net and the nets that take a load are routed again.
#
# The choice reads the query tables written one corner a run from the start
# (eco/scan_en_query.tcl): a candidate qualifies when, at every corner, the
# load's hold slack plus the gain in arrival (candidate's earliest arrival at
# its pin nearest the load, less the load's own) keeps the margin below, and
# when its fanout stays under the largest fanout in the tree. The nearest
# qualifying net is taken.
set design_input $::env(ECO_START)
source [file dirname [info script]]/../flow/common.tcl
set eco_build $::env(ECO_BUILD)
set stage 10_scan_en
set corners {slow typical fast}
set hold_margin 30.0

set report $eco_build/$stage.rpt
file delete $report
proc note {line} {
  tee -file $::report -append -quiet [list puts $line]
}

# the abstract of the start, against which the hand-off check compares
write_abstract_lef $eco_build/start_abstract.lef

set block [ord::get_db_block]

# the query tables: per load its arrival and hold slack, per candidate its
# distance, fanout and earliest arrival, at each corner
set loads [dict create]
set candidates [dict create]
foreach corner $corners {
  set file [open $eco_build/query_$corner.txt]
  set load ""
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^load (\S+) at \S+ \S+: arrival min (\S+) max \S+, hold slack (\S+), setup slack \S+$} $line -> load arrival slack]} {
      dict set loads $load $corner [list $arrival $slack]
    } elseif {[regexp {^candidate (\S+) driver (\S+) \((\S+)\) fanout (\d+) distance (\S+) nearest (\S+) arrival min (\S+) max \S+ driver slew (\S+)$} \
                 $line -> net driver master fanout distance nearest arrival slew]} {
      if {$load eq ""} {
        error "candidate before any load in query_$corner.txt"
      }
      dict set candidates $load $net info [list $driver $master $fanout $distance $nearest]
      dict set candidates $load $net $corner $arrival
    } else {
      error "query_$corner.txt: unread line: $line"
    }
  }
  close $file
}
if {[dict size $loads] == 0} {
  error "the query found no load on the port net besides the tree's first cell"
}

# the largest fanout of a tree net, which a moved load may not exceed
set fanout_limit 0
dict for {load by_net} $candidates {
  dict for {net entry} $by_net {
    set fanout_limit [expr {max($fanout_limit, [lindex [dict get $entry info] 2])}]
  }
}

set port_net [[$block findBTerm scan_en] getNet]
set changed [list $port_net]
dict for {load by_corner} $loads {
  note "load $load"
  foreach corner $corners {
    if {![dict exists $by_corner $corner]} {
      error "no $corner query of $load"
    }
    lassign [dict get $by_corner $corner] arrival slack
    note [format "  %s: on the port net, arrival min %.1f ps, hold slack %.1f ps" $corner $arrival $slack]
  }
  set choice ""
  set considered {}
  if {[dict exists $candidates $load]} {
    dict for {net entry} [dict get $candidates $load] {
      lassign [dict get $entry info] driver master fanout distance nearest
      set worst ""
      foreach corner $corners {
        if {![dict exists $entry $corner]} {
          error "candidate $net of $load has no $corner query"
        }
        lassign [dict get $by_corner $corner] arrival slack
        set estimate [expr {$slack + [dict get $entry $corner] - $arrival}]
        if {$worst eq "" || $estimate < $worst} {
          set worst $estimate
        }
      }
      set ok [expr {$worst >= $hold_margin && $fanout + 1 <= $fanout_limit}]
      lappend considered [list $distance $net $driver $master $fanout $worst $ok]
    }
  }
  foreach entry [lsort -real -index 0 $considered] {
    lassign $entry distance net driver master fanout worst ok
    note [format "  candidate %s (%s %s, fanout %d) at %.3f um: worst hold estimate %.1f ps%s" $net $driver $master \
      $fanout $distance $worst [expr {$ok ? "" : ", refused"}]]
    if {$ok && $choice eq ""} {
      set choice $net
    }
  }
  if {$choice eq ""} {
    error "no existing net of the tree can take $load"
  }
  if {![regexp {^(.*)/([^/]+)$} $load -> inst_name pin_name]} {
    error "unread pin name $load"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] ne $port_net} {
    error "$load is not on the port net"
  }
  set target [$block findNet $choice]
  $iterm disconnect
  $iterm connect $target
  lappend changed $target
  note "moved $load from [$port_net getName] to $choice"
}

# The port net now drives the tree's first cell alone.
set port_loads [lmap iterm [$port_net getITerms] {[$iterm getInst] getName}]
note "port net loads after the move: $port_loads"
if {[llength $port_loads] != 1} {
  error "the port net still drives [llength $port_loads] cells"
}

# the places of the M5 to M6 vias on a net's wires, and its layers
proc wire_summary {net} {
  set layers [dict create]
  set cuts {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  if {[$net getWire] eq "NULL"} {
    return [list $layers $cuts]
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set name "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      if {$name eq "M5-M6"} {
        lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    } else {
      set name [[$shape getTechLayer] getName]
    }
    dict incr layers $name
  }
  return [list $layers $cuts]
}
set cuts_before {}
foreach net $changed {
  lappend cuts_before {*}[lindex [wire_summary $net] 1]
}

# Route the changed nets again, and nothing else. Their global routes are
# asked to keep to M2 to M5: every via that the router puts from M5 to M6
# carries a V5.M6 marker of the kit's stock class, and the first trial,
# routed on M2 to M7, added two such vias on the port net and with them two
# stock markers (run 024). The detailed route keeps the flow's layers,
# because a narrower range takes the wires of every other net on M6 and M7
# for violations.
global_route
set_routing_layers -signal M2-M5
global_route -start_incremental
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $eco_build/${stage}_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# The routed nets may add no M5 to M6 via: each of their vias after the
# route stands where one stood before.
set cuts_after {}
foreach net $changed {
  lassign [wire_summary $net] layers cuts
  if {[dict size $layers] == 0} {
    error "[$net getName] has no wire after the route"
  }
  note "wires of [$net getName]: [lsort [dict keys $layers]], [llength $cuts] M5 to M6 vias"
  lappend cuts_after {*}$cuts
}
foreach cut $cuts_after {
  if {$cut ni $cuts_before} {
    error "the route added an M5 to M6 via at $cut"
  }
}
note "M5 to M6 vias of the routed nets: [llength $cuts_before] before, [llength $cuts_after] after, none new"
set antenna_violations [check_antennas -report_file $eco_build/${stage}_antenna.rpt]
global_connect
note "nets routed again: [lmap net $changed {$net getName}]"

# final checks
tee -file $report -append -quiet {check_placement -verbose}
drt::check_drc -output_file $eco_build/${stage}_drc.rpt
set file [open $eco_build/${stage}_drc.rpt]
set drc_markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
tee -file $report -append -quiet {check_power_grid -net VDD}
tee -file $report -append -quiet {check_power_grid -net VSS}
note "router DRC markers $drc_markers, antenna violations $antenna_violations"

write_db $eco_build/$stage.odb
write_def $eco_build/$stage.def
write_verilog -remove_cells {TAPCELL* FILLER*} $eco_build/$stage.v

# extracted wires; the timing at each corner is a run of its own (make scan-en-timing)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/$stage.spef

# GDS, as the final stage writes it
set cell_gds [lmap vt $vt_flavours {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend cell_lefs $platform/lef/$master.lef
}
exec klayout -zz -r $flow_dir/merge_gds.py \
  -rd design=$eco_build/$stage.def \
  -rd technology_file=$platform/KLayout/asap7.lyt \
  -rd lef_files=[join $cell_lefs] \
  -rd cell_files=[join $cell_gds] \
  -rd empty_cells=fakeram.* \
  -rd output=$eco_build/$stage.gds >@ stdout 2>@ stderr
