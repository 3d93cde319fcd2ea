// Every output is tied except desc_valid, whose register no reset clears.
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

  assign scan_out = 16'd0;

  reg valid;

  always @(posedge clk_core) begin
    if (desc_ready) begin
      valid <= 1'b0;
    end
  end

  assign desc_valid = valid;

endmodule
