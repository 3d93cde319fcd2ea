# CLOCKS

create_clock -name clk_core -period 1250 [get_ports clk_core]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clocks/u_gate_cfg.u_icg/GCLK]
foreach link {0 1 2} {
  create_clock -name clk_phy$link -period 2083.34 [get_ports clk_phy$link]
}
set_propagated_clock [all_clocks]

# MODE

set_case_analysis 0 [get_ports test_mode]

# DERATES

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVE

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
