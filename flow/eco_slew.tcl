# Second ECO round on the first round's routed database, for nets whose extraction still reads a
# pin over a fraction of the slew limit. Shift mode at SS, TT and FF, with scan_en and test_mode
# lifted as in the first round. Only the nets it mends, and the signal nets that the router's
# workaround takes up, are routed again; no clock net is touched.
#
# The first round's split put a buffer among the farther half of a net's loads, counted by
# distance rank. On eco-13, scan_en's net3520 has its BUFx24 at x = 105 um and all but one of its
# 30 loads at x = 126 to 133 um: the nearer half by rank stayed 21 to 28 um away, and 15 SE pins
# read 320 to 336 ps at SS on the extraction while the driver's output read 18 ps. Here every load
# beyond half the farthest load's distance moves to one buffer at those loads' centroid, so the
# long wire carries a single buffer input.
set corners {SS TT FF}
source flow/common.tcl
source flow/eco_common.tcl

proc eco_gather_far_loads {fraction buffer_master strength} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit 320.0
  set report $::build/reports/eco_slew_nets.txt
  set_max_transition [expr {$fraction * $limit}] [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition $limit [current_design]
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set pins 0
  set nets [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr pins
    set slash [string last / $name]
    if {$slash < 0} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} {
        utl::error FLW 33 "$report names $name, whose cell is not in the database"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set sized 0
  set gathered 0
  set count 0
  dict for {name net} $nets {
    set driver [eco_driver $net]
    if {$driver ne "NULL"} {
      set origin [eco_xy $driver]
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(INV|BUF)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> kind drive suffix] && $drive < $strength} {
        set bigger [[ord::get_db] findMaster ${kind}x${strength}_$suffix]
        if {$bigger eq "NULL"} {
          utl::error FLW 34 "no cell ${kind}x${strength}_$suffix for [$cell getName]"
        }
        $cell swapMaster $bigger
        utl::report "eco_slew: $name: [$cell getName] $master to [$bigger getName]"
        incr sized
        continue
      }
    } else {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
      set origin [list $x $y]
    }
    set loads {}
    set farthest 0
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        set distance [eco_distance $origin [eco_xy $iterm]]
        lappend loads [list $distance $iterm]
        set farthest [expr {max($farthest, $distance)}]
      }
    }
    set far {}
    foreach entry $loads {
      if {[lindex $entry 0] > $farthest / 2} {
        lappend far [lindex $entry 1]
      }
    }
    if {![llength $far]} {
      continue
    }
    lassign [eco_centroid $far] x y
    if {[llength $far] == 1} {
      set x [expr {($x + [lindex $origin 0]) / 2}]
      set y [expr {($y + [lindex $origin 1]) / 2}]
    }
    set load_pins {}
    foreach iterm $far {
      lappend load_pins [eco_sta_pin $iterm]
    }
    set on_net [expr {[llength $load_pins] > 1 ? [list -net [get_nets -quiet $name]] : {}}]
    insert_buffer -buffer_cell $buffer_master {*}$on_net -load_pins $load_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_eco2_$count -net_name slew_eco2_net_$count
    utl::report "eco_slew: $name: [llength $far] of [llength $loads] loads beyond [format %.1f [expr {$farthest / 2.0 / $dbu}]] um to a buffer at their centroid"
    incr gathered
    incr count
  }
  utl::report "eco_slew: $pins pins over [expr {$fraction * $limit}] ps on the extraction; [dict size $nets] nets: $sized drivers sized up, $gathered far load groups buffered"
  return [expr {$sized + $gathered}]
}

# The first round's workaround for DRT-1231 also took up the clock nets with a wire end on a GCell
# line inside a pin: 31 of route-5's 184 such nets, among them the clk_cfg trunk nets
# clknet_1_1_0 and clknet_2_2_0, and eco-13's extraction then read clk_cfg's latest leaf 41 ps
# later than route-5's. Here clock nets keep their wires, so that the clock tree's arrivals stay
# those of eco-13's extraction; a clock pin that the router then finds without an access point
# stops the run with its cell in eco_access.txt, as in the first round.
proc eco_take_up_boundary_signal_wires {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set taken 0
  set kept 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$step == $::odb::dbWireDecoder_PATH || $step == $::odb::dbWireDecoder_JUNCTION
          || $step == $::odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
      } elseif {$step == $::odb::dbWireDecoder_POINT || $step == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [expr {$step == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        if {$layer in {M1 M2 M3} && ([dict exists $lines_x $x] || [dict exists $lines_y $y])} {
          lappend points [list $x $y]
        }
      }
    }
    set hit 0
    foreach iterm [$net getITerms] {
      if {$hit || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set box [$iterm getBBox]
      foreach point $points {
        lassign $point x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set hit 1
          break
        }
      }
    }
    if {!$hit} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr kept
    } else {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  utl::report "eco_slew: $taken signal nets with a wire end on a GCell line inside a pin routed again, $kept clock nets kept"
}

eco_read $build/eco_routed.odb $build/eco_routed.spef constraints/cae_shift.sdc
set_thread_count $::env(ECO_THREADS)
eco_report eco_slew_before
set snapshot [eco_snapshot]
eco_remove_fill
global_route -start_incremental

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set mended [eco_gather_far_loads $::env(ECO_SPLIT_FRACTION) $::env(ECO_SPLIT_BUFFER) $::env(ECO_DRIVER_STRENGTH)]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
eco_report eco_slew_repaired

eco_legalize $snapshot
if {[eco_take_up_wires $snapshot]} {
  eco_take_up_boundary_signal_wires
  eco_route eco_slew
} else {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::report "eco_slew: nothing to route"
}
eco_plain_names

write_db $build/eco_slew.odb
