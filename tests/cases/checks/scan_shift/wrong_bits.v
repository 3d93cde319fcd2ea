// Sixteen three-flop scan chains, with a stray inverter on chain 7 and SE tied low in chain 9.
module cae (
  input          clk_core,
  input          clk_phy0,
  input          clk_phy1,
  input          clk_phy2,
  input          rst_core_n,
  input          rst_phy0_n,
  input          rst_phy1_n,
  input          rst_phy2_n,
  output         cfg_phase,
  input          axi_awvalid,
  output         axi_awready,
  input  [15:0]  axi_awaddr,
  input  [2:0]   axi_awprot,
  input          axi_wvalid,
  output         axi_wready,
  input  [31:0]  axi_wdata,
  input  [3:0]   axi_wstrb,
  output         axi_bvalid,
  input          axi_bready,
  output [1:0]   axi_bresp,
  input          axi_arvalid,
  output         axi_arready,
  input  [15:0]  axi_araddr,
  input  [2:0]   axi_arprot,
  output         axi_rvalid,
  input          axi_rready,
  output [31:0]  axi_rdata,
  output [1:0]   axi_rresp,
  input          qm_valid,
  output         qm_ready,
  input  [63:0]  qm_data,
  output         desc_valid,
  input          desc_ready,
  output [127:0] desc_data,
  input          phy0_event_valid,
  input  [39:0]  phy0_event_data,
  output         phy0_tx_request,
  output [1:0]   phy0_tx_ac,
  input          phy1_event_valid,
  input  [39:0]  phy1_event_data,
  output         phy1_tx_request,
  output [1:0]   phy1_tx_ac,
  input          phy2_event_valid,
  input  [39:0]  phy2_event_data,
  output         phy2_tx_request,
  output [1:0]   phy2_tx_ac,
  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);


  assign cfg_phase = 1'b0;
  assign axi_awready = 1'b0;
  assign axi_wready = 1'b0;
  assign axi_bvalid = 1'b0;
  assign axi_bresp = 2'b00;
  assign axi_arready = 1'b0;
  assign axi_rvalid = 1'b0;
  assign axi_rdata = 32'd0;
  assign axi_rresp = 2'b00;
  assign qm_ready = 1'b0;
  assign desc_data = 128'd0;
  assign phy0_tx_request = 1'b0;
  assign phy0_tx_ac = 2'b00;
  assign phy1_tx_request = 1'b0;
  assign phy1_tx_ac = 2'b00;
  assign phy2_tx_request = 1'b0;
  assign phy2_tx_ac = 2'b00;

  assign desc_valid = 1'b0;

  wire zero;

  TIELOx1_ASAP7_75t_L u_tie (.L(zero));

  wire chain0_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain0_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  wire chain0_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain0_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  wire chain0_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain0_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  assign scan_out[0] = chain0_q2;

  wire chain1_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain1_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  wire chain1_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain1_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  wire chain1_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain1_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  assign scan_out[1] = chain1_q2;

  wire chain2_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain2_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  wire chain2_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain2_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  wire chain2_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain2_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  assign scan_out[2] = chain2_q2;

  wire chain3_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain3_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  wire chain3_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain3_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  wire chain3_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain3_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
  assign scan_out[3] = chain3_q2;

  wire chain4_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain4_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  wire chain4_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain4_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  wire chain4_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain4_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  assign scan_out[4] = chain4_q2;

  wire chain5_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain5_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  wire chain5_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain5_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  wire chain5_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain5_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  assign scan_out[5] = chain5_q2;

  wire chain6_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain6_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  wire chain6_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain6_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  wire chain6_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain6_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
  assign scan_out[6] = chain6_q2;

  wire chain7_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain7_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  wire chain7_inverted;
  INVx1_ASAP7_75t_L u_stray (.A(chain7_q0), .Y(chain7_inverted));
  wire chain7_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain7_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain7_inverted), .QN(chain7_q1));
  wire chain7_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain7_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  assign scan_out[7] = chain7_q2;

  wire chain8_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain8_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_q0));
  wire chain8_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain8_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain8_q0), .QN(chain8_q1));
  wire chain8_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain8_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain8_q1), .QN(chain8_q2));
  assign scan_out[8] = chain8_q2;

  wire chain9_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain9_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_q0));
  wire chain9_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain9_reg[1]  (.CLK(clk_core), .D(zero), .SE(zero), .SI(chain9_q0), .QN(chain9_q1));
  wire chain9_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain9_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain9_q1), .QN(chain9_q2));
  assign scan_out[9] = chain9_q2;

  wire chain10_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain10_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_q0));
  wire chain10_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain10_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain10_q0), .QN(chain10_q1));
  wire chain10_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain10_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain10_q1), .QN(chain10_q2));
  assign scan_out[10] = chain10_q2;

  wire chain11_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain11_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_q0));
  wire chain11_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain11_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain11_q0), .QN(chain11_q1));
  wire chain11_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain11_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain11_q1), .QN(chain11_q2));
  assign scan_out[11] = chain11_q2;

  wire chain12_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain12_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_q0));
  wire chain12_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain12_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain12_q0), .QN(chain12_q1));
  wire chain12_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain12_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain12_q1), .QN(chain12_q2));
  assign scan_out[12] = chain12_q2;

  wire chain13_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain13_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_q0));
  wire chain13_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain13_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain13_q0), .QN(chain13_q1));
  wire chain13_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain13_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain13_q1), .QN(chain13_q2));
  assign scan_out[13] = chain13_q2;

  wire chain14_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain14_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_q0));
  wire chain14_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain14_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain14_q0), .QN(chain14_q1));
  wire chain14_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain14_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain14_q1), .QN(chain14_q2));
  assign scan_out[14] = chain14_q2;

  wire chain15_q0;
  SDFHx1_ASAP7_75t_L \u_link0/chain15_reg[0]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_q0));
  wire chain15_q1;
  SDFHx1_ASAP7_75t_L \u_link0/chain15_reg[1]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain15_q0), .QN(chain15_q1));
  wire chain15_q2;
  SDFHx1_ASAP7_75t_L \u_link0/chain15_reg[2]  (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain15_q1), .QN(chain15_q2));
  assign scan_out[15] = chain15_q2;

endmodule
