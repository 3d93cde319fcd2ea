# Setup and hold of the ECO's routed database on its own extraction, in one mode: functional mode
# one corner a session, shift mode at SS, TT and FF together. A negative slack fails the stage.
set corners $::env(CHECK_CORNERS)
source flow/common.tcl
source flow/slvt.tcl
read_slvt_liberty

read_db $build/eco.odb
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/cae_$::env(CHECK_MODE).sdc
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $build/eco.spef
  } else {
    read_spef $build/eco.spef
  }
}

# SLACK

set name check_$::env(CHECK_MODE)_[join $corners _]
set path $build/reports/$name.txt
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set file [open $path w]
puts $file [format "%s %s: setup %.1f ps, hold %.1f ps" $::env(CHECK_MODE) $corners $setup $hold]
close $file
report_checks -through [get_pins u_common/eco_ledger_gate/Y] -path_delay min_max -format full_clock_expanded >> $path
report_check_types -max_slew -max_capacitance -violators >> $path
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary >> $path
puts [string trim [read [set file [open $path]]]]
close $file

if {$setup < 0 || $hold < 0} {
  utl::error FLW 85 [format "%s at %s: setup %.1f ps, hold %.1f ps on the ECO's extraction" \
    $::env(CHECK_MODE) $corners $setup $hold]
}
