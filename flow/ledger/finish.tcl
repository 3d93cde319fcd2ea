# Views of the ECO's checked database. Its port wires are compared with release 1.0's final
# database, whose port wires the first ECO round had to restore.
source flow/common.tcl
source flow/slvt.tcl
read_slvt_liberty

read_db $build/eco.odb
source flow/port_wires.tcl
restore_port_wires $::env(LEDGER_START)
set_parasitics
set ::clock_tree_built 1
read_sdc constraints/cae_func.sdc

# CHECKS

set reports $build/reports
check_antennas -report_file $reports/antenna.rpt
check_placement

# VIEWS

# Written ahead of extraction, which drops the router's patch metal from the wires.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$::env(FILL_CELLS)] $build/final.v

# REPORTS

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_parasitic_annotation > $reports/final_annotation.txt
report_wns > $reports/final_wns.txt
report_worst_slack -min > $reports/final_hold_wns.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary > $reports/final_worst.txt
report_design_area
foreach report {final_annotation final_wns final_hold_wns final_worst} {
  puts [string trim [read [set file [open $reports/$report.txt]]]]
  close $file
}
