# The loads of the scan_en port net in one stage database, with the buffer
# tree below it, so that a load that hangs on the port net beside the tree's
# first cell shows up by query rather than by name.
set database $::env(LOADS_DB)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_en] getNet]
puts "database $database"
puts "port net [$port_net getName]"
proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [format "%.3f %.3f" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
set tree_cells 0
set tree_loads 0
set pending [list [list $port_net 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      incr tree_cells
      set out [[$inst findITerm Y] getNet]
      if {$depth == 0} {
        puts [format "port load: tree cell %s (%s) at %s, drives %s with %d loads" [$inst getName] $master \
          [place_of $inst] [$out getName] [llength [$out getITerms]]]
      }
      lappend pending [list $out [expr {$depth + 1}]]
    } else {
      incr tree_loads
      if {$depth == 0} {
        puts [format "port load: %s/%s (%s) at %s" [$inst getName] [[$iterm getMTerm] getName] $master [place_of $inst]]
      }
    }
  }
}
puts "tree cells $tree_cells, loads below the tree and on the port net $tree_loads"
