// TXOP ledger of each link, charged by the builder on accepted descriptors.
module cae_ledger (
  input         clk,
  input         rst_n,

  // ARMS AND EVENTS
  input  [2:0]  arm_valid,
  input  [5:0]  arm_ac,
  input  [47:0] arm_txop,
  input  [2:0]  ev_valid,
  input  [11:0] ev_type,
  input  [2:0]  phy_abort,

  // CHARGES
  input         charge_valid,
  input  [1:0]  charge_link,
  input  [15:0] charge_us,

  // STATE
  output [2:0]  ledger_open,
  output [2:0]  tx_start,       // TX started taken for the outstanding arm
  output [2:0]  tx_live,
  output [2:0]  arm_fail,       // arm ended without a TX start
  output [5:0]  ledger_ac,
  output [47:0] ledger_remaining,
  output [53:0] ledger_last
);

  localparam [3:0] EVENT_TX_STARTED     = 4'd4;
  localparam [3:0] EVENT_TX_ENDED       = 4'd5;
  localparam [3:0] EVENT_TX_NOT_STARTED = 4'd6;
  localparam [3:0] EVENT_ARM_DISCARDED  = 4'd7;

  genvar link;
  generate
    for (link = 0; link < 3; link = link + 1) begin : g_link
      localparam [1:0] LINK = link;

      reg        open;
      reg [1:0]  ac;
      reg [15:0] remaining;
      reg [15:0] charged;
      reg [17:0] last;
      reg        armed;
      reg        started;

      wire [3:0]  event_type = ev_type[4*link +: 4];
      wire        charge     = open & charge_valid & (charge_link == LINK);
      wire [15:0] charged_next   = charged + (charge ? charge_us : 16'd0);

      // ARM OUTCOME
      // Tracked as the EDCA engine does, so a TX started or not started counts only for an
      // outstanding arm and a TX ended only for a TX in progress. The TXOP closes on these alone.
      wire event_live = ev_valid[link] & ~phy_abort[link];
      wire start_now  = armed & event_live & (event_type == EVENT_TX_STARTED);
      wire fail_now   = armed & (phy_abort[link] |
                                 (event_live & ((event_type == EVENT_TX_NOT_STARTED) |
                                                (event_type == EVENT_ARM_DISCARDED))));
      wire tx_ended   = open & started & event_live & (event_type == EVENT_TX_ENDED);
      wire refund     = open & (fail_now | (started & phy_abort[link]));

      always @(posedge clk) begin
        if (!rst_n) begin
          armed   <= 1'b0;
          started <= 1'b0;
        end else begin
          if (arm_valid[link])
            armed <= 1'b1;
          else if (start_now | fail_now)
            armed <= 1'b0;

          if (start_now)
            started <= 1'b1;
          else if (phy_abort[link] | (event_live & (event_type == EVENT_TX_ENDED)))
            started <= 1'b0;
        end
      end

      // TXOP
      always @(posedge clk) begin
        if (!rst_n) begin
          open <= 1'b0;
          last <= 18'd0;
        end else if (arm_valid[link]) begin
          open <= 1'b1;
        end else if (tx_ended) begin
          open <= 1'b0;
          last <= {ac, charged_next};
        end else if (refund) begin
          open <= 1'b0;
          last <= {ac, 16'd0};
        end
      end

      always @(posedge clk) begin
        if (arm_valid[link]) begin
          ac        <= arm_ac[2*link +: 2];
          remaining <= arm_txop[16*link +: 16];
          charged   <= 16'd0;
        end else if (charge) begin
          remaining <= remaining - charge_us;
          charged   <= charged_next;
        end
      end

      assign ledger_open[link]              = open;
      assign tx_start[link]                 = start_now;
      assign tx_live[link]                  = started;
      assign arm_fail[link]                 = fail_now;
      assign ledger_ac[2*link +: 2]         = ac;
      assign ledger_remaining[16*link +: 16] = remaining;
      assign ledger_last[18*link +: 18]     = last;
    end
  endgenerate

endmodule
