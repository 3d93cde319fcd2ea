// AXI4-Lite register port with configuration, counters and indirect access.
module cae_registers (
  input          clk,
  input          rst_n,

  // AXI4-LITE
  input          axi_awvalid,
  output         axi_awready,
  input  [15:0]  axi_awaddr,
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
  output         axi_rvalid,
  input          axi_rready,
  output [31:0]  axi_rdata,
  output [1:0]   axi_rresp,

  // POWER SAVE
  output [23:0]  mu_tick_cycles,
  output [2:0]   ps_req,
  input  [2:0]   link_stop,
  input  [2:0]   link_stopped,
  input  [2:0]   link_busy,
  input          common_stopped,

  // INDIRECT ACCESS
  output         ind_valid,
  output         ind_target,
  output [1:0]   ind_link,
  output         ind_write,
  output [9:0]   ind_station,
  output [63:0]  ind_wdata,
  input  [2:0]   link_ind_done,
  input  [191:0] link_ind_rdata,
  input          status_ind_done,
  input  [31:0]  status_ind_rdata,

  // CONFIGURATION
  output [767:0] edca_params,
  output [47:0]  trig_interval,
  output [95:0]  grant,
  output [11:0]  ra_max,
  output [47:0]  lfsr_seed,
  output [2:0]   lfsr_load,

  // COUNTERS AND STATUS
  input  [95:0]  slot_count,
  input  [95:0]  tx_count,
  input  [95:0]  arm_drop,
  input  [95:0]  desc_count,
  input  [95:0]  sweep_skip,
  input  [95:0]  list_drop,
  input  [59:0]  sweep_cycles,
  input  [53:0]  ledger_last,
  input  [65:0]  engine_status,
  input  [2:0]   ledger_open
);

  localparam [1:0]  OKAY     = 2'b00;
  localparam [1:0]  SLVERR   = 2'b10;
  localparam [31:0] BLOCK_ID = 32'h43414537;

  // EDCA reset fields {TXOP, ECWmax, ECWmin, AIFSN}, normal set AC 0 in the low bits
  localparam [223:0] EDCA_RESET = {
    16'd2080, 4'd6,  4'd5, 4'd5,
    16'd4096, 4'd7,  4'd6, 4'd5,
    16'd2528, 4'd9,  4'd8, 4'd8,
    16'd2528, 4'd10, 4'd8, 4'd9,
    16'd2080, 4'd3,  4'd2, 4'd2,
    16'd4096, 4'd4,  4'd3, 4'd2,
    16'd2528, 4'd6,  4'd4, 4'd3,
    16'd2528, 4'd10, 4'd4, 4'd7
  };

  // Word offsets of the common registers
  localparam [5:0] ID_WORD        = 6'd0;
  localparam [5:0] MU_TICK_WORD   = 6'd1;
  localparam [5:0] PS_REQ_WORD    = 6'd4;
  localparam [5:0] PS_STATUS_WORD = 6'd5;
  localparam [5:0] IND_ADDR_WORD  = 6'd8;
  localparam [5:0] IND_WDATA0_WORD = 6'd9;
  localparam [5:0] IND_WDATA1_WORD = 6'd10;
  localparam [5:0] IND_CMD_WORD   = 6'd11;
  localparam [5:0] IND_RDATA0_WORD = 6'd12;
  localparam [5:0] IND_RDATA1_WORD = 6'd13;

  // Word offsets inside a link block
  localparam [5:0] TRIG_INTERVAL_WORD = 6'd8;
  localparam [5:0] GRANT_WORD         = 6'd9;
  localparam [5:0] RA_WORD            = 6'd10;
  localparam [5:0] LFSR_SEED_WORD     = 6'd11;

  function mapped;
    input [13:0] word;
    begin
      if (word[13:6] == 8'd0)
        mapped = (word[5:0] <= MU_TICK_WORD) ||
                 (word[5:0] == PS_REQ_WORD) || (word[5:0] == PS_STATUS_WORD) ||
                 (word[5:0] >= IND_ADDR_WORD && word[5:0] <= IND_RDATA1_WORD);
      else if (word[13:8] == 6'd0)
        mapped = (word[5:0] <= LFSR_SEED_WORD) || (word[5:0] >= 6'd16 && word[5:0] <= 6'd24);
      else
        mapped = 1'b0;
    end
  endfunction

  // WRITE CHANNEL
  reg         write_ready;
  reg  [13:0] write_addr;       // address bits 15:2
  reg  [31:0] write_data;
  reg  [3:0]  write_strobe;
  reg         bvalid;
  reg  [1:0]  bresp;
  reg  [13:0] read_addr;        // address bits 15:2

  // AW and W are taken together from registered copies, legal because AXI holds them stable until ready.
  wire        write_fire   = write_ready & axi_awvalid & axi_wvalid;
  wire        top_write    = write_fire & (write_addr[13:6] == 8'd0);
  wire [31:0] strobe_mask  = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  wire [31:0] keep_mask    = ~strobe_mask;
  wire [31:0] write_bits   = write_data & strobe_mask;
  wire        ind_reject;

  always @(posedge clk) begin
    if (!write_ready) begin
      write_addr   <= axi_awaddr[15:2];
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      bvalid      <= 1'b0;
      bresp       <= OKAY;
    end else begin
      write_ready <= ~write_ready & ~bvalid & axi_awvalid & axi_wvalid;
      if (write_fire) begin
        bvalid <= 1'b1;
        bresp  <= (mapped(write_addr) && !ind_reject) ? OKAY : SLVERR;
      end else if (axi_bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready  = write_ready;
  assign axi_bvalid  = bvalid;
  assign axi_bresp   = bresp;

  // COMMON REGISTERS
  reg [23:0] mu_tick;
  reg [2:0]  stop_request;

  always @(posedge clk) begin
    if (!rst_n) begin
      mu_tick      <= 24'h640000;
      stop_request <= 3'd0;
    end else if (top_write) begin
      if (write_addr[5:0] == MU_TICK_WORD)
        mu_tick <= (mu_tick & keep_mask[23:0]) | write_bits[23:0];
      if (write_addr[5:0] == PS_REQ_WORD)
        stop_request <= (stop_request & keep_mask[2:0]) | write_bits[2:0];
    end
  end

  assign mu_tick_cycles = mu_tick;
  assign ps_req         = stop_request;

  // INDIRECT ACCESS
  reg [9:0]  address_station;
  reg [1:0]  address_link;
  reg        address_target;
  reg [63:0] indirect_wdata;
  reg [1:0]  indirect_command;
  reg        indirect_valid;
  reg        indirect_busy;
  reg        indirect_error;
  reg [63:0] indirect_rdata;

  // Link 3 does not exist, so a context access to it is refused like one to a stopped link.
  wire [3:0]  link_blocked  = {1'b1, link_stop | link_busy | link_stopped};
  wire        command_write = top_write & (write_addr[5:0] == IND_CMD_WORD) & write_strobe[0] & ~indirect_busy;
  wire        command_start = command_write & (write_data[0] | write_data[1]);
  assign      ind_reject    = command_start & ~address_target & link_blocked[address_link];

  wire        done_any   = status_ind_done | (|link_ind_done);
  wire [63:0] done_rdata = ({64{link_ind_done[0]}} & link_ind_rdata[63:0]) |
                           ({64{link_ind_done[1]}} & link_ind_rdata[127:64]) |
                           ({64{link_ind_done[2]}} & link_ind_rdata[191:128]) |
                           ({64{status_ind_done}} & {32'd0, status_ind_rdata});

  always @(posedge clk) begin
    if (!rst_n) begin
      address_station <= 10'd0;
      address_link    <= 2'd0;
      address_target  <= 1'b0;
      indirect_wdata  <= 64'd0;
    end else if (top_write) begin
      if (write_addr[5:0] == IND_ADDR_WORD) begin
        address_station <= (address_station & keep_mask[9:0]) | write_bits[9:0];
        address_link    <= (address_link & keep_mask[13:12]) | write_bits[13:12];
        address_target  <= (address_target & keep_mask[16]) | write_bits[16];
      end
      if (write_addr[5:0] == IND_WDATA0_WORD)
        indirect_wdata[31:0] <= (indirect_wdata[31:0] & keep_mask) | write_bits;
      if (write_addr[5:0] == IND_WDATA1_WORD)
        indirect_wdata[63:32] <= (indirect_wdata[63:32] & keep_mask) | write_bits;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      indirect_command <= 2'd0;
      indirect_valid   <= 1'b0;
      indirect_busy    <= 1'b0;
      indirect_error   <= 1'b0;
      indirect_rdata   <= 64'd0;
    end else begin
      indirect_valid <= command_start & ~ind_reject;
      if (command_write)
        indirect_command <= write_data[1:0];
      if (command_start) begin
        indirect_busy  <= ~ind_reject;
        indirect_error <= ind_reject;
      end else if (indirect_busy && done_any) begin
        indirect_busy <= 1'b0;
        if (!indirect_command[1])
          indirect_rdata <= done_rdata;
      end
    end
  end

  assign ind_valid   = indirect_valid;
  assign ind_target  = address_target;
  assign ind_link    = address_link;
  assign ind_write   = indirect_command[1];
  assign ind_station = address_station;
  assign ind_wdata   = indirect_wdata;

  // LINK BLOCKS
  wire [95:0] link_read_word;

  genvar link;
  genvar index;
  generate
    for (link = 0; link < 3; link = link + 1) begin : g_link
      localparam [1:0] BLOCK = link + 1;

      wire link_write = write_fire & (write_addr[13:8] == 6'd0) & (write_addr[7:6] == BLOCK);

      for (index = 0; index < 8; index = index + 1) begin : g_edca
        localparam [5:0] WORD = index;

        reg  [27:0] fields;

        always @(posedge clk) begin
          if (!rst_n)
            fields <= EDCA_RESET[28*index +: 28];
          else if (link_write && write_addr[5:0] == WORD)
            fields <= (fields & {keep_mask[31:16], keep_mask[11:0]}) | {write_bits[31:16], write_bits[11:0]};
        end

        assign edca_params[256*link + 32*index +: 32] = {fields[27:12], 4'd0, fields[11:0]};
      end

      reg  [15:0] interval;
      reg  [31:0] grant_us;
      reg  [3:0]  ra_count;
      reg  [15:0] seed;
      reg         seed_load;   // held while the link's clock is stopped

      always @(posedge clk) begin
        if (!rst_n) begin
          interval  <= 16'd16;
          grant_us  <= 32'h00320064;
          ra_count  <= 4'd4;
          seed      <= 16'hACE1;
          seed_load <= 1'b0;
        end else begin
          seed_load <= (link_write && write_addr[5:0] == LFSR_SEED_WORD) || (seed_load && link_stopped[link]);
          if (link_write) begin
            if (write_addr[5:0] == TRIG_INTERVAL_WORD)
              interval <= (interval & keep_mask[15:0]) | write_bits[15:0];
            if (write_addr[5:0] == GRANT_WORD)
              grant_us <= (grant_us & keep_mask) | write_bits;
            if (write_addr[5:0] == RA_WORD)
              ra_count <= (ra_count & keep_mask[3:0]) | write_bits[3:0];
            if (write_addr[5:0] == LFSR_SEED_WORD)
              seed <= (seed & keep_mask[15:0]) | write_bits[15:0];
          end
        end
      end

      assign trig_interval[16*link +: 16] = interval;
      assign grant[32*link +: 32]         = grant_us;
      assign ra_max[4*link +: 4]          = ra_count;
      assign lfsr_seed[16*link +: 16]     = seed;
      assign lfsr_load[link]              = seed_load;

      // Link block read data, counters straight from clk_core
      reg [31:0] read_word;

      always @(*) begin
        case (read_addr[5:0])
          6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7:
                   read_word = edca_params[256*link + 32*read_addr[2:0] +: 32];
          6'd8:    read_word = {16'd0, interval};
          6'd9:    read_word = grant_us;
          6'd10:   read_word = {28'd0, ra_count};
          6'd11:   read_word = {16'd0, seed};
          6'd16:   read_word = slot_count[32*link +: 32];
          6'd17:   read_word = tx_count[32*link +: 32];
          6'd18:   read_word = arm_drop[32*link +: 32];
          6'd19:   read_word = desc_count[32*link +: 32];
          6'd20:   read_word = sweep_skip[32*link +: 32];
          6'd21:   read_word = list_drop[32*link +: 32];
          6'd22:   read_word = {6'd0, sweep_cycles[20*link + 10 +: 10], 6'd0, sweep_cycles[20*link +: 10]};
          6'd23:   read_word = {14'd0, ledger_last[18*link +: 18]};
          6'd24:   read_word = {9'd0, ledger_open[link], engine_status[22*link +: 22]};
          default: read_word = 32'd0;
        endcase
      end

      assign link_read_word[32*link +: 32] = read_word;
    end
  endgenerate

  // READ CHANNEL
  reg         read_ready;
  reg         read_pending;
  reg         rvalid;
  reg  [31:0] rdata;
  reg  [1:0]  rresp;
  reg  [31:0] read_value;

  wire read_fire = read_ready & axi_arvalid;

  always @(*) begin
    read_value = 32'd0;
    if (read_addr[13:6] == 8'd0) begin
      case (read_addr[5:0])
        ID_WORD:         read_value = BLOCK_ID;
        MU_TICK_WORD:    read_value = {8'd0, mu_tick};
        PS_REQ_WORD:     read_value = {29'd0, stop_request};
        PS_STATUS_WORD:  read_value = {23'd0, common_stopped, 1'b0, link_busy, 1'b0, link_stopped};
        IND_ADDR_WORD:   read_value = {15'd0, address_target, 2'd0, address_link, 2'd0, address_station};
        IND_WDATA0_WORD: read_value = indirect_wdata[31:0];
        IND_WDATA1_WORD: read_value = indirect_wdata[63:32];
        IND_CMD_WORD:    read_value = {indirect_busy, indirect_error, 28'd0, indirect_command};
        IND_RDATA0_WORD: read_value = indirect_rdata[31:0];
        IND_RDATA1_WORD: read_value = indirect_rdata[63:32];
        default:         read_value = 32'd0;
      endcase
    end else if (read_addr[13:8] == 6'd0) begin
      case (read_addr[7:6])
        2'd1:    read_value = link_read_word[31:0];
        2'd2:    read_value = link_read_word[63:32];
        2'd3:    read_value = link_read_word[95:64];
        default: read_value = 32'd0;
      endcase
    end
  end

  always @(posedge clk) begin
    if (!read_ready)
      read_addr <= axi_araddr[15:2];
  end

  // The data is taken one cycle after the handshake, so a write accepted in the same cycle is already visible.
  always @(posedge clk) begin
    if (!rst_n) begin
      read_ready   <= 1'b0;
      read_pending <= 1'b0;
      rvalid       <= 1'b0;
      rdata        <= 32'd0;
      rresp        <= OKAY;
    end else begin
      read_ready   <= ~read_ready & ~read_pending & ~rvalid & axi_arvalid;
      read_pending <= read_fire;
      if (read_pending) begin
        rvalid <= 1'b1;
        rdata  <= read_value;
        rresp  <= mapped(read_addr) ? OKAY : SLVERR;
      end else if (axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  assign axi_arready = read_ready;
  assign axi_rvalid  = rvalid;
  assign axi_rdata   = rdata;
  assign axi_rresp   = rresp;

endmodule
