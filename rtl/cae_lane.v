// Context update lane: one bank, its update queue and its share of the sweep.
module cae_lane #(
  parameter CANDIDATE_DEPTH = 8,
  parameter LANE            = 0
) (
  input             clk,
  input             rst_n,

  // SWEEP
  input             sweep_hold,
  input             sweep_read,
  input             sweep_tick,
  input      [7:0]  sweep_addr,
  output            busy,
  output            queue_empty,
  output reg        cand_valid,
  output reg [11:0] cand_key,
  output reg [9:0]  cand_station,
  output reg [1:0]  cand_ac,
  output reg        unknown_due,
  output reg [3:0]  mu_live,

  // PUSH PORTS
  input             reload_push,
  input      [7:0]  reload_addr,
  output            reload_room,       // one more reload fits
  output            reload_room_two,   // two more reloads fit
  output            reload_queued,     // a reload waits in the queue
  input             soft_push,
  input             soft_write,
  input      [7:0]  soft_addr,
  input             status_push,
  input      [1:0]  status_kind,
  input      [7:0]  status_addr,
  input      [14:0] status_data,
  output reg        status_credit,

  // UPDATE OPERANDS
  input      [15:0] trig_interval,
  input      [7:0]  ps_ticks,
  input      [15:0] ps_slots,
  input      [63:0] soft_wdata,
  output            soft_done,

  // BANK
  output            bank_ce,
  output            bank_we,
  output     [7:0]  bank_addr,
  output     [63:0] bank_wdata,
  input      [63:0] bank_rdata
);

  localparam       QUEUE_DEPTH  = CANDIDATE_DEPTH + 8;
  localparam       ENTRY_BITS   = 26;
  localparam [5:0] QUEUE_SIZE   = QUEUE_DEPTH[5:0];
  localparam [4:0] RELOAD_LIMIT = CANDIDATE_DEPTH[4:0];

  localparam [2:0] KIND_STATUS     = 3'd0;
  localparam [2:0] KIND_ASSOC      = 3'd1;
  localparam [2:0] KIND_DISASSOC   = 3'd2;
  localparam [2:0] KIND_REFILL     = 3'd3;
  localparam [2:0] KIND_RELOAD     = 3'd4;
  localparam [2:0] KIND_SOFT_READ  = 3'd5;
  localparam [2:0] KIND_SOFT_WRITE = 3'd6;

  function [4:0] wrap;
    input [5:0] position;
    begin
      if (position >= QUEUE_SIZE)
        wrap = position[4:0] - QUEUE_SIZE[4:0];
      else
        wrap = position[4:0];
    end
  endfunction

  // UPDATE QUEUE
  reg  [ENTRY_BITS*QUEUE_DEPTH-1:0] queue;
  reg  [4:0]  head;
  reg  [4:0]  tail;
  reg  [4:0]  fill;
  reg  [4:0]  reloads;
  reg         pair_read;
  reg         pair_write;

  wire [1:0]  soft_ahead = {1'b0, reload_push};
  wire [1:0]  status_ahead = soft_ahead + {1'b0, soft_push};
  wire [1:0]  push_count = status_ahead + {1'b0, status_push};
  wire [4:0]  soft_slot = wrap({1'b0, tail} + {4'd0, soft_ahead});
  wire [4:0]  status_slot = wrap({1'b0, tail} + {4'd0, status_ahead});

  wire [2:0]  soft_kind = soft_write ? KIND_SOFT_WRITE : KIND_SOFT_READ;
  wire [25:0] reload_entry = {KIND_RELOAD, reload_addr, 15'd0};
  wire [25:0] soft_entry = {soft_kind, soft_addr, 15'd0};
  wire [25:0] status_entry = {1'b0, status_kind, status_addr, status_data};

  // Pushes of one cycle land in the order reload, software, status.
  genvar slot;
  generate
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_slot
      always @(posedge clk) begin
        if (reload_push && tail == slot)
          queue[slot*ENTRY_BITS +: ENTRY_BITS] <= reload_entry;
        else if (soft_push && soft_slot == slot)
          queue[slot*ENTRY_BITS +: ENTRY_BITS] <= soft_entry;
        else if (status_push && status_slot == slot)
          queue[slot*ENTRY_BITS +: ENTRY_BITS] <= status_entry;
      end
    end
  endgenerate

  wire [25:0] head_entry = queue[head*ENTRY_BITS +: ENTRY_BITS];
  wire [2:0]  head_kind = head_entry[25:23];
  wire [14:0] head_data = head_entry[14:0];
  wire        start_pair = ~sweep_hold & ~pair_read & (fill != 5'd0);
  wire        pop_reload = start_pair & (head_kind == KIND_RELOAD);

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 5'd0;
      tail <= 5'd0;
      fill <= 5'd0;
      reloads <= 5'd0;
    end else begin
      if (start_pair)
        head <= wrap({1'b0, head} + 6'd1);
      tail <= wrap({1'b0, tail} + {4'd0, push_count});
      fill <= fill + {3'd0, push_count} - {4'd0, start_pair};
      reloads <= reloads + {4'd0, reload_push} - {4'd0, pop_reload};
    end
  end

  assign queue_empty = (fill == 5'd0);
  assign reload_room = (reloads < RELOAD_LIMIT);
  assign reload_room_two = (reloads < RELOAD_LIMIT - 5'd1);
  assign reload_queued = (reloads != 5'd0);

  // QUEUED OPERATION
  reg  [7:0]  op_addr;
  reg         op_set_active;
  reg         op_active;
  reg         op_set_status;
  reg  [14:0] op_status;
  reg         op_set_trig;
  reg  [15:0] op_trig;
  reg  [15:0] op_trig_sub;
  reg  [7:0]  op_mu_sub;
  reg         op_set_word;
  reg         op_writes;
  reg         op_soft;
  reg         op_credit;

  // The write-back fields are decoded here, a cycle ahead of the read, so
  // the read-modify-write only sees register-side selects. An association
  // clears the MU-EDCA timers by subtracting 255 through the saturating path,
  // and takes its buffer status from its data, which u_status sends as 0
  // except for the refill of a station associated during a stop.
  always @(posedge clk) begin
    if (start_pair) begin
      op_addr <= head_entry[22:15];
      op_set_active <= (head_kind == KIND_ASSOC) | (head_kind == KIND_DISASSOC) | (head_kind == KIND_REFILL);
      op_active <= (head_kind == KIND_ASSOC) | (head_kind == KIND_REFILL);
      op_set_status <= (head_kind == KIND_STATUS) | (head_kind == KIND_ASSOC) | (head_kind == KIND_REFILL);
      op_status <= head_data;
      op_set_trig <= (head_kind == KIND_ASSOC) | (head_kind == KIND_RELOAD);
      op_trig <= (head_kind == KIND_RELOAD) ? trig_interval : 16'd0;
      op_trig_sub <= (head_kind == KIND_REFILL) ? ps_slots : 16'd0;
      op_mu_sub <= (head_kind == KIND_ASSOC) ? 8'hFF : (head_kind == KIND_REFILL) ? ps_ticks : 8'd0;
      op_set_word <= (head_kind == KIND_SOFT_WRITE);
      op_writes <= (head_kind != KIND_SOFT_READ);
      op_soft <= (head_kind == KIND_SOFT_READ) | (head_kind == KIND_SOFT_WRITE);
      op_credit <= ~head_kind[2];
    end
  end

  // PAIR SEQUENCE
  reg         sweep_pass;   // sweep write-back cycle

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_read <= 1'b0;
      pair_write <= 1'b0;
      sweep_pass <= 1'b0;
      status_credit <= 1'b0;
    end else begin
      pair_read <= start_pair;
      pair_write <= pair_read;
      sweep_pass <= sweep_read;
      status_credit <= pair_write & op_credit;
    end
  end

  assign busy = pair_read | pair_write;
  assign soft_done = pair_write & op_soft;

  // BANK PINS
  wire        sweep_slot = sweep_read | sweep_pass;
  wire        queue_write = pair_write & op_writes;

  assign bank_ce = sweep_slot | pair_read | queue_write;
  assign bank_we = sweep_pass | queue_write;
  assign bank_addr = sweep_slot ? sweep_addr : op_addr;

  // READ-MODIFY-WRITE
  wire        set_active = op_set_active & ~sweep_pass;
  wire        set_status = op_set_status & ~sweep_pass;
  wire        set_trig = op_set_trig & ~sweep_pass;
  wire        set_word = op_set_word & ~sweep_pass;
  wire [15:0] trig_sub = sweep_pass ? 16'd1 : op_trig_sub;
  wire [7:0]  mu_sub = sweep_pass ? {7'd0, sweep_tick} : op_mu_sub;

  // Inactive contexts go back unchanged during a sweep.
  wire        keep_timers = sweep_pass & ~bank_rdata[63];

  wire [16:0] trig_diff = {1'b0, bank_rdata[15:0]} - {1'b0, trig_sub};
  wire [15:0] trig_floor = trig_diff[16] ? 16'd0 : trig_diff[15:0];
  wire [15:0] trig_next = keep_timers ? bank_rdata[15:0] : trig_floor;
  wire [31:0] mu_next;

  genvar ac;
  generate
    for (ac = 0; ac < 4; ac = ac + 1) begin : g_mu
      wire [7:0] mu_old = bank_rdata[16+8*ac +: 8];
      wire [8:0] mu_diff = {1'b0, mu_old} - {1'b0, mu_sub};
      wire [7:0] mu_floor = mu_diff[8] ? 8'd0 : mu_diff[7:0];
      assign mu_next[8*ac +: 8] = keep_timers ? mu_old : mu_floor;
    end
  endgenerate

  wire [63:0] update_word;

  assign update_word[63] = set_active ? op_active : bank_rdata[63];
  assign update_word[62:48] = set_status ? op_status : bank_rdata[62:48];
  assign update_word[47:16] = mu_next;
  assign update_word[15:0] = set_trig ? op_trig : trig_next;
  assign bank_wdata = set_word ? soft_wdata : update_word;

  // SWEEP RESULTS
  wire        due = bank_rdata[63] & ~|bank_rdata[15:1] & (~bank_rdata[62] | |bank_rdata[59:48]);
  wire [3:0]  mu_after;

  generate
    for (ac = 0; ac < 4; ac = ac + 1) begin : g_live
      wire [7:0] mu_old = bank_rdata[16+8*ac +: 8];
      assign mu_after[ac] = sweep_tick ? |mu_old[7:1] : |mu_old;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      unknown_due <= 1'b0;
      mu_live <= 4'd0;
    end else begin
      cand_valid <= sweep_pass & due & bank_rdata[62];
      unknown_due <= sweep_pass & due & ~bank_rdata[62];
      mu_live <= {4{sweep_pass & bank_rdata[63]}} & mu_after;
    end
  end

  always @(posedge clk) begin
    if (sweep_pass) begin
      cand_key <= bank_rdata[59:48];
      cand_station <= {LANE[1:0], sweep_addr};
      cand_ac <= bank_rdata[61:60];
    end
  end

endmodule
