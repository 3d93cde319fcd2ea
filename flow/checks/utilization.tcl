set check utilization
source [file join [file dirname [info script]] common.tcl]

set block [read_database [env_or_fail DATABASE]]
set range [env_or_fail UTILIZATION_RANGE]
if {[llength $range] != 2} {
  cannot_run "UTILIZATION_RANGE is \"$range\", not a low and a high bound"
}
lassign $range low high
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# OUTLINE AND NOTCH

# Notch found as in the floorplan check
set die [$block getDieArea]
set die_x1 [expr {[$die xMin] / $dbu}]
set die_y1 [expr {[$die yMin] / $dbu}]
set die_x2 [expr {[$die xMax] / $dbu}]
set die_y2 [expr {[$die yMax] / $dbu}]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
  }
}
if {$notch eq ""} {
  cannot_run "no hard placement blockage at the north-east corner of the die"
}
lassign $notch notch_x notch_y
set box_area [expr {($die_x2 - $die_x1) * ($die_y2 - $die_y1)}]
set notch_area [expr {($die_x2 - $notch_x) * ($die_y2 - $notch_y)}]
set l_area [expr {$box_area - $notch_area}]

# AREAS

# Fillers and decaps left out
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spacer_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0.0} {
  cannot_run "the database holds no standard cell"
}

figure "bounding box um2" [format %.1f $box_area]
figure "notch um2" [format %.1f $notch_area]
figure "L area um2" [format %.1f $l_area]
figure "standard cell area um2" [format %.1f $cell_area]
figure "tap area um2" [format %.1f $tap_area]
figure "macro area um2" [format %.1f $macro_area]
figure "filler and decap area um2 (not counted)" [format %.1f $spacer_area]
figure "unplaced instances" $unplaced "0" [expr {$unplaced == 0}]

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $l_area}]
set bound [format "%.0f to %.0f" [expr {100 * $low}] [expr {100 * $high}]]
figure "utilization over the L %" [format %.2f $utilization] $bound \
  [expr {$utilization >= 100 * $low && $utilization <= 100 * $high}]
finish
