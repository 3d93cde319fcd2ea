# ECO on the routed database, at SS and FF together in shift mode: the test clock path, slew and
# capacitance, and hold. Shift mode has one clock and no generated one, so both corners can be
# loaded without the divided clock taking the slow latency at FF; it times every functional path
# of the core domain as well, on the same tree, and the PHY domains on clk_core.
set with_fast_corner 1
source flow/common.tcl
source flow/eco_common.tcl

eco_read $build/route.odb $build/route.spef constraints/cae_shift.sdc
set_thread_count $::env(ROUTE_THREADS)
eco_report eco_before
set snapshot [eco_snapshot]
eco_remove_fill
global_route -start_incremental

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# TEST CLOCK PATH
# In shift mode clk_core reaches the PHY trees through an AND gate (test_mode and clk_core) and the
# test muxes ahead of the clk_phyN trees. The tree builder balanced the AND gate's clock input as a
# sink of clk_core and gave it a chain of delay buffers, which in shift mode clock the PHY registers
# 450 ps after the core registers at SS. In functional mode the gate's output is held at 0, so the
# chain serves no functional clock: it is taken out, and the gate joins the net ahead of it.
set muxes {}
foreach port {clk_phy0 clk_phy1 clk_phy2} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 10 "$port should drive one test mux, not [llength $loads] pins"
  }
  lappend muxes [[lindex $loads 0] getInst]
}
set gate NULL
set mux_test_pin [[lindex $muxes 0] findITerm B]
set inst [driver_of [$mux_test_pin getNet]]
while {$inst ne "NULL" && [is_buffer $inst]} {
  set inst [driver_of [[$inst findITerm A] getNet]]
}
if {$inst eq "NULL" || ![string match AND2* [[$inst getMaster] getName]]} {
  utl::error FLW 11 "no AND gate found ahead of the PHY test muxes"
}
set gate $inst
set chain {}
foreach pin {A B} {
  set iterm [$gate findITerm $pin]
  set inst [driver_of [$iterm getNet]]
  if {$inst ne "NULL" && [string match *delaybuf* [$inst getName]]} {
    set gate_clock_pin $iterm
    while {[is_buffer $inst] && [string match *delaybuf* [$inst getName]] \
             && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
      lappend chain $inst
      set inst [driver_of [[$inst findITerm A] getNet]]
    }
    set head_net [[[lindex $chain end] findITerm A] getNet]
  }
}
if {[llength $chain] == 0} {
  utl::error FLW 12 "no delay buffer chain on [$gate getName]"
}
utl::report "eco: [llength $chain] delay buffers taken off the test clock of [$gate getName], which now joins [$head_net getName]"
$gate_clock_pin disconnect
foreach inst $chain {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
$gate_clock_pin connect $head_net

# The test muxes drive the PHY tree roots; AO21x1 gave them a 165 ps slew at SS.
set stronger [[ord::get_db] findMaster AO21x2_ASAP7_75t_L]
foreach mux $muxes {
  if {[[$mux getMaster] getName] ne "AO21x1_ASAP7_75t_L"} {
    utl::error FLW 13 "[$mux getName] is [[$mux getMaster] getName], not AO21x1"
  }
  $mux swapMaster $stronger
}

# SLEW AND CAPACITANCE
# The routed wires are longer than the placement estimates that the earlier repairs saw. Both
# corners' limits count, the fast corner's capacitance limits among them. Only test_mode's case
# analysis is lifted: with scan_en's lifted too, the repair rebuffered the scan enable tree, and
# the router then stopped on u_link0/u_lane2/queue[8]'s SE pin (DRT-1231) in three runs, with or
# without that cell's other nets taken up.
eco_repair_design {test_mode 1}

# HOLD IN SHIFT MODE AT SS AND FF
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal
eco_report eco_repaired

eco_legalize $snapshot
eco_take_up_wires $snapshot
eco_route eco
eco_plain_names

write_db $build/eco.odb
