source flow/common.tcl
source flow/clock_report.tcl

read_db $build/place.odb
set_parasitics
read_constraints constraints/cae_func.sdc
set_repair_dont_use

# Clocks route on M4 to M7. The platform's clock estimate of 51 ohm/um is M1's.
set_wire_rc -clock -layers {M4 M5}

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

# CLOCK GATES AND TEST CLOCK

# The RTL's gates are ICGx1, which took about 170 ps to drive a region's trunk at SS. They are
# upsized in place before the tree is built. The test muxes drive the PHY tree roots, and
# AO21x1 gave them a 165 ps slew at SS.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
set mux_master [[ord::get_db] findMaster AO21x2_ASAP7_75t_L]
foreach port {clk_phy0 clk_phy1 clk_phy2} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 11 "$port should drive one test mux, not [llength $loads] pins"
  }
  [[lindex $loads 0] getInst] swapMaster $mux_master
}

# TREE

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable

# The tree builder balances the divider gate and the test AND gate as sinks of clk_core and
# gives each a chain of about 14 delay buffers, which put clk_cfg 300 ps behind clk_core and
# the PHY registers 450 ps behind the core in shift mode. Taking both pins off the net before
# the build changed the trunk that feeds the four regional gates and put every gate 20 to 30 ps
# later, so the chains are taken out here and each pin joins the trunk net ahead of its chain.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc remove_delay_chain {pin} {
  set chain {}
  set inst [driver_of [$pin getNet]]
  while {$inst ne "NULL" && [string match *delaybuf_* [$inst getName]]} {
    lappend chain $inst
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {![llength $chain]} {
    return 0
  }
  set head [[[lindex $chain end] findITerm A] getNet]
  $pin disconnect
  # A chain net can also feed another gate (route-6 left link1's gate undriven), so every other
  # load on the chain joins the head with the pin.
  set others {}
  foreach inst $chain {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $chain [$iterm getInst]] < 0} {
        lappend others $iterm
      }
    }
  }
  foreach iterm $others {
    $iterm disconnect
  }
  foreach inst $chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  $pin connect $head
  foreach iterm $others {
    $iterm connect $head
    utl::report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$head getName] too"
  }
  utl::report "[[$pin getInst] getName]/[[$pin getMTerm] getName]: [llength $chain] delay buffers taken out, joins [$head getName]"
  return [llength $chain]
}

remove_delay_chain [[$block findInst u_clocks/u_gate_cfg.u_icg] findITerm CLK]
set test_mux [[lindex [[[$block findBTerm clk_phy0] getNet] getITerms] 0] getInst]
set test_gate [driver_of [[$test_mux findITerm B] getNet]]
while {$test_gate ne "NULL" && [string match BUF* [[$test_gate getMaster] getName]]} {
  set test_gate [driver_of [[$test_gate findITerm A] getNet]]
}
if {$test_gate eq "NULL" || ![string match AND2* [[$test_gate getMaster] getName]]} {
  utl::error FLW 12 "no AND gate found ahead of the PHY test muxes"
}
set removed 0
foreach pin {A B} {
  incr removed [remove_delay_chain [$test_gate findITerm $pin]]
}
if {!$removed} {
  utl::report "[$test_gate getName]: no delay chain"
}

# TRUNK

# Link2's region lies farthest from the root, and its gate output came 34 ps after link0's.
# Each gate named in LIFTED_GATES joins the trunk one level nearer the root.
foreach name $::env(LIFTED_GATES) {
  set pin [[$block findInst $name] findITerm CLK]
  set trunk [driver_of [$pin getNet]]
  set upper [[$trunk findITerm A] getNet]
  $pin disconnect
  $pin connect $upper
  utl::report "$name joins [$upper getName]"
}

# LEAVES

# A clk_cfg or PHY leaf net with sinks far from its buffer gave clock pins up to 90 ps of slew
# at TT after routing (the u_registers banks and the PHY port registers at the west edge). Sinks
# beyond LEAF_RADIUS move to a buffer of their own, placed among them and fed like the leaf
# buffer, so the level count stays the same. The clk_core leaves stay as built, because
# splitting them spread the ungated group from 63 to 94 ps.
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(LEAF_RADIUS) * $dbu}]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {clk_cfg|clk_phy} [$net getName]]} {
    continue
  }
  set leaf [driver_of $net]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  lassign [[$leaf findITerm Y] getAvgXY] found x0 y0
  set far {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] || [string match BUF* $master] || [string match ICG* $master]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $x0) + abs($y - $y0) > $radius} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_far_$split]
  set output [odb::dbNet_create $block clknet_far_$split]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $buffer setPlacementStatus PLACED
  incr split
}
utl::report "$split leaf nets gave their far sinks a buffer"

estimate_parasitics -placement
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

# TREE BUFFERS AMONG THEIR LOADS

# The H-tree of the ungated registers puts its buffers at the centres of sink partitions, and
# legalization left level-4 buffers up to 150 um from their loads in the notch and among the
# banks. Each buffer of the listed trees beyond the reach moves to the centroid of its loads,
# the lowest level first, so that a parent follows its children.
set reach [expr {$::env(CTS_MOVE_REACH) * $dbu}]
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_([0-9]+)_[0-9]+_0_(.+)$} [$inst getName] -> level tree]
      && [lsearch -exact $::env(CTS_MOVE_NETS) $tree] >= 0} {
    lappend buffers [list $level $inst]
  }
}
set moved 0
foreach entry [lsort -integer -decreasing -index 0 $buffers] {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] x0 y0
  set sum_x 0
  set sum_y 0
  set loads 0
  set farthest 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
    incr loads
  }
  if {$farthest <= $reach} {
    continue
  }
  $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
  $inst setPlacementStatus PLACED
  utl::report [format "%s: farthest load %.1f um, moved" [$inst getName] [expr {$farthest / double($dbu)}]]
  incr moved
}
utl::report "$moved tree buffers moved among their loads"

# SLVT TREE

# Every buffer and inverter of the trees, from the clock ports through the gates and test
# muxes to the sinks, takes its SLVT twin, which keeps footprint and pins. The tree builder's
# dummy loads, whose outputs drive nothing, stay LVT. On the LVT tree
# route-6's clk_core insertion came to 374.8 ps at SS after routing.
if {$::env(CTS_SLVT)} {
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef $::env(SLVT_LEF)
  }
  set queue {}
  foreach port {clk_core clk_phy0 clk_phy1 clk_phy2} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  set swapped 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2)} {
        continue
      }
      if {[regexp {^(BUF|INV)[^_]*_ASAP7_75t_L$} $master]} {
        set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
        if {$twin eq "NULL"} {
          utl::error FLW 27 "no SLVT twin of $master"
        }
        $inst swapMaster $twin
        incr swapped
      } elseif {![regexp {^(ICG|AND2|AO21)} $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  utl::report "$swapped clock buffers and inverters swapped to SLVT"
}

detailed_placement
check_placement
check_drivers

# PORTS FROM THE BUILT TREE

set ::clock_tree_built 1
read_sdc constraints/cae_func.sdc
estimate_parasitics -placement

set reports $build/reports
report_clock_skew > $reports/cts_skew_before.txt
report_wns > $reports/cts_wns_before.txt
report_tns > $reports/cts_tns_before.txt
report_clock_regions $reports/cts_clock_regions.txt

write_db $build/cts_tree.odb

# REPAIR

# Setup and hold at SS only. Hold at FF and TT and in shift mode is repaired in sessions of
# their own (flow/hold.tcl).
repair_design
if {$::env(CTS_TIMING_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 20
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement
check_placement
global_connect
check_supplies
check_drivers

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
