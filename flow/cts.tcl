source flow/common.tcl

read_db $build/place.odb
set_parasitics
read_constraints constraints/cae_func.sdc
set_repair_dont_use

# M5 carries the clock trunks. The platform's clock estimate of 51 ohm/um is M1's.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS

# The tree builder puts every macro on a tree of its own and clocks it well ahead of the flops
# beside it. Each bank is taken off its net here and joined after the tree to the leaf net of
# the nearest flop on the same net, so it sits on its region's register tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best 1e18
  foreach term [$net getITerms] {
    set other [$term getInst]
    set master [[$other getMaster] getName]
    if {[[$term getMTerm] getName] ne "CLK" || ![string match {*DFF*} $master] && ![string match {SDF*} $master]} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 10 "[$inst getName]: no flop on its clock net [$net getName]"
  }
  lappend banks [list $inst $nearest]
  $pin disconnect
}
utl::report "[llength $banks] SRAM clock pins taken off for the tree"

# CLOCK GATES

# The RTL's gates are ICGx1, which took about 170 ps to drive a region's trunk at SS. They are
# upsized in place before the tree is built.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# TREE

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -balance_levels
source flow/cfg_delay.tcl
repair_clock_nets

# A bank on a leaf net loaded its leaf buffer with about 60 fF and came 80 ps after the flops
# beside it. Each bank gets its own BUFx12 on the net that feeds that leaf buffer instead,
# placed just outside the edge that holds its clock pin.
set sram_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set count 0
foreach bank $banks {
  lassign $bank inst nearest
  set leaf [[$nearest findITerm CLK] getNet]
  set feed $leaf
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      set feed [[[$term getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$count"]
  set net [odb::dbNet_create $block "clk_sram_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set box [$inst getBBox]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + 2 * $dbu}]
  } else {
    set x [expr {[$box xMin] - [$sram_buffer getWidth] - 2 * $dbu}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report "[$inst getName] clk from [$feed getName] beside [$nearest getName]"
  incr count
}

detailed_placement
check_placement

# PORTS FROM THE BUILT TREE

set ::clock_tree_built 1
read_sdc constraints/cae_func.sdc
estimate_parasitics -placement

set reports $build/reports
report_clock_skew > $reports/cts_skew_before.txt
report_wns > $reports/cts_wns_before.txt
report_tns > $reports/cts_tns_before.txt

write_db $build/cts_tree.odb

# REPAIR

# Setup and hold at SS only. Hold at FF is repaired in a session of its own, because with
# both corners loaded the divided clk_cfg takes the slow latency up to its gate at FF too.
repair_design
if {$::env(CTS_TIMING_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 20
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement
check_placement
global_connect
check_supplies

# REPORTS

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_tns > $reports/cts_tns.txt
report_wns > $reports/cts_wns.txt
report_worst_slack -min > $reports/cts_hold_wns.txt
report_tns -min > $reports/cts_hold_tns.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary > $reports/cts_worst.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary > $reports/cts_worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
report_design_area
foreach report {cts_skew cts_wns cts_tns cts_hold_wns cts_hold_tns cts_worst cts_worst_hold} {
  puts [string trim [read [set file [open $reports/$report.txt]]]]
  close $file
}

write_db $build/cts.odb
