// Four-state testbench that looks for unknown control outputs of cae after reset.
`timescale 1ns/1ps

module four_state_tb;

  // CLOCKS
  reg clk_core = 1'b0;
  reg clk_phy0 = 1'b0;
  reg clk_phy1 = 1'b0;
  reg clk_phy2 = 1'b0;

  always #0.625 clk_core = ~clk_core;

  // The PHY clocks are asynchronous to the core, so each starts at its own offset.
  initial begin
    #0.31 forever #1.04167 clk_phy0 = ~clk_phy0;
  end
  initial begin
    #0.77 forever #1.04167 clk_phy1 = ~clk_phy1;
  end
  initial begin
    #1.13 forever #1.04167 clk_phy2 = ~clk_phy2;
  end

  // INPUTS
  reg         rst_core_n = 1'b0;
  reg         rst_phy0_n = 1'b0;
  reg         rst_phy1_n = 1'b0;
  reg         rst_phy2_n = 1'b0;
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
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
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

  // CONTROL OUTPUTS

  // Every output but the two data buses, with each scan_out bit on its own.
  localparam COUNT = 32;
  wire [15:0] control [0:COUNT-1];
  reg  [8*16-1:0] name [0:COUNT-1];
  assign control[0]  = {15'd0, cfg_phase};
  assign control[1]  = {15'd0, axi_awready};
  assign control[2]  = {15'd0, axi_wready};
  assign control[3]  = {15'd0, axi_bvalid};
  assign control[4]  = {14'd0, axi_bresp};
  assign control[5]  = {15'd0, axi_arready};
  assign control[6]  = {15'd0, axi_rvalid};
  assign control[7]  = {14'd0, axi_rresp};
  assign control[8]  = {15'd0, qm_ready};
  assign control[9]  = {15'd0, desc_valid};
  assign control[10] = {15'd0, phy0_tx_request};
  assign control[11] = {14'd0, phy0_tx_ac};
  assign control[12] = {15'd0, phy1_tx_request};
  assign control[13] = {14'd0, phy1_tx_ac};
  assign control[14] = {15'd0, phy2_tx_request};
  assign control[15] = {14'd0, phy2_tx_ac};

  genvar scan_bit;
  generate
    for (scan_bit = 0; scan_bit < 16; scan_bit = scan_bit + 1) begin : g_scan
      assign control[16 + scan_bit] = {15'd0, scan_out[scan_bit]};
    end
  endgenerate

  integer index;
  reg [8*16-1:0] scan_name;

  initial begin
    name[0]  = "cfg_phase";
    name[1]  = "axi_awready";
    name[2]  = "axi_wready";
    name[3]  = "axi_bvalid";
    name[4]  = "axi_bresp";
    name[5]  = "axi_arready";
    name[6]  = "axi_rvalid";
    name[7]  = "axi_rresp";
    name[8]  = "qm_ready";
    name[9]  = "desc_valid";
    name[10] = "phy0_tx_request";
    name[11] = "phy0_tx_ac";
    name[12] = "phy1_tx_request";
    name[13] = "phy1_tx_ac";
    name[14] = "phy2_tx_request";
    name[15] = "phy2_tx_ac";
    for (index = 0; index < 16; index = index + 1) begin
      $sformat(scan_name, "scan_out[%0d]", index);
      name[16 + index] = scan_name;
    end
  end

  integer cycle;
  integer cycles;
  integer unknown [0:COUNT-1];
  integer first [0:COUNT-1];

  task sample(input integer entry);
    if (^control[entry] === 1'bx) begin
      if (unknown[entry] == 0) begin
        first[entry] = cycle;
      end
      unknown[entry] = unknown[entry] + 1;
    end
  endtask

  // RESETS

  // Every reset is held for its minimum from time 0. release_edge moves the core release by
  // whole clk_core cycles, so that both clk_cfg phases are seen.
  integer release_edge;

  initial begin
    if (!$value$plusargs("release_edge=%d", release_edge)) begin
      release_edge = 0;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200;
    end
    for (index = 0; index < COUNT; index = index + 1) begin
      unknown[index] = 0;
      first[index] = -1;
    end

    #12.0;
    rst_phy0_n = 1'b1;
    rst_phy1_n = 1'b1;
    rst_phy2_n = 1'b1;
    #(12.0 + 1.25 * release_edge);
    rst_core_n = 1'b1;
    $display("FOUR_STATE release rst_core_n %0.3f ns rst_phy_n 12.000 ns", $realtime);

    // CHECK

    // Outputs are sampled at each falling edge of clk_core, half a cycle after they change.
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clk_core);
      for (index = 0; index < COUNT; index = index + 1) begin
        sample(index);
      end
    end
    for (index = 0; index < COUNT; index = index + 1) begin
      $display("FOUR_STATE output %0s unknown_cycles %0d first %0d", name[index], unknown[index], first[index]);
    end
    $display("FOUR_STATE done cycles %0d", cycles);
    $finish;
  end

endmodule
