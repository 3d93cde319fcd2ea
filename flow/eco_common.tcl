# Shared steps of the ECO rounds on the routed database. Each round reads the database and the
# SPEF extracted from it in a session of its own, edits, legalizes the new and changed cells, takes
# up the wires of every net whose pins changed, and routes them again with the router's other wires
# in place.

proc eco_read {db spef sdc} {
  read_db $db
  set_parasitics
  set ::clock_tree_built 1
  read_constraints $sdc
  set_repair_dont_use
  read_spef $spef
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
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

# Only new and resized cells move: every other placed cell is locked while the legalizer runs,
# so that the routes around it stay as they are.
proc eco_legalize {snapshot} {
  lassign $snapshot cells nets
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
      continue
    }
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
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
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
      continue
    }
    incr changed_cells
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # A neighbour's pin access changes with the cells beside it, so the nets of every cell within
  # a micron of a changed one are routed again too.
  set micron [$block getDbUnitsPerMicron]
  set column [expr {2 * $micron}]
  set row [expr {round(0.27 * $micron)}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $column}]} {$x <= [$box xMax] / $column} {incr x} {
      for {set y [expr {[$box yMin] / $row}]} {$y <= ([$box yMax] - 1) / $row} {incr y} {
        dict lappend bins "$x,$y" $inst
      }
    }
  }
  set neighbours 0
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $micron}]
    set x1 [expr {[$box xMax] + $micron}]
    set y0 [expr {[$box yMin] - $micron}]
    set y1 [expr {[$box yMax] + $micron}]
    for {set x [expr {$x0 / $column}]} {$x <= $x1 / $column} {incr x} {
      for {set y [expr {$y0 / $row}]} {$y <= $y1 / $row} {incr y} {
        if {![dict exists $bins "$x,$y"]} {
          continue
        }
        foreach other [dict get $bins "$x,$y"] {
          set near [$other getBBox]
          if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
              dict set touched [$net getName] $net
              incr neighbours
            }
          }
        }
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
  utl::report "eco: $changed_cells cells new, moved or resized; [dict size $touched] nets to route again, $neighbours of them for neighbours"
}

proc eco_route {name} {
  set reports $::build/reports
  global_route -end_incremental -guide_file $::build/$name.guide \
    -congestion_report_file $reports/${name}_congestion.rpt
  # The router stops with DRT-1231 on a pin that has no access point while its net keeps its old
  # wires; that net's wires are taken up, and the router runs again, three times at most.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $reports/${name}_drc.rpt \
        -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt >= 3 || [llength $pins] == 0} {
      error $message
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set cell [string range $pin 0 [expr {$slash - 1}]]
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {"\\" ""} $cell]]
      }
      if {$inst eq "NULL"} {
        error "no cell for $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      utl::report "eco: wires of the nets on [$inst getName] taken up after DRT-1231"
    }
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

# Slew and capacitance repair. The repair passes over nets that case analysis holds constant, and
# the sign-off checks slew on them all the same, so the test ports' case analysis (a list of port
# and value, as the mode's SDC sets it) is lifted for the repair and set again after it.
proc eco_repair_design {held} {
  foreach {port value} $held {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
}
