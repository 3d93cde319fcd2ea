// Small clock network that keeps the names of cae, with a sink or two in each region.
module cae (
  input clk_core,
  input clk_phy0,
  input clk_phy1,
  input clk_phy2,
  input test_mode
);

  wire clk_root;
  wire clk_link0;
  wire clk_cfg;

  BUFx4_ASAP7_75t_L u_root (.A(clk_core), .Y(clk_root));

  clocks u_clocks (.clk(clk_root), .test_mode(test_mode), .clk_cfg(clk_cfg));
  link u_link0 (.clk_root(clk_root));
  common u_common (.clk(clk_root));
  status u_status (.clk(clk_root));
  registers u_registers (.clk(clk_cfg));
  phy u_phy0 (.clk(clk_phy0));
  phy u_phy1 (.clk(clk_phy1));
  phy u_phy2 (.clk(clk_phy2));

endmodule

module clocks (
  input  clk,
  input  test_mode,
  output clk_cfg
);

  wire enable;

  SDFHx1_ASAP7_75t_L divide_enable (.CLK(clk), .QN(enable));
  ICGx1_ASAP7_75t_L \u_gate_cfg.u_icg  (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(clk_cfg));

endmodule

// The branch buffer drives the link's flops and its SRAM. Its wire is made long in the SPEF.
module link (
  input clk_root
);

  wire clk;

  BUFx2_ASAP7_75t_L u_branch (.A(clk_root), .Y(clk));
  SDFHx1_ASAP7_75t_L lane0 (.CLK(clk));
  SDFHx1_ASAP7_75t_L lane1 (.CLK(clk));
  fakeram_256x64 \u_bank0.u_ram  (.clk(clk));

endmodule

module common (
  input clk
);

  SDFHx1_ASAP7_75t_L sorter (.CLK(clk));

endmodule

module status (
  input clk
);

  SDFHx1_ASAP7_75t_L skid (.CLK(clk));

endmodule

// The two fields and a scan lock-up latch on a branch of its own, whose wire latch.sed makes long.
module registers (
  input clk
);

  wire clk_lockup;

  SDFHx1_ASAP7_75t_L field0 (.CLK(clk));
  SDFHx1_ASAP7_75t_L field1 (.CLK(clk));
  BUFx2_ASAP7_75t_L u_lockup_branch (.A(clk), .Y(clk_lockup));
  DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(clk_lockup));

endmodule

module phy (
  input clk
);

  SDFHx1_ASAP7_75t_L port_register (.CLK(clk));

endmodule
