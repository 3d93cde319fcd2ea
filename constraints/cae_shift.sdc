# CLOCKS

create_clock -name clk_test -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE

# Shift mode: the test muxes put clk_core on the PHY domains and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DERATES

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The fakeram macros have a typical view only, so they take 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# PORT DRIVE AND LOAD

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS

set outside [at_mean_arrival clk_test]
set reset_ports [get_ports {rst_core_n rst_phy0_n rst_phy1_n rst_phy2_n}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match {rst_*} [get_full_name $port]] && ![string match {clk_phy*} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESETS

# A zero input delay makes the synchronizer inputs constrained endpoints. The bound below
# replaces it on every path.
set_input_delay {*}$outside 0 $reset_ports

# Resets stay asynchronous in test and enter only through synchronizers. Bound the wire by one test period.
set_max_delay 10000 -ignore_clock_latency -from $reset_ports
# The reset synchronizers take any release edge, so there is no hold requirement.
set_false_path -hold -from $reset_ports
