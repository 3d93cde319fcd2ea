// Scan shift testbench that sends a stream through every chain of the cae netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  // TEST CLOCK
  reg clk_core = 1'b0;

  always #5.0 clk_core = ~clk_core;

  // INPUTS

  // Shift mode holds test_mode and scan_en high and every reset released. The PHY clock
  // ports are idle, because test_mode puts clk_core on the PHY domains.
  reg         clk_phy0 = 1'b0;
  reg         clk_phy1 = 1'b0;
  reg         clk_phy2 = 1'b0;
  reg         rst_core_n = 1'b1;
  reg         rst_phy0_n = 1'b1;
  reg         rst_phy1_n = 1'b1;
  reg         rst_phy2_n = 1'b1;
  reg         axi_awvalid = 1'b0;
  reg  [15:0] axi_awaddr = 16'd0;
  reg  [2:0]  axi_awprot = 3'd0;
  reg         axi_wvalid = 1'b0;
  reg  [31:0] axi_wdata = 32'd0;
  reg  [3:0]  axi_wstrb = 4'd0;
  reg         axi_bready = 1'b0;
  reg         axi_arvalid = 1'b0;
  reg  [15:0] axi_araddr = 16'd0;
  reg  [2:0]  axi_arprot = 3'd0;
  reg         axi_rready = 1'b0;
  reg         qm_valid = 1'b0;
  reg  [63:0] qm_data = 64'd0;
  reg         desc_ready = 1'b0;
  reg         phy0_event_valid = 1'b0;
  reg  [39:0] phy0_event_data = 40'd0;
  reg         phy1_event_valid = 1'b0;
  reg  [39:0] phy1_event_data = 40'd0;
  reg         phy2_event_valid = 1'b0;
  reg  [39:0] phy2_event_data = 40'd0;
  reg         test_mode = 1'b1;
  reg         scan_en = 1'b1;
  reg  [15:0] scan_in = 16'd0;

  // OUTPUTS
  wire         cfg_phase;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire         qm_ready;
  wire         desc_valid;
  wire [127:0] desc_data;
  wire         phy0_tx_request;
  wire [1:0]   phy0_tx_ac;
  wire         phy1_tx_request;
  wire [1:0]   phy1_tx_ac;
  wire         phy2_tx_request;
  wire [1:0]   phy2_tx_ac;
  wire [15:0]  scan_out;

  cae dut (
    .clk_core         (clk_core),
    .clk_phy0         (clk_phy0),
    .clk_phy1         (clk_phy1),
    .clk_phy2         (clk_phy2),
    .rst_core_n       (rst_core_n),
    .rst_phy0_n       (rst_phy0_n),
    .rst_phy1_n       (rst_phy1_n),
    .rst_phy2_n       (rst_phy2_n),
    .cfg_phase        (cfg_phase),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .qm_valid         (qm_valid),
    .qm_ready         (qm_ready),
    .qm_data          (qm_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .phy0_event_valid (phy0_event_valid),
    .phy0_event_data  (phy0_event_data),
    .phy0_tx_request  (phy0_tx_request),
    .phy0_tx_ac       (phy0_tx_ac),
    .phy1_event_valid (phy1_event_valid),
    .phy1_event_data  (phy1_event_data),
    .phy1_tx_request  (phy1_tx_request),
    .phy1_tx_ac       (phy1_tx_ac),
    .phy2_event_valid (phy2_event_valid),
    .phy2_event_data  (phy2_event_data),
    .phy2_tx_request  (phy2_tx_request),
    .phy2_tx_ac       (phy2_tx_ac),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // SHIFT

  // The stream holds one 16-bit word a cycle, bit i for chain i. scan_out is sampled and
  // scan_in changed at the falling edge, half a test period away from the capturing edge.
  integer cycles;
  integer cycle;
  reg [15:0] stream [0:65535];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT error: no +cycles");
      $finish;
    end
    $readmemb("stream.mem", stream, 0, cycles - 1);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk_core);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = stream[cycle];
    end
    $display("SHIFT done %0d", cycles);
    $finish;
  end

endmodule
