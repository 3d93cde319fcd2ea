# PORT WIRES AFTER THE ECO
# In the ECO session the detailed router may rip up and reroute a net that was not changed. A
# port pin off the routing grid (DRT-0421) then has no access point, and the router connects the
# cells' pins only, with no marker: on the first ECO database clk_core lost its port in this way.
# Every port net whose wire misses one of its pins is given back its wire from the routed database,
# where the net has the same cell pins; any other such net stops the stage.

# The points of a wire, as a list of x y pairs.
proc wire_points {wire} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} {
      lappend points [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint_ext] 0 1]
    }
  }
  return $points
}

# 1 when a point of the wire lies on every pin box of the net's ports.
proc wire_reaches_ports {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set points [wire_points $wire]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set reached 0
      foreach box [$bpin getBoxes] {
        foreach point $points {
          lassign $point x y
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set reached 1
            break
          }
        }
      }
      if {!$reached} {
        return 0
      }
    }
  }
  return 1
}

proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# Copies a wire from another database, path by path, with the non-default rules, vias and
# patches of the same names in this one.
proc copy_wire {source_net net} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set old [$net getWire]
  if {$old ne "NULL"} {
    odb::dbWire_destroy $old
  }
  set wire [odb::dbWire_create $net]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin [$source_net getWire]
  $encoder begin $wire
  set junctions [dict create]
  set path {}
  while 1 {
    set op [$decoder next]
    if {[llength $path] && $op != $::odb::dbWireDecoder_RULE} {
      $encoder newPath {*}$path
      set path {}
    }
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $op {
      0 {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set path [list $layer [$decoder getWireType]]
      }
      1 {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set path [list [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]]
      }
      11 {
        set rule [$decoder getRule]
        set ndr [$block findNonDefaultRule [[$rule getNonDefaultRule] getName]]
        if {$ndr eq "NULL"} {
          utl::error FLW 21 "[$net getName]: no rule [[$rule getNonDefaultRule] getName] in the database"
        }
        $encoder newPath {*}$path [$ndr getLayerRule $layer]
        set path {}
      }
      4 {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[lrange [$decoder getPoint] 0 1]]
      }
      5 {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[lrange [$decoder getPoint_ext] 0 2]]
      }
      6 {
        set via [$block findVia [[$decoder getVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      }
      7 {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      }
      8 {
        # getRect returns through references, which Tcl cannot take: the four offsets are the
        # wire's data from the patch's own index on.
        set first [$decoder getJunctionId]
        set source_wire [$source_net getWire]
        set offsets {}
        for {set k 0} {$k < 4} {incr k} {
          lappend offsets [$source_wire getData [expr {$first + $k}]]
        }
        $encoder addRect {*}$offsets
      }
      9 {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      }
      10 {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
      default {
        utl::error FLW 22 "[$net getName]: wire opcode $op is not copied"
      }
    }
  }
  $encoder end
}

proc restore_port_wires {routed_db_file} {
  set block [ord::get_db_block]
  set missing {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0} {
      continue
    }
    if {[lsearch -exact $missing $net] < 0 && ![wire_reaches_ports $net]} {
      lappend missing $net
    }
  }
  if {[llength $missing] == 0} {
    utl::report "port wires: every port net reaches its pins"
    return
  }
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $routed_db_file
  set routed_block [[$routed getChip] getBlock]
  foreach net $missing {
    set name [$net getName]
    set source [$routed_block findNet $name]
    if {$source eq "NULL" || [pin_names $source] ne [pin_names $net] || ![wire_reaches_ports $source]} {
      utl::error FLW 20 "port net $name misses its pin, and the routed database has no wire for it"
    }
    copy_wire $source $net
    if {![wire_reaches_ports $net]} {
      utl::error FLW 23 "port net $name still misses its pin after the copy"
    }
    utl::report "port wires: $name takes its wire from the routed database"
  }
  odb::dbDatabase_destroy $routed
}
