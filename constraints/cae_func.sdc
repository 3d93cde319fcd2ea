# CLOCKS

create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 37.5 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# The divider gate passes every second clk_core pulse, so clk_cfg rises with clk_core and is high for 625 ps.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clocks/u_gate_cfg.u_icg/GCLK]
set_clock_uncertainty -setup 75 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

foreach link {0 1 2} {
  create_clock -name clk_phy$link -period 2083.34 [get_ports clk_phy$link]
  set_clock_uncertainty -setup 62.5 [get_clocks clk_phy$link]
  set_clock_uncertainty -hold 8 [get_clocks clk_phy$link]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE

# Functional mode: the test muxes pass clk_phy0..2 and the gate test enables are low.
set_case_analysis 0 [get_ports test_mode]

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

# QUEUE MANAGER AND TX BUILDER

set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {qm_valid qm_data[*] desc_ready}]
set core_outputs [get_ports {qm_ready desc_valid desc_data[*] cfg_phase}]
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXI4-LITE

set outside [at_mean_arrival clk_cfg]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$outside -max 1000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1100 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# PHY EVENT PORTS

foreach link {0 1 2} {
  set outside [at_mean_arrival clk_phy$link]
  set phy_inputs [get_ports "phy${link}_event_valid phy${link}_event_data[*]"]
  set phy_outputs [get_ports "phy${link}_tx_request phy${link}_tx_ac[*]"]
  set_input_delay {*}$outside -max 900 $phy_inputs
  set_input_delay {*}$outside -min 0 $phy_inputs
  set_output_delay {*}$outside -max 900 $phy_outputs
  set_output_delay {*}$outside -min 0 $phy_outputs
}

# TEST

# Scan ports are timed against clk_core here too, with the core interfaces' 500 ps budget,
# so that the scan_en tree and the shift paths get repaired in the functional flow.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en is 0 throughout functional operation and changes only with the test clock stopped or
# several test cycles ahead of a capture edge, so its tree of 11,000 loads is bounded by four
# clk_core periods in place of one. It stays free here, not under case analysis, so that
# repair still buffers the tree for slew.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]


# RESETS

# The reset ports carry a zero input delay on clk_core only so that the synchronizer inputs
# count as constrained endpoints. The bound below replaces it on every path.
set reset_ports [get_ports {rst_core_n rst_phy0_n rst_phy1_n rst_phy2_n}]
set_input_delay {*}$outside 0 $reset_ports

# Resets are asserted asynchronously and enter the design only through synchronizers. Bound the
# wire to the first stages by the shortest period they meet.
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
# The reset synchronizers take any release edge, so there is no hold requirement.
set_false_path -hold -from $reset_ports

# CROSSINGS

foreach link {0 1 2} {
  # Arm toggle and held arm data into clk_phy, through a two-stage synchronizer. Bound by one clk_phy period.
  set_max_delay 2083.34 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_phy$link]
  # The synchronizer absorbs any hold violation on the asynchronous arm crossing.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_phy$link]
  # Gray-coded FIFO pointers and FIFO words into clk_core. Bound by one clk_core period.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_phy$link] -to [get_clocks clk_core]
  # The pointer synchronizers absorb any hold violation on the asynchronous event crossing.
  set_false_path -hold -from [get_clocks clk_phy$link] -to [get_clocks clk_core]
}
