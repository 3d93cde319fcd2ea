source flow/common.tcl
source flow/clock_report.tcl

read_db $build/cts.odb
set_parasitics
set_wire_rc -clock -layers {M4 M5}
set ::clock_tree_built 1
read_constraints constraints/cae_func.sdc

# TREE BUFFERS AMONG THEIR LOADS

# The tree builder places an H-tree's buffers at the centres of its sink partitions, and where a
# centre falls in the notch or among the macros legalization takes the buffer far from its loads.
# Each such buffer of the listed trees moves to the centroid of its loads, the lowest level first,
# so that a parent follows its children.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(TREE_REACH) * $dbu}]
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_([0-9]+)_[0-9]+_0_(.+)$} [$inst getName] -> level tree]
      && [lsearch -exact $::env(TREE_MOVE_NETS) $tree] >= 0} {
    lappend buffers [list $level $inst]
  }
}

set moved 0
foreach entry [lsort -integer -decreasing -index 0 $buffers] {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] x0 y0
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set sum_x 0
  set sum_y 0
  set farthest 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
  }
  if {$farthest <= $reach} {
    continue
  }
  set x [expr {round($sum_x / [llength $loads])}]
  set y [expr {round($sum_y / [llength $loads])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::report [format "%s: farthest load %.1f um, moved from (%.1f %.1f) to (%.1f %.1f)" [$inst getName] \
    [expr {$farthest / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr moved
}
utl::report "$moved tree buffers moved among their loads"

detailed_placement
check_placement

# SLVT CLOCK BUFFERS

# Every buffer and inverter that drives a clock net takes its SLVT twin, which keeps footprint
# and pins, so the tree keeps its places and its wires and gets about a fifth faster.
set swapped 0
if {$::env(TREE_SLVT)} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)[^_]*_ASAP7_75t_L$} $master]} {
        continue
      }
      set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
      if {$twin eq "NULL"} {
        utl::error FLW 90 "no SLVT twin of $master"
      }
      $inst swapMaster $twin
      incr swapped
    }
  }
}
utl::report "$swapped clock buffers and inverters swapped to SLVT"

# REPORTS

estimate_parasitics -placement
set reports $build/reports
report_clock_regions $reports/tree_clock_regions.txt
report_wns > $reports/tree_wns.txt
report_worst_slack -min > $reports/tree_hold_wns.txt

write_db $build/tree.odb
