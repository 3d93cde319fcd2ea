set check slvt_share
source [file join [file dirname [info script]] common.tcl]

set block [read_database [env_or_fail DATABASE]]
set limit 25.0

# COUNT BY FLAVOUR

# Taps, fillers and decaps left out
set flavours [dict create L 0 R 0 SL 0 SRAM 0]
set physical 0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
    lappend other [$master getName]
    continue
  }
  dict incr flavours $flavour
}
if {[llength $other]} {
  cannot_run "[llength $other] cells of no known flavour, such as [lindex $other 0]"
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$cells == 0} {
  cannot_run "the database holds no standard cell"
}

# SHARE

figure "standard cells" $cells
figure "taps, fillers and decaps (not counted)" $physical
foreach flavour {L R SL SRAM} {
  figure "cells _ASAP7_75t_$flavour" [dict get $flavours $flavour]
}
set share [expr {100.0 * [dict get $flavours SL] / $cells}]
figure "SLVT share %" [format %.2f $share] "<= $limit" [expr {$share <= $limit}]
finish
