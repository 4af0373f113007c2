set scan_chains 16

# flops reached from a net through buffers and inverters only
proc flops_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match SDF* $master]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && [regexp {^(INV|BUF)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[flops_behind [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc flop_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# both stages of each reset synchronizer, found from the reset ports
proc reset_sync_flops {block} {
  set syncs {}
  foreach port {core_rst_n reg_rst_n} {
    set net [[$block findBTerm $port] getNet]
    foreach first [flops_behind $net 2] {
      lappend syncs $first
      lappend syncs {*}[flops_behind [flop_output_net $first] 2]
    }
  }
  return [lsort -unique $syncs]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# replace DFFHQN by SDFH of the same drive, keeping name, place and nets
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set keep [reset_sync_flops $block]
  if {[llength $keep] != 4} {
    utl::warn FLW 1 "found [llength $keep] reset synchronizer flops, expected 4"
  }
  set scan_enable [port_net $block scan_en]

  set swapped 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      if {[string match DFF* $master]} {
        incr skipped
      }
      continue
    }
    if {[lsearch -exact $keep $inst] >= 0} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  utl::report "scan: $swapped flops swapped, [llength $keep] synchronizer flops kept, $skipped other flops left"
}

# split a list sorted on one axis into parts whose sizes are given
proc split_by_sizes {items sizes} {
  set parts {}
  set start 0
  foreach size $sizes {
    lappend parts [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $parts
}

# chains by location: four columns of four regions, each walked in 10 um
# bands that alternate direction, so every chain stays short and local
proc scan_stitch_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list {*}[$inst getLocation] $inst]
    }
  }
  set total [llength $flops]
  set sizes {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend sizes [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  }

  set columns [expr {int(sqrt($scan_chains))}]
  set per_column [expr {$scan_chains / $columns}]
  set column_sizes {}
  for {set column 0} {$column < $columns} {incr column} {
    set group [lrange $sizes [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    lappend column_sizes [tcl::mathop::+ {*}$group]
  }
  set by_x [lsort -integer -index 0 $flops]

  set band_height [expr {10 * [$block getDbUnitsPerMicron]}]
  set chains {}
  set column 0
  foreach column_flops [split_by_sizes $by_x $column_sizes] {
    set by_y [lsort -integer -index 1 $column_flops]
    set group [lrange $sizes [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    foreach region [split_by_sizes $by_y $group] {
      set keyed {}
      foreach flop $region {
        lassign $flop x y inst
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
      }
      set ordered {}
      foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
      }
      lappend chains $ordered
    }
    incr column
  }

  # chain k runs from scan_in[k] to scan_out[k], the ports in x order taking
  # the chains in the order of their first flop
  set inputs {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] placed pin_x
    lappend inputs [list $pin_x $chain]
  }
  set inputs [lsort -integer -index 0 $inputs]
  set chain_order {}
  set index 0
  foreach chain $chains {
    lappend chain_order [list [lindex [[lindex $chain 0] getLocation] 0] $index]
    incr index
  }
  set chain_order [lsort -integer -index 0 $chain_order]

  set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set scan_enable [port_net $block scan_en]
  foreach entry $chain_order port_entry $inputs {
    set chain [lindex $chains [lindex $entry 1]]
    set port_index [lindex $port_entry 1]
    set in_port "scan_in\[$port_index\]"
    set out_port "scan_out\[$port_index\]"

    set previous [port_net $block $in_port]
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [flop_output_net $inst]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    # the output was tied low until now
    set bterm [$block findBTerm $out_port]
    set tie_net [$bterm getNet]
    if {$tie_net ne "NULL"} {
      $bterm disconnect
      if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }

    # The chain ends on data flops that have no reset, so the output is held
    # low outside shift, as the functional design drives it.
    set last [lindex $chain end]
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$port_index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$port_index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED

    # the port's own buffer, beside the pin
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port_index"]
    set driven [odb::dbNet_create $block "scan_out_port_$port_index"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $driven
    lassign [$bterm getFirstPinLocation] placed pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    $bterm connect $driven
  }
  utl::report "scan: $total flops stitched into $scan_chains chains of [lindex $sizes end] to [lindex $sizes 0]"
}
