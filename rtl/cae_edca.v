// EDCA contention engine of one link.
module cae_edca #(
  // verilator lint_off UNUSEDPARAM
  parameter LINK = 0
  // verilator lint_on UNUSEDPARAM
) (
  input          clk,
  input          rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  [255:0] edca_params,   // [15:12] of each word is reserved
  // verilator lint_on UNUSEDSIGNAL
  input  [15:0]  lfsr_seed,
  input          lfsr_load,
  input          ev_valid,
  input  [3:0]   ev_type,
  // verilator lint_off UNUSEDSIGNAL
  input  [1:0]   ev_ac,         // outcomes apply to the armed AC
  // verilator lint_on UNUSEDSIGNAL
  input          ev_success,
  input  [3:0]   ev_count,
  input          phy_abort,
  input          backlog_valid,
  input  [3:0]   backlog_ac,
  input          mu_valid,
  input  [3:0]   mu_active,
  input          link_stop,
  output         arm_valid,
  output [1:0]   arm_ac,
  output [3:0]   arm_count,
  output [15:0]  arm_txop,
  output         busy,
  output [21:0]  engine_status
);

  // ARM STATE
  reg        arm_outstanding;
  reg        tx_in_progress;
  reg        arm_valid_reg;
  reg [1:0]  armed_ac;
  reg [3:0]  arm_count_reg;
  reg [15:0] arm_txop_reg;

  // BUILDER BACKLOG
  // The backlog comes from the common region across the notch corner, so it is registered
  // here. It changes at most once per list, far from the slot events that read it.
  reg        backlog_valid_q;
  reg [3:0]  backlog_ac_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      backlog_valid_q <= 1'b0;
      backlog_ac_q    <= 4'd0;
    end else begin
      backlog_valid_q <= backlog_valid;
      backlog_ac_q    <= backlog_ac;
    end
  end

  // EVENT DECODE
  wire event_live   = ev_valid && !phy_abort;
  wire slot_event   = event_live && (ev_type == 4'd1);
  wire idle_event   = event_live && (ev_type == 4'd3);
  wire start_event  = event_live && (ev_type == 4'd4) && arm_outstanding;
  wire end_event    = event_live && (ev_type == 4'd5) && tx_in_progress;
  wire cancel_event = event_live && ((ev_type == 4'd6) || (ev_type == 4'd7)) && arm_outstanding;
  wire abort        = phy_abort && (arm_outstanding || tx_in_progress);
  wire counting     = slot_event && !arm_outstanding && !tx_in_progress;

  wire outcome_draw    = end_event || cancel_event || abort;
  wire outcome_grow    = end_event && !ev_success;
  wire outcome_restart = end_event && ev_success;

  // PARAMETER SET PER AC
  reg  [3:0]  mu_set;
  wire [15:0] aifsn;
  wire [15:0] ecw_min;
  wire [15:0] ecw_max;
  wire [63:0] txop;

  genvar ac;
  generate
    for (ac = 0; ac < 4; ac = ac + 1) begin : g_set
      wire [11:0] normal_fields = edca_params[32*ac +: 12];
      wire [15:0] normal_txop   = edca_params[32*ac + 16 +: 16];
      wire [11:0] mu_fields     = edca_params[128 + 32*ac +: 12];
      wire [15:0] mu_txop       = edca_params[128 + 32*ac + 16 +: 16];

      assign aifsn[4*ac +: 4]   = mu_set[ac] ? mu_fields[3:0]  : normal_fields[3:0];
      assign ecw_min[4*ac +: 4] = mu_set[ac] ? mu_fields[7:4]  : normal_fields[7:4];
      assign ecw_max[4*ac +: 4] = mu_set[ac] ? mu_fields[11:8] : normal_fields[11:8];
      assign txop[16*ac +: 16]  = mu_set[ac] ? mu_txop         : normal_txop;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      mu_set <= 4'd0;
    end else if (mu_valid) begin
      mu_set <= mu_active;
    end
  end

  // EXPIRY AND INTERNAL COLLISIONS
  wire [15:0] aifs;
  wire [59:0] backoff;
  wire [3:0]  expire;
  wire [3:0]  expire_above = {1'b0, expire[3], |expire[3:2], |expire[3:1]};
  wire [3:0]  collide      = expire & expire_above;
  wire        arm_now      = |expire;
  wire [1:0]  win_ac       = expire[3] ? 2'd3 : expire[2] ? 2'd2 : expire[1] ? 2'd1 : 2'd0;

  // The expiry test runs on the counts before this slot's decrement, where
  // AIFS plus backoff must be at most two.
  generate
    for (ac = 0; ac < 4; ac = ac + 1) begin : g_expire
      wire [3:0]  aifs_now    = aifs[4*ac +: 4];
      wire [14:0] backoff_now = backoff[15*ac +: 15];
      wire        contends    = backlog_valid_q && backlog_ac_q[ac] && (aifsn[4*ac +: 4] != 4'd0) && !link_stop;
      wire        near_zero   = ((aifs_now == 4'd0) && (backoff_now <= 15'd2))
                             || ((aifs_now == 4'd1) && (backoff_now <= 15'd1))
                             || ((aifs_now == 4'd2) && (backoff_now == 15'd0));

      assign expire[ac] = counting && contends && near_zero;
    end
  endgenerate

  // BACKOFF DRAWS
  // Draws of one cycle take successive LFSR steps in AC order.
  wire [3:0]  draw;
  wire [63:0] step;
  wire [1:0]  rank1 = {1'b0, draw[0]};
  wire [1:0]  rank2 = {1'b0, draw[0]} + {1'b0, draw[1]};
  wire [1:0]  rank3 = {1'b0, draw[0]} + {1'b0, draw[1]} + {1'b0, draw[2]};
  wire [2:0]  draw_total = {2'b0, draw[0]} + {2'b0, draw[1]} + {2'b0, draw[2]} + {2'b0, draw[3]};
  wire [59:0] drawn = {step[16*rank3 +: 15], step[16*rank2 +: 15], step[16*rank1 +: 15], step[14:0]};
  reg  [15:0] lfsr;
  wire [15:0] lfsr_next = (draw_total == 3'd0) ? lfsr
                        : (draw_total == 3'd1) ? step[15:0]
                        : (draw_total == 3'd2) ? step[31:16]
                        : (draw_total == 3'd3) ? step[47:32]
                        : step[63:48];

  generate
    for (ac = 0; ac < 4; ac = ac + 1) begin : g_step
      wire [15:0] previous = (ac == 0) ? lfsr : step[16*ac-1 -: 16];

      assign step[16*ac +: 16] = {1'b0, previous[15:1]} ^ (previous[0] ? 16'hB400 : 16'h0000);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= lfsr_seed;
    end else if (lfsr_load) begin
      lfsr <= lfsr_seed;
    end else begin
      lfsr <= lfsr_next;
    end
  end

  // AC COUNTERS AND CONTENTION WINDOW
  wire [15:0] ecw;

  generate
    for (ac = 0; ac < 4; ac = ac + 1) begin : g_ac
      reg  [3:0]  aifs_reg;
      reg  [14:0] backoff_reg;
      reg  [3:0]  ecw_reg;

      wire        outcome_here = (armed_ac == ac);
      wire        grow         = collide[ac] || (outcome_grow && outcome_here);
      wire        restart      = outcome_restart && outcome_here;
      wire [3:0]  limit        = ecw_max[4*ac +: 4];
      wire [3:0]  ecw_grown    = (ecw_reg >= limit) ? limit : ecw_reg + 4'd1;
      wire [3:0]  ecw_next     = restart ? ecw_min[4*ac +: 4] : grow ? ecw_grown : ecw_reg;
      wire [14:0] window_mask  = ~(15'h7FFF << ecw_next);
      wire [14:0] new_backoff  = drawn[15*ac +: 15] & window_mask;

      assign draw[ac] = collide[ac] || (outcome_draw && outcome_here);

      always @(posedge clk) begin
        if (!rst_n) begin
          aifs_reg    <= edca_params[32*ac +: 4];
          backoff_reg <= 15'd0;
          ecw_reg     <= edca_params[32*ac + 4 +: 4];
        end else begin
          if (idle_event) begin
            aifs_reg <= aifsn[4*ac +: 4];
          end else if (counting && (aifs_reg != 4'd0)) begin
            aifs_reg <= aifs_reg - 4'd1;
          end

          if (draw[ac]) begin
            backoff_reg <= new_backoff;
          end else if (counting && (aifs_reg == 4'd0) && (backoff_reg != 15'd0)) begin
            backoff_reg <= backoff_reg - 15'd1;
          end

          ecw_reg <= ecw_next;
        end
      end

      assign aifs[4*ac +: 4]       = aifs_reg;
      assign backoff[15*ac +: 15]  = backoff_reg;
      assign ecw[4*ac +: 4]        = ecw_reg;
    end
  endgenerate

  // ARM AND TX TRACKING
  always @(posedge clk) begin
    if (!rst_n) begin
      arm_valid_reg   <= 1'b0;
      arm_outstanding <= 1'b0;
      tx_in_progress  <= 1'b0;
    end else begin
      arm_valid_reg <= arm_now;
      if (arm_now) begin
        arm_outstanding <= 1'b1;
      end else if (start_event || cancel_event || abort) begin
        arm_outstanding <= 1'b0;
      end
      if (start_event) begin
        tx_in_progress <= 1'b1;
      end else if (end_event || abort) begin
        tx_in_progress <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (arm_now) begin
      armed_ac      <= win_ac;
      arm_count_reg <= ev_count;
      arm_txop_reg  <= txop[16*win_ac +: 16];
    end
  end

  assign arm_valid     = arm_valid_reg;
  assign arm_ac        = armed_ac;
  assign arm_count     = arm_count_reg;
  assign arm_txop      = arm_txop_reg;
  assign busy          = arm_outstanding || tx_in_progress;
  assign engine_status = {tx_in_progress, arm_outstanding, mu_set, ecw};

endmodule
