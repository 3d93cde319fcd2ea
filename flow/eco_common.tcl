# Steps of the ECO on the routed database. It reads the database and the SPEF extracted from it
# in a session of its own, edits, legalizes the new and changed cells, takes
# up the wires of every net whose pins changed, and routes them again with the router's other wires
# in place.

proc eco_read {db spef sdc} {
  read_db $db
  set_parasitics
  set ::clock_tree_built 1
  read_constraints $sdc
  set_repair_dont_use
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
}

# Master and place of every cell, and the pin count of every net, ahead of the edits.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [llength [$net getITerms]]
  }
  return [list $cells $nets]
}

# Fill and decap cells are taken out so that the legalizer has the room; they go back after routing.
proc eco_remove_fill {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  utl::report "eco: $count fill cells removed"
}

# A cell that an earlier run's router found a pin of without an access point (DRT-1231, listed in
# eco_access.txt) moves to the nearest free place in its row, so that its pins get new access
# points; routing its nets again in place did not help.
proc eco_move_listed {} {
  set access $::build/eco_access.txt
  if {![file exists $access]} {
    return
  }
  set block [ord::get_db_block]
  set file [open $access]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 15 "$access names $name, which is not in the database"
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    # Cells that share the row.
    set others {}
    foreach other [$block getInsts] {
      set near [$other getBBox]
      if {$other ne $inst && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]
          && [$near xMax] > [$box xMin] - 40 * $step - $width && [$near xMin] < [$box xMax] + 40 * $step + $width} {
        lappend others [list [$near xMin] [$near xMax]]
      }
    }
    set moved 0
    for {set k 1} {$k <= 40 && !$moved} {incr k} {
      foreach sign {1 -1} {
        set x [expr {[$box xMin] + $sign * $k * $step}]
        set free 1
        foreach span $others {
          if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setLocation [expr {[lindex [$inst getLocation] 0] + $sign * $k * $step}] [lindex [$inst getLocation] 1]
          utl::report "eco: $name moved by [expr {$sign * $k}] sites after DRT-1231"
          set moved 1
          break
        }
      }
    }
    if {!$moved} {
      utl::error FLW 16 "no free place in the row of $name"
    }
  }
}

# Only new, moved and resized cells move: every other placed cell is locked while the legalizer
# runs, so that the routes around it stay as they are.
proc eco_legalize {snapshot} {
  lassign $snapshot cells nets
  eco_move_listed
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
      continue
    }
    lassign [dict get $cells $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  utl::report "eco: [llength $locked] cells held in place"
}

# Nets on a new, moved or resized cell, and nets whose pin count changed, lose their wires.
proc eco_take_up_wires {snapshot} {
  lassign $snapshot cells nets
  set block [ord::get_db_block]
  set touched [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $nets $name] || [dict get $nets $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "eco: $changed_cells cells new, moved or resized; [dict size $touched] nets to route again"
  return [dict size $touched]
}

# The router stopped twice with DRT-1231 on an SE pin that the ECO never touched: route-4's wire
# ended on a GCell line inside the pin, and the worker on the far side of that line took the pin
# through the cut end while every access point of the pin lay in the neighbouring worker. Nets
# with a wire point on a GCell line inside one of their pins on M1 to M3 lose their wires too.
proc eco_take_up_boundary_wires {} {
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
        set point [expr {$step == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
        lassign $point x y
        if {$layer in {M1 M2 M3} && ([dict exists $lines_x $x] || [dict exists $lines_y $y])} {
          lappend points [list $x $y]
        }
      }
    }
    if {![llength $points]} {
      continue
    }
    set hit 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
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
      if {$hit} {
        break
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  utl::report "eco: $taken nets with a wire end on a GCell line inside a pin routed again"
  return $taken
}

# Nets that an earlier run's router left open (DRT-0206, listed in eco_open.txt) lose their wires,
# so that this run routes them from their guides. route-9's first round left desc_data[108] open
# after its third pass: the net runs from its port buffer at the notch's inner corner along the row
# under the notch edge to an M5 pin there, and the ECO had changed none of its pins.
proc eco_take_up_open_nets {} {
  set open $::build/eco_open.txt
  if {![file exists $open]} {
    return
  }
  set block [ord::get_db_block]
  set file [open $open]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set taken 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 16 "$open names $name, which is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  utl::report "eco: $taken nets that an earlier run left open routed again"
}

proc eco_route {name} {
  set reports $::build/reports
  eco_take_up_open_nets
  global_route -end_incremental -guide_file $::build/$name.guide \
    -congestion_report_file $reports/${name}_congestion.rpt
  # A pin without an access point (DRT-1231) stops the router. Its cell goes into eco_access.txt,
  # whose cells move in the next run, and the run fails: a second router run in the same session
  # would add its wires to those of the first.
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/${name}_drc.rpt \
      -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set file [open $::build/eco_access.txt a]
      puts $file $cell
      close $file
      utl::report "eco: $cell goes into eco_access.txt"
    }
    error $message
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_supplies
  check_placement
}

# Worst hold and setup slack, hold TNS, and the slew and capacitance violators, into reports/NAME.txt.
proc eco_report {name} {
  set path $::build/reports/$name.txt
  report_worst_slack -min -digits 4 > $path
  report_worst_slack -max -digits 4 >> $path
  report_tns -min -digits 4 >> $path
  report_check_types -max_slew -max_capacitance -violators >> $path
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary >> $path
  set file [open $path]
  set text [read $file]
  close $file
  set lines [split [string trim $text] "\n"]
  puts "== $name\n[join [lrange $lines 0 40] \n]"
}

# The tree builder named buffers and nets after the gate's output net u_clocks/_0538_, with an
# escaped slash in the name. A SPEF read back through the divider does not resolve those names, and
# their drivers go unannotated, so they take an underscore in its place.
proc eco_plain_names {} {
  set block [ord::get_db_block]
  set count 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] >= 0} {
      set plain [string map [list "\\/" _] $name]
      if {[$block findInst $plain] ne "NULL" || [$block findNet $plain] ne "NULL"} {
        utl::error FLW 14 "$plain is taken, so $name keeps its name"
      }
      $object rename $plain
      incr count
    }
  }
  utl::report "eco: $count names with an escaped slash renamed"
}

# Sink positions and distances, in database units.
proc eco_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [eco_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The timer's pin of a database pin; the database's names keep the netlist's escapes.
proc eco_sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# CLOCK PIN SLEW
# route-5's extraction gave 18 clock pins over the sign-off limit of 60 ps at TT (33 over 50). The
# clk_cfg leaf buffers of u_registers and some clk_core leaves stand 30 to 40 um from all their
# sinks, with the tree builder's dummy loads (clkload*) beside them, and link2's gate hangs on a
# 141 um trunk net since it was moved one level up. A clock pin over the trigger (the worst
# corner, SS, which reads 1.05 to 1.1 times TT) is mended where it sits.
#
# eco-12 moved such a leaf buffer all the way to its sinks and gave the gate a buffer beside it.
# That mended the slew, but the extraction of its result put leaf 26 of clk_core_regs 32 ps later
# (its input then ended a 92 um branch of its parent's net) and link2's gate 29.6 ps later, and
# clk_core's insertion and skew and clk_cfg's skew missed the tree's limits. On route-5's SPEF, a
# BUFx16f in place of the BUFx8 leaves made their sinks 3 to 9 ps earlier but left leaf 60's far
# sinks at 60.2 ps at TT; on the placement estimate, moving them half way cost leaf 26 1.8 ps
# where the full move cost 6.6, and a BUFx16f half way to the gate put its output 7.2 ps later
# where a BUFx12 beside it put it 25 ps later (runs: eco section of the run records).
#
# So a leaf buffer whose sinks all lie beyond half the farthest one's distance becomes LEAF_MASTER
# and moves, with its dummy loads, FRACTION of the way to its sinks' centroid; on another leaf
# net, the far sinks move to a copy of the leaf buffer that is fed like it and placed FRACTION of
# the way to them. Neither adds a level. A gate, or a sink on a trunk net, gets a BUFFER_MASTER
# FRACTION of the way from its net's driver to it.
proc eco_is_dummy {iterm} {
  return [string match clkload* [[$iterm getInst] getName]]
}

proc eco_toward {from to fraction} {
  return [list [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
    [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
}

proc eco_clock_pin_slew {trigger leaf_master buffer_master fraction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_cell [[ord::get_db] findMaster $leaf_master]
  if {$leaf_cell eq "NULL"} {
    utl::error FLW 31 "no cell $leaf_master"
  }
  set over [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set term clk
    } elseif {[regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]} {
      set term CLK
    } else {
      continue
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [eco_sta_pin $iterm]
    if {$pin eq ""} {
      utl::error FLW 27 "no timer pin for [$inst getName]/$term"
    }
    if {[get_property $pin slew_max] > $trigger} {
      dict lappend over [[$iterm getNet] getName] $iterm
    }
  }
  set moved 0
  set cloned 0
  set inserted 0
  dict for {name over_sinks} $over {
    set net [$block findNet $name]
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 28 "clock net $name has no driver"
    }
    set leaf [$driver getInst]
    set is_leaf [string match BUF* [[$leaf getMaster] getName]]
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      if {[eco_is_dummy $iterm]} {
        lappend dummies [$iterm getInst]
        continue
      }
      lappend sinks $iterm
      if {[regexp {^(BUF|INV|ICG|AO21)} [[[$iterm getInst] getMaster] getName]]} {
        set is_leaf 0
      }
    }
    set origin [eco_xy $driver]
    if {$is_leaf} {
      set farthest 0
      foreach iterm $sinks {
        set farthest [expr {max($farthest, [eco_distance $origin [eco_xy $iterm]])}]
      }
      set far {}
      foreach iterm $sinks {
        if {[eco_distance $origin [eco_xy $iterm]] > $farthest / 2} {
          lappend far $iterm
        }
      }
      lassign [eco_toward [$leaf getLocation] [eco_centroid $far] $fraction] x y
      if {[llength $far] == [llength $sinks]} {
        set before [[$leaf getMaster] getName]
        $leaf swapMaster $leaf_cell
        foreach inst [concat [list $leaf] $dummies] {
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
        }
        utl::report "eco: $name: [$leaf getName] ($before to $leaf_master) and [llength $dummies] dummy loads move [expr {round($fraction * 100)}]% of the way to its [llength $sinks] sinks"
        incr moved
        continue
      }
      set copy [odb::dbInst_create $block $leaf_cell clkbuf_eco_$cloned]
      set output [odb::dbNet_create $block clknet_eco_$cloned]
      $output setSigType CLOCK
      [$copy findITerm A] connect [[$leaf findITerm A] getNet]
      [$copy findITerm Y] connect $output
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      utl::report "eco: $name: [llength $far] of [llength $sinks] sinks to a $leaf_master copy of [$leaf getName]"
      incr cloned
      continue
    }
    lassign [eco_toward $origin [eco_centroid $over_sinks] $fraction] x y
    set pins {}
    foreach iterm $over_sinks {
      lappend pins [eco_sta_pin $iterm]
    }
    set on_net [expr {[llength $pins] > 1 ? [list -net [get_nets -quiet $name]] : {}}]
    insert_buffer -buffer_cell $buffer_master {*}$on_net -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_eco_near_$inserted -net_name clknet_eco_near_$inserted
    # insert_buffer may append a number to the names it is given.
    set new [[lindex $over_sinks 0] getNet]
    if {$new eq "NULL" || [$new getName] eq $name} {
      utl::error FLW 29 "insert_buffer left [[[lindex $over_sinks 0] getInst] getName] on $name"
    }
    $new setSigType CLOCK
    utl::report "eco: $name: a $buffer_master [expr {round($fraction * 100)}]% of the way from [[$driver getInst] getName] to [llength $over_sinks] clock pins ([[[lindex $over_sinks 0] getInst] getName])"
    incr inserted
  }
  utl::report "eco: clock pins over $trigger ps on [dict size $over] nets; $moved leaf buffers sized up and moved, $cloned copied, $inserted buffers added"
}

# SLEW ON THE EXTRACTED WIRES
# The repair judges a net by its estimate, which read the scan_en tree's long nets (61 SE pins on
# one BUFx24 of route-5) under the limit while their extraction gave 340 ps at SS. Every net with
# a pin above FRACTION of the 320 ps limit at any corner on the extraction is mended by its
# driver's kind.
#
# eco-12 gave each such net a buffer among the farther half of its loads. Of route-5's 55 nets, 39
# were driven by an INVx1 (a register bit's inverter after a QN-only scan flop) over 40 to 100 um,
# and that buffer then stood at the end of the INVx1's long wire: 21 nets stayed over the limit on
# signoff-3 (u_registers/slew_eco_288791/A at 633 ps). So an inverter or buffer below
# STRENGTH is sized up to STRENGTH in its own Vt and keeps its loads; another cell gets a
# BUFFER_MASTER beside it that takes all its loads; a strong driver or a port gets a
# BUFFER_MASTER among the farther half of the loads, or a repeater halfway to a single load.
proc eco_split_slow_nets {fraction buffer_master strength} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit 320.0
  set report $::build/reports/eco_split_slew.txt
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
      set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::warn FLW 30 "$report names $name, whose cell was not found; left to the repair"
        continue
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set sized 0
  set beside 0
  set split 0
  set count 0
  dict for {name net} $nets {
    set driver [eco_driver $net]
    if {$driver ne "NULL"} {
      set origin [eco_xy $driver]
    } else {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
      set origin [list $x $y]
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        lappend loads [list [eco_distance $origin [eco_xy $iterm]] $iterm]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set strong 1
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(INV|BUF)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> kind drive suffix]} {
        if {$drive < $strength} {
          set bigger [[ord::get_db] findMaster ${kind}x${strength}_$suffix]
          if {$bigger eq "NULL"} {
            utl::error FLW 32 "no cell ${kind}x${strength}_$suffix for [$cell getName]"
          }
          $cell swapMaster $bigger
          utl::report "eco: $name: [$cell getName] $master to [$bigger getName]"
          incr sized
          continue
        }
      } elseif {![[$cell getMaster] isBlock]} {
        set strong 0
      }
    }
    if {!$strong} {
      set load_pins {}
      foreach entry $loads {
        lappend load_pins [eco_sta_pin [lindex $entry 1]]
      }
      lassign $origin x y
      set label beside
      incr beside
    } else {
      # A net of one load gets a repeater halfway along.
      set far {}
      foreach entry [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end] {
        lappend far [lindex $entry 1]
      }
      lassign [eco_centroid $far] x y
      if {[llength $loads] == 1} {
        set x [expr {($x + [lindex $origin 0]) / 2}]
        set y [expr {($y + [lindex $origin 1]) / 2}]
      }
      set load_pins {}
      foreach iterm $far {
        lappend load_pins [eco_sta_pin $iterm]
      }
      set label split
      incr split
    }
    set on_net [expr {[llength $load_pins] > 1 ? [list -net [get_nets -quiet $name]] : {}}]
    insert_buffer -buffer_cell $buffer_master {*}$on_net -load_pins $load_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_eco_${label}_$count -net_name slew_eco_${label}_net_$count
    incr count
  }
  utl::report "eco: $pins pins over [expr {$fraction * $limit}] ps on the extraction; [dict size $nets] nets: $sized drivers sized up, $beside buffered at the driver, $split split"
}
