# The SLVT share of the cells and the hold-buffer share of the cell area, on
# a finished layout, against the targets "SLVT at most 32% of cells" and
# "hold buffers under 10% of cell area"; the sign-off measures neither.
#
# Cells are the standard cells that carry logic: macros, tap, filler and
# decap cells are left out of both counts and of the area. Hold buffers are
# the cells that the flow's hold repairs insert, known by the names that
# they are given: hold<N> by the repair of the tree, route and ECO stages,
# hold_scan_en_<N> by the scan_en stage. The stage reports give how many
# each stage's main hold repair added, and the check fails if the database
# holds fewer. It may hold more: the tree stage's report leaves out the few
# hold buffers that its setup repair adds.
set stage $::env(SHARES_STAGE)
set build $::env(FLOW_BUILD)
read_db $build/$stage.odb

set slvt_limit 32.0
set hold_limit 10.0
set hold_names {^hold[0-9]+$ ^hold_scan_en_[0-9]+$}
set failures {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
set hold 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  foreach pattern $hold_names {
    if {[regexp $pattern [$inst getName]]} {
      if {![regexp {^(BUF|HB)} $name]} {
        lappend failures "[$inst getName] has a hold repair's name but is a $name"
      }
      incr hold
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
}
if {$cells == 0} {
  error "no standard cell in $build/$stage.odb"
}

# the hold buffers that the stage reports say were added
set reported 0
set sources {}
foreach {report pattern} {
  6_cts.rpt {^hold buffers (\d+),}
  6_scan_en.rpt {^scan_en hold buffers (\d+) }
  7_route.rpt {^hold buffers added (\d+), [0-9.]+ um2}
  7_eco.rpt {^hold buffers added (\d+), [0-9.]+ um2}
} {
  set path $build/$report
  if {![file exists $path]} {
    lappend failures "stage report $path is missing"
    continue
  }
  set file [open $path]
  set text [read $file]
  close $file
  set found [regexp -all -line -inline $pattern $text]
  if {[llength $found] != 2} {
    lappend failures "$path gives no single line of hold buffers added"
    continue
  }
  incr reported [lindex $found 1]
  lappend sources "$report [lindex $found 1]"
}
if {$hold < $reported} {
  lappend failures "the database holds $hold cells named as hold buffers, fewer than the stage reports' $reported ([join $sources {, }])"
}

set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $area}]
set lines [list \
  [format "SLVT cells %d of %d, %.1f %% (limit %.0f %%)" $slvt $cells $slvt_share $slvt_limit] \
  [format "hold buffers %d, %.1f of %.1f um2 of cell area, %.1f %% (limit under %.0f %%), by stage: %s" \
    $hold $hold_area $area $hold_share $hold_limit [join $sources {, }]]]
if {$slvt_share > $slvt_limit} {
  lappend failures [format "SLVT share %.1f %% above %.0f %%" $slvt_share $slvt_limit]
}
if {$hold_share >= $hold_limit} {
  lappend failures [format "hold buffer share %.1f %% not under %.0f %%" $hold_share $hold_limit]
}
set out [open $build/shares.txt w]
foreach line [concat $lines $failures] {
  puts $out $line
  puts $line
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts $out "shares: $verdict"
close $out
puts "shares: $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
