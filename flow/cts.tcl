set with_fast_corner 1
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

# TREE

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -balance_levels
source flow/cfg_delay.tcl
repair_clock_nets

foreach bank $banks {
  lassign $bank inst nearest
  set leaf [[$nearest findITerm CLK] getNet]
  [$inst findITerm clk] connect $leaf
  utl::report "[$inst getName] clk on [$leaf getName] beside [$nearest getName]"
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
