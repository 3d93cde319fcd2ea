set fast_corner_only 1
source flow/common.tcl

read_db $build/cts.odb
set_parasitics
set ::clock_tree_built 1
read_sdc constraints/cae_func.sdc
set_repair_dont_use
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set reports $build/reports
report_worst_slack -min > $reports/hold_fast_before.txt
report_tns -min >> $reports/hold_fast_before.txt

# REPAIR AT FF

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement
global_connect
check_supplies

# REPORTS

estimate_parasitics -placement
report_worst_slack -min > $reports/hold_fast.txt
report_tns -min >> $reports/hold_fast.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary > $reports/hold_fast_worst.txt
report_design_area
foreach report {hold_fast_before hold_fast hold_fast_worst} {
  puts [string trim [read [set file [open $reports/$report.txt]]]]
  close $file
}

write_db $build/hold.odb
