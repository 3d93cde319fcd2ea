source flow/common.tcl

read_db $build/global_place.odb
set_parasitics
read_constraints constraints/cae_func.sdc
set_repair_dont_use

# FENCES

# The legalizer's fence mode (placeGroups) ran for over 8 minutes on the link regions and
# then gave up on a lane cell (DPL-0017) at about 50% fill. So members are pulled inside
# their fence, the fences are lifted and the cells legalized freely. Each group stays as a
# cluster with the same members, and each region as a box of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set bounds [lindex [$region getBoundaries] 0]
  set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  set members [$group getInsts]
  lappend fences [list [$group getName] [$region getRegionType] $box $members]
  lassign $box x1 y1 x2 y2
  set margin [expr {round(0.54 * $dbu)}]
  foreach inst $members {
    if {[$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {min(max($x, $x1 + $margin), $x2 - $width - $margin)}] \
      [expr {min(max($y, $y1 + $margin), $y2 - $height - $margin)}]
  }
  foreach inst $members {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# LEGALIZATION

detailed_placement
check_placement -verbose

foreach fence $fences {
  lassign $fence name type box members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $block $name]
  lassign $box x1 y1 x2 y2
  set outside 0
  foreach inst $members {
    $group addInst $inst
    set bbox [$inst getBBox]
    if {[$bbox xMin] < $x1 || [$bbox yMin] < $y1 || [$bbox xMax] > $x2 || [$bbox yMax] > $y2} {
      incr outside
    }
  }
  utl::report "region $name: $outside of [llength $members] members outside after legalization"
}
global_connect
check_supplies

# SETUP REPAIR

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 20
detailed_placement
check_placement
global_connect

# TIMING

estimate_parasitics -placement
check_constraints
set reports $build/reports
report_tns > $reports/place_tns.txt
report_wns > $reports/place_wns.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary > $reports/place_worst.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
report_design_area
foreach report {place_wns place_tns place_worst} {
  puts [string trim [read [set file [open $reports/$report.txt]]]]
  close $file
}

write_db $build/place.odb

# PICTURE

set listing [open $build/place_boxes.txt w]
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {$group ne "NULL"} {
    set kind [$group getName]
  } else {
    set kind other
  }
  set bbox [$inst getBBox]
  puts $listing "$kind [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}]\
    [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]"
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $listing "region [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
set die [$block getDieArea]
puts $listing "die 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $listing "die [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $listing
exec klayout -zz -rd boxes=$build/place_boxes.txt -rd image=$build/place.png -r flow/picture.py
