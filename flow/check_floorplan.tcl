read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}]
}

proc overlaps {rect notch} {
  lassign $rect x1 y1 x2 y2
  lassign $notch nx1 ny1 nx2 ny2
  return [expr {$x1 < $nx2 && $x2 > $nx1 && $y1 < $ny2 && $y2 > $ny1}]
}

# OUTLINE AND NOTCH

lassign [microns [$block getDieArea]] die_x1 die_y1 box box_y2
set notch {}
foreach blockage [$block getBlockages] {
  lassign [microns [$blockage getBBox]] x1 y1 x2 y2
  if {![$blockage isSoft] && abs($x2 - $box) < 0.001 && abs($y2 - $box_y2) < 0.001} {
    set notch [list $x1 $y1 $x2 $y2]
  }
}
if {$notch eq ""} {
  fail "no hard placement blockage at the north-east corner"
  set notch [list $box $box $box $box]
}
lassign $notch arm arm_y
set share [expr {($box - $arm) * ($box_y2 - $arm_y) / ($box * $box_y2)}]
if {abs($share - $::env(NOTCH_FRACTION)) > 0.02} {
  fail [format "notch is %.1f%% of the box" [expr {100 * $share}]]
}

# The obstructions start 0.1 um inside the notch.
set inner [list [expr {$arm + 0.1}] [expr {$arm_y + 0.1}] $box $box_y2]
set covered {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  lassign [microns $shape] x1 y1 x2 y2
  if {$x1 <= $arm + 0.101 && $y1 <= $arm_y + 0.101 && $x2 >= $box - 0.001 && $y2 >= $box_y2 - 0.001} {
    lappend covered [[$shape getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $covered} {
    fail "no $layer obstruction over the notch"
  }
}

# NOTHING IN THE NOTCH

foreach inst [$block getInsts] {
  if {[overlaps [microns [$inst getBBox]] $notch]} {
    fail "[$inst getName] lies in the notch"
  }
}
foreach row [$block getRows] {
  if {[overlaps [microns [$row getBBox]] $notch]} {
    fail "row [$row getName] enters the notch"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps [microns $wire] $inner]} {
        fail "[$net getName] has a [[$wire getTechLayer] getName] shape in the notch"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[overlaps [microns $pin_box] $inner]} {
        fail "pin [$bterm getName] has a shape in the notch"
      }
    }
  }
}

# UTILIZATION OVER THE L

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set l_area [expr {$box * $box_y2 - ($box - $arm) * ($box_y2 - $arm_y)}]
set utilization [expr {$area / $l_area}]
lassign $::env(UTILIZATION_RANGE) low high
puts [format "utilization %.1f%% over the L (%.1f of %.1f um2)" [expr {100 * $utilization}] $area $l_area]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# MACROS

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MY}} {
    fail "[$inst getName] is [$inst getOrient], not R0 or MY"
  }
}

# PIN SIDES

proc pin_centre {bterm} {
  lassign [microns [$bterm getBBox]] x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_centre $bterm] x y
  if {[regexp {^(?:phy|clk_phy|rst_phy)([0-2])(?:_|$)} $name -> link]} {
    lassign $::env(PHY${link}_PINS) bottom top
    if {$x > 0.5 || $y < $bottom || $y > $top} {
      fail [format "%s at (%.2f, %.2f) is not on the west edge at y %s to %s" $name $x $y $bottom $top]
    }
  } elseif {[regexp {^(axi_|qm_|scan_|cfg_phase$|test_mode$|rst_core_n$)} $name]} {
    if {$y > 0.5 || $x < $::env(SOUTH_PINS_FROM)} {
      fail [format "%s at (%.2f, %.2f) is not on the south edge from x %s" $name $x $y $::env(SOUTH_PINS_FROM)]
    }
  } elseif {[string match desc_* $name]} {
    set on_west [expr {abs($x - $arm) < 0.5 && $y >= $arm_y && $y <= $arm_y + $::env(DESC_PIN_REACH)}]
    set on_south [expr {abs($y - $arm_y) < 0.5 && $x >= $arm && $x <= $arm + $::env(DESC_PIN_REACH)}]
    if {!$on_west && !$on_south} {
      fail [format "%s at (%.2f, %.2f) is not on a notch edge near the corner" $name $x $y]
    }
  } elseif {$name eq "clk_core"} {
    if {hypot($x - $arm, $y - $arm_y) > 2.0} {
      fail [format "clk_core at (%.2f, %.2f) is not at the notch corner" $x $y]
    }
  } else {
    fail "$name has no assigned edge"
  }
}

# ROUTING LAYERS

if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$supply && $layer ne "M9"} {
        fail "supply pin [$bterm getName] is on $layer, not M9"
      } elseif {!$supply && $layer in {M1 M8 M9}} {
        fail "signal pin [$bterm getName] is on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getSWires]]} {
    fail "signal net [$net getName] has special wiring"
  }
}
foreach supply {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $layers} {
      fail "$supply has no $layer straps"
    }
  }
}

# SCAN CHAINS

# Each chain is traced back from scan_out through QN and SI, lock-up latches and port
# buffers to scan_in.
set lengths {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  set start ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set start [$bterm getName]
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match AND2* $master] && $length == 0} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$start ne "scan_in\[$index\]"} {
    fail "scan_out\[$index\] does not trace back to scan_in\[$index\]"
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan chains: $shortest to $longest flops"
if {$longest > 1.10 * $shortest} {
  fail "scan chains differ by more than 10%: $shortest to $longest"
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: pass"
