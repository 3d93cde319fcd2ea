`timescale 1ns/1ps

module cae_tb;
  import cae_model_pkg::*;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  int depth = 4;
  real period_ns = 1.25;
  real phy_period_ns = 2.08334;
  cae_model model;
  cae_random rng;
  cae_random ready_rng;
  int bench_errors = 0;
  bit trace = 1'b0;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_phy0 = 1'b0;
  logic clk_phy1 = 1'b0;
  logic clk_phy2 = 1'b0;
  logic rst_core_n = 1'b0;
  logic [2:0] rst_phy_n = 3'b000;
  wire cfg_phase;

  // AXI4-LITE
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [15:0] axi_awaddr = 16'b0;
  logic [2:0] axi_awprot = 3'b0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = 32'b0;
  logic [3:0] axi_wstrb = 4'b0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [15:0] axi_araddr = 16'b0;
  logic [2:0] axi_arprot = 3'b0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  // QUEUE MANAGER AND TX BUILDER
  logic qm_valid = 1'b0;
  wire qm_ready;
  logic [63:0] qm_data = 64'b0;
  wire desc_valid;
  logic desc_ready = 1'b0;
  wire [127:0] desc_data;

  // PHY PORTS
  logic [2:0] phy_event_valid = 3'b0;
  logic [39:0] phy_event_data [3];
  wire [2:0] phy_tx_request;
  wire [1:0] phy_tx_ac [3];

  // TEST PINS
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'b0;
  wire [15:0] scan_out;

  // INPUT SKEW
  // Every input reaches the block 100 ps after the testbench drives it. Verilator lets a flop
  // take a value that a testbench process drives at the same clock edge, so stimulus driven at
  // an edge would otherwise be taken one cycle early.
  wire rst_core_n_in;
  wire [2:0] rst_phy_n_in;
  wire axi_awvalid_in;
  wire [15:0] axi_awaddr_in;
  wire [2:0] axi_awprot_in;
  wire axi_wvalid_in;
  wire [31:0] axi_wdata_in;
  wire [3:0] axi_wstrb_in;
  wire axi_bready_in;
  wire axi_arvalid_in;
  wire [15:0] axi_araddr_in;
  wire [2:0] axi_arprot_in;
  wire axi_rready_in;
  wire qm_valid_in;
  wire [63:0] qm_data_in;
  wire desc_ready_in;
  wire [2:0] phy_event_valid_in;
  wire [39:0] phy_event_data_in [3];

  assign #0.1 rst_core_n_in = rst_core_n;
  assign #0.1 rst_phy_n_in = rst_phy_n;
  assign #0.1 axi_awvalid_in = axi_awvalid;
  assign #0.1 axi_awaddr_in = axi_awaddr;
  assign #0.1 axi_awprot_in = axi_awprot;
  assign #0.1 axi_wvalid_in = axi_wvalid;
  assign #0.1 axi_wdata_in = axi_wdata;
  assign #0.1 axi_wstrb_in = axi_wstrb;
  assign #0.1 axi_bready_in = axi_bready;
  assign #0.1 axi_arvalid_in = axi_arvalid;
  assign #0.1 axi_araddr_in = axi_araddr;
  assign #0.1 axi_arprot_in = axi_arprot;
  assign #0.1 axi_rready_in = axi_rready;
  assign #0.1 qm_valid_in = qm_valid;
  assign #0.1 qm_data_in = qm_data;
  assign #0.1 desc_ready_in = desc_ready;
  assign #0.1 phy_event_valid_in = phy_event_valid;
  assign #0.1 phy_event_data_in[0] = phy_event_data[0];
  assign #0.1 phy_event_data_in[1] = phy_event_data[1];
  assign #0.1 phy_event_data_in[2] = phy_event_data[2];

  cae dut (
    .clk_core         (clk_core),
    .clk_phy0         (clk_phy0),
    .clk_phy1         (clk_phy1),
    .clk_phy2         (clk_phy2),
    .rst_core_n       (rst_core_n_in),
    .rst_phy0_n       (rst_phy_n_in[0]),
    .rst_phy1_n       (rst_phy_n_in[1]),
    .rst_phy2_n       (rst_phy_n_in[2]),
    .cfg_phase        (cfg_phase),
    .axi_awvalid      (axi_awvalid_in),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr_in),
    .axi_awprot       (axi_awprot_in),
    .axi_wvalid       (axi_wvalid_in),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata_in),
    .axi_wstrb        (axi_wstrb_in),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready_in),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid_in),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr_in),
    .axi_arprot       (axi_arprot_in),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready_in),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .qm_valid         (qm_valid_in),
    .qm_ready         (qm_ready),
    .qm_data          (qm_data_in),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready_in),
    .desc_data        (desc_data),
    .phy0_event_valid (phy_event_valid_in[0]),
    .phy0_event_data  (phy_event_data_in[0]),
    .phy0_tx_request  (phy_tx_request[0]),
    .phy0_tx_ac       (phy_tx_ac[0]),
    .phy1_event_valid (phy_event_valid_in[1]),
    .phy1_event_data  (phy_event_data_in[1]),
    .phy1_tx_request  (phy_tx_request[1]),
    .phy1_tx_ac       (phy_tx_ac[1]),
    .phy2_event_valid (phy_event_valid_in[2]),
    .phy2_event_data  (phy_event_data_in[2]),
    .phy2_tx_request  (phy_tx_request[2]),
    .phy2_tx_ac       (phy_tx_ac[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CLOCK GENERATION
  // The PHY clocks start at different phases so that no edge lines up with clk_core.
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin : phy0_clock
    #0.31;
    forever begin
      #(phy_period_ns / 2.0);
      clk_phy0 = ~clk_phy0;
    end
  end

  initial begin : phy1_clock
    #0.77;
    forever begin
      #(phy_period_ns / 2.0);
      clk_phy1 = ~clk_phy1;
    end
  end

  initial begin : phy2_clock
    #1.43;
    forever begin
      #(phy_period_ns / 2.0);
      clk_phy2 = ~clk_phy2;
    end
  end

  // TIME BASE
  longint core_cycle = 0;
  longint phy0_edge = 0;
  longint phy1_edge = 0;
  longint phy2_edge = 0;

  initial
    for (int link = 0; link < 3; link++)
      phy_event_data[link] = 40'b0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_phy0)
    phy0_edge <= phy0_edge + 1;

  always @(posedge clk_phy1)
    phy1_edge <= phy1_edge + 1;

  always @(posedge clk_phy2)
    phy2_edge <= phy2_edge + 1;

  // Edges of clk_phyN counted before the current one.
  function automatic longint phy_edge(int link);
    case (link)
      0: return phy0_edge;
      1: return phy1_edge;
      default: return phy2_edge;
    endcase
  endfunction

  function automatic real now();
    return $realtime / period_ns;
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic core_until(real time_cycles);
    while (now() < time_cycles)
      @(posedge clk_core);
  endtask

  task automatic phy_tick(int link);
    case (link)
      0: @(posedge clk_phy0);
      1: @(posedge clk_phy1);
      default: @(posedge clk_phy2);
    endcase
  endtask

  task automatic phy_fall(int link);
    case (link)
      0: @(negedge clk_phy0);
      1: @(negedge clk_phy1);
      default: @(negedge clk_phy2);
    endcase
  endtask

  task automatic phy_wait(int link, int cycles);
    repeat (cycles) phy_tick(link);
  endtask

  task automatic phy_until(int link, real time_cycles);
    while (now() < time_cycles)
      phy_tick(link);
  endtask

  // ERRORS
  function automatic void fail(string text);
    bench_errors++;
    $display("ERROR cycle %0d: %s", core_cycle, text);
  endfunction

  function automatic void test_start(string name);
    $display("TEST %s (cycle %0d)", name, core_cycle);
  endfunction

  task automatic finish_run();
    int total;
    model.check_owed(now());
    total = bench_errors + model.error_count();
    $display("SUMMARY descriptors %0d sets %0d (%0d checked by shape only) tx_requests %0d/%0d/%0d after_close %0d",
             model.descriptors, model.sets_checked, model.relaxed_sets, tx_requests[0], tx_requests[1],
             tx_requests[2], model.links[0].orphan_descriptors + model.links[1].orphan_descriptors
             + model.links[2].orphan_descriptors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // RESET STATE
  bit core_in_reset = 1'b1;
  real core_reset_fall = 0.0;
  real core_reset_rise = -1.0e9;
  bit [2:0] phy_in_reset = 3'b111;
  real phy_reset_fall [3];
  bit checks_on = 1'b0;

  initial
    for (int link = 0; link < 3; link++)
      phy_reset_fall[link] = 0.0;

  bit permissive = 1'b0;

  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_fall = now();
    model.reset(now());
    if (permissive)
      for (int link = 0; link < 3; link++)
        model.links[link].edca_exact = 0;
    desc_pending = 1'b0;
    for (int link = 0; link < 3; link++) begin
      tx_expect_edge[link] = -1;
      phy_reset_fall[link] = now();
    end
  endtask

  task automatic core_reset_release();
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_rise = now();
  endtask

  task automatic phy_reset_assert(int link);
    rst_phy_n[link] = 1'b0;
    phy_in_reset[link] = 1'b1;
    phy_reset_fall[link] = now();
    model.links[link].phy_reset(now());
    tx_expect_edge[link] = -1;
  endtask

  task automatic phy_reset_release(int link);
    rst_phy_n[link] = 1'b1;
    phy_in_reset[link] = 1'b0;
  endtask

  // Reset from time 0, released on a clk_core edge once every domain has seen several edges.
  task automatic power_on_reset();
    core_reset_assert();
    rst_phy_n = 3'b000;
    for (int link = 0; link < 3; link++)
      phy_in_reset[link] = 1'b1;
    #100;
    for (int link = 0; link < 3; link++)
      phy_reset_release(link);
    #20;
    @(posedge clk_core);
    core_reset_release();
    checks_on = 1'b1;
    core_wait(16);
  endtask

  // AXI4-LITE MASTER
  // Inputs change only after a clk_core edge that ends a cfg_phase cycle, and outputs
  // are sampled at those edges.
  bit axi_lock = 1'b0;
  int axi_timeout = 64;
  int axi_handshake_edges = 0;
  longint axi_write_edge = 0;

  task automatic cfg_wait();
    do
      @(posedge clk_core);
    while (cfg_phase !== 1'b1);
  endtask

  task automatic axi_acquire();
    while (axi_lock)
      @(posedge clk_core);
    axi_lock = 1'b1;
  endtask

  task automatic axi_release();
    axi_lock = 1'b0;
  endtask

  task automatic axi_write_raw(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response,
                               output bit done);
    bit address_done;
    bit data_done;
    int waited;
    response = 2'b11;
    done = 1'b0;
    cfg_wait();
    axi_awaddr <= address;
    axi_awprot <= rng.next() % 8;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= strobe;
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      cfg_wait();
      if (core_in_reset)
        break;
      if (!address_done && axi_awready === 1'b1) begin
        address_done = 1'b1;
        axi_awvalid <= 1'b0;
      end
      if (!data_done && axi_wready === 1'b1) begin
        data_done = 1'b1;
        axi_wvalid <= 1'b0;
      end
      waited++;
      if (waited > axi_timeout)
        break;
    end
    axi_handshake_edges = waited;
    axi_write_edge = core_cycle;
    if (address_done && data_done) begin
      waited = 0;
      do begin
        cfg_wait();
        waited++;
      end while (axi_bvalid !== 1'b1 && waited <= axi_timeout && !core_in_reset);
      if (axi_bvalid === 1'b1 && !core_in_reset) begin
        response = axi_bresp;
        done = 1'b1;
      end
    end
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_bready <= 1'b0;
    if (!done && !core_in_reset)
      fail($sformatf("AXI write to %04h got no response (awready or wready or bvalid missing)", address));
    if (done && response != RESP_OKAY && response != RESP_SLVERR)
      fail($sformatf("AXI write to %04h answered %0d, neither OKAY nor SLVERR", address, response));
  endtask

  task automatic axi_read_raw(bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                              output bit done);
    int waited;
    bit address_done;
    data = 32'b0;
    response = 2'b11;
    done = 1'b0;
    cfg_wait();
    axi_araddr <= address;
    axi_arprot <= rng.next() % 8;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    address_done = 1'b0;
    waited = 0;
    while (!address_done) begin
      cfg_wait();
      if (core_in_reset)
        break;
      if (axi_arready === 1'b1) begin
        address_done = 1'b1;
        axi_arvalid <= 1'b0;
      end
      waited++;
      if (waited > axi_timeout)
        break;
    end
    if (address_done) begin
      waited = 0;
      do begin
        cfg_wait();
        waited++;
      end while (axi_rvalid !== 1'b1 && waited <= axi_timeout && !core_in_reset);
      if (axi_rvalid === 1'b1 && !core_in_reset) begin
        data = axi_rdata;
        response = axi_rresp;
        done = 1'b1;
      end
    end
    axi_arvalid <= 1'b0;
    axi_rready <= 1'b0;
    if (!done && !core_in_reset)
      fail($sformatf("AXI read of %04h got no response (arready or rvalid missing)", address));
    if (done && response != RESP_OKAY && response != RESP_SLVERR)
      fail($sformatf("AXI read of %04h answered %0d, neither OKAY nor SLVERR", address, response));
    if (done && response == RESP_SLVERR && data != 32'b0)
      fail($sformatf("AXI read of %04h answered SLVERR with data %08h, not 0", address, data));
  endtask

  // Writes a register and keeps the model in step.
  task automatic axi_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    bit [1:0] expected;
    bit done;
    axi_acquire();
    axi_write_raw(address, data, strobe, response, done);
    if (done) begin
      expected = model.register_write(address, data, strobe, now());
      if (response != expected)
        fail($sformatf("AXI write to %04h answered %0d, expected %0d", address, response, expected));
    end
    axi_release();
  endtask

  task automatic axi_read(bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
    bit done;
    axi_acquire();
    axi_read_raw(address, data, response, done);
    axi_release();
  endtask

  // Reads a register and compares the bits that the model knows.
  task automatic axi_check(bit [15:0] address, string what = "");
    bit [31:0] data;
    bit [1:0] response;
    bit [31:0] expected;
    bit [31:0] mask;
    bit [1:0] expected_response;
    bit done;
    axi_acquire();
    axi_read_raw(address, data, response, done);
    model.register_read(address, now(), expected, mask, expected_response);
    axi_release();
    if (!done)
      return;
    if (response != expected_response)
      fail($sformatf("read of %04h %s answered %0d, expected %0d", address, what, response, expected_response));
    else if (((data ^ expected) & mask) != 32'b0)
      fail($sformatf("read of %04h %s gave %08h, expected %08h (checked bits %08h)", address, what, data,
                     expected, mask));
  endtask

  function automatic bit [15:0] link_address(int link, bit [7:0] offset);
    return 16'h0100 + 16'h0100 * link[15:0] + {8'b0, offset};
  endfunction

  // INDIRECT ACCESS
  // Queue-manager traffic leaves the station of an indirect access alone while it is open.
  bit ind_lock = 1'b0;
  int ind_station = -1;

  task automatic ind_acquire(int station);
    while (ind_lock)
      @(posedge clk_core);
    ind_lock = 1'b1;
    ind_station = station;
  endtask

  task automatic ind_done();
    ind_lock = 1'b0;
    ind_station = -1;
  endtask

  // Polls IND_CMD until busy clears and returns the error bit.
  task automatic ind_wait(output bit error, input int limit = 3000);
    bit [31:0] data;
    bit [1:0] response;
    real start;
    start = now();
    error = 1'b0;
    forever begin
      axi_read(ADDR_IND_CMD, data, response);
      if (!data[31]) begin
        error = data[30];
        return;
      end
      if (now() - start > limit) begin
        fail($sformatf("IND_CMD busy for more than %0d cycles", limit));
        return;
      end
      core_wait(8);
    end
  endtask

  // Sends the command and returns its response. The time that the model applies it is
  // the write handshake.
  task automatic ind_command(bit [31:0] command, output bit [1:0] response, output real taken);
    bit done;
    axi_acquire();
    axi_write_raw(ADDR_IND_CMD, command, 4'hF, response, done);
    taken = real'(axi_write_edge);
    axi_release();
  endtask

  task automatic ind_setup(int link, int station, bit target, bit [63:0] word);
    bit [31:0] address;
    address = 32'b0;
    address[9:0] = station[9:0];
    address[13:12] = link[1:0];
    address[16] = target;
    axi_write(ADDR_IND_ADDR, address);
    axi_write(ADDR_IND_WDATA0, word[31:0]);
    axi_write(ADDR_IND_WDATA1, word[63:32]);
  endtask

  // Waits until the command can be taken outside the guard windows of the link.
  task automatic ind_guard(int link);
    while (in_guard(3'b001 << link, now()) || in_guard(3'b001 << link, now() + 24.0))
      core_wait(4);
  endtask

  task automatic ind_context_write(int link, int station, bit [63:0] word, output bit [1:0] response);
    real taken;
    bit error;
    ind_acquire(station);
    ind_setup(link, station, 1'b0, word);
    ind_guard(link);
    ind_command(32'h2, response, taken);
    if (response == RESP_OKAY)
      model.ind_context_write(link, station, word, taken);
    ind_wait(error);
    model.links[link].settle(station);
    if (error != (response == RESP_SLVERR))
      fail($sformatf("context write link %0d station %0d answered %0d with error bit %0d", link, station,
                     response, error));
    ind_done();
  endtask

  task automatic ind_context_read(int link, int station, output bit [63:0] word, output bit [1:0] response,
                                  input bit check = 1'b1);
    real taken;
    bit error;
    bit [31:0] low;
    bit [31:0] high;
    bit [1:0] ignored;
    bit [63:0] expected;
    bit [63:0] mask;
    ind_acquire(station);
    ind_setup(link, station, 1'b0, 64'b0);
    ind_guard(link);
    ind_command(32'h1, response, taken);
    expected = model.ind_context_read(link, station, taken, mask);
    if (station == model.trace_station)
      $display("TRACE cycle %0d read command link %0d expects %016h", core_cycle, link, expected);
    ind_wait(error);
    axi_read(ADDR_IND_RDATA0, low, ignored);
    axi_read(ADDR_IND_RDATA1, high, ignored);
    word = {high, low};
    if (error != (response == RESP_SLVERR))
      fail($sformatf("context read link %0d station %0d answered %0d with error bit %0d", link, station,
                     response, error));
    if (check && response == RESP_OKAY && ((word ^ expected) & mask) != 64'b0)
      fail($sformatf("context of link %0d station %0d reads %016h, expected %016h (known bits %016h)", link,
                     station, word, expected, mask));
    ind_done();
  endtask

  task automatic ind_status_write(int station, bit [31:0] word);
    real taken;
    bit error;
    bit [1:0] response;
    ind_acquire(station);
    ind_setup(0, station, 1'b1, {32'b0, word});
    ind_command(32'h2, response, taken);
    if (response == RESP_OKAY)
      model.ind_status_write(station, word, taken);
    else
      fail($sformatf("status write of station %0d answered %0d", station, response));
    ind_wait(error);
    model.settle_status(station);
    if (error)
      fail($sformatf("status write of station %0d set the error bit", station));
    ind_done();
  endtask

  task automatic ind_status_read(int station, output bit [31:0] word, input bit check = 1'b1);
    real taken;
    bit error;
    bit [1:0] response;
    bit [1:0] ignored;
    bit [31:0] expected;
    bit exact;
    ind_acquire(station);
    ind_setup(0, station, 1'b1, 64'b0);
    ind_command(32'h1, response, taken);
    expected = model.status[station];
    exact = model.status_exact[station];
    ind_wait(error);
    axi_read(ADDR_IND_RDATA0, word, ignored);
    if (response != RESP_OKAY || error)
      fail($sformatf("status read of station %0d answered %0d with error bit %0d", station, response, error));
    else if (check && exact && word != expected)
      fail($sformatf("status of station %0d reads %08h, expected %08h", station, word, expected));
    ind_done();
  endtask

  // QUEUE-MANAGER DRIVER
  int qm_timeout = 600;
  int lane_pushes [3][4];
  longint qm_accepted = 0;

  bit qm_lock = 1'b0;

  task automatic qm_send(bit [63:0] word, output bit accepted);
    int waited;
    while (qm_lock)
      @(posedge clk_core);
    qm_lock = 1'b1;
    qm_valid <= 1'b1;
    qm_data <= word;
    waited = 0;
    accepted = 1'b0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (qm_ready !== 1'b1 && waited < qm_timeout);
    if (qm_ready === 1'b1) begin
      accepted = 1'b1;
      qm_accepted++;
      model.qm_update(word, now());
      count_pushes(word);
    end else
      fail($sformatf("queue-manager update %016h not accepted in %0d cycles", word, qm_timeout));
    qm_valid <= 1'b0;
    qm_lock = 1'b0;
  endtask

  task automatic qm_put(bit [63:0] word);
    bit accepted;
    qm_send(word, accepted);
  endtask

  function automatic bit [2:0] qm_targets(bit [63:0] word);
    if (word[63:60] == 4'd0)
      return word[29:27];
    if (word[63:60] == 4'd1)
      return 3'b111;
    return 3'b000;
  endfunction

  function automatic void count_pushes(bit [63:0] word);
    bit [2:0] targets;
    targets = qm_targets(word);
    for (int link = 0; link < 3; link++)
      if (targets[link] && now() - last_slot[link] < SWEEP_BUSY_MAX)
        lane_pushes[link][word[9:8]]++;
  endfunction

  // Keeps each lane below its credits during a sweep, so that no update waits in u_status.
  function automatic bit qm_fits(bit [63:0] word);
    bit [2:0] targets;
    targets = qm_targets(word);
    for (int link = 0; link < 3; link++)
      if (targets[link] && now() - last_slot[link] < SWEEP_BUSY_MAX && lane_pushes[link][word[9:8]] >= 5)
        return 1'b0;
    return 1'b1;
  endfunction

  // GUARD WINDOWS
  // Stimulus that changes contexts stays away from sweep starts where exact prediction matters.
  real next_slot [3];
  real last_slot [3];
  bit guards_on = 1'b0;

  initial
    for (int link = 0; link < 3; link++) begin
      next_slot[link] = 1.0e15;
      last_slot[link] = -1.0e9;
    end

  function automatic bit in_guard(bit [2:0] mask, real time_cycles);
    if (!guards_on)
      return 1'b0;
    for (int link = 0; link < 3; link++) begin
      if (!mask[link])
        continue;
      if (time_cycles > next_slot[link] - GUARD_BEFORE - 12.0 && time_cycles < next_slot[link] + GUARD_AFTER + 12.0)
        return 1'b1;
      if (time_cycles > last_slot[link] - 4.0 && time_cycles < last_slot[link] + GUARD_AFTER + 12.0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // DESCRIPTOR STREAM
  int ready_percent = 70;
  bit ready_hold_low = 1'b0;
  bit ready_force_high = 1'b0;
  bit ready_pinned = 1'b0;            // desc_ready follows the two flags above alone
  bit desc_pending = 1'b0;
  bit [127:0] desc_last = 128'b0;
  longint desc_accepted = 0;
  int trigger_order [$];

  // Accepted descriptors: type, link, set number or station, and time
  typedef struct {
    int kind;
    int link;
    int value;
    real at;
  } seen_t;
  seen_t desc_seen [$];

  // Descriptors stay off the cycles where a sweep's list may reach the builder, so that
  // whether a station was pending for that list is known.
  function automatic bit near_list(real time_cycles);
    if (!guards_on)
      return 1'b0;
    for (int link = 0; link < 3; link++)
      if (time_cycles > last_slot[link] + LIST_EARLY - 8.0 && time_cycles < last_slot[link] + LIST_LATE + 8.0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit ready_next();
    real next_edge;
    next_edge = now() + 1.0;
    if (ready_hold_low)
      return 1'b0;
    if (ready_pinned)
      return ready_force_high;
    if (in_guard(3'b111, next_edge) || near_list(next_edge))
      return 1'b0;
    if (ready_force_high)
      return 1'b1;
    // A set still open this long after its arm is finished before the next list arrives.
    for (int link = 0; link < 3; link++)
      if (model.links[link].set != null && model.links[link].set.accepted > 0 && next_edge - last_slot[link] > 380.0)
        return 1'b1;
    return ready_rng.chance(ready_percent);
  endfunction

  always @(posedge clk_core)
    desc_ready <= ready_next();

  always @(posedge clk_core)
    if (checks_on && !core_in_reset && now() - core_reset_rise > 4.0) begin
      if (desc_pending && (desc_valid !== 1'b1 || desc_data !== desc_last))
        fail($sformatf("desc_valid or desc_data changed before acceptance: held %s", describe(desc_last)));
      if (desc_valid !== 1'b0 && desc_valid !== 1'b1)
        fail("desc_valid unknown");
      if (desc_valid === 1'b1)
        model.present(desc_data, !desc_pending, now());
      if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
        desc_accepted++;
        if (desc_data[127:124] == 4'd1)
          trigger_order.push_back(int'(desc_data[123:122]));
        desc_seen.push_back('{int'(desc_data[127:124]), int'(desc_data[123:122]),
                              (desc_data[127:124] == 4'd2) ? int'(desc_data[119:110]) : int'(desc_data[78:71]), now()});
        check_reload(desc_data);
        model.accept(desc_data, now());
      end
      desc_pending = desc_valid === 1'b1 && desc_ready !== 1'b1;
      desc_last = desc_data;
    end else
      desc_pending = 1'b0;

  // PHY EVENTS
  // Reserved event bits carry noise, because they must be ignored.
  bit [2:0] slot_armed;
  longint last_slot_edge [3];
  real last_slot_ns [3];
  longint tx_expect_edge [3];
  int tx_expect_ac [3];
  longint tx_seen_edge [3];
  int tx_seen_ac [3];
  int tx_requests [3];
  int tx_latency_max = 0;
  bit [2:0] tx_forbidden = 3'b000;
  bit [2:0] phy_events_dropped = 3'b000;

  initial
    for (int link = 0; link < 3; link++) begin
      slot_armed[link] = 1'b0;
      last_slot_edge[link] = -100;
      last_slot_ns[link] = -1.0e9;
      tx_expect_edge[link] = -1;
      tx_expect_ac[link] = 0;
      tx_seen_edge[link] = -100;
      tx_seen_ac[link] = 0;
      tx_requests[link] = 0;
    end

  task automatic phy_send(int link, int kind, int ac = 0, bit success = 1'b0);
    bit [39:0] data;
    bit tx;
    int tx_ac;
    bit armed;
    int armed_ac;
    real taken;
    data[32:0] = {rng.next(), rng.next()} & 33'h1_FFFF_FFFF;
    data[39:36] = kind[3:0];
    data[35:34] = ac[1:0];
    data[33] = success;

    // Drive mid-cycle, so the edge that samples the event is the next rising edge.
    phy_fall(link);
    phy_event_valid[link] <= 1'b1;
    phy_event_data[link] <= data;
    phy_tick(link);
    taken = now();
    phy_event_valid[link] <= 1'b0;
    if (trace)
      $display("TRACE %0t phy%0d event %0d ac %0d success %0d sampled at edge %0d", $realtime, link, kind, ac, success,
               phy_edge(link));
    if (phy_in_reset[link] || core_in_reset || phy_events_dropped[link])
      return;
    if (kind == EV_SLOT) begin
      count_slot(link);
      last_slot_edge[link] = phy_edge(link);
      last_slot_ns[link] = $realtime;
      last_slot[link] = taken;
      for (int lane = 0; lane < 4; lane++)
        lane_pushes[link][lane] = 0;
      model.links[link].slot(taken, model.tick_possible(taken), tx, tx_ac, armed, armed_ac);
      slot_armed[link] = armed;
      if (tx) begin
        tx_expect_edge[link] = phy_edge(link) + 2;
        tx_expect_ac[link] = tx_ac;
      end
    end else
      model.links[link].phy_event(kind, ac, success, taken);
  endtask

  // TX REQUEST MONITOR
  // The request is seen two clk_phyN edges after the edge that sampled the slot event.
  function automatic void tx_monitor(int link);
    bit request;
    longint edge_index;
    int latency;
    request = phy_tx_request[link];
    edge_index = phy_edge(link);
    if (!checks_on)
      return;
    if (phy_in_reset[link] || core_in_reset) begin
      if ((now() - phy_reset_fall[link]) * period_ns > 12.0 && request !== 1'b0)
        fail($sformatf("phy%0d_tx_request is %b during reset", link, request));
      return;
    end
    if (request !== 1'b0 && request !== 1'b1) begin
      fail($sformatf("phy%0d_tx_request unknown", link));
      return;
    end
    if (request) begin
      tx_requests[link]++;
      tx_seen_edge[link] = edge_index;
      tx_seen_ac[link] = phy_tx_ac[link];
      latency = int'($ceil(($realtime - last_slot_ns[link]) / period_ns - 0.001));
      if (latency > tx_latency_max)
        tx_latency_max = latency;
      if (trace)
        $display("TRACE %0t phy%0d_tx_request ac %0d edge %0d, slot at edge %0d", $realtime, link, phy_tx_ac[link],
                 edge_index, last_slot_edge[link]);
      if (tx_forbidden[link])
        fail($sformatf("phy%0d_tx_request while the link is stopped", link));
      if (!model.links[link].edca_exact) begin
        if (edge_index != last_slot_edge[link] + 2)
          fail($sformatf("phy%0d_tx_request at edge %0d, slot event sampled at edge %0d", link, edge_index,
                         last_slot_edge[link]));
      end else if (edge_index != tx_expect_edge[link])
        fail($sformatf("phy%0d_tx_request (ac %0d) not expected at edge %0d (slot event at edge %0d, expected edge %0d)",
                       link, phy_tx_ac[link], edge_index, last_slot_edge[link], tx_expect_edge[link]));
      else if (phy_tx_ac[link] != tx_expect_ac[link][1:0])
        fail($sformatf("phy%0d_tx_ac %0d, expected %0d", link, phy_tx_ac[link], tx_expect_ac[link]));
    end else if (model.links[link].edca_exact && edge_index == tx_expect_edge[link])
      fail($sformatf("phy%0d_tx_request missing at edge %0d (ac %0d expected)", link, edge_index,
                     tx_expect_ac[link]));
  endfunction

  always @(posedge clk_phy0)
    tx_monitor(0);

  always @(posedge clk_phy1)
    tx_monitor(1);

  always @(posedge clk_phy2)
    tx_monitor(2);

  // RESET OUTPUT MONITOR
  // During a core reset the ready and valid outputs must be 0 once the reset has crossed into
  // clk_core (four cycles) and clk_cfg (the minimum length).
  always @(posedge clk_core)
    if (checks_on && core_in_reset) begin
      if (now() - core_reset_fall > 4.0) begin
        if (qm_ready !== 1'b0)
          fail($sformatf("qm_ready is %b during core reset", qm_ready));
        if (desc_valid !== 1'b0)
          fail($sformatf("desc_valid is %b during core reset", desc_valid));
      end
      if ((now() - core_reset_fall) * period_ns > 24.0)
        if ({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b0)
          fail($sformatf("AXI outputs aw %b w %b b %b ar %b r %b during core reset", axi_awready, axi_wready,
                         axi_bvalid, axi_arready, axi_rvalid));
    end

  // AXI outputs belong to clk_cfg, so they never change at an edge that ends a cycle with
  // cfg_phase low.
  bit [4:0] axi_outputs_before = 5'b0;
  bit cfg_phase_before = 1'b0;

  always @(posedge clk_core) begin
    if (checks_on && !core_in_reset && now() - core_reset_rise > 40.0) begin
      if (cfg_phase !== ~cfg_phase_before)
        fail($sformatf("cfg_phase %b twice in a row", cfg_phase));
      if (cfg_phase === 1'b1 && {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== axi_outputs_before)
        fail("AXI outputs changed in a clk_core cycle that did not follow a clk_cfg edge");
    end
    cfg_phase_before = cfg_phase;
    axi_outputs_before = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  end

  // CONFIGURATION
  bit [2:0] station_links [1024];
  int active_stations [3][$];

  initial
    for (int station = 0; station < 1024; station++)
      station_links[station] = 3'b000;

  task automatic configure_link(int link, bit [31:0] normal [4], bit [31:0] mu [4], int trigger, int user_us,
                                int ap_us, int ra, int lfsr_seed);
    for (int ac = 0; ac < 4; ac++) begin
      axi_write(link_address(link, OFFSET_EDCA + 8'(4 * ac)), normal[ac]);
      axi_write(link_address(link, OFFSET_MU_EDCA + 8'(4 * ac)), mu[ac]);
    end
    axi_write(link_address(link, OFFSET_TRIG_INTERVAL), trigger);
    axi_write(link_address(link, OFFSET_GRANT), {ap_us[15:0], user_us[15:0]});
    axi_write(link_address(link, OFFSET_RA), ra);
    axi_write(link_address(link, OFFSET_LFSR_SEED), lfsr_seed);
  endtask

  // Random parameters, with TXOP limits that sometimes trim or refuse users.
  task automatic configure_random(int link);
    bit [31:0] normal [4];
    bit [31:0] mu [4];
    int user_us;
    int ap_us;
    int txop;
    user_us = rng.range(40, 400);
    ap_us = rng.range(20, 80);
    for (int ac = 0; ac < 4; ac++) begin
      int ecw_min;
      int choice;
      ecw_min = rng.range(0, 4);
      choice = rng.range(0, 9);
      if (choice == 0)
        txop = ap_us - 5;
      else if (choice < 4)
        txop = ap_us + user_us * rng.range(1, 3) + rng.range(1, user_us - 1);
      else
        txop = rng.range(1500, 4096);
      normal[ac] = edca_word((ac == 0 && rng.chance(20)) ? 0 : rng.range(1, 6), ecw_min,
                             ecw_min + rng.range(0, 3), txop);
      ecw_min = rng.range(0, 5);
      mu[ac] = edca_word(rng.range(2, 8), ecw_min, ecw_min + rng.range(0, 3), rng.range(200, 4096));
    end
    configure_link(link, normal, mu, rng.range(3, 10), user_us, ap_us, rng.range(0, 15), rng.range(1, 65535));
  endtask

  // STATION SET-UP
  // Every station is made inactive on every link first, because the memories come up random.
  task automatic clear_stations();
    for (int station = 0; station < 1024; station++)
      qm_put(qm_word(1, 3'b000, 0, 0, station));
    qm_valid <= 1'b0;
  endtask

  task automatic setup_station(int station, bit [2:0] member, bit known, int ac, int queue_size,
                               bit [31:0] mu_timers, int trigger);
    bit [1:0] response;
    station_links[station] = member;
    for (int link = 0; link < 3; link++)
      if (member[link]) begin
        ind_context_write(link, station, context_word(1'b1, known, ac, queue_size, mu_timers, trigger), response);
        if (response != RESP_OKAY)
          fail($sformatf("set-up write of link %0d station %0d answered %0d", link, station, response));
        active_stations[link] = {active_stations[link], station};
      end
    if (known)
      qm_put(qm_word(0, member, queue_size, ac, station));
  endtask

  function automatic int random_queue_size();
    int choice;
    choice = rng.range(0, 9);
    if (choice == 0)
      return 0;
    if (choice < 4)
      return 16 * rng.range(1, 4);
    return rng.range(1, 4095);
  endfunction

  function automatic bit [31:0] random_mu_timers(int percent);
    bit [31:0] timers;
    timers = 32'b0;
    for (int ac = 0; ac < 4; ac++)
      if (rng.chance(percent))
        timers[8 * ac +: 8] = rng.range(1, 255);
    return timers;
  endfunction

  task automatic setup_pool(int per_link, int shared_percent, int unknown_percent, int mu_percent);
    int made;
    made = 0;
    while (made < 3 * per_link) begin
      int station;
      bit [2:0] member;
      station = rng.range(0, 1023);
      if (station_links[station] != 3'b000)
        continue;
      member = 3'b001 << rng.range(0, 2);
      if (rng.chance(shared_percent))
        member = member | (3'b001 << rng.range(0, 2));
      setup_station(station, member, !rng.chance(unknown_percent), rng.range(0, 3), random_queue_size(),
                    random_mu_timers(mu_percent), rng.range(0, 12));
      made += $countones(member);
    end
  endtask

  // LINK TRAFFIC
  bit stop_traffic = 1'b0;
  bit [2:0] link_pause = 3'b000;
  bit [2:0] link_pause_forced = 3'b000;
  bit [2:0] link_paused = 3'b000;
  bit [2:0] ledger_check_due = 3'b000;
  int busy_percent = 15;
  int late_busy_percent = 10;
  int not_started_percent = 10;
  int check_percent = 30;

  int set_limit = 400;

  task automatic wait_set_done(int link, int limit);
    real start;
    start = now();
    while (model.links[link].set != null && !model.links[link].set.orphan && model.links[link].edca_exact) begin
      if (now() - start > limit) begin
        fail($sformatf("set of link %0d not complete %0d cycles after its arm", link, limit));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic send_slot(int link);
    phy_send(link, EV_SLOT);
  endtask

  // Answers a TX request seen at this slot, as a PHY would.
  task automatic answer_tx(int link);
    int ac;
    ac = tx_seen_ac[link];
    phy_wait(link, rng.range(2, 12));
    if (rng.chance(not_started_percent)) begin
      phy_send(link, EV_TX_NOT_STARTED, ac);
      return;
    end
    phy_send(link, EV_TX_STARTED, ac);
    core_wait(rng.range(40, 250));
    wait_set_done(link, set_limit);
    phy_send(link, EV_TX_ENDED, ac, rng.chance(75));
    ledger_check_due[link] = 1'b1;
    if (rng.chance(50)) begin
      phy_wait(link, rng.range(2, 10));
      phy_send(link, EV_IDLE);
    end
  endtask

  task automatic late_busy(int link, real slot_time);
    wait_set_done(link, 300);
    core_until(slot_time + rng.range(150, 380));
    phy_send(link, EV_BUSY);
    phy_wait(link, rng.range(2, 20));
    phy_send(link, EV_IDLE);
  endtask

  task automatic busy_pair(int link, real slot_time);
    core_until(slot_time + rng.range(30, 380));
    phy_send(link, EV_BUSY);
    phy_wait(link, rng.range(2, 30));
    phy_send(link, EV_IDLE);
  endtask

  task automatic check_link_registers(int link);
    axi_check(link_address(link, OFFSET_ENGINE), $sformatf("ENGINE link %0d", link));
    if (ledger_check_due[link]) begin
      axi_check(link_address(link, OFFSET_LEDGER_LAST), $sformatf("LEDGER_LAST link %0d", link));
      ledger_check_due[link] = 1'b0;
    end
  endtask

  // Waits for the planned slot time, moving it if the program is late.
  task automatic wait_for_slot(int link);
    if (now() > next_slot[link] - GUARD_BEFORE - 16.0)
      next_slot[link] = now() + GUARD_BEFORE + 24.0;
    phy_until(link, next_slot[link]);
  endtask

  // Whether the link has no arm outstanding and no TX in progress. ENGINE is read once the
  // model has lost track of contention, so that a link is not stopped with an arm left.
  task automatic engine_idle(int link, output bit idle);
    bit [31:0] data;
    bit [1:0] response;
    if (model.links[link].edca_exact) begin
      idle = !model.links[link].arm_outstanding && !model.links[link].tx_in_progress;
      return;
    end
    axi_read(link_address(link, OFFSET_ENGINE), data, response);
    idle = data[21:20] == 2'b00;
  endtask

  task automatic link_traffic(int link, int slots, int gap_low, int gap_high);
    real slot_time;
    bit idle;
    next_slot[link] = now() + rng.range(100, 400);
    for (int index = 0; index < slots && !stop_traffic; index++) begin
      if (link_pause[link])
        engine_idle(link, idle);
      if (link_pause[link] && (link_pause_forced[link] || idle)) begin
        next_slot[link] = 1.0e15;
        link_paused[link] = 1'b1;
        wait (!link_pause[link]);
        link_paused[link] = 1'b0;
        next_slot[link] = now() + rng.range(100, 200);
      end
      wait_for_slot(link);
      send_slot(link);
      slot_time = last_slot[link];
      next_slot[link] = slot_time + rng.range(gap_low, gap_high);
      phy_wait(link, 3);
      if (tx_seen_edge[link] > last_slot_edge[link])
        answer_tx(link);
      else if (slot_armed[link] && rng.chance(late_busy_percent))
        late_busy(link, slot_time);
      else if (!model.links[link].arm_outstanding && !model.links[link].tx_in_progress && rng.chance(busy_percent))
        busy_pair(link, slot_time);
      core_until(slot_time + 610.0);
      if (rng.chance(check_percent))
        check_link_registers(link);
    end
    next_slot[link] = 1.0e15;
  endtask

  // QUEUE-MANAGER TRAFFIC
  // Random updates pause while a link refills, because the refill takes the status banks first and an
  // update then lands at a time that the model does not know.
  bit [2:0] link_refilling = 3'b000;

  task automatic qm_traffic(real end_time, int gap_low, int gap_high, int assoc_percent);
    while (now() < end_time && !stop_traffic) begin
      int station;
      bit [63:0] word;
      int choice;
      core_wait(rng.range(gap_low, gap_high));
      station = pick_station();
      choice = rng.range(0, 99);
      if (choice < assoc_percent)
        word = qm_word(1, station_links[station], rng.range(0, 4095), rng.range(0, 3), station);
      else if (choice < assoc_percent + 3)
        word = qm_word(rng.range(2, 15), station_links[station], rng.range(0, 4095), rng.range(0, 3), station);
      else
        word = qm_word(0, station_links[station], random_queue_size(), rng.range(0, 3), station);
      word[59:30] = rng.next();
      word[12:10] = rng.next();
      if (in_guard(qm_targets(word), now()) || in_guard(qm_targets(word), now() + 16.0) || !qm_fits(word)
          || station == ind_station || link_refilling != 3'b000)
        continue;
      qm_put(word);
    end
  endtask

  function automatic int pick_station();
    int link;
    link = rng.range(0, 2);
    if (active_stations[link].size() == 0 || rng.chance(5))
      return rng.range(0, 1023);
    return active_stations[link][rng.range(0, active_stations[link].size() - 1)];
  endfunction

  // INDIRECT TRAFFIC
  task automatic indirect_traffic(real end_time, int gap_low, int gap_high);
    while (now() < end_time && !stop_traffic) begin
      int link;
      int station;
      bit [63:0] word;
      bit [31:0] status;
      bit [1:0] response;
      int choice;
      core_wait(rng.range(gap_low, gap_high));
      link = rng.range(0, 2);
      station = pick_station();
      choice = rng.range(0, 99);
      if (choice < 45)
        ind_context_read(link, station, word, response);
      else if (choice < 70) begin
        if (station_links[station][link])
          word = context_word(1'b1, !rng.chance(20), rng.range(0, 3), random_queue_size(), random_mu_timers(5),
                              rng.range(0, 12));
        else
          word = context_word(1'b0, 1'b0, 0, 0, 32'b0, 0);
        ind_context_write(link, station, word, response);
      end else if (choice < 90)
        ind_status_read(station, status);
      else
        ind_status_write(station, status_word(1'b1, station_links[station], rng.range(0, 3), random_queue_size()));
    end
  endtask

  // FINAL CHECKS
  task automatic check_counters(int link);
    axi_check(link_address(link, OFFSET_SLOT_COUNT), $sformatf("SLOT_COUNT link %0d", link));
    axi_check(link_address(link, OFFSET_TX_COUNT), $sformatf("TX_COUNT link %0d", link));
    axi_check(link_address(link, OFFSET_ARM_DROP), $sformatf("ARM_DROP link %0d", link));
    axi_check(link_address(link, OFFSET_DESC_COUNT), $sformatf("DESC_COUNT link %0d", link));
    axi_check(link_address(link, OFFSET_SWEEP_SKIP), $sformatf("SWEEP_SKIP link %0d", link));
    axi_check(link_address(link, OFFSET_LIST_DROP), $sformatf("LIST_DROP link %0d", link));
    axi_check(link_address(link, OFFSET_ENGINE), $sformatf("ENGINE link %0d", link));
    axi_check(link_address(link, OFFSET_LEDGER_LAST), $sformatf("LEDGER_LAST link %0d", link));
  endtask

  // Returns the largest sweep length seen on any link and checks each against 512.
  task automatic check_sweep_cycles(output int largest, input bit swept [3]);
    bit [31:0] data;
    bit [1:0] response;
    largest = 0;
    for (int link = 0; link < 3; link++) begin
      axi_read(link_address(link, OFFSET_SWEEP_CYCLES), data, response);
      if (int'(data[25:16]) > largest)
        largest = int'(data[25:16]);
      if (swept[link] && (data[9:0] != 10'd512 || data[25:16] != 10'd512))
        fail($sformatf("SWEEP_CYCLES link %0d reads last %0d largest %0d, expected 512", link, data[9:0],
                       data[25:16]));
    end
  endtask

  task automatic check_contexts(int link, int count);
    bit [63:0] word;
    bit [1:0] response;
    for (int index = 0; index < count && index < active_stations[link].size(); index++) begin
      ind_context_read(link, active_stations[link][index], word, response);
      if (response != RESP_OKAY)
        fail($sformatf("context read link %0d answered %0d", link, response));
    end
  endtask

  task automatic drain(int cycles);
    stop_traffic = 1'b1;
    core_wait(cycles);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int sweep_largest;
    bit swept [3];
    real end_time;
    test_start("workload");
    clear_stations();
    for (int link = 0; link < 3; link++)
      configure_random(link);
    setup_pool(40, 25, 15, 8);
    for (int link = 0; link < 3; link++)
      phy_send(link, EV_IDLE);
    guards_on = 1'b1;
    ready_percent = 60;
    not_started_percent = 0;
    end_time = now() + 36000.0;
    fork
      link_traffic(0, 40, 700, 900);
      link_traffic(1, 40, 700, 900);
      link_traffic(2, 40, 700, 900);
      qm_traffic(end_time, 8, 60, 8);
      indirect_traffic(end_time, 150, 500);
    join
    drain(1200);
    for (int link = 0; link < 3; link++) begin
      check_counters(link);
      check_contexts(link, 12);
      swept[link] = 1'b1;
    end
    check_sweep_cycles(sweep_largest, swept);
    $display("FIGURE sweep_cycles %0d", sweep_largest);
    $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
    if (tx_latency_max > 12)
      fail($sformatf("TX request latency %0d clk_core cycles, above 12", tx_latency_max));
  endtask

  // FIXED PARAMETERS
  // With AIFSN a and a backoff of 0 a link arms at slot a - 1 after a medium-idle
  // event, if a list is buffered then.
  task automatic configure_fixed(int link, int aifsn, int ecw, int txop, int trigger, int user_us = 100,
                                 int ap_us = 50, int ra = 4);
    bit [31:0] normal [4];
    bit [31:0] mu [4];
    for (int ac = 0; ac < 4; ac++) begin
      normal[ac] = edca_word(aifsn, ecw, ecw, txop);
      mu[ac] = normal[ac];
    end
    configure_link(link, normal, mu, trigger, user_us, ap_us, ra, 16'h5A00 + link);
  endtask

  task automatic set_txop(int link, int txop);
    for (int ac = 0; ac < 4; ac++) begin
      bit [31:0] word;
      word = model.links[link].edca[ac];
      word[31:16] = txop[15:0];
      axi_write(link_address(link, OFFSET_EDCA + 8'(4 * ac)), word);
      axi_write(link_address(link, OFFSET_MU_EDCA + 8'(4 * ac)), word);
    end
  endtask

  task automatic set_aifsn(int link, int aifsn);
    for (int ac = 0; ac < 4; ac++) begin
      bit [31:0] word;
      word = model.links[link].edca[ac];
      word[3:0] = aifsn[3:0];
      axi_write(link_address(link, OFFSET_EDCA + 8'(4 * ac)), word);
      axi_write(link_address(link, OFFSET_MU_EDCA + 8'(4 * ac)), word);
    end
  endtask

  // MANUAL SLOTS
  int tx_outcome [3];                 // 0 success, 1 failure, 2 not started

  initial
    for (int link = 0; link < 3; link++)
      tx_outcome[link] = 0;

  task automatic answer_with(int link, int outcome);
    int ac;
    ac = tx_seen_ac[link];
    phy_wait(link, rng.range(2, 8));
    if (outcome == 2) begin
      phy_send(link, EV_TX_NOT_STARTED, ac);
      return;
    end
    phy_send(link, EV_TX_STARTED, ac);
    core_wait(rng.range(30, 120));
    wait_set_done(link, set_limit);
    phy_send(link, EV_TX_ENDED, ac, outcome == 0);
    ledger_check_due[link] = 1'b1;
  endtask

  task automatic slot_step(int link, int gap = 640);
    real slot_time;
    wait_for_slot(link);
    send_slot(link);
    slot_time = last_slot[link];
    next_slot[link] = slot_time + gap;
    phy_wait(link, 3);
    if (tx_seen_edge[link] > last_slot_edge[link])
      answer_with(link, tx_outcome[link]);
    core_until(slot_time + 610.0);
  endtask

  // ECW keeps its reset value until a TX succeeds, so one successful TX of AC 2 with
  // ECWmin 0 is made first. Afterwards every backoff of AC 2 is 0 and arms fall on
  // known slots.
  task automatic settle_ecw(int link, int aifsn);
    bit [1:0] response;
    int station;
    station = 1000 + link;
    station_links[station] = 3'b001 << link;
    set_aifsn(link, 1);
    ind_context_write(link, station, context_word(1'b1, 1'b1, 2, 4000, 32'b0, 0), response);
    qm_put(qm_word(0, 3'b001 << link, 4000, 2, station));
    phy_send(link, EV_IDLE);
    tx_outcome[link] = 0;
    next_slot[link] = now() + 100.0;
    for (int round = 0; round < 16 && model.links[link].ecw[2] != 0; round++)
      slot_step(link, 640);
    if (model.links[link].ecw[2] != 0)
      fail($sformatf("test set-up: no successful TX of AC 2 on link %0d in 16 slots", link));
    ind_context_write(link, station, context_word(1'b1, 1'b1, 2, 4000, 32'b0, 1000), response);
    set_aifsn(link, 0);
    slot_step(link, 640);
    set_aifsn(link, aifsn);
    phy_send(link, EV_IDLE);
  endtask

  task automatic check_context(int link, int station);
    bit [63:0] word;
    bit [1:0] response;
    ind_context_read(link, station, word, response);
    if (response != RESP_OKAY)
      fail($sformatf("context read of link %0d station %0d answered %0d", link, station, response));
  endtask

  // TEST: COLLISIONS
  // Reads and writes of one register meet in one cycle. The read sees the write when
  // both are taken at the same clk_cfg edge or the write earlier.
  task automatic axi_same_cycle(bit [15:0] address, bit [31:0] data);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] expected;
    bit [31:0] mask;
    bit [1:0] expected_response;
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_answered;
    bit read_answered;
    longint write_edge;
    longint read_edge;
    bit [31:0] read_data;
    bit [1:0] read_response;
    bit [1:0] write_response;
    int waited;
    model.register_read(address, now(), old_value, mask, expected_response);
    axi_acquire();
    cfg_wait();
    axi_awaddr <= address;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b1;
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_answered = 1'b0;
    read_answered = 1'b0;
    write_edge = 0;
    read_edge = 0;
    read_data = 32'b0;
    read_response = 2'b11;
    write_response = 2'b11;
    waited = 0;
    while (!(write_answered && read_answered) && waited < axi_timeout) begin
      cfg_wait();
      waited++;
      if (address_done && data_done && !write_answered && axi_bvalid === 1'b1) begin
        write_answered = 1'b1;
        write_response = axi_bresp;
        axi_bready <= 1'b0;
      end
      if (read_done && !read_answered && axi_rvalid === 1'b1) begin
        read_answered = 1'b1;
        read_data = axi_rdata;
        read_response = axi_rresp;
        axi_rready <= 1'b0;
      end
      if (!address_done && axi_awready === 1'b1) begin
        address_done = 1'b1;
        axi_awvalid <= 1'b0;
        write_edge = core_cycle;
      end
      if (!data_done && axi_wready === 1'b1) begin
        data_done = 1'b1;
        axi_wvalid <= 1'b0;
        write_edge = core_cycle;
      end
      if (!read_done && axi_arready === 1'b1) begin
        read_done = 1'b1;
        axi_arvalid <= 1'b0;
        read_edge = core_cycle;
      end
    end
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_arvalid <= 1'b0;
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    axi_release();
    if (!(write_answered && read_answered)) begin
      fail($sformatf("read and write of %04h in one cycle: write answered %0d, read answered %0d", address,
                     write_answered, read_answered));
      return;
    end
    void'(model.register_write(address, data, 4'hF, real'(write_edge)));
    model.register_read(address, now(), new_value, mask, expected_response);
    expected = (read_edge < write_edge) ? old_value : new_value;
    $display("NOTE read and write of %04h: write taken at cycle %0d, read at cycle %0d", address, write_edge,
             read_edge);
    if (write_response != RESP_OKAY || read_response != RESP_OKAY)
      fail($sformatf("read and write of %04h answered %0d and %0d", address, write_response, read_response));
    else if (((read_data ^ expected) & mask) != 32'b0)
      fail($sformatf("read meeting a write of %04h gave %08h, expected %08h", address, read_data, expected));
  endtask

  task automatic collision_axi();
    test_start("collision_axi_read_write");
    axi_same_cycle(link_address(0, OFFSET_TRIG_INTERVAL), 32'h0000_0007);
    axi_same_cycle(link_address(1, OFFSET_RA), 32'h0000_0009);
    axi_same_cycle(ADDR_IND_WDATA0, 32'hA5A5_5A5A);
    axi_same_cycle(link_address(2, OFFSET_GRANT), 32'h0032_0064);
    axi_write(link_address(0, OFFSET_TRIG_INTERVAL), 4);
    axi_write(link_address(1, OFFSET_RA), 4);
  endtask

  // A sweep reads the context as it stood at its start; updates queued during it
  // follow in arrival order.
  task automatic collision_sweep_updates();
    bit [1:0] response;
    test_start("collision_sweep_queued_updates");
    setup_station(10, 3'b001, 1'b1, 2, 100, 32'b0, 1);
    setup_station(20, 3'b001, 1'b1, 2, 2000, 32'b0, 1);
    phy_send(0, EV_IDLE);
    next_slot[0] = now() + 200.0;
    wait_for_slot(0);
    send_slot(0);
    next_slot[0] = last_slot[0] + 700.0;
    core_until(last_slot[0] + 100.0);
    qm_put(qm_word(0, 3'b001, 3000, 2, 10));
    fork
      ind_context_write(0, 10, context_word(1'b1, 1'b1, 2, 500, 32'b0, 0), response);
      begin
        core_wait(70);
        qm_put(qm_word(0, 3'b001, 4000, 2, 10));
      end
    join
    check_context(0, 10);
    core_until(last_slot[0] + 610.0);
    tx_outcome[0] = 2;
    slot_step(0, 700);
    slot_step(0, 700);
    slot_step(0, 700);
  endtask

  // Reload, software write and queue-manager update of one context close together,
  // queued behind a sweep. The reload follows TX started in the slot after the arm.
  // Same-cycle arrival cannot be forced from the ports, so the result must be one of
  // the orders of the three.
  function automatic bit [63:0] apply_update(bit [63:0] word, int kind, bit [63:0] written, int trigger,
                                             bit [63:0] report);
    if (kind == 0)
      word[15:0] = trigger[15:0];
    else if (kind == 1)
      word = written;
    else
      word[62:48] = report[62:48];
    return word;
  endfunction

  task automatic collision_same_context();
    int offsets [5] = '{-12, -8, -4, 0, 4};
    bit [63:0] base;
    bit [63:0] written;
    bit [63:0] report;
    bit [63:0] word;
    bit [1:0] response;
    bit error;
    int orders [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    test_start("collision_reload_software_queue");
    axi_write(link_address(1, OFFSET_TRIG_INTERVAL), 9);
    setup_station(300, 3'b010, 1'b1, 2, 800, 32'b0, 0);
    phy_send(1, EV_IDLE);
    tx_outcome[1] = 0;
    next_slot[1] = now() + 200.0;
    slot_step(1, 700);
    foreach (offsets[trial]) begin
      bit matched;
      int seen_order;
      written = context_word(1'b1, 1'b1, 2, 333 + trial, 32'b0, 5);
      report = context_word(1'b0, 1'b1, 2, 1200 + trial, 32'b0, 0);
      wait_for_slot(1);
      send_slot(1);
      next_slot[1] = last_slot[1] + 700.0;
      if (!slot_armed[1])
        fail("collision trial: link 1 did not arm as predicted");
      core_until(last_slot[1] + 610.0);
      ind_acquire(300);
      ind_setup(1, 300, 1'b0, written);
      wait_for_slot(1);
      send_slot(1);
      next_slot[1] = last_slot[1] + 700.0;
      base = model.links[1].contexts[300];
      core_until(last_slot[1] + 30.0);
      if (tx_seen_edge[1] <= last_slot_edge[1])
        fail("collision trial: no TX request on link 1");
      fork
        begin
          core_wait(8);
          phy_send(1, EV_TX_STARTED, tx_seen_ac[1]);
        end
        begin
          real taken;
          core_wait(offsets[trial] + 14);
          ind_command(32'h2, response, taken);
          if (response == RESP_OKAY)
            model.ind_context_write(1, 300, written, taken);
        end
        begin
          core_wait(offsets[trial] + 16);
          qm_put(qm_word(0, 3'b010, 1200 + trial, 2, 300));
        end
      join
      ind_wait(error);
      ind_done();
      phy_wait(1, 20);
      phy_send(1, EV_TX_ENDED, tx_seen_ac[1], 1'b1);
      core_until(last_slot[1] + 540.0);
      ind_context_read(1, 300, word, response, 1'b0);
      matched = 1'b0;
      seen_order = -1;
      for (int order = 0; order < 6; order++) begin
        bit [63:0] result;
        result = base;
        for (int step = 0; step < 3; step++)
          result = apply_update(result, orders[order][step], written, 9, report);
        if (result == word && !matched) begin
          matched = 1'b1;
          seen_order = order;
        end
      end
      if (!matched)
        fail($sformatf("reload, software write and update of one context gave %016h, no order of the three",
                       word));
      else
        $display("NOTE offset %0d: updates applied in order %0d %0d %0d (0 reload, 1 software, 2 queue manager)",
                 offsets[trial], orders[seen_order][0], orders[seen_order][1], orders[seen_order][2]);
      // A legal result is taken over, so that the next sweep is predicted again. The trigger
      // timer is cleared before that sweep, so its list arms the next trial.
      model.links[1].adopt(300, word, now());
      core_until(last_slot[1] + 610.0);
      ind_context_write(1, 300, context_word(1'b1, 1'b1, 2, 800, 32'b0, 0), response);
      slot_step(1, 700);
    end
  endtask

  // Three links arm within a few cycles while desc_ready is low; after the first set
  // the others follow in round-robin order after it.
  task automatic collision_round_robin();
    test_start("collision_round_robin");
    for (int link = 0; link < 3; link++) begin
      axi_write(link_address(link, OFFSET_TRIG_INTERVAL), 1);
      tx_outcome[link] = 2;
    end
    setup_station(5, 3'b001, 1'b1, 2, 300, 32'b0, 0);
    setup_station(261, 3'b010, 1'b1, 2, 300, 32'b0, 0);
    setup_station(517, 3'b100, 1'b1, 2, 300, 32'b0, 0);
    for (int first = 0; first < 3; first++) begin
      real start;
      // bring every link to a slot with a list buffered and nothing armed
      for (int round = 0; round < 4; round++) begin
        bit [2:0] ready;
        for (int link = 0; link < 3; link++)
          ready[link] = !model.links[link].arm_outstanding && !model.links[link].tx_in_progress
                        && model.links[link].buffer != null;
        if (ready == 3'b111)
          break;
        for (int link = 0; link < 3; link++)
          phy_send(link, EV_IDLE);
        for (int link = 0; link < 3; link++)
          if (!ready[link])
            next_slot[link] = now() + 100.0;
        fork
          if (!ready[0])
            slot_step(0, 700);
          if (!ready[1])
            slot_step(1, 700);
          if (!ready[2])
            slot_step(2, 700);
        join
      end
      ready_hold_low = 1'b1;
      start = now() + 150.0;
      for (int link = 0; link < 3; link++)
        next_slot[link] = start + 40.0 * ((link - first + 3) % 3);
      trigger_order.delete();
      fork
        slot_step(0, 700);
        slot_step(1, 700);
        slot_step(2, 700);
        begin
          core_until(start + 220.0);
          ready_hold_low = 1'b0;
          ready_force_high = 1'b1;
          core_wait(120);
          ready_force_high = 1'b0;
        end
      join
      if (trigger_order.size() != 3)
        fail($sformatf("round robin: %0d sets after three arms", trigger_order.size()));
      else if (trigger_order[0] != first || trigger_order[1] != (first + 1) % 3 || trigger_order[2] != (first + 2) % 3)
        fail($sformatf("round robin after link %0d: sets of links %0d %0d %0d, expected %0d %0d %0d", first,
                       trigger_order[0], trigger_order[1], trigger_order[2], first, (first + 1) % 3,
                       (first + 2) % 3));
      fork
        slot_step(0, 700);
        slot_step(1, 700);
        slot_step(2, 700);
      join
    end
  endtask

  // Marmolada-CAE design review, finding 2: status bank users
  task automatic review2_status_bank();
    int users [6] = '{266, 276, 286, 296, 306, 316};
    bit streaming;
    bit [31:0] status;
    test_start("review2_status_bank_users");
    axi_write(link_address(2, OFFSET_TRIG_INTERVAL), 1);
    foreach (users[index])
      setup_station(users[index], 3'b100, 1'b1, 2, 100 * (index + 1), 32'b0, 0);
    phy_send(2, EV_IDLE);
    tx_outcome[2] = 2;
    ready_percent = 50;
    next_slot[2] = now() + 100.0;
    streaming = 1'b1;
    fork
      begin
        for (int round = 0; round < 4; round++)
          slot_step(2, 700);
        streaming = 1'b0;
      end
      begin
        int index;
        index = 0;
        while (streaming) begin
          int station;
          station = (index % 8 < 6) ? users[index % 8] : 256 + rng.range(0, 255);
          qm_put(qm_word(0, 3'b000, rng.range(1, 4095), rng.range(0, 3), station));
          index++;
        end
      end
    join
    ready_percent = 100;
    foreach (users[index])
      ind_status_read(users[index], status);

    qm_put(qm_word(0, 3'b000, 111, 1, 356));
    ind_status_read(356, status);
    ind_status_write(356, status_word(1'b1, 3'b010, 2, 222));
    ind_status_read(356, status);
    qm_put(qm_word(0, 3'b000, 333, 3, 356));
    ind_status_read(356, status);
    qm_put(qm_word(0, 3'b000, 444, 0, 356));
    ind_status_write(356, status_word(1'b1, 3'b001, 1, 555));
    qm_put(qm_word(0, 3'b000, 666, 2, 356));
    core_wait(20);
    ind_status_read(356, status);
  endtask

  // Marmolada-CAE design review, finding 5: transfers between clk_cfg and clk_core
  task automatic review5_indirect_phases();
    bit [1:0] response;
    bit [63:0] word;
    test_start("review5_cfg_core_handshake");
    for (int index = 0; index < 12; index++) begin
      fork
        ind_context_write(0, 7, context_word(1'b0, 1'b1, index % 4, 16 * index + 1, {8'(index), 24'b0}, index),
                          response);
        begin
          core_wait(20 + index % 4);
          qm_put(qm_word(0, 3'b001, index, 0, 8));
        end
      join
      ind_context_read(0, 7, word, response);
      ind_context_read(0, 8, word, response);
    end
  endtask

  task automatic review5_counters();
    tx_outcome[0] = 2;
    phy_send(0, EV_IDLE);
    next_slot[0] = now() + 200.0;
    wait_for_slot(0);
    send_slot(0);
    send_slot(0);
    send_slot(0);
    phy_send(0, EV_IDLE);
    next_slot[0] = last_slot[0] + 700.0;
    core_until(last_slot[0] + 610.0);
    slot_step(0, 700);
    slot_step(0, 700);
    ready_force_high = 1'b1;
    slot_step(0, 700);
    slot_step(0, 700);
    ready_force_high = 1'b0;
  endtask

  // AC 1 and AC 3 contend on one link, AC 1 with short backoffs so that it expires both alone and
  // together with AC 3. A TXOP limit below GRANT.ap_us sends no set, so the list stays buffered.
  task automatic collision_internal(int link);
    bit [31:0] normal [4];
    bit [31:0] mu [4];
    int outcomes [6] = '{2, 1, 2, 0, 2, 1};
    int stations [$];
    stations = '{640 + 16 * link + 1, 896 + 16 * link + 1};
    for (int ac = 0; ac < 4; ac++) begin
      normal[ac] = (ac == 1) ? edca_word(2, 0, 2, 30) : edca_word(2, 3, 5, 30);
      mu[ac] = normal[ac];
    end
    configure_link(link, normal, mu, 4, 100, 50, 4, 16'h3C01 + 16'(257 * link));
    setup_station(stations[0], 3'b001 << link, 1'b1, 3, 3000, 32'b0, 0);
    setup_station(stations[1], 3'b001 << link, 1'b1, 1, 2500, 32'b0, 0);
    phy_send(link, EV_IDLE);
    next_slot[link] = now() + 100.0;
    for (int round = 0; round < 20; round++) begin
      tx_outcome[link] = outcomes[round % 6];
      slot_step(link, 640);
      check_link_registers(link);
      if (round % 7 == 6)
        phy_send(link, EV_IDLE);
    end
    tx_outcome[link] = 2;
    deactivate(link, stations);
    configure_fixed(link, 1, 0, 3000, 4);
    phy_send(link, EV_IDLE);
  endtask

  // Each round writes exactly eight events into the link's event FIFO, so the entry behind each
  // TX started holds the TX ended of the round before. ENGINE must show the TX in progress until
  // its own TX ended arrives.
  task automatic collision_tx_in_progress(int link);
    bit [31:0] data;
    bit [1:0] response;
    int station;
    station = 700 + link;
    configure_fixed(link, 1, 0, 30, 4);
    setup_station(station, 3'b001 << link, 1'b1, 2, 1500, 32'b0, 0);
    next_slot[link] = now() + 100.0;
    send_slot_at(link, 640);
    core_until(last_slot[link] + 610.0);
    for (int round = 0; round < 4; round++) begin
      phy_send(link, EV_IDLE);
      send_slot_at(link, 640);
      if (!slot_armed[link])
        fail($sformatf("test set-up: link %0d did not arm in round %0d", link, round));
      send_slot_at(link, 640);
      phy_wait(link, 3);
      if (tx_seen_edge[link] <= last_slot_edge[link]) begin
        fail($sformatf("test set-up: no TX request on link %0d in round %0d", link, round));
        continue;
      end
      phy_send(link, EV_TX_STARTED, tx_seen_ac[link]);
      core_wait(40);
      axi_read(link_address(link, OFFSET_ENGINE), data, response);
      if (data[21:20] != 2'b10)
        fail($sformatf("ENGINE link %0d reads %08h between TX started and TX ended, expected TX in progress and no arm",
                       link, data));
      phy_send(link, EV_TX_ENDED, tx_seen_ac[link], round % 2 == 1);
      phy_send(link, EV_BUSY);
      phy_send(link, EV_IDLE);
      phy_send(link, EV_BUSY);
      core_until(last_slot[link] + 610.0);
      check_link_registers(link);
    end
    tx_outcome[link] = 2;
    deactivate(link, {station});
    configure_fixed(link, 1, 0, 3000, 4);
    phy_send(link, EV_IDLE);
  endtask

  task automatic test_collisions();
    test_start("collisions");
    clear_stations();
    guards_on = 1'b1;
    ready_percent = 100;
    for (int link = 0; link < 3; link++)
      configure_fixed(link, 1, 0, 3000, 4);
    fork
      settle_ecw(0, 1);
      settle_ecw(1, 1);
      settle_ecw(2, 1);
    join
    test_start("collision_internal_ac1_ac3");
    fork
      collision_internal(0);
      collision_internal(1);
      collision_internal(2);
    join
    test_start("collision_tx_ended_behind_tx_started");
    fork
      collision_tx_in_progress(0);
      collision_tx_in_progress(1);
      collision_tx_in_progress(2);
    join
    collision_axi();
    collision_sweep_updates();
    collision_same_context();
    collision_round_robin();
    review2_status_bank();
    review5_indirect_phases();
    review5_counters();
    core_wait(800);
    for (int link = 0; link < 3; link++)
      check_counters(link);
  endtask

  // TEST: LEDGER
  // Marmolada-CAE design review, finding 4. Stations become due in sweep k, AIFSN 3 keeps slot k from arming
  // and slot k + 1 arms with the list of sweep k. The set must leave while the ledger is open, and LEDGER_LAST
  // must equal what it charged.
  int trial_stations [3][4];

  task automatic watch_closed_ledger(int link, real from_time, real to_time);
    core_until(from_time);
    while (now() < to_time) begin
      if (desc_valid === 1'b1 && desc_data[123:122] == link[1:0])
        fail($sformatf("link %0d shows a descriptor before its arm (ledger closed): %s", link, describe(desc_data)));
      @(posedge clk_core);
    end
  endtask

  task automatic review4_trials(int link);
    int txops [4];
    int outcomes [4] = '{0, 1, 0, 2};
    bit [1:0] response;
    txops[0] = 2000;
    txops[1] = 40 + 150 + 17;
    txops[2] = 30;
    txops[3] = 1500;
    for (int index = 0; index < 4; index++)
      trial_stations[link][index] = 256 * index + 16 * link + 3;
    for (int trial = 0; trial < 8; trial++) begin
      real slot_k;
      set_txop(link, txops[trial % 4]);
      tx_outcome[link] = outcomes[trial % 4];
      for (int index = 0; index < 4; index++)
        ind_context_write(link, trial_stations[link][index],
                          context_word(1'b1, 1'b1, 2, rng.range(1, 4095), 32'b0, (index < 3) ? 1 : 1000),
                          response);
      phy_send(link, EV_IDLE);
      next_slot[link] = now() + 120.0;
      wait_for_slot(link);
      send_slot(link);
      slot_k = last_slot[link];
      next_slot[link] = slot_k + 700.0;
      if (slot_armed[link])
        fail($sformatf("test set-up: the model arms link %0d at the slot of sweep k", link));
      watch_closed_ledger(link, slot_k + 40.0, slot_k + 690.0);
      slot_step(link, 700);
      if (!slot_armed[link])
        fail($sformatf("test set-up: the model does not arm link %0d at slot k + 1", link));
      slot_step(link, 700);
      check_link_registers(link);
      for (int index = 0; index < 4; index++)
        ind_context_write(link, trial_stations[link][index], context_word(1'b1, 1'b1, 0, 100, 32'b0, 1000),
                          response);
    end
  endtask

  // TEST: ARM RACE
  // Marmolada-CAE design review, finding 1. A busy event at each clk_phyN offset from the slot event that
  // armed, past the arrival of the arm. R < A keeps every list buffered, so the link arms again each third
  // slot. Offset 0 is the control without a busy event.
  task automatic review1_offsets(int link);
    bit [1:0] response;
    for (int index = 0; index < 3; index++)
      ind_context_write(link, 256 * index + 40 + link, context_word(1'b1, 1'b1, 2, 500 + index, 32'b0, 0),
                        response);
    tx_outcome[link] = 2;
    next_slot[link] = now() + 200.0;
    for (int offset = 0; offset <= 16; offset++) begin
      phy_send(link, EV_IDLE);
      slot_step(link, 640);
      wait_for_slot(link);
      send_slot(link);
      next_slot[link] = last_slot[link] + 640.0;
      if (!slot_armed[link])
        fail($sformatf("test set-up: the model does not arm link %0d for busy offset %0d", link, offset));
      if (offset > 0) begin
        phy_wait(link, offset - 1);
        phy_send(link, EV_BUSY);
        phy_wait(link, 1);
        phy_send(link, EV_IDLE);
      end
      core_until(last_slot[link] + 610.0);
      slot_step(link, 640);
    end
  endtask

  task automatic test_ledger();
    test_start("ledger");
    clear_stations();
    guards_on = 1'b1;
    ready_percent = 70;
    for (int link = 0; link < 3; link++)
      configure_fixed(link, 3, 0, 2000, 3, 150, 40, 5);
    fork
      settle_ecw(0, 3);
      settle_ecw(1, 3);
      settle_ecw(2, 3);
    join
    test_start("review4_ledger_opens_at_arm");
    fork
      review4_trials(0);
      review4_trials(1);
      review4_trials(2);
    join
    core_wait(800);
    for (int link = 0; link < 3; link++)
      check_counters(link);
  endtask

  task automatic test_arm_race();
    test_start("arm_race");
    clear_stations();
    guards_on = 1'b1;
    ready_percent = 70;
    for (int link = 0; link < 3; link++)
      configure_fixed(link, 3, 0, 30, 3, 150, 40, 5);
    fork
      settle_ecw(0, 3);
      settle_ecw(1, 3);
      settle_ecw(2, 3);
    join
    test_start("review1_busy_overtakes_arm");
    fork
      review1_offsets(0);
      review1_offsets(1);
      review1_offsets(2);
    join
    core_wait(800);
    for (int link = 0; link < 3; link++)
      check_counters(link);
  endtask

  // TEST: LEDGER RACE
  // Marmolada-CAE design review, Weaknesses found after RTL freeze, case 5. The last user of a set waits on
  // desc_ while its TXOP ends, and is accepted in the clk_core cycle in which the link arms again. It belongs
  // to the closed TXOP, so the next trigger must carry the whole TXOP limit and LEDGER_LAST of the new TXOP
  // must show only the charges of its own set.
  int race_hits [3] = '{0, 0, 0};
  int race_trials [3] = '{0, 0, 0};

  // desc_ready is given for one cycle at a time to a descriptor already on desc_, so the last user of the
  // link's set is recognized before it can be accepted and stays on desc_.
  task automatic hold_last_user(int link, real deadline, output bit held);
    held = 1'b0;
    ready_pinned = 1'b1;
    ready_force_high = 1'b0;
    while (!held && now() < deadline) begin
      @(negedge clk_core);
      if (ready_force_high)
        ready_force_high = 1'b0;
      else if (desc_valid === 1'b1) begin
        if (desc_data[127:122] == {4'd2, link[1:0]} && desc_data[75])
          held = 1'b1;
        else
          ready_force_high = 1'b1;
      end
    end
  endtask

  // Called at the clk_phyN edge that samples a slot event. The FIFO is written at the next clk_phyN edge,
  // the write pointer takes two clk_core edges to cross, and the event register and the arm register add
  // one edge each, so the arm is valid in the cycle that ends at the fifth clk_core edge after the write.
  // desc_ready is driven high for that cycle alone.
  task automatic release_at_arm(int link, output real arm_end);
    phy_tick(link);
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    ready_force_high = 1'b1;
    @(negedge clk_core);
    ready_force_high = 1'b0;
    arm_end = now() + 0.5;
  endtask

  // The trigger of the link that leaves next, as accepted on desc_.
  task automatic next_trigger(int link, real deadline, output bit [127:0] word, output bit found);
    found = 1'b0;
    while (!found && now() < deadline) begin
      @(negedge clk_core);
      if (desc_valid === 1'b1 && desc_ready === 1'b1 && desc_data[127:122] == {4'd1, link[1:0]}) begin
        word = desc_data;
        found = 1'b1;
      end
    end
  endtask

  // Stations A and B are due in sweep 0 and make the set of slot 1, with B last. C is due from sweep 1
  // on. The TX of slot 2 ends while B waits, and the link arms again at slot 3 with the list of sweep 1.
  // Slot 3 falls inside sweep 2, so it starts no sweep and B's reload meets no sweep start.
  task automatic race_trial(int link, int trial, int gap, bit success);
    int station_a;
    int station_b;
    int station_c;
    int seen [$];
    int ac;
    int limit;
    bit held;
    bit found;
    bit [127:0] trigger;
    real slot1;
    real slot2;
    real slot3;
    real slot4;
    real arm_end;
    station_a = 200 + 32 * trial + 4 * link;
    station_b = station_a + 257;
    station_c = station_a + 514;
    setup_station(station_a, 3'b001 << link, 1'b1, 2, 3000, 32'b0, 0);
    setup_station(station_b, 3'b001 << link, 1'b1, 2, 1000, 32'b0, 0);
    setup_station(station_c, 3'b001 << link, 1'b1, 2, 2000, 32'b0, 2);
    next_slot[link] = now() + 100.0;
    send_slot_at(link, 700);
    if (slot_armed[link])
      fail($sformatf("test set-up: link %0d armed at slot 0 of ledger race trial %0d", link, trial));

    // Slot 1: the set goes out up to its last user
    send_slot_at(link, 700);
    slot1 = last_slot[link];
    if (!slot_armed[link])
      fail($sformatf("test set-up: link %0d did not arm at slot 1 of ledger race trial %0d", link, trial));
    hold_last_user(link, slot1 + 400.0, held);
    if (!held || desc_data[119:110] != station_b[9:0]) begin
      fail($sformatf("test set-up: link %0d does not hold station %0d as the last user of its set", link, station_b));
      ready_force_high = 1'b1;
      return;
    end
    if (set_after(link, slot1, seen) < 0 || seen.size() != 1 || seen[0] != station_a)
      fail($sformatf("test set-up: set of link %0d before its last user has stations%s, expected %0d", link,
                     station_list(seen), station_a));

    // Slot 2: TX of the first arm, ended while B waits
    send_slot_at(link, gap);
    slot2 = last_slot[link];
    phy_wait(link, 3);
    if (tx_seen_edge[link] <= last_slot_edge[link]) begin
      fail($sformatf("test set-up: no TX request on link %0d at slot 2 of ledger race trial %0d", link, trial));
      ready_force_high = 1'b1;
      return;
    end
    ac = tx_seen_ac[link];
    core_until(slot2 + 30.0);
    phy_send(link, EV_TX_STARTED, ac);
    core_until(slot2 + 100.0);
    phy_send(link, EV_TX_ENDED, ac, success);
    core_wait(24);
    if (!model.links[link].edca_exact)
      fail($sformatf("test set-up: contention of link %0d no longer predicted, ledger checks are masked", link));
    axi_check(link_address(link, OFFSET_LEDGER_LAST),
              $sformatf("LEDGER_LAST link %0d, TXOP closed with its last user on desc_", link));

    // Slot 3: B is accepted in the arm cycle
    wait_for_slot(link);
    send_slot(link);
    slot3 = last_slot[link];
    next_slot[link] = slot3 + 700.0 - gap;
    release_at_arm(link, arm_end);
    if (!slot_armed[link])
      fail($sformatf("test set-up: link %0d did not arm at slot 3 of ledger race trial %0d", link, trial));
    @(negedge clk_core);
    ready_force_high = 1'b1;
    race_trials[link]++;
    if (desc_seen.size() > 0 && desc_seen[$].kind == 2 && desc_seen[$].link == link
        && desc_seen[$].value == station_b && desc_seen[$].at > arm_end - 0.1 && desc_seen[$].at < arm_end + 0.1) begin
      race_hits[link]++;
      $display("LEDGER RACE link %0d trial %0d: station %0d accepted at cycle %0d, the arm cycle of the slot event sampled at cycle %0d",
               link, trial, station_b, longint'(arm_end), longint'(slot3));
    end else
      fail($sformatf("test set-up: last user of link %0d not accepted at cycle %0d, the arm cycle of slot 3", link,
                     longint'(arm_end)));

    // Next trigger carries the whole limit
    limit = model.links[link].txop_limit(ac);
    next_trigger(link, slot3 + 300.0, trigger, found);
    if (!found)
      fail($sformatf("link %0d sent no set after the arm of slot 3 in ledger race trial %0d", link, trial));
    else if (int'(trigger[94:79]) != model.links[link].ledger_txop || int'(trigger[94:79]) != limit)
      fail($sformatf("link %0d trigger after the race carries TXOP %0d, expected %0d (limit %0d)", link,
                     trigger[94:79], model.links[link].ledger_txop, limit));

    // Slot 4: TX of the second arm, LEDGER_LAST holds its own set only
    send_slot_at(link, 700);
    slot4 = last_slot[link];
    phy_wait(link, 3);
    if (tx_seen_edge[link] <= last_slot_edge[link])
      fail($sformatf("test set-up: no TX request on link %0d at slot 4 of ledger race trial %0d", link, trial));
    ac = tx_seen_ac[link];
    core_until(slot4 + 30.0);
    phy_send(link, EV_TX_STARTED, ac);
    core_wait(rng.range(30, 60));
    wait_set_done(link, set_limit);
    phy_send(link, EV_TX_ENDED, ac, 1'b1);
    core_wait(24);
    axi_check(link_address(link, OFFSET_LEDGER_LAST),
              $sformatf("LEDGER_LAST link %0d, TXOP opened in the race cycle", link));
    core_until(slot4 + 610.0);
    ready_force_high = 1'b0;
  endtask

  task automatic test_ledger_race();
    test_start("ledger_race");
    clear_stations();
    guards_on = 1'b1;
    ready_percent = 70;
    for (int link = 0; link < 3; link++)
      configure_fixed(link, 1, 0, 2000, 1000, 150, 40, 5);
    fork
      settle_ecw(0, 1);
      settle_ecw(1, 1);
      settle_ecw(2, 1);
    join
    ready_pinned = 1'b1;
    ready_force_high = 1'b0;
    for (int trial = 0; trial < 3; trial++)
      for (int link = 0; link < 3; link++) begin
        test_start($sformatf("ledger_race_link%0d_trial%0d", link, trial));
        race_trial(link, trial, 260 + 40 * trial + 11 * link, trial != 1);
      end
    ready_pinned = 1'b0;
    $display("LEDGER RACE hits: link 0 %0d of %0d, link 1 %0d of %0d, link 2 %0d of %0d", race_hits[0],
             race_trials[0], race_hits[1], race_trials[1], race_hits[2], race_trials[2]);
    for (int link = 0; link < 3; link++)
      if (race_hits[link] == 0)
        fail($sformatf("ledger race: link %0d never accepted a descriptor in its arm cycle", link));
    core_wait(800);
    for (int link = 0; link < 3; link++)
      check_counters(link);
  endtask

  // TEST: BACKPRESSURE
  // Marmolada-CAE design review, finding 10. desc_ready low for 2.5 slots on every link while lists keep
  // coming.
  task automatic stall_link(int link, int slots);
    bit pending_end;
    int pending_ac;
    real slot_time;
    pending_end = 1'b0;
    pending_ac = 0;
    next_slot[link] = now() + rng.range(100, 300);
    for (int index = 0; index < slots; index++) begin
      wait_for_slot(link);
      send_slot(link);
      slot_time = last_slot[link];
      next_slot[link] = slot_time + rng.range(750, 850);
      phy_wait(link, 3);
      if (tx_seen_edge[link] > last_slot_edge[link]) begin
        phy_wait(link, 2);
        pending_ac = tx_seen_ac[link];
        phy_send(link, EV_TX_STARTED, pending_ac);
        pending_end = 1'b1;
      end
      while (now() < slot_time + 450.0) begin
        core_wait(20);
        if (pending_end && (model.links[link].set == null || model.links[link].set.orphan)) begin
          phy_send(link, EV_TX_ENDED, pending_ac, 1'b1);
          pending_end = 1'b0;
        end
      end
      core_until(slot_time + 610.0);
    end
  endtask

  task automatic test_backpressure();
    int sweep_largest;
    bit swept [3];
    real stall_from;
    test_start("review10_descriptor_backpressure");
    clear_stations();
    guards_on = 1'b1;
    ready_percent = 80;
    for (int link = 0; link < 3; link++)
      configure_fixed(link, 0, 0, 4000, 2, 100, 50, 6);
    setup_pool(3 * depth + 8, 0, 10, 0);
    for (int link = 0; link < 3; link++)
      phy_send(link, EV_IDLE);
    stall_from = now() + 2600.0;
    fork
      stall_link(0, 11);
      stall_link(1, 11);
      stall_link(2, 11);
      begin
        core_until(stall_from - 400.0);
        for (int link = 0; link < 3; link++)
          set_aifsn(link, 1);
        core_until(stall_from);
        ready_hold_low = 1'b1;
        core_until(stall_from + 2000.0);
        ready_hold_low = 1'b0;
      end
    join
    core_wait(1000);
    for (int link = 0; link < 3; link++) begin
      check_counters(link);
      swept[link] = 1'b1;
    end
    check_sweep_cycles(sweep_largest, swept);
  endtask

  // TEST: QUEUES
  // Marmolada-CAE design review, finding 3. Full-rate updates into bank 0 of link 0 across sweep ends, with
  // full trigger sets. Every update must land, and a reload must be in place before the next sweep, so a
  // granted station is absent from the list of that sweep.
  int slots_sent [3];
  int grant_slot [3][1024];
  real grant_time [3][1024];
  bit reload_check = 1'b0;

  initial
    for (int link = 0; link < 3; link++) begin
      slots_sent[link] = 0;
      for (int station = 0; station < 1024; station++) begin
        grant_slot[link][station] = -10;
        grant_time[link][station] = -1.0e9;
      end
    end

  real slot_time_log [3][4096];

  function automatic void count_slot(int link);
    if (slots_sent[link] < 4096)
      slot_time_log[link][slots_sent[link]] = now();
    slots_sent[link]++;
  endfunction

  // The list of a set comes from the sweep before the arming slot.
  function automatic void check_reload(bit [127:0] word);
    int link;
    int station;
    int source;
    link = int'(word[123:122]);
    station = int'(word[119:110]);
    if (!reload_check || word[127:124] != 4'd2 || link > 2)
      return;
    source = slots_sent[link] - 2;
    if (grant_slot[link][station] == source && last_slot_time_of(link, source) - grant_time[link][station] > 30.0)
      fail($sformatf("link %0d station %0d granted at cycle %0d is again in the list of the next sweep; its reload came late",
                     link, station, longint'(grant_time[link][station])));
    grant_slot[link][station] = slots_sent[link];
    grant_time[link][station] = now();
  endfunction

  function automatic real last_slot_time_of(int link, int index);
    if (index < 0 || index >= slots_sent[link] || index >= 4096)
      return 1.0e9;
    return slot_time_log[link][index];
  endfunction

  task automatic test_queues();
    int stations [$];
    bit streaming;
    bit [1:0] response;
    test_start("review3_queue_overflow");
    clear_stations();
    guards_on = 1'b1;
    ready_percent = 100;
    configure_fixed(0, 1, 0, 4000, 2, 100, 50, 4);
    settle_ecw(0, 1);
    for (int index = 0; index < 48; index++) begin
      stations.push_back(5 * index + 1);
      setup_station(5 * index + 1, 3'b001, 1'b1, 2, rng.range(1, 4095), 32'b0, rng.range(0, 2));
    end
    phy_send(0, EV_IDLE);
    tx_outcome[0] = 0;
    reload_check = 1'b1;
    guards_on = 1'b0;
    streaming = 1'b1;
    next_slot[0] = now() + 300.0;
    fork
      begin
        for (int round = 0; round < 8; round++)
          slot_step(0, 700);
        core_wait(200);
        streaming = 1'b0;
      end
      begin
        int index;
        index = 0;
        while (streaming) begin
          qm_put(qm_word(0, 3'b001, rng.range(1, 4095), 2, stations[index % 48]));
          index++;
        end
      end
    join
    reload_check = 1'b0;
    core_wait(100);
    foreach (stations[index])
      check_context(0, stations[index]);
  endtask

  // TEST: RELOADS
  // Marmolada-CAE design review, second review, cases 1 and 2. Each link has AIFSN 1 and ECW 0, so
  // it arms at every slot event where a list is buffered and nothing is armed.

  // The set of a link whose trigger was accepted first at or after a time. Returns its set number,
  // or -1 if there is none.
  function automatic int set_after(int link, real from, ref int stations [$]);
    int number;
    number = -1;
    stations.delete();
    foreach (desc_seen[index]) begin
      if (desc_seen[index].link != link || desc_seen[index].at < from)
        continue;
      if (number < 0) begin
        if (desc_seen[index].kind == 1)
          number = desc_seen[index].value;
      end else if (desc_seen[index].kind == 2)
        stations.push_back(desc_seen[index].value);
      else
        break;
    end
    return number;
  endfunction

  function automatic int cancel_after(int link, real from);
    foreach (desc_seen[index])
      if (desc_seen[index].link == link && desc_seen[index].at >= from && desc_seen[index].kind == 3)
        return desc_seen[index].value;
    return -1;
  endfunction

  function automatic string station_list(int stations [$]);
    string text;
    text = "";
    foreach (stations[index])
      text = {text, $sformatf(" %0d", stations[index])};
    return (text == "") ? " none" : text;
  endfunction

  function automatic void expect_set(int link, real from, int expected [$], string what);
    int seen [$];
    int number;
    number = set_after(link, from, seen);
    if (number < 0)
      fail($sformatf("%s: no set on link %0d after cycle %0d", what, link, longint'(from)));
    else if (seen != expected)
      fail($sformatf("%s: set %0d of link %0d has stations%s, expected%s", what, number, link, station_list(seen),
                     station_list(expected)));
  endfunction

  task automatic expect_due(int link, int station, string what);
    bit [63:0] word;
    bit [1:0] response;
    ind_context_read(link, station, word, response);
    if (response != RESP_OKAY || word[15:0] != 16'd0)
      fail($sformatf("%s: link %0d station %0d has trigger timer %0d, expected 0 (still due)", what, link, station,
                     word[15:0]));
  endtask

  // The model must know the timer, or the read would check nothing.
  task automatic expect_reloaded(int link, int station, string what);
    bit [63:0] word;
    bit [1:0] response;
    if (model.links[link].known[station][15:0] != 16'hFFFF)
      fail($sformatf("test set-up: %s: trigger timer of link %0d station %0d not predicted", what, link, station));
    ind_context_read(link, station, word, response);
    if (response != RESP_OKAY)
      fail($sformatf("%s: context read of link %0d station %0d answered %0d", what, link, station, response));
    else if (word[15:0] == 16'd0)
      fail($sformatf("%s: link %0d station %0d still due, its reload did not reach its context", what, link, station));
  endtask

  // Ends a trial: its stations become inactive, and one slot with AIFSN 0 sweeps an empty list into
  // the builder without arming.
  task automatic deactivate(int link, int stations [$]);
    bit [1:0] response;
    foreach (stations[index])
      ind_context_write(link, stations[index], context_word(1'b0, 1'b0, 0, 0, 32'b0, 0), response);
    set_aifsn(link, 0);
    slot_step(link, 700);
    set_aifsn(link, 1);
  endtask

  task automatic send_slot_at(int link, int gap);
    wait_for_slot(link);
    send_slot(link);
    next_slot[link] = last_slot[link] + gap;
  endtask

  // Case 1. The set of slot 1 is accepted while sweep 1 runs. In the first trial its TX starts just after
  // sweep 2 has started, so sweep 2 still finds its stations due, and the list of sweep 2 must drop them.
  // In the second the arm is discarded in mid-slot, so the link arms again at slot 2 with the list of
  // sweep 1, which must drop them. Either list keeps the two stations that became due in sweep 1.
  task automatic second1_pending_station(int link, bit discard);
    int first [$];
    int later [$];
    int keys [4] = '{3000, 2000, 1000, 500};
    int later_keys [2] = '{2500, 1500};
    real slot1;
    first = '{16 * link + 49, 256 + 16 * link + 50, 512 + 16 * link + 51, 768 + 16 * link + 52};
    later = '{256 + 16 * link + 57, 512 + 16 * link + 57};
    foreach (first[index])
      setup_station(first[index], 3'b001 << link, 1'b1, 2, keys[index], 32'b0, 0);
    foreach (later[index])
      setup_station(later[index], 3'b001 << link, 1'b1, 2, later_keys[index], 32'b0, 2);
    phy_send(link, EV_IDLE);
    tx_outcome[link] = 0;
    next_slot[link] = now() + 100.0;
    slot_step(link, 700);
    if (slot_armed[link])
      fail($sformatf("test set-up: link %0d armed at slot 0", link));
    send_slot_at(link, 700);
    slot1 = last_slot[link];
    core_until(slot1 + 100.0);
    if (!slot_armed[link])
      fail($sformatf("test set-up: link %0d did not arm at slot 1", link));
    expect_set(link, slot1, first, "second review case 1, set of slot 1");
    if (discard) begin
      core_until(slot1 + 200.0);
      phy_send(link, EV_BUSY);
      phy_wait(link, 2);
      phy_send(link, EV_IDLE);
      core_until(slot1 + 610.0);
      slot_step(link, 700);
      expect_set(link, last_slot[link], later, "second review case 1, set from the list of sweep 1");
    end else begin
      core_until(slot1 + 610.0);
      slot_step(link, 700);
      slot_step(link, 700);
      expect_set(link, last_slot[link], later, "second review case 1, set from the list of sweep 2");
    end
    slot_step(link, 700);
    deactivate(link, {first, later});
  endtask

  // Case 2, first two trials. The arm of slot 1 ends after its set was sent, by a busy event in mid-slot
  // (discarded arm) or by TX not started at slot 2. The set must be cancelled, its stations must stay
  // due, and the first set built from a list swept after the cancel must trigger them.
  task automatic second2_lost_arm(int link, bit not_started);
    int first [$];
    int later [$];
    int number;
    int seen [$];
    real slot1;
    first = '{32 * link + 5, 512 + 32 * link + 6};
    later = '{256 + 32 * link + 7};
    setup_station(first[0], 3'b001 << link, 1'b1, 2, 3000, 32'b0, 0);
    setup_station(first[1], 3'b001 << link, 1'b1, 2, 1000, 32'b0, 0);
    setup_station(later[0], 3'b001 << link, 1'b1, 2, 2000, 32'b0, 2);
    phy_send(link, EV_IDLE);
    tx_outcome[link] = 0;
    next_slot[link] = now() + 100.0;
    slot_step(link, 700);
    send_slot_at(link, 700);
    slot1 = last_slot[link];
    if (!slot_armed[link])
      fail($sformatf("test set-up: link %0d did not arm at slot 1", link));
    if (!not_started) begin
      core_until(slot1 + 200.0);
      phy_send(link, EV_BUSY);
      phy_wait(link, 2);
      phy_send(link, EV_IDLE);
      core_until(slot1 + 610.0);
    end else begin
      core_until(slot1 + 610.0);
      tx_outcome[link] = 2;
      slot_step(link, 700);
      tx_outcome[link] = 0;
    end
    number = set_after(link, slot1, seen);
    if (seen != first)
      fail($sformatf("second review case 2: set %0d of link %0d has stations%s, expected%s", number, link,
                     station_list(seen), station_list(first)));
    if (cancel_after(link, slot1) != number)
      fail($sformatf("second review case 2: %s gave cancel of set %0d on link %0d, expected set %0d",
                     not_started ? "TX not started" : "a discarded arm", cancel_after(link, slot1), link, number));
    foreach (first[index])
      expect_due(link, first[index], "second review case 2");

    // The next set comes from a list swept while the cancelled stations were pending.
    slot_step(link, 700);
    expect_set(link, last_slot[link], later, "second review case 2, set after the cancel");
    slot_step(link, 700);
    slot_step(link, 700);
    expect_set(link, last_slot[link], first, "second review case 2, first set from a list swept after the cancel");
    slot_step(link, 700);
    deactivate(link, {first, later});
  endtask

  // Case 2, third and fourth trials. The arm of link A is discarded while its set still waits for
  // desc_ready, after its trigger was accepted or with the trigger still shown, and link B arms
  // meanwhile. The set of A is finished, then its cancel, then the set of B.
  task automatic second2_cancel_order(int link_a, int link_b, bit trigger_held);
    int first [$];
    int other [$];
    int order [$];
    bit ordered;
    real slot1;
    real start;
    first = '{64 + 8 * link_a, 320 + 8 * link_a, 576 + 8 * link_a};
    other = '{832 + 8 * link_b};
    setup_station(first[0], 3'b001 << link_a, 1'b1, 2, 3000, 32'b0, 0);
    setup_station(first[1], 3'b001 << link_a, 1'b1, 2, 2000, 32'b0, 0);
    setup_station(first[2], 3'b001 << link_a, 1'b1, 2, 1000, 32'b0, 0);
    setup_station(other[0], 3'b001 << link_b, 1'b1, 2, 800, 32'b0, 0);
    phy_send(link_a, EV_IDLE);
    phy_send(link_b, EV_IDLE);
    tx_outcome[link_a] = 0;
    tx_outcome[link_b] = 0;
    next_slot[link_a] = now() + 100.0;
    next_slot[link_b] = now() + 140.0;
    fork
      slot_step(link_a, 700);
      slot_step(link_b, 700);
    join
    ready_hold_low = 1'b1;
    send_slot_at(link_a, 700);
    slot1 = last_slot[link_a];
    if (!slot_armed[link_a])
      fail($sformatf("test set-up: link %0d did not arm at slot 1", link_a));

    // Let the trigger go, then hold the users back.
    start = now();
    if (!trigger_held) begin
      ready_hold_low = 1'b0;
      ready_force_high = 1'b1;
      while (cancel_after(link_a, slot1) < 0 && set_after(link_a, slot1, order) < 0 && now() - start < 300.0)
        @(posedge clk_core);
      ready_force_high = 1'b0;
      ready_hold_low = 1'b1;
    end
    core_until(slot1 + 100.0);
    if (trigger_held ? (desc_valid !== 1'b1 || desc_data[127:122] != {4'd1, 2'(link_a)})
                     : (set_after(link_a, slot1, order) < 0 || order.size() >= first.size()))
      fail($sformatf("test set-up: link %0d does not show its set as planned before the arm is discarded", link_a));
    phy_send(link_a, EV_BUSY);
    phy_wait(link_a, 2);
    phy_send(link_a, EV_IDLE);
    next_slot[link_b] = now() + 40.0;
    send_slot_at(link_b, 700);
    if (!slot_armed[link_b])
      fail($sformatf("test set-up: link %0d did not arm", link_b));
    core_until(slot1 + 260.0);
    ready_hold_low = 1'b0;
    ready_force_high = 1'b1;
    core_until(slot1 + 400.0);
    ready_force_high = 1'b0;

    // Order after the trigger of A: users of A, the cancel of A, the trigger of B.
    order.delete();
    foreach (desc_seen[index])
      if (desc_seen[index].at >= slot1)
        order.push_back(10 * desc_seen[index].kind + desc_seen[index].link);
    ordered = order.size() >= first.size() + 3;
    for (int index = 0; index < first.size() + 3 && ordered; index++)
      ordered = order[index] == ((index == 0) ? 10 + link_a : (index <= first.size()) ? 20 + link_a :
                                 (index == first.size() + 1) ? 30 + link_a : 10 + link_b);
    if (!ordered)
      fail($sformatf("second review case 2: descriptors after the discard are (10 type + link)%s, expected the users of link %0d, its cancel, then the trigger of link %0d",
                     station_list(order), link_a, link_b));
    foreach (first[index])
      expect_due(link_a, first[index], "second review case 2, cancel order");
    core_until(slot1 + 610.0);
    fork
      begin
        slot_step(link_a, 700);
        slot_step(link_a, 700);
        slot_step(link_a, 700);
        slot_step(link_a, 700);
      end
      begin
        slot_step(link_b, 700);
        slot_step(link_b, 700);
      end
    join
    fork
      deactivate(link_a, first);
      deactivate(link_b, other);
    join
  endtask

  // Case 2 at the cycle where the trigger of link A is loaded. The set of link B holds desc_ while link A
  // arms, then desc_ready rises. A first trial finds the edge where the trigger of A is shown, and the
  // others end the arm of A by a PHY reset placed around the load. Whenever that trigger is shown, its
  // cancel must follow.
  task automatic cancel_at_load_trial(int link_a, int link_b, int trial, int reset_edge, output int shown_edge);
    int station_a;
    int station_b;
    real slot1;
    station_a = 150 + trial;
    station_b = 406 + trial;
    setup_station(station_a, 3'b001 << link_a, 1'b1, 2, 3000, 32'b0, 0);
    setup_station(station_b, 3'b001 << link_b, 1'b1, 2, 800, 32'b0, 0);
    phy_send(link_a, EV_IDLE);
    phy_send(link_b, EV_IDLE);
    tx_outcome[link_a] = 0;
    tx_outcome[link_b] = 0;
    next_slot[link_a] = now() + 100.0;
    next_slot[link_b] = now() + 140.0;
    fork
      slot_step(link_a, 700);
      slot_step(link_b, 700);
    join
    ready_hold_low = 1'b1;
    send_slot_at(link_b, 700);
    if (!slot_armed[link_b])
      fail($sformatf("test set-up: link %0d did not arm", link_b));
    next_slot[link_a] = now() + 40.0;
    send_slot_at(link_a, 700);
    slot1 = last_slot[link_a];
    if (!slot_armed[link_a])
      fail($sformatf("test set-up: link %0d did not arm", link_a));
    core_until(slot1 + 150.0);

    ready_hold_low = 1'b0;
    ready_force_high = 1'b1;
    shown_edge = -1;
    fork
      if (reset_edge >= 0) begin
        core_wait(reset_edge);
        phy_reset_assert(link_a);
        #12.0;
        phy_tick(link_a);
        phy_reset_release(link_a);
      end
      for (int edge_index = 1; edge_index <= 120 && shown_edge < 0; edge_index++) begin
        @(posedge clk_core);
        if (desc_valid === 1'b1 && desc_data[127:122] == {4'd1, 2'(link_a)})
          shown_edge = edge_index;
      end
    join
    core_until(slot1 + 400.0);
    ready_force_high = 1'b0;
    if (reset_edge >= 0) begin
      $display("NOTE PHY reset of link %0d after edge %0d of desc_ready: trigger %s", link_a, reset_edge,
               (shown_edge < 0) ? "not shown" : $sformatf("shown at edge %0d", shown_edge));
      if (shown_edge >= 0 && cancel_after(link_a, slot1) < 0)
        fail($sformatf("trigger of link %0d shown at edge %0d while a PHY reset after edge %0d ended its arm, and no cancel followed",
                       link_a, shown_edge, reset_edge));
    end

    fork
      begin
        slot_step(link_a, 700);
        slot_step(link_a, 700);
        slot_step(link_a, 700);
      end
      begin
        slot_step(link_b, 700);
        slot_step(link_b, 700);
      end
    join
    fork
      deactivate(link_a, {station_a});
      deactivate(link_b, {station_b});
    join
  endtask

  task automatic second2_cancel_at_load(int link_a, int link_b);
    int shown;
    int seen;
    cancel_at_load_trial(link_a, link_b, 0, -1, shown);
    if (shown < 6) begin
      fail($sformatf("test set-up: trigger of link %0d shown at edge %0d of desc_ready", link_a, shown));
      return;
    end
    for (int trial = 1; trial <= 5; trial++)
      cancel_at_load_trial(link_a, link_b, trial, shown - 7 + trial, seen);
  endtask

  task automatic test_reloads();
    test_start("reloads");
    clear_stations();
    guards_on = 1'b1;
    ready_percent = 100;
    for (int link = 0; link < 3; link++)
      configure_fixed(link, 1, 0, 3000, 4);
    fork
      settle_ecw(0, 1);
      settle_ecw(1, 1);
      settle_ecw(2, 1);
    join
    test_start("second1_pending_station");
    fork
      second1_pending_station(0, 1'b0);
      second1_pending_station(2, 1'b1);
    join
    test_start("second2_cancel_descriptor");
    fork
      second2_lost_arm(0, 1'b0);
      second2_lost_arm(1, 1'b1);
    join
    second2_cancel_order(1, 2, 1'b0);
    second2_cancel_order(2, 0, 1'b1);
    test_start("second2_cancel_at_trigger_load");
    second2_cancel_at_load(0, 1);
    core_wait(800);
    for (int link = 0; link < 3; link++)
      check_counters(link);
  endtask

  // TEST: MU TIMER
  // Marmolada-CAE design review, finding 14. MU_TICK is shortened to 1,400 cycles and slot events
  // come every 585 to 650 cycles, so every tick is counted by exactly one sweep. The timer of AC 1
  // starts at 48 to keep the run short.
  task automatic check_mu_timer(bit [7:0] value, int start_value, real loaded, real from_time, int tick);
    int counted;
    real low;
    real high;
    counted = start_value - int'(value);
    low = $floor((from_time - loaded) / tick);
    high = $ceil((now() - loaded) / tick) + 1.0;
    if (real'(counted) < low || real'(counted) > high)
      fail($sformatf("MU-EDCA timer of AC 1 reads %0d, so %0d ticks counted; %0.0f to %0.0f expected", value,
                     counted, low, high));
  endtask

  task automatic test_mutimer();
    real loaded;
    real expired;
    bit [31:0] data;
    bit [1:0] response;
    bit [63:0] word;
    int tick;
    int start_value;
    test_start("review14_mu_timer_expiry");
    tick = 1400;
    start_value = 48;
    clear_stations();
    for (int link = 0; link < 3; link++)
      configure_fixed(link, 0, 0, 3000, 16);
    axi_write(ADDR_MU_TICK, tick);
    phy_send(2, EV_IDLE);
    loaded = now();
    ind_context_write(2, 600, context_word(1'b1, 1'b0, 0, 0, {16'b0, 8'(start_value), 8'b0}, 1000), response);

    // Link 0 sweeps beside it with one station whose timers are all 0 and one with only AC 3 running,
    // so after every sweep only AC 3 uses the MU-EDCA set.
    ind_context_write(0, 300, context_word(1'b1, 1'b1, 1, 100, 32'b0, 1000), response);
    ind_context_write(0, 560, context_word(1'b1, 1'b1, 3, 100, 32'hC800_0000, 1000), response);
    phy_send(0, EV_IDLE);
    expired = -1.0;
    next_slot[2] = now() + 100.0;
    while (now() < loaded + real'((start_value + 3) * tick) && expired < 0.0) begin
      real slot_time;
      wait_for_slot(2);
      send_slot(2);
      slot_time = last_slot[2];
      next_slot[2] = slot_time + rng.range(585, 650);
      send_slot(0);
      core_until(slot_time + 575.0);
      axi_read(link_address(0, OFFSET_ENGINE), data, response);
      if (data[19:16] != 4'b1000)
        fail($sformatf("ENGINE link 0 reads %08h after a sweep, expected the MU-EDCA set in use for AC 3 alone", data));
      axi_read(link_address(2, OFFSET_ENGINE), data, response);
      if (!data[17])
        expired = slot_time;
      ind_context_read(2, 600, word, response, 1'b0);
      check_mu_timer(word[31:24], start_value, loaded, slot_time, tick);
      if ((word[31:24] == 8'd0) != !data[17])
        fail($sformatf("MU-EDCA timer of AC 1 reads %0d after the sweep while ENGINE shows the MU-EDCA set %0s", word[31:24],
                       data[17] ? "in use" : "out of use"));
    end

    if (expired < 0.0)
      fail($sformatf("MU-EDCA timer of AC 1 loaded with %0d did not expire", start_value));
    else begin
      real ticks;
      ticks = (expired - loaded) / tick;
      $display("NOTE MU-EDCA timer loaded with %0d expired in the sweep at %0.2f ticks", start_value, ticks);
      if (ticks < real'(start_value) - 2.0 || ticks > real'(start_value) + 1.0)
        fail($sformatf("MU-EDCA timer loaded with %0d expired after %0.2f ticks, expected %0d to %0d", start_value,
                       ticks, start_value - 2, start_value + 1));
    end
    axi_check(link_address(2, OFFSET_SWEEP_SKIP), "SWEEP_SKIP link 2");
  endtask

  // TEST: RELOAD WAIT
  // The trigger set of slot 1 is held on desc_ through its TX (slot 2) and released around slot 3, so its
  // four users are accepted on successive cycles with their reloads pushed at acceptance, each offset a
  // few cycles further from the start of sweep 3. A user whose reload leaves before sweep 3 has read its
  // context must not be due in that sweep, and one whose reload waits behind the sweep is pending for it,
  // so no user may be in the list of sweep 3. Trigger timers reload to 200, so a set that holds one of
  // them before the end of the trial was built from that list.
  function automatic bit trigger_shown(int link);
    return desc_valid === 1'b1 && desc_data[127:122] == {4'd1, 2'(link)};
  endfunction

  function automatic bit listed(int stations [$], int station);
    foreach (stations[index])
      if (stations[index] == station)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic reload_wait_trial(int link, int offset, int trial);
    int users [$];
    int keys [4] = '{3000, 2500, 2000, 1500};
    int seen [$];
    int number;
    real slot3;
    real released;
    for (int lane = 0; lane < 4; lane++)
      users.push_back(256 * lane + 100 + 4 * trial + link);
    foreach (users[index])
      setup_station(users[index], 3'b001 << link, 1'b1, 2, keys[index], 32'b0, 0);
    phy_send(link, EV_IDLE);
    next_slot[link] = now() + 100.0;

    // slot 0 lists the users, slot 1 arms and shows the set
    send_slot_at(link, 640);
    core_until(last_slot[link] + 610.0);
    ready_hold_low = 1'b1;
    send_slot_at(link, 640);
    core_until(last_slot[link] + 100.0);
    if (!trigger_shown(link))
      fail($sformatf("test set-up: link %0d shows no trigger after slot 1 (offset %0d)", link, offset));
    core_until(last_slot[link] + 610.0);

    // slot 2 fires the arm, and the TX starts and ends with the set still on desc_
    send_slot_at(link, 640);
    phy_wait(link, 3);
    if (tx_seen_edge[link] <= last_slot_edge[link])
      fail($sformatf("test set-up: no TX request on link %0d at slot 2 (offset %0d)", link, offset));
    else begin
      phy_wait(link, 4);
      phy_send(link, EV_TX_STARTED, tx_seen_ac[link]);
      phy_wait(link, 40);
      phy_send(link, EV_TX_ENDED, tx_seen_ac[link], 1'b1);
      phy_wait(link, 4);
      phy_send(link, EV_IDLE);
    end
    core_until(last_slot[link] + 610.0);

    // slot 3 with the set released at the offset from its planned time
    next_slot[link] = now() + 120.0;
    released = next_slot[link] + offset;
    fork
      send_slot_at(link, 640);
      begin
        core_until(released);
        released = now();
        ready_hold_low = 1'b0;
      end
    join
    slot3 = last_slot[link];
    $display("NOTE link %0d: desc_ready released %0.0f cycles from the slot event of sweep 3", link, released - slot3);
    core_until(slot3 + 200.0);
    number = set_after(link, slot3 - 700.0, seen);
    if (seen != users)
      fail($sformatf("test set-up: set %0d of link %0d has stations%s, expected%s", number, link, station_list(seen),
                     station_list(users)));

    // slot 4 arms only if the list of sweep 3 holds a candidate
    core_until(slot3 + 610.0);
    tx_outcome[link] = 2;
    slot_step(link, 640);
    slot_step(link, 640);
    number = set_after(link, slot3 + 300.0, seen);
    foreach (seen[index])
      if (listed(users, seen[index]))
        fail($sformatf("link %0d station %0d, reloaded at its acceptance %0.0f to %0.0f cycles after the slot event of sweep 3, is in set %0d built from the list of that sweep",
                       link, seen[index], released - slot3, released - slot3 + 6.0, number));
    deactivate(link, users);
    tx_outcome[link] = 0;
  endtask

  task automatic test_reload_wait();
    int offsets [11] = '{-4, -2, 0, 2, 4, 6, 8, 10, 12, 14, 16};
    test_start("reload_wait");
    clear_stations();
    guards_on = 1'b1;
    ready_percent = 100;
    for (int link = 0; link < 3; link++)
      configure_fixed(link, 1, 0, 3000, 200);
    fork
      settle_ecw(0, 1);
      settle_ecw(1, 1);
      settle_ecw(2, 1);
    join
    guards_on = 1'b0;
    ready_pinned = 1'b1;
    ready_force_high = 1'b1;
    foreach (offsets[trial]) begin
      test_start($sformatf("reload_wait_offset_%0d_link%0d", offsets[trial], trial % 3));
      reload_wait_trial(trial % 3, offsets[trial], trial);
    end
    ready_pinned = 1'b0;
    ready_force_high = 1'b0;
    core_wait(800);
  endtask

  // TEST: RELOAD SETS
  // Set A (stations a) is sent at slot 1 and its TX starts after slot 2, so its reloads wait behind
  // sweep 2 and its stations stay marked for that sweep's list. A slot event during sweep 2 arms the link
  // again, and set B (stations b, listed by sweep 1) is sent before the list of sweep 2 arrives. A busy
  // event then discards the arm of B, so the link can arm at slot 3 from the list of sweep 2, which must
  // hold neither A's stations (pending in its window) nor B's (pending until the cancel). The stations
  // of A reload to 200 slots, so A's stations in a later set of the trial mean that they were listed
  // again, and their contexts are read back at the end to see that each reload reached its own station.
  // Layout 0 lists A ahead of B in sweep 2. Layouts 1 and 2 interleave the keys, so that A's first and
  // second user meet the copy of the record at list positions 0 and 2, or 1 and 3. Their stations take
  // bank addresses 0x55 and 0xAA, which set every address bit once each way.
  task automatic reload_sets_trial(int link, int layout = 0);
    int first [$];
    int second [$];
    int keys [4];
    int seen [$];
    int number;
    real slot1;
    real slot2;
    case (layout)
      1: begin
        first = '{'h055, 'h2AA};
        second = '{'h133, 'h3CC};
        keys = '{3000, 1900, 2000, 1800};
      end
      2: begin
        first = '{'h1AA, 'h355};
        second = '{'h0CC, 'h233};
        keys = '{1950, 1700, 2000, 1800};
      end
      default: begin
        first = '{40 + 8 * link, 296 + 8 * link};
        second = '{552 + 8 * link, 808 + 8 * link};
        keys = '{3000, 2800, 2000, 1800};
      end
    endcase
    setup_station(first[0], 3'b001 << link, 1'b1, 2, keys[0], 32'b0, 0);
    setup_station(first[1], 3'b001 << link, 1'b1, 2, keys[1], 32'b0, 0);
    setup_station(second[0], 3'b001 << link, 1'b1, 2, keys[2], 32'b0, 2);
    setup_station(second[1], 3'b001 << link, 1'b1, 2, keys[3], 32'b0, 2);
    phy_send(link, EV_IDLE);
    tx_outcome[link] = 0;
    next_slot[link] = now() + 100.0;
    slot_step(link, 700);
    send_slot_at(link, 700);
    slot1 = last_slot[link];
    if (!slot_armed[link])
      fail($sformatf("test set-up: link %0d did not arm at slot 1", link));
    core_until(slot1 + 200.0);
    number = set_after(link, slot1, seen);
    if (seen != first)
      fail($sformatf("test set-up: set A (%0d) of link %0d has stations%s, expected%s", number, link,
                     station_list(seen), station_list(first)));
    core_until(slot1 + 610.0);

    // slot 2: TX of A, started once sweep 2 runs
    send_slot_at(link, 700);
    slot2 = last_slot[link];
    phy_wait(link, 3);
    if (tx_seen_edge[link] <= last_slot_edge[link])
      fail($sformatf("test set-up: no TX request on link %0d at slot 2", link));
    else begin
      core_until(slot2 + 30.0);
      phy_send(link, EV_TX_STARTED, tx_seen_ac[link]);
      core_until(slot2 + 100.0);
      phy_send(link, EV_TX_ENDED, tx_seen_ac[link], 1'b1);
      phy_wait(link, 4);
      phy_send(link, EV_IDLE);
    end

    // a slot event during sweep 2 arms for set B, whose arm a busy event then discards
    core_until(slot2 + 200.0);
    send_slot(link);
    if (!slot_armed[link])
      fail($sformatf("test set-up: link %0d did not arm at the slot event during sweep 2", link));
    core_until(slot2 + 300.0);
    number = set_after(link, slot2 + 150.0, seen);
    if (seen != second)
      fail($sformatf("test set-up: set B (%0d) of link %0d has stations%s, expected%s", number, link,
                     station_list(seen), station_list(second)));
    phy_send(link, EV_BUSY);
    phy_wait(link, 2);
    phy_send(link, EV_IDLE);
    while (cancel_after(link, slot2 + 150.0) < 0 && now() < slot2 + 500.0)
      core_wait(4);
    if (cancel_after(link, slot2 + 150.0) != number)
      fail($sformatf("test set-up: the discarded arm of set B (%0d) on link %0d gave cancel %0d", number, link,
                     cancel_after(link, slot2 + 150.0)));

    // slots 3 to 5: A's stations must not be sent again; B's come back once swept after the cancel
    core_until(slot2 + 610.0);
    tx_outcome[link] = 2;
    slot_step(link, 700);
    slot_step(link, 700);
    slot_step(link, 700);
    number = set_after(link, slot2 + 400.0, seen);
    foreach (seen[index])
      if (listed(first, seen[index]))
        fail($sformatf("link %0d station %0d of set A, reloaded behind sweep 2 while set B was sent in that sweep's window, is in set %0d from the list of sweep 2 or later",
                       link, seen[index], number));
    if (seen != second)
      fail($sformatf("link %0d: first set after the cancel of set B has stations%s, expected%s", link,
                     station_list(seen), station_list(second)));
    foreach (first[index])
      expect_reloaded(link, first[index], "set A");
    deactivate(link, {first, second});
    tx_outcome[link] = 0;
  endtask

  task automatic test_reload_sets();
    test_start("reload_sets");
    clear_stations();
    guards_on = 1'b1;
    ready_percent = 100;
    for (int link = 0; link < 3; link++)
      configure_fixed(link, 1, 0, 3000, 200);
    fork
      settle_ecw(0, 1);
      settle_ecw(1, 1);
      settle_ecw(2, 1);
    join
    for (int link = 0; link < 3; link++) begin
      test_start($sformatf("reload_sets_link%0d", link));
      reload_sets_trial(link);
    end
    for (int layout = 1; layout <= 2; layout++)
      for (int link = 0; link < 3; link++) begin
        test_start($sformatf("reload_sets_interleaved%0d_link%0d", layout, link));
        reload_sets_trial(link, layout);
      end
    core_wait(800);
    for (int link = 0; link < 3; link++)
      check_counters(link);
  endtask

  // TEST: UNALIGNED
  // Address bits 1:0 select nothing, so an access at byte offset 1, 2 or 3 reaches the word that holds
  // it and is answered as that word would be.
  task automatic test_unaligned();
    bit [7:0] mapped [4] = '{OFFSET_TRIG_INTERVAL, OFFSET_GRANT, OFFSET_RA, OFFSET_EDCA + 8'h8};
    bit [7:0] holes [3] = '{8'h30, 8'h3C, 8'h64};
    test_start("unaligned");
    for (int link = 0; link < 3; link++)
      for (int byte_offset = 1; byte_offset < 4; byte_offset++) begin
        foreach (mapped[index]) begin
          bit [15:0] word_address;
          word_address = link_address(link, mapped[index]);
          axi_write(word_address + 16'(byte_offset), 32'h0012_0005 + 32'(16 * link + 4 * byte_offset + index));
          axi_check(word_address, $sformatf("after a write at byte offset %0d", byte_offset));
          axi_check(word_address + 16'(byte_offset), $sformatf("at byte offset %0d", byte_offset));
        end
        axi_write(link_address(link, OFFSET_GRANT) + 16'(byte_offset), 32'hA5A5_0000 + 32'(byte_offset), 4'b1100);
        axi_check(link_address(link, OFFSET_GRANT), "after a write of the upper half at a byte offset");
        axi_check(link_address(link, OFFSET_SLOT_COUNT) + 16'(byte_offset), "SLOT_COUNT at a byte offset");
        axi_check(link_address(link, OFFSET_ENGINE) + 16'(byte_offset), "ENGINE at a byte offset");
        foreach (holes[index]) begin
          axi_check(link_address(link, holes[index]) + 16'(byte_offset), "hole at a byte offset");
          axi_write(link_address(link, holes[index]) + 16'(byte_offset), 32'hFFFF_FFFF);
        end
      end
    for (int byte_offset = 1; byte_offset < 4; byte_offset++) begin
      axi_check(ADDR_ID + 16'(byte_offset), "ID at a byte offset");
      axi_write(ADDR_IND_WDATA0 + 16'(byte_offset), 32'h1357_9BD0 + 32'(byte_offset));
      axi_check(ADDR_IND_WDATA0, "IND_WDATA0 after a write at a byte offset");
      axi_check(16'h0018 + 16'(byte_offset), "common hole at a byte offset");
      axi_check(16'h0400 + 16'(byte_offset), "address past the link blocks at a byte offset");
      axi_write(16'h0400 + 16'(byte_offset), 32'h0000_0001);
    end
    for (int link = 0; link < 3; link++)
      configure_fixed(link, 1, 0, 3000, 4);
  endtask

  // TEST: MU TIMER STOP
  // Link 1 stops while a sweep runs. One 8 TU tick comes while it is stopping and four while it is
  // stopped, each placed by an MU_TICK write, and MU_TICK is 0xFFFFFF at every other time. The refill
  // must take the four from every MU-EDCA timer, stopping at 0, and the first sweep after the restart
  // the held one, once. Station Y's AC 0 timer reaches 0 only by the held tick, so the MU-EDCA set in
  // use shows whether that sweep took it.
  task automatic expect_mu_timers(int station, bit [31:0] timers, string when);
    bit [63:0] word;
    bit [1:0] response;
    ind_context_read(1, station, word, response);
    if (response != RESP_OKAY || word[47:16] != timers)
      fail($sformatf("link 1 station %0d has MU-EDCA timers %08h %s, expected %08h", station, word[47:16], when,
                     timers));
  endtask

  task automatic expect_mu_set(bit [3:0] in_use, string when);
    bit [31:0] data;
    bit [1:0] response;
    axi_read(link_address(1, OFFSET_ENGINE), data, response);
    if (data[19:16] != in_use)
      fail($sformatf("ENGINE link 1 shows the MU-EDCA set in use for ACs %04b %s, expected %04b", data[19:16], when,
                     in_use));
    axi_check(link_address(1, OFFSET_ENGINE), when);
  endtask

  task automatic mu_tick_for(int period, int cycles);
    axi_write(ADDR_MU_TICK, period);
    core_wait(cycles);
    axi_write(ADDR_MU_TICK, 32'h00FF_FFFF);
  endtask

  task automatic test_mutimer_stop();
    int station_x;
    int station_y;
    bit [1:0] response;
    real slot_time;
    test_start("mutimer_stop");
    station_x = 264;
    station_y = 777;
    axi_write(ADDR_MU_TICK, 32'h00FF_FFFF);
    clear_stations();
    configure_fixed(1, 0, 0, 3000, 16);

    // A tick of an earlier test that no sweep of link 1 has taken yet is taken here.
    lone_slot(1);
    core_until(last_slot[1] + 620.0);
    station_links[station_x] = 3'b010;
    station_links[station_y] = 3'b010;
    qm_put(qm_word(0, 3'b010, 700, 1, station_x));
    qm_put(qm_word(0, 3'b010, 600, 0, station_y));
    core_wait(40);
    ind_context_write(1, station_x, context_word(1'b1, 1'b1, 1, 700, 32'hC804_0200, 2000), response);
    ind_context_write(1, station_y, context_word(1'b1, 1'b1, 0, 600, 32'h0000_0005, 2000), response);
    phy_send(1, EV_IDLE);
    core_wait(100);
    model.links[1].declare_sweep_tick(1'b0);
    lone_slot(1);
    core_until(last_slot[1] + 620.0);
    expect_mu_set(4'b1111, "after a sweep with no tick");

    // the stop request comes while the next sweep runs, and one tick lands before that sweep ends
    core_wait(100);
    model.links[1].declare_sweep_tick(1'b0);
    lone_slot(1);
    slot_time = last_slot[1];
    core_until(slot_time + 40.0);
    ps_request(1);
    core_until(slot_time + 100.0);
    mu_tick_for(400, 40);
    ps_wait(1, 1'b1);
    model.links[1].stop_reached(now());
    tx_forbidden[1] = 1'b1;
    if (now() < slot_time + 512.0)
      fail($sformatf("link 1 stopped %0.0f cycles after the slot event, before its sweep could end", now() - slot_time));

    // four ticks while stopped, 300 cycles apart
    core_wait(200);
    mu_tick_for(300, 1000);
    core_wait(100);
    model.links[1].declare_stop_ticks(4, 1'b1);
    ps_start(1);
    expect_mu_timers(station_x, 32'hC400_0000, "after the refill");
    expect_mu_timers(station_y, 32'h0000_0001, "after the refill");
    expect_mu_set(4'b1111, "after the refill, before any sweep");

    // the first sweep after the restart takes the held tick, the second none
    model.links[1].declare_sweep_tick(1'b1);
    lone_slot(1);
    core_until(last_slot[1] + 620.0);
    expect_mu_timers(station_x, 32'hC300_0000, "after the first sweep after the restart");
    expect_mu_timers(station_y, 32'h0000_0000, "after the first sweep after the restart");
    expect_mu_set(4'b1000, "after the first sweep after the restart");
    model.links[1].declare_sweep_tick(1'b0);
    lone_slot(1);
    core_until(last_slot[1] + 620.0);
    expect_mu_timers(station_x, 32'hC300_0000, "after the second sweep after the restart");
    expect_mu_set(4'b1000, "after the second sweep after the restart");
    check_counters(1);
  endtask

  // TEST: POWER SAVE
  task automatic ps_wait(int link, bit stopped, int limit = 4000);
    bit [31:0] data;
    bit [1:0] response;
    real start;
    start = now();
    forever begin
      axi_read(ADDR_PS_STATUS, data, response);
      if (stopped && data[link])
        return;
      if (!stopped && !data[link] && !data[4 + link]) begin
        model.links[link].refill_end(now());
        return;
      end
      if (now() - start > limit) begin
        fail($sformatf("link %0d not %s %0d cycles after the PS_REQ write (PS_STATUS %03h)", link,
                       stopped ? "stopped" : "running", limit, data));
        return;
      end
      core_wait(12);
    end
  endtask

  task automatic ps_request(int link);
    axi_write(ADDR_PS_REQ, {29'b0, model.ps_req | (3'b001 << link)});
    model.links[link].stop_request(real'(axi_write_edge));
  endtask

  task automatic ps_stop(int link);
    ps_request(link);
    ps_wait(link, 1'b1);
    model.links[link].stop_reached(now());
    tx_forbidden[link] = 1'b1;
  endtask

  task automatic ps_start(int link);
    tx_forbidden[link] = 1'b0;
    link_refilling[link] = 1'b1;
    axi_write(ADDR_PS_REQ, {29'b0, model.ps_req & ~(3'b001 << link)});
    model.restart(link, real'(axi_write_edge));
    ps_wait(link, 1'b0);
    link_refilling[link] = 1'b0;
  endtask

  // A link pauses once nothing is armed on it, or after a while whatever its state.
  task automatic pause_link(int link);
    real start;
    start = now();
    link_pause[link] = 1'b1;
    while (!link_paused[link]) begin
      if (now() - start > 3000.0 && !link_pause_forced[link]) begin
        fail($sformatf("link %0d still armed or in TX 3000 cycles after the pause request", link));
        link_pause_forced[link] = 1'b1;
      end
      @(posedge clk_core);
    end
    link_pause_forced[link] = 1'b0;
  endtask

  task automatic check_some_contexts(int link, int count);
    for (int index = 0; index < count && index < active_stations[link].size(); index++)
      check_context(link, active_stations[link][rng.range(0, active_stations[link].size() - 1)]);
  endtask

  // A slot event on a paused link. A TX request that it raises is answered with TX not started.
  task automatic lone_slot(int link);
    phy_send(link, EV_SLOT);
    phy_wait(link, 4);
    if (tx_seen_edge[link] > last_slot_edge[link])
      phy_send(link, EV_TX_NOT_STARTED, tx_seen_ac[link]);
  endtask

  // The stop is requested while a sweep runs, so two slot events come while the link is stopping and
  // three more while it is stopped. The refill must take all five from the trigger timers.
  task automatic powersave_entry_exit(int link);
    bit [1:0] response;
    bit [63:0] word;
    int probe;
    test_start($sformatf("powersave_entry_exit_link%0d", link));
    pause_link(link);
    probe = 960 + 16 * link;
    while (station_links[probe] != 3'b000)
      probe++;
    station_links[probe] = 3'b001 << link;
    qm_put(qm_word(0, 3'b001 << link, 0, 1, probe));
    core_wait(40);
    ind_context_write(link, probe, context_word(1'b1, 1'b1, 1, 0, 32'b0, 100), response);
    lone_slot(link);
    core_until(last_slot[link] + 20.0);
    ps_request(link);
    for (int slot = 0; slot < 2; slot++) begin
      core_until(last_slot[link] + 150.0);
      lone_slot(link);
    end
    ps_wait(link, 1'b1);
    model.links[link].stop_reached(now());
    tx_forbidden[link] = 1'b1;
    for (int slot = 0; slot < 3; slot++) begin
      core_wait(rng.range(500, 800));
      phy_send(link, EV_SLOT);
    end
    phy_send(link, EV_BUSY);
    phy_wait(link, 5);
    phy_send(link, EV_IDLE);
    ind_context_write(link, active_stations[link][0], 64'h8000_0000_0000_0001, response);
    if (response != RESP_SLVERR)
      fail($sformatf("indirect write to stopped link %0d answered %0d, expected SLVERR", link, response));
    ind_context_read(link, active_stations[link][0], word, response, 1'b0);
    if (response != RESP_SLVERR)
      fail($sformatf("indirect read of stopped link %0d answered %0d, expected SLVERR", link, response));
    ps_start(link);
    check_some_contexts(link, 6);
    ind_context_read(link, probe, word, response);
    if (word[15:0] != 16'd94)
      fail($sformatf("link %0d station %0d has trigger timer %0d after one sweep and five slot events from the stop request, expected 94",
                     link, probe, word[15:0]));
    link_pause[link] = 1'b0;
  endtask

  // Marmolada-CAE design review, finding 7: link 1 asleep under full-rate updates, with a TX outcome.
  task automatic review7_link1_asleep();
    int shared [$];
    int alone [$];
    bit streaming;
    int slow;
    test_start("review7_stopped_link_updates");
    for (int station = 0; station < 1024; station++) begin
      if (station_links[station] == 3'b011 || station_links[station] == 3'b111)
        shared.push_back(station);
      if (station_links[station] == 3'b010)
        alone.push_back(station);
    end
    if (shared.size() == 0 || alone.size() == 0)
      fail("test set-up: no stations shared by links 0 and 1, or none on link 1 alone");
    pause_link(1);
    ps_stop(1);
    slow = 0;
    streaming = 1'b1;
    fork
      begin
        for (int slot = 0; slot < 3; slot++) begin
          core_wait(800);
          phy_send(1, EV_SLOT);
          if (slot == 0) begin
            phy_wait(1, 20);
            phy_send(1, EV_TX_ENDED, 2, 1'b0);
          end
        end
        core_wait(300);
        streaming = 1'b0;
      end
      begin
        int index;
        index = 0;
        // updates for link 1 alone first, then mixed with shared stations
        while (streaming) begin
          int station;
          real start;
          if (index < 300)
            station = alone[index % alone.size()];
          else
            station = (index % 2 == 0) ? alone[(index / 2) % alone.size()] : shared[(index / 2) % shared.size()];
          start = now();
          qm_put(qm_word(0, station_links[station], rng.range(0, 4095), rng.range(0, 3), station));
          if (index < 300 && now() - start > 3.0)
            slow++;
          if (index == 700)
            link_pause[0] = 1'b1;
          index++;
        end
      end
    join
    if (slow > 0)
      fail($sformatf("%0d updates for link 1 alone waited more than 3 cycles while link 1 was stopped", slow));
    core_wait(100);
    ps_start(1);
    foreach (shared[index]) begin
      check_context(0, shared[index]);
      check_context(1, shared[index]);
    end
    for (int index = 0; index < 8 && index < alone.size(); index++)
      check_context(1, alone[index]);
    axi_check(link_address(1, OFFSET_ENGINE), "ENGINE link 1");
    axi_check(link_address(1, OFFSET_LEDGER_LAST), "LEDGER_LAST link 1");
    link_pause[0] = 1'b0;
    link_pause[1] = 1'b0;
  endtask

  // Marmolada-CAE design review, finding 8: the stop request moved around a software write, an update and a
  // slot event of link 2. AIFSN 0 keeps the link from arming, so it can always stop.
  task automatic review8_trial(int kind, int offset);
    bit [1:0] response;
    int station;
    bit [31:0] status;
    bit error;
    real taken;
    station = active_stations[2][(kind * 11 + offset + 5) % active_stations[2].size()];
    status = model.status[station];
    if (kind == 0) begin
      bit [63:0] word;
      word = context_word(1'b1, status[17], status[13:12], status[11:0], 32'b0, 700 + offset);
      ind_acquire(station);
      ind_setup(2, station, 1'b0, word);
      if (offset < 0) begin
        ps_request(2);
        repeat (-offset)
          cfg_wait();
        ind_command(32'h2, response, taken);
      end else begin
        ind_command(32'h2, response, taken);
        repeat (offset)
          cfg_wait();
        ps_request(2);
      end
      if (response == RESP_OKAY)
        model.ind_context_write(2, station, word, taken);
      ind_wait(error);
      ind_done();
      if (error != (response == RESP_SLVERR))
        fail($sformatf("software write at offset %0d answered %0d with error bit %0d", offset, response, error));
      $display("NOTE stop request offset %0d: software write answered %0d", offset, response);
    end else if (kind == 1) begin
      fork
        ps_request(2);
        begin
          core_wait(8 + offset);
          qm_put(qm_word(0, station_links[station], 900 + offset, 1, station));
        end
      join
    end else begin
      fork
        ps_request(2);
        begin
          phy_wait(2, 5 + offset);
          phy_send(2, EV_SLOT);
        end
      join
    end
    ps_wait(2, 1'b1);
    model.links[2].stop_reached(now());
    tx_forbidden[2] = 1'b1;
    core_wait(50);
    ps_start(2);
    check_context(2, station);
  endtask

  task automatic review8_offsets();
    test_start("review8_stop_request_timing");
    pause_link(2);
    set_aifsn(2, 0);
    model.links[2].counters_exact = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -5; offset <= 5; offset++)
        review8_trial(kind, offset);
    set_aifsn(2, 2);
    check_some_contexts(2, 6);
  endtask

  // Marmolada-CAE design review, finding 9: links 0 and 1 stopped, a set of link 2 held by desc_ready, then
  // link 2 stops. The common region must not stop while desc_valid is high.
  bit common_seen_stopped = 1'b0;

  always @(posedge clk_core)
    if (checks_on && common_seen_stopped && desc_valid === 1'b1)
      fail("desc_valid high while PS_STATUS shows the common region stopped");

  task automatic poll_common(int cycles, output bit stopped);
    bit [31:0] data;
    bit [1:0] response;
    real start;
    start = now();
    stopped = 1'b0;
    while (now() - start < cycles) begin
      axi_read(ADDR_PS_STATUS, data, response);
      common_seen_stopped = data[8];
      if (data[8] && desc_valid === 1'b1)
        fail("PS_STATUS shows the common region stopped while desc_valid is high");
      if (data[8])
        stopped = 1'b1;
      core_wait(4);
    end
  endtask

  task automatic review9_common_stop();
    bit stopped;
    bit armed;
    real wait_start;
    test_start("review9_common_gate_descriptor");
    pause_link(0);
    pause_link(1);
    pause_link(2);
    ps_stop(0);
    ps_stop(1);
    set_aifsn(2, 1);
    ready_hold_low = 1'b1;
    phy_send(2, EV_IDLE);
    next_slot[2] = now() + 100.0;
    armed = 1'b0;
    for (int round = 0; round < 6 && !armed; round++) begin
      wait_for_slot(2);
      send_slot(2);
      next_slot[2] = last_slot[2] + 700.0;
      armed = slot_armed[2];
      core_until(last_slot[2] + 610.0);
    end
    if (!armed)
      fail("test set-up: link 2 did not arm");
    wait_start = now();
    while (desc_valid !== 1'b1 && now() - wait_start < 200.0)
      @(posedge clk_core);
    if (desc_valid !== 1'b1)
      fail("link 2 armed with a list but shows no trigger");
    ps_request(2);
    wait_for_slot(2);
    send_slot(2);
    phy_wait(2, 6);
    if (tx_seen_edge[2] > last_slot_edge[2]) begin
      phy_send(2, EV_TX_STARTED, tx_seen_ac[2]);
      phy_wait(2, 40);
      phy_send(2, EV_TX_ENDED, tx_seen_ac[2], 1'b1);
    end
    ps_wait(2, 1'b1);
    model.links[2].stop_reached(now());
    tx_forbidden[2] = 1'b1;
    poll_common(60, stopped);
    ready_hold_low = 1'b0;
    ready_force_high = 1'b1;
    poll_common(1500, stopped);
    ready_force_high = 1'b0;
    if (!stopped)
      fail("common region did not stop after the held set left and all links stopped");
    common_seen_stopped = 1'b0;
    axi_write(ADDR_PS_REQ, 32'b0);
    for (int link = 0; link < 3; link++) begin
      tx_forbidden[link] = 1'b0;
      model.restart(link, real'(axi_write_edge));
    end
    for (int link = 0; link < 3; link++)
      ps_wait(link, 1'b0);
  endtask

  // Marmolada-CAE design review, second review case 5. While link 0 refills, the queue manager updates
  // stations that the refill has already passed (bank addresses 0 to 7), and associates one station and
  // disassociates another. Every update must stay in the context.
  task automatic second5_refill_update();
    int stations [$];
    bit [31:0] data;
    bit [1:0] response;
    bit [63:0] word;
    real restart;
    real waited;
    test_start("second5_refill_update");
    waited = 0.0;
    for (int address = 0; address < 8 && stations.size() < 8; address++)
      for (int lane = 0; lane < 4; lane++)
        if (station_links[256 * lane + address] == 3'b000 && stations.size() < 8)
          stations.push_back(256 * lane + address);
    foreach (stations[index]) begin
      station_links[stations[index]] = 3'b001;
      qm_put(qm_word(0, 3'b001, 100 + index, index % 4, stations[index]));
    end
    pause_link(0);
    ps_stop(0);
    tx_forbidden[0] = 1'b0;
    link_refilling[0] = 1'b1;
    axi_write(ADDR_PS_REQ, {29'b0, model.ps_req & 3'b110});
    restart = real'(axi_write_edge);
    model.restart(0, restart);
    core_until(restart + 80.0);
    for (int index = 0; index < 8; index++) begin
      real start;
      start = now();
      if (index < 6)
        qm_put(qm_word(0, 3'b001, 3000 + index, 3 - index % 4, stations[index]));
      else
        qm_put(qm_word(1, (index == 6) ? 3'b001 : 3'b000, 0, 0, stations[index]));
      if (now() - start > waited)
        waited = now() - start;
    end
    station_links[stations[7]] = 3'b000;
    $display("NOTE updates during the refill of link 0 waited up to %0.0f cycles for qm_ready", waited);
    axi_read(ADDR_PS_STATUS, data, response);
    if (!data[4])
      fail($sformatf("test set-up: the refill of link 0 ended (PS_STATUS %03h) before the updates were accepted", data));
    ps_wait(0, 1'b0);
    link_refilling[0] = 1'b0;
    foreach (stations[index]) begin
      bit good;
      ind_context_read(0, stations[index], word, response);
      if (index < 6)
        good = word[63:62] == 2'b11 && word[59:48] == 12'(3000 + index) && word[61:60] == 2'(3 - index % 4);
      else if (index == 6)
        good = word[63:62] == 2'b10 && word[15:0] == 16'd0;
      else
        good = !word[63];
      if (response != RESP_OKAY || !good)
        fail($sformatf("second review case 5: context of link 0 station %0d reads %016h after an update during the refill",
                       stations[index], word));
    end
    link_pause[0] = 1'b0;
  endtask

  // MU-EDCA timers across a stop of links 0 and 2. MU_TICK is 7 only while both links are stopped, so
  // the refill takes one count of ticks from every timer, and the first sweep after the restart none.
  // The link 0 stations sit in lane 0 with no other station of link 0 near them.
  function automatic bit station_free(int first, int last);
    for (int station = first; station <= last; station++)
      if (station_links[station] != 3'b000)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic powersave_mu_ticks();
    int stations [3][$];
    bit [63:0] refilled [3][$];
    bit [63:0] word;
    bit [1:0] response;
    longint tick_from;
    longint tick_to;
    int low;
    int high;
    int station;
    test_start("powersave_mu_ticks");
    pause_link(0);
    pause_link(2);
    station = 20;
    while (station < 250 && stations[0].size() < 3) begin
      if (station_free(station - 12, station + 1)) begin
        stations[0].push_back(station);
        station += 14;
      end else
        station++;
    end
    station = 520;
    while (station < 1000 && stations[2].size() < 2) begin
      if (station_free(station, station))
        stations[2].push_back(station);
      station += 37;
    end
    if (stations[0].size() < 3 || stations[2].size() < 2)
      fail("test set-up: no free stations for the MU-EDCA timer check");

    foreach (stations[link, index]) begin
      station_links[stations[link][index]] = 3'b001 << link;
      qm_put(qm_word(0, 3'b001 << link, 700, 1, stations[link][index]));
    end
    core_wait(40);
    foreach (stations[link, index])
      ind_context_write(link, stations[link][index], context_word(1'b1, 1'b1, 1, 700, 32'hFAB4_7803, 2000),
                        response);

    ps_stop(0);
    ps_stop(2);
    axi_write(ADDR_MU_TICK, 7);
    tick_from = axi_write_edge;
    core_wait(700);
    axi_write(ADDR_MU_TICK, 32'h00FF_FFFF);
    tick_to = axi_write_edge;
    ps_start(0);
    ps_start(2);

    low = int'((tick_to - tick_from) / 7) - 1;
    high = int'((tick_to - tick_from + 6) / 7) + 1;
    foreach (stations[link, index]) begin
      int ticks;
      ind_context_read(link, stations[link][index], word, response);
      ticks = 250 - int'(word[47:40]);
      if (ticks < low || ticks > high || int'(word[39:32]) != 180 - ticks || int'(word[31:24]) != 120 - ticks
          || word[23:16] != 8'd0)
        fail($sformatf("link %0d station %0d has MU-EDCA timers %08h after %0d to %0d ticks while stopped, expected FAB47803 with the same count taken from each, stopping at 0",
                       link, stations[link][index], word[47:16], low, high));
      refilled[link].push_back(word);
      $display("NOTE link %0d station %0d: refill took %0d ticks from each MU-EDCA timer (%0d to %0d allowed)", link,
               stations[link][index], ticks, low, high);
    end

    lone_slot(0);
    lone_slot(2);
    core_wait(640);
    foreach (stations[link, index]) begin
      ind_context_read(link, stations[link][index], word, response);
      if (word[47:16] != refilled[link][index][47:16])
        fail($sformatf("MU-EDCA timers of link %0d station %0d went from %08h to %08h in the first sweep after the restart, with no tick since the stop",
                       link, stations[link][index], refilled[link][index][47:16], word[47:16]));
    end
    link_pause[0] = 1'b0;
    link_pause[2] = 1'b0;
  endtask

  task automatic test_powersave();
    real end_time;
    test_start("powersave");
    clear_stations();
    guards_on = 1'b1;
    ready_percent = 70;
    configure_fixed(0, 2, 1, 3000, 5);
    configure_fixed(1, 2, 1, 3000, 5);
    configure_fixed(2, 2, 0, 3000, 5);
    setup_pool(24, 50, 10, 0);
    for (int link = 0; link < 3; link++)
      phy_send(link, EV_IDLE);
    end_time = now() + 16000.0;
    fork
      link_traffic(0, 1000, 700, 900);
      link_traffic(1, 1000, 700, 900);
      link_traffic(2, 1000, 700, 900);
      qm_traffic(end_time, 20, 80, 0);
      begin
        core_wait(1500);
        for (int link = 0; link < 3; link++)
          powersave_entry_exit(link);
        core_until(end_time + 100.0);
        review7_link1_asleep();
        review8_offsets();
        review9_common_stop();
        second5_refill_update();
        powersave_mu_ticks();
        stop_traffic = 1'b1;
        for (int link = 0; link < 3; link++)
          link_pause[link] = 1'b0;
      end
    join
    core_wait(1000);
    for (int link = 0; link < 3; link++)
      check_counters(link);
  endtask

  // TEST: RESETS
  // Marmolada-CAE design review, finding 6: the release of rst_core_n on two successive clk_core edges.
  task automatic first_write_after_release(bit [15:0] address, bit [31:0] data, output int edges);
    bit [1:0] response;
    bit done;
    axi_acquire();
    axi_write_raw(address, data, 4'hF, response, done);
    axi_release();
    edges = axi_handshake_edges + 1;
    if (done)
      void'(model.register_write(address, data, 4'hF, now()));
  endtask

  task automatic review6_release_phase();
    int accept_edges [2];
    int ready_rise [2];
    bit [23:0] pattern [2];
    test_start("review6_cfg_phase");
    for (int trial = 0; trial < 2; trial++) begin
      #0.37;
      core_reset_assert();
      repeat (30 + trial)
        @(posedge clk_core);
      core_reset_release();
      ready_rise[trial] = -1;
      fork
        first_write_after_release(link_address(0, OFFSET_TRIG_INTERVAL), 32'h0000_0005, accept_edges[trial]);
        for (int index = 0; index < 24; index++) begin
          @(posedge clk_core);
          pattern[trial][index] = cfg_phase;
          if (qm_ready === 1'b1 && ready_rise[trial] < 0)
            ready_rise[trial] = index + 1;
        end
      join
      $display("NOTE release %0d: cfg_phase after release %b, qm_ready after %0d cycles, AXI write taken at clk_cfg edge %0d",
               trial, pattern[trial], ready_rise[trial], accept_edges[trial]);
      if (ready_rise[trial] < 0 || ready_rise[trial] > 8)
        fail($sformatf("qm_ready rose %0d clk_core cycles after the release, expected at most 8", ready_rise[trial]));
      if (accept_edges[trial] > 8)
        fail($sformatf("AXI write taken at clk_cfg edge %0d after the release, expected within 8", accept_edges[trial]));
      axi_check(link_address(0, OFFSET_TRIG_INTERVAL), "TRIG_INTERVAL after the first write");
      axi_check(ADDR_ID, "ID");
      core_wait(20);
    end
    if (accept_edges[0] != accept_edges[1])
      fail($sformatf("AXI port takes its first write at clk_cfg edge %0d or %0d depending on the release edge",
                     accept_edges[0], accept_edges[1]));
  endtask

  task automatic check_reset_values();
    axi_check(ADDR_ID, "ID");
    axi_check(ADDR_MU_TICK, "MU_TICK");
    axi_check(ADDR_PS_REQ, "PS_REQ");
    for (int link = 0; link < 3; link++) begin
      axi_check(link_address(link, OFFSET_EDCA + 8'(4 * link)), "EDCA");
      axi_check(link_address(link, OFFSET_MU_EDCA + 8'(4 * (3 - link))), "MU_EDCA");
      axi_check(link_address(link, OFFSET_GRANT), "GRANT");
      axi_check(link_address(link, OFFSET_TRIG_INTERVAL), "TRIG_INTERVAL");
      axi_check(link_address(link, OFFSET_RA), "RA");
      axi_check(link_address(link, OFFSET_LFSR_SEED), "LFSR_SEED");
      axi_check(link_address(link, 8'h30), "hole after LFSR_SEED");
      axi_check(link_address(link, 8'h3C), "hole before SLOT_COUNT");
      axi_check(link_address(link, 8'h64), "hole after ENGINE");
    end
  endtask

  // The first access on every interface in the first cycle after a core reset.
  task automatic core_reset_pulse(real length_ns, bit check_values);
    int edges;
    int rise;
    core_reset_assert();
    #(length_ns);
    @(posedge clk_core);
    core_reset_release();
    rise = -1;
    fork
      first_write_after_release(link_address(1, OFFSET_RA), 32'h0000_0003, edges);
      for (int index = 1; index <= 12 && rise < 0; index++) begin
        @(posedge clk_core);
        if (qm_ready === 1'b1)
          rise = index;
      end
    join
    if (rise < 0 || rise > 9)
      fail($sformatf("qm_ready rose %0d cycles after the core reset, expected within 8", rise));
    if (edges > 8)
      fail($sformatf("first AXI write taken at clk_cfg edge %0d after the core reset", edges));
    if (check_values)
      check_reset_values();
    axi_check(link_address(1, OFFSET_RA), "RA after the first write");
  endtask

  // A PHY reset clears SLOT_COUNT, TX_COUNT and ARM_DROP. The slot event sent at the release may
  // still meet the synchronized reset and be dropped, so it counts at most once.
  task automatic check_phy_counters(int link, bit [31:0] slots_between, bit [31:0] slots_after, int requests,
                                    string what);
    bit [31:0] data;
    bit [1:0] response;
    if (slots_between > 1)
      fail($sformatf("SLOT_COUNT link %0d reads %0d just after %s, expected 0 or 1", link, slots_between, what));
    if (slots_after < 1 || slots_after > 2 || slots_after < slots_between)
      fail($sformatf("SLOT_COUNT link %0d reads %0d then %0d after %s and two slot events", link, slots_between,
                     slots_after, what));
    axi_read(link_address(link, OFFSET_TX_COUNT), data, response);
    if (data != tx_requests[link] - requests)
      fail($sformatf("TX_COUNT link %0d reads %0d after %s, %0d requests seen since", link, data, what,
                     tx_requests[link] - requests));
    axi_read(link_address(link, OFFSET_ARM_DROP), data, response);
    if (data != 0)
      fail($sformatf("ARM_DROP link %0d reads %0d after %s, expected 0", link, data, what));
    model.links[link].slot_count = slots_after;
    model.links[link].tx_count = tx_requests[link] - requests;
    model.links[link].arm_drop = 0;
  endtask

  // A PHY reset of one link; the core keeps working during it.
  task automatic phy_reset_pulse(int link, real length_ns);
    bit [31:0] slots_between;
    bit [31:0] slots_after;
    bit [31:0] data;
    bit [1:0] response;
    int requests;
    pause_link(link);
    phy_reset_assert(link);
    requests = tx_requests[link];
    fork
      #(length_ns);
      begin
        repeat (3)
          phy_send(link, EV_SLOT);
      end
    join
    phy_tick(link);
    phy_reset_release(link);
    phy_send(link, EV_SLOT);
    axi_read(link_address(link, OFFSET_SLOT_COUNT), slots_between, response);
    phy_wait(link, 700);
    phy_send(link, EV_SLOT);
    phy_wait(link, 4);
    if (tx_seen_edge[link] > last_slot_edge[link])
      phy_send(link, EV_TX_NOT_STARTED, tx_seen_ac[link]);
    core_wait(60);
    axi_read(link_address(link, OFFSET_SLOT_COUNT), slots_after, response);
    check_phy_counters(link, slots_between, slots_after, requests, $sformatf("a %0.0f ns PHY reset", length_ns));
    axi_read(ADDR_ID, data, response);
    if (data != ID_VALUE)
      fail($sformatf("ID reads %08h during traffic after a PHY reset", data));
    link_pause[link] = 1'b0;
  endtask

  // Resets at each cycle offset of a transfer between clocks. The slot event before the reset
  // is lost or cleared, and the first one after it must arrive.
  task automatic event_crossing_offsets(int link);
    bit [31:0] slots_between;
    bit [31:0] slots_after;
    bit [1:0] response;
    pause_link(link);
    for (int offset = 0; offset < 8; offset++) begin
      phy_send(link, EV_SLOT);
      core_wait(700);
      phy_send(link, EV_SLOT);
      phy_wait(link, offset);
      phy_reset_assert(link);
      #12.0;
      phy_reset_release(link);
      phy_wait(link, 20);
      axi_read(link_address(link, OFFSET_SLOT_COUNT), slots_between, response);
      core_wait(700);
      phy_send(link, EV_SLOT);
      core_wait(60);
      axi_read(link_address(link, OFFSET_SLOT_COUNT), slots_after, response);
      if (slots_between != 0 || slots_after != 1)
        fail($sformatf("SLOT_COUNT link %0d reads %0d after a PHY reset %0d cycles into a crossing and %0d after the next slot event, expected 0 and 1",
                       link, slots_between, offset, slots_after));
      model.links[link].slot_count = slots_after;
      core_wait(700);
    end
    link_pause[link] = 1'b0;
  endtask

  task automatic arm_crossing_offsets(int link);
    int requests;
    pause_link(link);
    configure_fixed(link, 1, 0, 3000, 2);
    for (int offset = 0; offset < 12; offset++) begin
      phy_send(link, EV_IDLE);
      core_wait(700);
      phy_send(link, EV_SLOT);
      phy_wait(link, offset);
      phy_reset_assert(link);
      #12.0;
      phy_tick(link);
      phy_reset_release(link);
      core_wait(700);
      requests = tx_requests[link];
      phy_send(link, EV_SLOT);
      phy_wait(link, 8);
      if (tx_requests[link] != requests)
        fail($sformatf("link %0d raised a TX request at the first slot after a PHY reset %0d cycles after the arming slot",
                       link, offset));
      if (tx_seen_edge[link] > last_slot_edge[link])
        phy_send(link, EV_TX_NOT_STARTED, tx_seen_ac[link]);
      core_wait(700);
      phy_send(link, EV_SLOT);
      phy_wait(link, 8);
      if (tx_seen_edge[link] > last_slot_edge[link])
        phy_send(link, EV_TX_NOT_STARTED, tx_seen_ac[link]);
    end
    link_pause[link] = 1'b0;
  endtask

  task automatic indirect_crossing_offsets();
    bit [1:0] response;
    bit [63:0] word;
    bit [63:0] old_word;
    bit [63:0] new_word;
    bit [31:0] data;
    real taken;
    bit error;
    test_start("resets_indirect_crossing");
    for (int offset = 0; offset < 8; offset++) begin
      old_word = context_word(1'b0, 1'b1, 1, 100 + offset, 32'b0, 7);
      new_word = context_word(1'b0, 1'b1, 2, 200 + offset, 32'b0, 9);
      ind_context_write(0, 900, old_word, response);
      ind_acquire(900);
      ind_setup(0, 900, 1'b0, new_word);
      ind_command(32'h2, response, taken);
      core_wait(offset);
      ind_done();
      core_reset_pulse(24.0, 1'b0);
      axi_read(ADDR_IND_CMD, data, response);
      if (data[31])
        fail($sformatf("IND_CMD busy after a core reset %0d cycles into a context write", offset));
      ind_context_read(0, 900, word, response, 1'b0);
      if (word != old_word && word != new_word)
        fail($sformatf("context write cut by a core reset %0d cycles in left %016h, neither the old %016h nor the new %016h",
                       offset, word, old_word, new_word));
    end
  endtask

  // A core reset while link 2 sweeps, at four cycle offsets. Station 0 of link 2 is inactive and
  // nothing updates it, so it must read back as written.
  task automatic core_reset_mid_sweep();
    bit [1:0] response;
    bit [63:0] word;
    bit [63:0] written;
    test_start("resets_core_mid_sweep");
    for (int offset = 0; offset < 4; offset++) begin
      written = context_word(1'b0, 1'b1, offset, 2748 + offset, 32'h1234_5600 + offset, 16'h4321);
      ind_context_write(2, 0, written, response);
      core_wait(700);
      phy_send(2, EV_SLOT);
      core_until(last_slot[2] + 200.0 + offset);
      core_reset_pulse(24.0, 1'b0);
      ind_context_read(2, 0, word, response, 1'b0);
      if (word != written)
        fail($sformatf("inactive context of link 2 station 0 reads %016h after a core reset during a sweep, written %016h",
                       word, written));
    end
  endtask

  task automatic test_resets();
    real end_time;
    test_start("resets");
    permissive = 1'b1;
    review6_release_phase();
    for (int link = 0; link < 3; link++)
      model.links[link].edca_exact = 0;
    for (int station = 0; station < 96; station++) begin
      bit [2:0] member;
      member = 3'b001 << (station % 3);
      station_links[10 * station] = member;
      active_stations[station % 3] = {active_stations[station % 3], 10 * station};
      qm_put(qm_word(1, member, 0, 0, 10 * station));
      qm_put(qm_word(0, member, rng.range(1, 4095), rng.range(0, 3), 10 * station));
    end
    ready_percent = 70;
    end_time = now() + 150000.0;
    fork
      link_traffic(0, 1000, 600, 900);
      link_traffic(1, 1000, 600, 900);
      link_traffic(2, 1000, 600, 900);
      qm_traffic(end_time, 10, 60, 5);
      begin
        core_wait(2000);
        test_start("resets_core_mid_traffic");
        core_reset_pulse(100.0, 1'b1);
        core_wait(1500);
        for (int link = 0; link < 3; link++) begin
          test_start($sformatf("resets_phy%0d_mid_traffic", link));
          phy_reset_pulse(link, 50.0);
          core_wait(rng.range(300, 900));
        end
        test_start("resets_minimum_length_core");
        core_reset_pulse(24.0, 1'b1);
        core_wait(rng.range(500, 1500));
        for (int link = 0; link < 3; link++) begin
          test_start($sformatf("resets_minimum_length_phy%0d", link));
          phy_reset_pulse(link, 12.0);
          core_wait(rng.range(300, 900));
        end
        test_start("resets_minimum_length_all");
        #(rng.range(0, 999) / 1000.0);
        for (int link = 0; link < 3; link++)
          phy_reset_assert(link);
        core_reset_assert();
        #12.0;
        for (int link = 0; link < 3; link++)
          phy_reset_release(link);
        #12.0;
        core_reset_release();
        core_wait(40);
        check_reset_values();
        test_start("resets_event_crossing");
        fork
          event_crossing_offsets(0);
          event_crossing_offsets(1);
          event_crossing_offsets(2);
        join
        test_start("resets_arm_crossing");
        fork
          arm_crossing_offsets(0);
          arm_crossing_offsets(1);
          arm_crossing_offsets(2);
        join
        stop_traffic = 1'b1;
        core_wait(1500);
        indirect_crossing_offsets();
        core_reset_mid_sweep();
      end
    join
  endtask

  // DIRECTED TESTS
  // A core reset first, so that contention and the round robin begin from their reset state. The
  // context and status memories keep their contents through it, so every station is made inactive.
  task automatic fresh_start();
    core_reset_pulse(24.0, 1'b0);
    for (int station = 0; station < 1024; station++)
      station_links[station] = 3'b000;
    clear_stations();
    guards_on = 1'b1;
    ready_percent = 100;
    ready_pinned = 1'b0;
    ready_hold_low = 1'b0;
    ready_force_high = 1'b0;
    for (int link = 0; link < 3; link++)
      tx_outcome[link] = 0;
  endtask

  // TEST: ASSOCIATION AND MU-EDCA TIMERS
  // An association leaves every MU-EDCA timer of the context at 0, whatever the context held before.
  // The bench's memories start at 0, so contents left from an earlier use are planted by indirect
  // writes. After one sweep of each link no AC may use the MU-EDCA set.
  task automatic test_assoc_mu();
    int planted [4] = '{9, 300, 555, 1020};
    int others [4] = '{0, 255, 768, 1023};
    bit [63:0] word;
    bit [31:0] data;
    bit [1:0] response;
    int kept;
    int checked;
    test_start("assoc_mu");
    guards_on = 1'b1;
    foreach (planted[index])
      for (int link = 0; link < 3; link++)
        ind_context_write(link, planted[index], context_word(1'b0, 1'b1, index, 40 * index + 9,
                                                             32'h1F2E_3D4C + 32'h0101_0101 * index, 700 + index),
                          response);
    for (int station = 0; station < 1024; station++)
      qm_put(qm_word(1, 3'b111, 0, 0, station));
    core_wait(100);
    fork
      phy_send(0, EV_SLOT);
      phy_send(1, EV_SLOT);
      phy_send(2, EV_SLOT);
    join
    core_wait(640);

    kept = 0;
    checked = 0;
    for (int link = 0; link < 3; link++) begin
      for (int index = 0; index < 8; index++) begin
        int station;
        station = (index < 4) ? planted[index] : others[index - 4];
        ind_context_read(link, station, word, response);
        checked++;
        if (response != RESP_OKAY)
          fail($sformatf("context read of link %0d station %0d answered %0d", link, station, response));
        else if (word[47:16] != 32'b0) begin
          kept++;
          fail($sformatf("link %0d station %0d has MU-EDCA timers %08h after its association, expected 0", link,
                         station, word[47:16]));
        end
      end
      axi_read(link_address(link, OFFSET_ENGINE), data, response);
      if (data[19:16] != 4'b0)
        fail($sformatf("ENGINE link %0d reads %08h after a sweep of newly associated stations, expected the normal set for every AC (bits 19:16 = 0)",
                       link, data));
      axi_check(link_address(link, OFFSET_ENGINE), $sformatf("ENGINE link %0d", link));
    end
    if (kept > 0)
      fail($sformatf("%0d of %0d associated contexts read keep nonzero MU-EDCA timers", kept, checked));
    clear_stations();
  endtask

  // TEST: LFSR SEED WHILE STOPPED
  // Links 0 and 1 are set up alike with AC 1 alone contending at ECW 4, and a TXOP limit below
  // GRANT.ap_us keeps every list buffered without a set. LFSR_SEED is written on both while link 0 is
  // stopped, so both LFSRs restart from it and the links must raise their TX requests at the same slots.
  bit seed_requests [2][40];

  task automatic seed_slot(int link, int index);
    bit predicted;
    wait_for_slot(link);
    send_slot(link);
    next_slot[link] = last_slot[link] + 320.0;
    predicted = tx_expect_edge[link] == last_slot_edge[link] + 2;
    phy_wait(link, 3);
    seed_requests[link][index] = tx_seen_edge[link] > last_slot_edge[link];

    // The monitor has reported the first request that departs from the model, so the model stops
    // predicting this link rather than report every later slot again.
    if (model.links[link].edca_exact && seed_requests[link][index] != predicted)
      model.links[link].lose_edca(now(), "TX requests depart from the prediction");
    if (seed_requests[link][index]) begin
      phy_wait(link, 2);
      phy_send(link, EV_TX_STARTED, tx_seen_ac[link]);
      phy_wait(link, 12);
      phy_send(link, EV_TX_ENDED, tx_seen_ac[link], 1'b1);
    end
  endtask

  function automatic string request_slots(int link);
    string text;
    text = "";
    for (int index = 0; index < 40; index++)
      if (seed_requests[link][index])
        text = {text, $sformatf(" %0d", index)};
    return (text == "") ? " none" : text;
  endfunction

  task automatic test_ps_seed();
    bit [31:0] normal [4];
    bit [1:0] response;
    int requests;
    bit same;
    test_start("ps_seed");
    fresh_start();
    for (int ac = 0; ac < 4; ac++)
      normal[ac] = edca_word((ac == 1) ? 2 : 0, 4, 4, 30);
    configure_link(0, normal, normal, 16, 100, 50, 4, 16'h0BAD);
    configure_link(1, normal, normal, 16, 100, 50, 4, 16'h0BAD);
    ps_stop(0);
    axi_write(link_address(0, OFFSET_LFSR_SEED), 32'h0000_1234);
    axi_write(link_address(1, OFFSET_LFSR_SEED), 32'h0000_1234);
    ps_start(0);
    setup_station(40, 3'b011, 1'b1, 1, 500, 32'b0, 0);
    fork
      phy_send(0, EV_IDLE);
      phy_send(1, EV_IDLE);
    join

    next_slot[0] = now() + 100.0;
    next_slot[1] = next_slot[0];
    for (int index = 0; index < 40; index++)
      fork
        seed_slot(0, index);
        seed_slot(1, index);
      join
    requests = 0;
    same = 1'b1;
    for (int index = 0; index < 40; index++) begin
      requests += seed_requests[1][index];
      if (seed_requests[0][index] != seed_requests[1][index])
        same = 1'b0;
    end
    if (requests < 3)
      fail($sformatf("test set-up: link 1 raised %0d TX requests in 40 slots, expected at least 3", requests));
    if (!same)
      fail($sformatf("link 0 raised TX requests at slots%s and link 1 at slots%s, expected the same slots once both LFSRs restarted from LFSR_SEED",
                     request_slots(0), request_slots(1)));

    core_wait(100);
    for (int link = 0; link < 2; link++)
      ind_context_write(link, 40, context_word(1'b0, 1'b0, 0, 0, 32'b0, 0), response);
    station_links[40] = 3'b000;
  endtask

  // TEST: ASSOCIATION WHILE STOPPED
  // Station 5 is active on every link with trigger timer 40, and station 6 holds contents left from an
  // earlier use. While link 0 is stopped, three slot events pass, station 5 leaves every link and
  // associates again, and station 6 associates. Both must then be active on every link with every timer
  // at 0, on link 0 once its refill is done.
  task automatic test_ps_assoc();
    bit [63:0] word;
    bit [1:0] response;
    test_start("ps_assoc");
    fresh_start();
    for (int link = 0; link < 3; link++) begin
      ind_context_write(link, 5, context_word(1'b1, 1'b1, 2, 300, (link == 0) ? 32'h0A0B_0C0D : 32'b0, 40),
                        response);
      ind_context_write(link, 6, context_word(1'b0, 1'b1, 3, 1234, (link == 0) ? 32'h3344_5566 : 32'b0, 22565),
                        response);
    end
    ps_stop(0);
    for (int slot = 0; slot < 3; slot++) begin
      core_wait(100);
      phy_send(0, EV_SLOT);
    end
    core_wait(60);
    qm_put(qm_word(1, 3'b000, 0, 0, 5));
    qm_put(qm_word(1, 3'b111, 0, 0, 5));
    qm_put(qm_word(1, 3'b111, 0, 0, 6));
    core_wait(40);
    ps_start(0);

    for (int link = 0; link < 3; link++)
      for (int station = 5; station <= 6; station++) begin
        string when;
        when = (link == 0) ? "while link 0 was stopped" : "on a running link";
        ind_context_read(link, station, word, response);
        if (response != RESP_OKAY)
          fail($sformatf("context read of link %0d station %0d answered %0d", link, station, response));
        else if (!word[63] || word[47:0] != 48'b0)
          fail($sformatf("link %0d station %0d reads %016h after its association %s, expected active with the trigger and MU-EDCA timers at 0",
                         link, station, word, when));
      end
    qm_put(qm_word(1, 3'b000, 0, 0, 5));
    qm_put(qm_word(1, 3'b000, 0, 0, 6));
  endtask

  // TEST: ASSOCIATION AND UPDATE WHILE STOPPED
  // Stations 17 and 530 are active on every link with nonzero trigger and MU-EDCA timers. While link 0
  // is stopped both associate on every link, then station 17 sends a buffer status report and software
  // writes the status word of station 530. Link 0 must leave its refill as the association and the
  // report leave links 1 and 2, with every timer at 0 and the buffer status of the report or the word.
  // A status write does not reach the contexts, so station 530 stays unknown on links 1 and 2.
  task automatic test_ps_assoc_update();
    int reported = 17;
    int written = 530;
    bit [31:0] status;
    bit [63:0] word;
    bit [63:0] expected;
    bit [63:0] compared;
    bit [1:0] response;
    test_start("ps_assoc_update");
    fresh_start();
    for (int link = 0; link < 3; link++) begin
      ind_context_write(link, reported, context_word(1'b1, 1'b1, 1, 800, 32'h1122_3344, 450 + link), response);
      ind_context_write(link, written, context_word(1'b1, 1'b0, 0, 0, 32'h0506_0708, 90 + link), response);
    end

    // slot events while stopped, then the updates
    ps_stop(0);
    for (int slot = 0; slot < 4; slot++) begin
      core_wait(100);
      phy_send(0, EV_SLOT);
    end
    core_wait(60);
    qm_put(qm_word(1, 3'b111, 0, 0, reported));
    qm_put(qm_word(0, 3'b111, 2900, 2, reported));
    qm_put(qm_word(1, 3'b111, 0, 0, written));
    core_wait(40);
    status = status_word(1'b1, 3'b111, 3, 1500);
    ind_status_write(written, status);
    core_wait(40);
    ps_start(0);

    for (int link = 0; link < 3; link++) begin
      ind_context_read(link, reported, word, response);
      expected = context_word(1'b1, 1'b1, 2, 2900, 32'b0, 0);
      if (response != RESP_OKAY)
        fail($sformatf("context read of link %0d station %0d answered %0d", link, reported, response));
      else if (word != expected)
        fail($sformatf("link %0d station %0d reads %016h after an association and a report %s, expected %016h",
                       link, reported, word, (link == 0) ? "while link 0 was stopped" : "on a running link",
                       expected));

      ind_context_read(link, written, word, response);
      if (link == 0) begin
        expected = context_word(1'b1, status[17], int'(status[13:12]), int'(status[11:0]), 32'b0, 0);
        compared = ALL_BITS;
      end else begin
        expected = context_word(1'b1, 1'b0, 0, 0, 32'b0, 0);
        compared = ACTIVE_BIT | KNOWN_BIT | MU_BITS | TRIGGER_BITS;
      end
      if (response != RESP_OKAY)
        fail($sformatf("context read of link %0d station %0d answered %0d", link, written, response));
      else if (((word ^ expected) & compared) != 64'b0)
        fail($sformatf("link %0d station %0d reads %016h after an association and a status write %s, expected %016h (bits %016h compared)",
                       link, written, word, (link == 0) ? "while link 0 was stopped" : "on a running link",
                       expected, compared));
    end
    qm_put(qm_word(1, 3'b000, 0, 0, reported));
    qm_put(qm_word(1, 3'b000, 0, 0, written));
  endtask

  // TEST: SLOT EVENT DURING THE REFILL
  // Station 255 (lane 0, bank address 255) has the largest queue size on link 0 and leaves the link
  // while it is stopped. A slot event comes while link 0 refills, and the first set after the restart
  // must grant stations 3, 2 and 1 alone.
  task automatic test_ps_refill_slot();
    bit [31:0] normal [4];
    bit [31:0] data;
    bit [1:0] response;
    int seen [$];
    int expected [$];
    int number;
    real restart;
    test_start("ps_refill_slot");
    fresh_start();
    for (int ac = 0; ac < 4; ac++)
      normal[ac] = edca_word((ac == 1) ? 1 : 0, 0, 0, 3000);
    configure_link(0, normal, normal, 100, 100, 50, 4, 16'h2B07);
    setup_station(255, 3'b001, 1'b1, 1, 4000, 32'b0, 0);
    for (int station = 1; station <= 3; station++)
      setup_station(station, 3'b001, 1'b1, 1, 10 * station, 32'b0, 0);
    ps_stop(0);
    qm_put(qm_word(1, 3'b000, 0, 0, 255));
    station_links[255] = 3'b000;
    core_wait(40);

    // restart with a slot event while the link refills
    tx_forbidden[0] = 1'b0;
    link_refilling[0] = 1'b1;
    axi_write(ADDR_PS_REQ, {29'b0, model.ps_req & 3'b110});
    restart = real'(axi_write_edge);
    model.restart(0, restart);
    core_until(restart + 40.0);
    phy_send(0, EV_SLOT);
    axi_read(ADDR_PS_STATUS, data, response);
    if (!data[4])
      fail($sformatf("test set-up: PS_STATUS reads %03h just after the slot event, so link 0 no longer refilled", data));
    ps_wait(0, 1'b0);
    link_refilling[0] = 1'b0;

    // slot events until link 0 sends a set
    next_slot[0] = now() + 100.0;
    for (int round = 0; round < 6 && set_after(0, restart, seen) < 0; round++)
      slot_step(0, 700);
    number = set_after(0, restart, seen);
    expected = '{3, 2, 1};
    if (number < 0)
      fail("link 0 sent no set in six slots after its restart");
    else if (listed(seen, 255))
      fail($sformatf("set %0d of link 0 after the restart has stations%s, and station 255 left the link while it was stopped",
                     number, station_list(seen)));
    else if (seen != expected)
      fail($sformatf("set %0d of link 0 after the restart has stations%s, expected%s", number, station_list(seen),
                     station_list(expected)));
    check_context(0, 255);
    for (int station = 1; station <= 3; station++) begin
      qm_put(qm_word(1, 3'b000, 0, 0, station));
      station_links[station] = 3'b000;
    end
  endtask

  // TEST: SWEEPS REQUESTED ACROSS THE REFILL
  // Stations 255, 511, 767 and 1023, at the last address of each bank, have the largest queue sizes on
  // link 0 and leave it while it is stopped. Meanwhile the stations at bank addresses 64, 128 and 192 of
  // every bank associate on link 0. The refill clears their marks in all four banks in the same cycle, and
  // each clear leaves the four lanes idle for one cycle in the middle of the refill. A sweep requested by a
  // slot event during the refill must still wait for the whole refill, so the first set after the restart
  // grants stations 3, 2 and 1 alone.
  task automatic refill_sweep_trial(int offset);
    int departed [4] = '{255, 511, 767, 1023};
    int marked [$];
    int seen [$];
    int expected [$];
    int number;
    bit [31:0] data;
    bit [1:0] response;
    real restart;
    for (int bank = 0; bank < 4; bank++)
      for (int address = 64; address < 256; address += 64)
        marked.push_back(256 * bank + address);
    foreach (departed[index])
      setup_station(departed[index], 3'b001, 1'b1, 1, 4000 - index, 32'b0, 0);
    for (int station = 1; station <= 3; station++)
      setup_station(station, 3'b001, 1'b1, 1, 10 * station, 32'b0, 0);
    core_wait(40);

    // departures and marked associations while stopped
    ps_stop(0);
    foreach (departed[index]) begin
      qm_put(qm_word(1, 3'b000, 0, 0, departed[index]));
      station_links[departed[index]] = 3'b000;
    end
    foreach (marked[index]) begin
      qm_put(qm_word(1, 3'b001, 0, 0, marked[index]));
      station_links[marked[index]] = 3'b001;
    end
    core_wait(40);

    // restart with a slot event while the link refills
    tx_forbidden[0] = 1'b0;
    link_refilling[0] = 1'b1;
    axi_write(ADDR_PS_REQ, {29'b0, model.ps_req & 3'b110});
    restart = real'(axi_write_edge);
    model.restart(0, restart);
    core_until(restart + offset);
    phy_send(0, EV_SLOT);
    axi_read(ADDR_PS_STATUS, data, response);
    if (!data[4])
      fail($sformatf("test set-up: PS_STATUS reads %03h just after the slot event %0d cycles from the restart, so link 0 no longer refilled",
                     data, offset));
    ps_wait(0, 1'b0);
    link_refilling[0] = 1'b0;

    // slot events until link 0 sends a set
    next_slot[0] = now() + 100.0;
    for (int round = 0; round < 6 && set_after(0, restart, seen) < 0; round++)
      slot_step(0, 700);
    number = set_after(0, restart, seen);
    expected = '{3, 2, 1};
    if (number < 0)
      fail($sformatf("link 0 sent no set in six slots after its restart (slot event %0d cycles into the refill)",
                     offset));
    else if (seen != expected)
      fail($sformatf("set %0d of link 0 after a slot event %0d cycles into the refill has stations%s, expected%s",
                     number, offset, station_list(seen), station_list(expected)));
    foreach (departed[index])
      check_context(0, departed[index]);
    check_context(0, marked[marked.size() - 1]);

    // leave link 0 as found
    foreach (marked[index]) begin
      qm_put(qm_word(1, 3'b000, 0, 0, marked[index]));
      station_links[marked[index]] = 3'b000;
    end
    for (int station = 1; station <= 3; station++) begin
      qm_put(qm_word(1, 3'b000, 0, 0, station));
      station_links[station] = 3'b000;
    end
    core_wait(40);
  endtask

  // Offsets 40, 150 and 300 fall just ahead of the clears at bank addresses 64, 128 and 192, and offset
  // 450 after the last of them.
  task automatic test_ps_refill_sweeps();
    int offsets [4] = '{40, 150, 300, 450};
    bit [31:0] normal [4];
    test_start("ps_refill_sweeps");
    for (int ac = 0; ac < 4; ac++)
      normal[ac] = edca_word((ac == 1) ? 1 : 0, 0, 0, 3000);
    foreach (offsets[index]) begin
      fresh_start();
      configure_link(0, normal, normal, 100, 100, 50, 4, 16'h2B07);
      refill_sweep_trial(offsets[index]);
    end
  endtask

  // TEST: PHY RESET DURING A STOP
  // Stations 0 to 7 are active on every link with trigger timers 300 + 10 station + link. Each slot event
  // from the stop request on is taken from the trigger timers once at the refill, also when a PHY reset
  // of the link comes while it is stopped or while it is still stopping.
  task automatic pulse_phy_reset(int link);
    phy_reset_assert(link);
    #12.0;
    phy_tick(link);
    phy_reset_release(link);
  endtask

  task automatic expect_trigger(int station, int expected, string when);
    bit [63:0] word;
    bit [1:0] response;
    ind_context_read(0, station, word, response);
    if (response != RESP_OKAY || int'(word[15:0]) != expected)
      fail($sformatf("link 0 station %0d has trigger timer %0d (IND_RDATA0 %08h) %s, expected %0d", station, word[15:0],
                     word[31:0], when, expected));
  endtask

  task automatic test_ps_phy_reset();
    bit [31:0] data;
    bit [1:0] response;
    real slot_time;
    test_start("ps_phy_reset");
    fresh_start();
    for (int station = 0; station < 8; station++) begin
      station_links[station] = 3'b111;
      qm_put(qm_word(0, 3'b111, 100 + station, 2, station));
    end
    core_wait(40);
    for (int station = 0; station < 8; station++)
      for (int link = 0; link < 3; link++)
        ind_context_write(link, station, context_word(1'b1, 1'b1, 2, 100 + station, 32'b0, 300 + 10 * station + link),
                          response);

    // five slot events while stopped, then the PHY reset
    ps_stop(0);
    for (int slot = 0; slot < 5; slot++) begin
      core_wait(100);
      phy_send(0, EV_SLOT);
    end
    core_wait(60);
    pulse_phy_reset(0);
    core_wait(60);
    ps_start(0);
    expect_trigger(0, 295, "after five slot events while stopped and a PHY reset");
    expect_trigger(7, 365, "after five slot events while stopped and a PHY reset");

    // a sweep, two slot events while stopping, the PHY reset, then three slot events while stopped
    for (int station = 0; station < 8; station++)
      ind_context_write(0, station, context_word(1'b1, 1'b1, 2, 100 + station, 32'b0, 400 + 10 * station), response);
    core_wait(100);
    phy_send(0, EV_SLOT);
    slot_time = last_slot[0];
    core_until(slot_time + 40.0);
    ps_request(0);
    for (int slot = 1; slot <= 2; slot++) begin
      core_until(slot_time + 40.0 + 80.0 * slot);
      phy_send(0, EV_SLOT);
    end
    axi_read(ADDR_PS_STATUS, data, response);
    if (data[0] || !data[4])
      fail($sformatf("test set-up: link 0 is not stopping at its PHY reset (PS_STATUS %03h)", data));
    pulse_phy_reset(0);
    ps_wait(0, 1'b1);
    model.links[0].stop_reached(now());
    tx_forbidden[0] = 1'b1;
    for (int slot = 0; slot < 3; slot++) begin
      core_wait(100);
      phy_send(0, EV_SLOT);
    end
    core_wait(60);
    ps_start(0);
    expect_trigger(0, 394, "after a sweep, two slot events while stopping, a PHY reset and three slot events while stopped");

    for (int station = 0; station < 8; station++) begin
      qm_put(qm_word(1, 3'b000, 0, 0, station));
      station_links[station] = 3'b000;
    end
  endtask

  // TEST: PHY EVENT AT THE STOP
  // AC 1 alone contends on link 0, with AIFSN 10 and ECW 0 so that every backoff is 0. A medium idle
  // event loads AIFS, and a slot event then reaches the port close to a PS_REQ write. Once the link has
  // stopped a busy event follows, so the restart delivers no medium idle event and AIFS keeps the value
  // it had at the stop. The engine arms when AIFS reaches 2, so the TX request comes at slot event 9 after
  // the restart if the engine took the slot event at the stop, and at slot event 10 if it did not.
  localparam int EDGE_AIFSN = 10;
  localparam real EDGE_LEAD = 12.0;     // clk_core cycles from the trial start to the PS_REQ write
  localparam real EDGE_SWEPT = 250.0;   // a stop later than this waited for a sweep
  real edge_offset [$];
  int edge_outcome [$];                 // 0 swept before the stop, 1 taken while stopping, 2 not taken

  task automatic event_edge_trial(real delay, output int outcome);
    bit [31:0] data;
    bit [1:0] response;
    real start;
    longint start_cycle;
    real offset;
    real stopped;
    int request_slot;
    outcome = -1;
    phy_send(0, EV_IDLE);
    core_wait(30);
    cfg_wait();
    start = now();
    start_cycle = core_cycle;
    fork
      begin
        core_until(start + EDGE_LEAD);
        ps_request(0);
      end
      begin
        phy_until(0, start + delay);
        phy_send(0, EV_SLOT);
      end
    join

    // The clk_core half period is rounded to the time precision, so now() drifts from core_cycle over
    // a long run. The offset is therefore taken from differences within the trial.
    offset = last_slot[0] - start - real'(axi_write_edge - start_cycle);
    ps_wait(0, 1'b1);
    stopped = now() - start - real'(axi_write_edge - start_cycle);
    model.links[0].stop_reached(now());
    tx_forbidden[0] = 1'b1;
    phy_send(0, EV_BUSY);
    core_wait(20);
    ps_start(0);

    // slot events until the TX request
    request_slot = 0;
    for (int index = 1; index <= EDGE_AIFSN + 2 && request_slot == 0; index++) begin
      phy_send(0, EV_SLOT);
      phy_wait(0, 3);
      if (tx_seen_edge[0] > last_slot_edge[0])
        request_slot = index;
      else
        core_until(last_slot[0] + 130.0);
    end
    if (request_slot == 0) begin
      fail($sformatf("test set-up: no TX request on link 0 in %0d slot events after the restart", EDGE_AIFSN + 2));
      return;
    end
    phy_wait(0, 2);
    phy_send(0, EV_TX_STARTED, tx_seen_ac[0]);
    phy_wait(0, 12);
    phy_send(0, EV_TX_ENDED, tx_seen_ac[0], 1'b1);

    // The last slot event may have started a sweep, which must end before the next stop request.
    core_until(last_slot[0] + 700.0);
    axi_read(link_address(0, OFFSET_ENGINE), data, response);
    if (data[21:20] != 2'b00 || data[7:4] != 4'd0)
      fail($sformatf("ENGINE link 0 reads %08h after a successful TX, expected no arm, no TX and ECW 0 for AC 1",
                     data));

    if (stopped > EDGE_SWEPT) begin
      outcome = 0;
      if (request_slot != EDGE_AIFSN - 1)
        fail($sformatf("link 0 raised its TX request at slot event %0d after the restart, expected %0d, and the slot event %0.2f cycles from the PS_REQ write started a sweep before the stop",
                       request_slot, EDGE_AIFSN - 1, offset));
    end else if (request_slot == EDGE_AIFSN - 1)
      outcome = 1;
    else if (request_slot == EDGE_AIFSN)
      outcome = 2;
    else
      fail($sformatf("link 0 raised its TX request at slot event %0d after the restart, expected %0d or %0d",
                     request_slot, EDGE_AIFSN - 1, EDGE_AIFSN));
    if (outcome >= 0) begin
      edge_offset.push_back(offset);
      edge_outcome.push_back(outcome);
    end
  endtask

  // A slot event taken from the FIFO in the first stopping cycle is not marked for a sweep, and the link
  // stops no earlier than the second stopping cycle, later if that cycle delivers an event. Unmarked slot
  // events taken in those two cycles reach the engine, so along the port a slot event that the engine
  // did not take comes more than two clk_core cycles after the last one that was swept.
  task automatic test_ps_event_edge();
    bit [31:0] normal [4];
    bit [1:0] response;
    real last_swept;
    real first_lost;
    real swept_delay;
    real lost_delay;
    int outcome;
    string text;
    test_start("ps_event_edge");
    fresh_start();
    for (int ac = 0; ac < 4; ac++)
      normal[ac] = edca_word((ac == 1) ? EDGE_AIFSN : 0, 0, 0, 30);
    configure_link(0, normal, normal, 16, 100, 50, 4, 16'h3A5C);
    setup_station(40, 3'b001, 1'b1, 1, 500, 32'b0, 0);
    core_wait(40);
    model.links[0].lose_edca(now(), "AIFS at a stop is measured by the test");
    edge_offset.delete();
    edge_outcome.delete();

    // coarse pass until a slot event is not taken
    swept_delay = -1.0;
    lost_delay = -1.0;
    for (real delay = 6.0; delay < 40.0 && lost_delay < 0.0; delay += 2.0) begin
      event_edge_trial(delay, outcome);
      if (outcome == 0)
        swept_delay = delay;
      if (outcome == 2)
        lost_delay = delay;
    end
    if (swept_delay < 0.0 || lost_delay < 0.0) begin
      fail($sformatf("test set-up: the coarse pass found no swept and not taken slot events (last swept at delay %0.1f, first not taken at %0.1f)",
                     swept_delay, lost_delay));
      return;
    end

    // fine passes across the stop
    for (int pass = 0; pass < 2; pass++)
      for (real delay = swept_delay - 0.5 + 0.25 * pass; delay <= lost_delay + 0.5; delay += 0.5)
        event_edge_trial(delay, outcome);

    // order along the port and the gap
    last_swept = -1.0e9;
    first_lost = 1.0e9;
    foreach (edge_outcome[index]) begin
      if (edge_outcome[index] == 0 && edge_offset[index] > last_swept)
        last_swept = edge_offset[index];
      if (edge_outcome[index] == 2 && edge_offset[index] < first_lost)
        first_lost = edge_offset[index];
    end
    text = "";
    foreach (edge_outcome[index])
      text = {text, $sformatf(" %0.2f:%0d", edge_offset[index], edge_outcome[index])};
    $display("ps_event_edge: offset:outcome (0 swept, 1 taken while stopping, 2 not taken)%s", text);
    foreach (edge_outcome[index]) begin
      if (edge_outcome[index] != 0 && edge_offset[index] < last_swept)
        fail($sformatf("slot event %0.2f cycles from the PS_REQ write was not swept, and a later one at %0.2f was",
                       edge_offset[index], last_swept));
      if (edge_outcome[index] != 2 && edge_offset[index] > first_lost)
        fail($sformatf("slot event %0.2f cycles from the PS_REQ write reached the engine, and an earlier one at %0.2f did not",
                       edge_offset[index], first_lost));
    end
    if (first_lost - last_swept <= 2.0)
      fail($sformatf("slot events %0.2f and %0.2f cycles from the PS_REQ write were swept and not taken, at most two clk_core cycles apart, so a slot event delivered as the link stopped was lost",
                     last_swept, first_lost));

    core_wait(100);
    ind_context_write(0, 40, context_word(1'b0, 1'b0, 0, 0, 32'b0, 0), response);
    station_links[40] = 3'b000;
  endtask

  // TEST: ROUND ROBIN
  // Link 1 sends a set and its last user is held on desc_ while links 0 and 2 arm. Once the held user is
  // accepted, link 2 follows link 1 and is served first. In the second trial link 2 arms first, and the
  // slot event that raises its request sweeps a new list into its buffer while its set waits.
  task automatic round_robin_trial(int trial, bit new_list);
    int order [$];
    int stations [4];
    bit held;
    real armed;
    real released;
    string trial_name;
    trial_name = new_list ? "link 2 armed first and given a new list" : "link 0 armed first";
    stations = '{10 + trial, 266 + trial, 522 + trial, 778 + trial};
    setup_station(stations[0], 3'b001, 1'b1, 2, 900, 32'b0, 0);
    setup_station(stations[1], 3'b010, 1'b1, 2, 800, 32'b0, 0);
    setup_station(stations[2], 3'b010, 1'b1, 2, 700, 32'b0, 0);
    setup_station(stations[3], 3'b100, 1'b1, 2, 600, 32'b0, 0);
    fork
      phy_send(0, EV_IDLE);
      phy_send(1, EV_IDLE);
      phy_send(2, EV_IDLE);
    join
    for (int link = 0; link < 3; link++)
      next_slot[link] = now() + 100.0 + 20.0 * link;
    fork
      send_slot_at(0, 700);
      send_slot_at(1, 700);
      send_slot_at(2, 700);
    join
    core_until(last_slot[2] + 610.0);

    // link 1 sends its set up to its last user, which stays on desc_
    next_slot[1] = now() + 40.0;
    send_slot_at(1, 700);
    if (!slot_armed[1])
      fail($sformatf("test set-up: link 1 did not arm in round-robin trial %0d", trial));
    hold_last_user(1, last_slot[1] + 400.0, held);
    if (!held)
      fail($sformatf("test set-up: link 1 does not hold the last user of its set in round-robin trial %0d", trial));

    if (!new_list) begin
      next_slot[0] = now() + 40.0;
      send_slot_at(0, 700);
      if (!slot_armed[0])
        fail($sformatf("test set-up: link 0 did not arm in round-robin trial %0d", trial));
      next_slot[2] = now() + 60.0;
      send_slot_at(2, 700);
      if (!slot_armed[2])
        fail($sformatf("test set-up: link 2 did not arm in round-robin trial %0d", trial));
      core_until(last_slot[2] + 150.0);
    end else begin
      next_slot[2] = now() + 40.0;
      send_slot_at(2, 700);
      armed = last_slot[2];
      if (!slot_armed[2])
        fail($sformatf("test set-up: link 2 did not arm in round-robin trial %0d", trial));
      next_slot[0] = now() + 60.0;
      send_slot_at(0, 700);
      if (!slot_armed[0])
        fail($sformatf("test set-up: link 0 did not arm in round-robin trial %0d", trial));
      next_slot[2] = armed + 640.0;
      send_slot_at(2, 700);
      phy_wait(2, 3);
      if (tx_seen_edge[2] <= last_slot_edge[2])
        fail($sformatf("test set-up: no TX request on link 2 in round-robin trial %0d", trial));
      else
        phy_send(2, EV_TX_STARTED, tx_seen_ac[2]);
      core_until(last_slot[2] + 620.0);
    end

    released = now();
    ready_force_high = 1'b1;
    core_until(released + 200.0);
    foreach (desc_seen[index])
      if (desc_seen[index].at >= released && desc_seen[index].kind == 1)
        order.push_back(desc_seen[index].link);
    if (order.size() < 2 || order[0] != 2 || order[1] != 0)
      fail($sformatf("round robin after link 1, %s: sets of links%s once the held user was accepted, expected 2 0",
                     trial_name, station_list(order)));

    // the TX of every arm
    if (new_list) begin
      wait_set_done(2, 300);
      phy_send(2, EV_TX_ENDED, tx_seen_ac[2], 1'b1);
    end
    ready_pinned = 1'b0;
    ready_force_high = 1'b0;
    fork
      slot_step(0, 700);
      slot_step(1, 700);
      if (!new_list)
        slot_step(2, 700);
    join
    fork
      deactivate(0, {stations[0]});
      deactivate(1, {stations[1], stations[2]});
      deactivate(2, {stations[3]});
    join
    foreach (stations[index])
      station_links[stations[index]] = 3'b000;
  endtask

  task automatic test_round_robin();
    test_start("round_robin");
    fresh_start();
    for (int link = 0; link < 3; link++)
      configure_fixed(link, 1, 0, 3000, 1000);
    round_robin_trial(0, 1'b0);
    round_robin_trial(1, 1'b1);
  endtask

  // TEST: EVENTS THAT THE ENGINE IGNORES
  // The ledger follows each arm as the EDCA engine does. A TX ended while an arm waits for its request
  // (link 0) and a TX not started during a TX (link 1) leave the TXOP open, and the TXOP is charged in
  // full when its TX ends.
  task automatic expect_engine(int link, bit [2:0] state, string when);
    bit [31:0] data;
    bit [1:0] response;
    axi_read(link_address(link, OFFSET_ENGINE), data, response);
    if (data[22:20] != state)
      fail($sformatf("ENGINE link %0d reads %08h %s, expected bits 22:20 = %0d", link, data, when, state));
    axi_check(link_address(link, OFFSET_ENGINE), $sformatf("ENGINE link %0d %s", link, when));
  endtask

  task automatic test_ledger_ignored();
    int first [$];
    int second [$];
    int ac;
    test_start("ledger_ignored");
    fresh_start();
    for (int link = 0; link < 2; link++)
      configure_fixed(link, 1, 0, 2000, 1000, 150, 40, 5);
    first = '{20, 276};
    second = '{532, 788};
    setup_station(first[0], 3'b001, 1'b1, 2, 3000, 32'b0, 0);
    setup_station(first[1], 3'b001, 1'b1, 2, 2000, 32'b0, 0);
    setup_station(second[0], 3'b010, 1'b1, 2, 3000, 32'b0, 0);
    setup_station(second[1], 3'b010, 1'b1, 2, 2000, 32'b0, 0);
    fork
      phy_send(0, EV_IDLE);
      phy_send(1, EV_IDLE);
    join
    next_slot[0] = now() + 100.0;
    next_slot[1] = now() + 140.0;
    fork
      send_slot_at(0, 700);
      send_slot_at(1, 700);
    join

    // link 0: TX ended while the arm waits, with its trigger held on desc_
    core_until(last_slot[0] + 610.0);
    ready_hold_low = 1'b1;
    send_slot_at(0, 700);
    if (!slot_armed[0])
      fail("test set-up: link 0 did not arm");
    core_until(last_slot[0] + 100.0);
    phy_send(0, EV_TX_ENDED, 2, 1'b1);
    core_wait(30);
    expect_engine(0, 3'b101, "after TX ended with an arm outstanding and no TX in progress");
    axi_check(link_address(0, OFFSET_LEDGER_LAST), "LEDGER_LAST link 0 after an ignored TX ended");
    ready_hold_low = 1'b0;
    core_until(last_slot[0] + 610.0);
    slot_step(0, 700);
    core_wait(24);
    axi_check(link_address(0, OFFSET_LEDGER_LAST), "LEDGER_LAST link 0 after the TX of its arm");

    // link 1: TX not started during the TX of its arm
    send_slot_at(1, 700);
    if (!slot_armed[1])
      fail("test set-up: link 1 did not arm");
    core_until(last_slot[1] + 610.0);
    send_slot_at(1, 700);
    phy_wait(1, 3);
    if (tx_seen_edge[1] <= last_slot_edge[1])
      fail("test set-up: no TX request on link 1");
    else begin
      ac = tx_seen_ac[1];
      phy_wait(1, 4);
      phy_send(1, EV_TX_STARTED, ac);
      core_wait(30);
      expect_engine(1, 3'b110, "during its TX");
      phy_send(1, EV_TX_NOT_STARTED, ac);
      core_wait(30);
      expect_engine(1, 3'b110, "after TX not started during a TX");
      axi_check(link_address(1, OFFSET_LEDGER_LAST), "LEDGER_LAST link 1 after an ignored TX not started");
      phy_wait(1, 20);
      phy_send(1, EV_TX_ENDED, ac, 1'b1);
      core_wait(24);
      axi_check(link_address(1, OFFSET_LEDGER_LAST), "LEDGER_LAST link 1 after the TX of its arm");
    end
    core_until(last_slot[1] + 610.0);
    fork
      deactivate(0, first);
      deactivate(1, second);
    join
    foreach (first[index])
      station_links[first[index]] = 3'b000;
    foreach (second[index])
      station_links[second[index]] = 3'b000;
  endtask


  // WATCHDOG
  real watchdog_us = 200.0;

  // A run can name several tests, separated by commas, which run one after the other.
  function automatic void split_names(string list, ref string names [$]);
    int from;
    names.delete();
    from = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        if (index > from)
          names.push_back(list.substr(from, index - 1));
        from = index + 1;
      end
  endfunction

  initial begin : watchdog
    string list;
    string names [$];
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    split_names(list, names);
    watchdog_us = 0.0;
    foreach (names[index])
      case (names[index])
        "workload": watchdog_us += 120.0;
        "mutimer": watchdog_us += 150.0;
        "unaligned", "mutimer_stop": watchdog_us += 40.0;
        default: watchdog_us += 250.0;
      endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog: the run did not finish in %0.1f us", watchdog_us);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // MAIN
  initial begin : main
    string names [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("depth=%d", depth))
      depth = 4;
    rng = new(seed);
    ready_rng = new(seed + 7777);
    model = new(depth);
    trace = $test$plusargs("trace");
    for (int link = 0; link < 3; link++)
      model.links[link].trace_lists = $test$plusargs("trace_lists");
    void'($value$plusargs("trace_station=%d", model.trace_station));
    for (int link = 0; link < 3; link++)
      for (int lane = 0; lane < 4; lane++)
        lane_pushes[link][lane] = 0;
    $display("RUN test %s seed %0d depth %0d period %0.4f ns", test_name, seed, depth, period_ns);
    power_on_reset();
    split_names(test_name, names);
    if (names.size() == 0)
      fail("no test named");
    foreach (names[index])
      case (names[index])
        "workload": test_workload();
        "resets": test_resets();
        "powersave": test_powersave();
        "collisions": test_collisions();
        "ledger": test_ledger();
        "ledger_race": test_ledger_race();
        "arm_race": test_arm_race();
        "backpressure": test_backpressure();
        "queues": test_queues();
        "mutimer": test_mutimer();
        "reloads": test_reloads();
        "reload_wait": test_reload_wait();
        "reload_sets": test_reload_sets();
        "unaligned": test_unaligned();
        "mutimer_stop": test_mutimer_stop();
        "assoc_mu": test_assoc_mu();
        "ps_seed": test_ps_seed();
        "ps_assoc": test_ps_assoc();
        "ps_assoc_update": test_ps_assoc_update();
        "ps_refill_slot": test_ps_refill_slot();
        "ps_phy_reset": test_ps_phy_reset();
        "ps_event_edge": test_ps_event_edge();
        "ps_refill_sweeps": test_ps_refill_sweeps();
        "round_robin": test_round_robin();
        "ledger_ignored": test_ledger_ignored();
        default: fail($sformatf("no test named %s", names[index]));
      endcase
    finish_run();
  end

endmodule
