set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set check $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)
set step $::env(CHECK_STEP)
set suffix [dict get {slow SS fast FF} $corner]

# views of the block
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {$step eq "model"} {
  read_lef $handoff/cme.lef
  read_liberty $handoff/cme_$corner.lib
} else {
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  # The fast files are named after the slow ones, as the models are written. The kit has
  # two names for one of its fast files, which a glob would read twice.
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
        read_liberty [string map [list _SS_nldm _${suffix}_nldm] $lib]
      }
    }
  }
  foreach master {fakeram7_64x256 fakeram_256x64} {
    read_lef $platform/lef/$master.lef
  }
}

# The memory views are read for the model too, so that the derates of the memory cells
# in the top's constraints find their cells.
foreach master {fakeram7_64x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $check/cme_top.v
if {$step ne "model"} {
  read_verilog $handoff/cme.v
}
link_design -hier cme_top
if {$step ne "model"} {
  read_spef $check/cme_top.spef
}

read_sdc $check/top_[expr {$step eq "measure" ? "draft" : $corner}].sdc

set result [open $check/${corner}_$step.txt w]

# mean clock arrival at the flip-flops of each clock, as the block's budgets count it
# reg_clk is made in this run only, to tell its flip-flops from those of core_clk. The
# compared runs time the AXI4-Lite ports as two-cycle paths of core_clk instead.
if {$step eq "measure"} {
  create_generated_clock -name reg_clk -source [get_ports core_clk] -edges $::env(CHECK_REG_EDGES) \
      [get_pins u_cme/$::env(CHECK_REG_GATE)]
  set_propagated_clock [get_clocks reg_clk]
  foreach clock {core_clk reg_clk} {
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      set clocks [lmap found [get_property $pin clocks] {get_name $found}]
      if {[get_property $cell is_memory] || [get_property $cell is_macro] || [llength $clocks] > 1} {
        continue
      }
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    puts $result "flops $clock [llength $late]"
    puts $result "mean_early $clock [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]"
    puts $result "mean_late $clock [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]"
  }
  close $result
  exit
}

# worst slack of each port group
source $check/groups.tcl
foreach {group ports} $port_groups {
  set setup {}
  set hold {}
  foreach port [get_ports $ports] {
    lappend setup [get_property $port slack_max]
    lappend hold [get_property $port slack_min]
  }
  puts $result "setup $group [tcl::mathfunc::min {*}$setup]"
  puts $result "hold $group [tcl::mathfunc::min {*}$hold]"
}

# clock arrival at the block's registers and the shortest period, against which the
# model's clock tree paths and minimum period are held
if {$step eq "flat"} {
  with_output_to_variable report {report_clock_min_period -clocks core_clk}
  if {[regexp {core_clk period_min = ([0-9.]+)} $report -> period]} {
    puts $result "period_min core_clk $period"
  }

  foreach kind {flops memories} {
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      set memory [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}]
      if {$memory != ($kind eq "memories")} {
        continue
      }
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    puts $result "earliest $kind [tcl::mathfunc::min {*}$early]"
    puts $result "latest $kind [tcl::mathfunc::max {*}$late]"
  }
}
close $result
