// PHY event port of one link with its TX request logic and clock crossing.
module cae_phy #(
  // verilator lint_off UNUSEDPARAM
  parameter LINK = 0
  // verilator lint_on UNUSEDPARAM
) (
  input         clk_phy,
  input         phy_rst_n,
  input         event_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  [39:0] event_data,   // [32:0] reserved
  // verilator lint_on UNUSEDSIGNAL
  output        tx_request,
  output [1:0]  tx_ac,

  input         clk_core,
  input         core_rst_n,
  input         ps_rst_n,     // core reset alone
  input         arm_valid,
  input  [1:0]  arm_ac,
  input  [3:0]  arm_count,
  output        ev_valid,
  output [3:0]  ev_type,
  output [1:0]  ev_ac,
  output        ev_success,
  output [3:0]  ev_count,
  output        ev_sweep,
  output        ev_next,      // an event is delivered at the next edge
  input         link_stop,
  input         link_stopped,
  output [15:0] stopped_slots,
  output [31:0] slot_count,
  output [31:0] tx_count,
  output [31:0] arm_drop
);

  // PORT REGISTERS
  reg       port_valid;
  reg [6:0] port_event;   // type, AC, success

  always @(posedge clk_phy) begin
    if (!phy_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= event_valid;
    end
  end

  always @(posedge clk_phy) begin
    port_event <= event_data[39:33];
  end

  wire [3:0] port_type = port_event[6:3];
  wire       port_slot = port_valid && (port_type == 4'd1);
  wire       port_busy = port_valid && (port_type == 4'd2);
  wire       port_keep = port_valid && (port_type != 4'd0) && (port_type < 4'd7);

  // BUSY COUNT
  reg [3:0] busy_count;

  always @(posedge clk_phy) begin
    if (!phy_rst_n) begin
      busy_count <= 4'd0;
    end else if (port_busy) begin
      busy_count <= busy_count + 4'd1;
    end
  end

  // ARM LAUNCH IN CLK_CORE
  reg       arm_toggle;
  reg [1:0] arm_hold_ac;
  reg [3:0] arm_hold_count;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      arm_toggle <= 1'b0;
    end else if (arm_valid) begin
      arm_toggle <= ~arm_toggle;
    end
  end

  always @(posedge clk_core) begin
    if (arm_valid) begin
      arm_hold_ac    <= arm_ac;
      arm_hold_count <= arm_count;
    end
  end

  // ARM CAPTURE IN CLK_PHY
  wire      arm_toggle_sync;
  reg       arm_toggle_seen;
  reg       arm_waiting;
  reg [1:0] wait_ac;
  reg [3:0] wait_count;

  cae_sync u_arm_sync (
    .clk   (clk_phy),
    .rst_n (phy_rst_n),
    .d     (arm_toggle),
    .q     (arm_toggle_sync)
  );

  wire arm_landed = (arm_toggle_sync != arm_toggle_seen);
  wire arm_match  = (wait_count == busy_count);
  wire fire       = arm_waiting && port_slot && arm_match;
  wire discard    = arm_waiting && (port_busy || (port_slot && !arm_match));

  always @(posedge clk_phy) begin
    if (!phy_rst_n) begin
      arm_toggle_seen <= 1'b0;
      arm_waiting     <= 1'b0;
    end else begin
      arm_toggle_seen <= arm_toggle_sync;
      if (arm_landed) begin
        arm_waiting <= 1'b1;
      end else if (fire || discard) begin
        arm_waiting <= 1'b0;
      end
    end
  end

  // The held arm fields changed with the toggle, at least two clk_phy edges ago.
  always @(posedge clk_phy) begin
    if (arm_landed) begin
      wait_ac    <= arm_hold_ac;
      wait_count <= arm_hold_count;
    end
  end

  // TX REQUEST
  reg       tx_request_reg;
  reg [1:0] tx_ac_reg;

  always @(posedge clk_phy) begin
    if (!phy_rst_n) begin
      tx_request_reg <= 1'b0;
      tx_ac_reg      <= 2'd0;
    end else begin
      tx_request_reg <= fire;
      if (fire) begin
        tx_ac_reg <= wait_ac;
      end
    end
  end

  assign tx_request = tx_request_reg;
  assign tx_ac      = tx_ac_reg;

  // EVENT CROSSING
  // A discarded arm rides as a flag on the slot or busy event that discarded it,
  // and the core side expands it into a type 7 event ahead of that event. This
  // keeps one FIFO write per clk_phy cycle. The fired flag marks the slot event
  // that raised a request, for tx_count.
  wire        fifo_valid;
  wire [12:0] fifo_word;
  wire        fifo_pop;

  cae_event_fifo #(
    .WIDTH (13)
  ) u_fifo (
    .write_clk   (clk_phy),
    .write_rst_n (phy_rst_n),
    .write_valid (port_keep),
    .write_data  ({discard, fire, port_event, busy_count}),
    .read_clk    (clk_core),
    .read_rst_n  (core_rst_n),
    .read_ready  (fifo_pop),
    .read_valid  (fifo_valid),
    .read_data   (fifo_word)
  );

  wire       head_discard = fifo_word[12];
  wire       head_fired   = fifo_word[11];
  wire [3:0] head_type    = fifo_word[10:7];

  // DELIVERY
  reg stopped_prev;
  reg medium_busy;
  reg discard_sent;

  wire inject_idle  = stopped_prev && !link_stopped && !medium_busy;
  wire discard_turn = fifo_valid && head_discard && !discard_sent && !inject_idle;
  wire deliver      = !link_stopped && (inject_idle || fifo_valid);
  wire slot_pop     = fifo_pop && (head_type == 4'd1);

  assign fifo_pop = fifo_valid && !discard_turn && !inject_idle;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      stopped_prev <= 1'b0;
      medium_busy  <= 1'b0;
      discard_sent <= 1'b0;
    end else begin
      stopped_prev <= link_stopped;
      if (fifo_pop && (head_type == 4'd2)) begin
        medium_busy <= 1'b1;
      end else if (fifo_pop && ((head_type == 4'd1) || (head_type == 4'd3))) begin
        medium_busy <= 1'b0;
      end
      if (fifo_pop) begin
        discard_sent <= 1'b0;
      end else if (discard_turn) begin
        discard_sent <= 1'b1;
      end
    end
  end

  reg       ev_valid_reg;
  reg [3:0] ev_type_reg;
  reg [1:0] ev_ac_reg;
  reg       ev_success_reg;
  reg [3:0] ev_count_reg;
  reg       ev_sweep_reg;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      ev_valid_reg <= 1'b0;
    end else begin
      ev_valid_reg <= deliver;
    end
  end

  always @(posedge clk_core) begin
    if (inject_idle) begin
      ev_type_reg <= 4'd3;
    end else if (discard_turn) begin
      ev_type_reg <= 4'd7;
    end else begin
      ev_type_reg <= head_type;
    end
    ev_ac_reg      <= fifo_word[6:5];
    ev_success_reg <= fifo_word[4];
    ev_count_reg   <= fifo_word[3:0];
    ev_sweep_reg   <= !link_stop;
  end

  assign ev_valid   = ev_valid_reg;
  assign ev_type    = ev_type_reg;
  assign ev_ac      = ev_ac_reg;
  assign ev_success = ev_success_reg;
  assign ev_count   = ev_count_reg;
  assign ev_sweep   = ev_sweep_reg;
  assign ev_next    = deliver;

  // STOPPED SLOTS
  // Every slot event taken from the FIFO after the stop request is counted here and
  // delivered unmarked, so it starts no sweep and the refill subtracts it instead.
  // The count belongs to the stop, so a PHY reset leaves it alone.
  reg        stop_prev;
  reg [15:0] stopped_slots_reg;

  wire stop_request = link_stop && !stop_prev;

  always @(posedge clk_core) begin
    if (!ps_rst_n) begin
      stop_prev         <= 1'b0;
      stopped_slots_reg <= 16'd0;
    end else begin
      stop_prev <= link_stop;
      if (stop_request) begin
        stopped_slots_reg <= {15'd0, slot_pop};
      end else if (link_stop && slot_pop && (stopped_slots_reg != 16'hFFFF)) begin
        stopped_slots_reg <= stopped_slots_reg + 16'd1;
      end
    end
  end

  assign stopped_slots = stopped_slots_reg;

  // COUNTERS
  reg [31:0] slot_count_reg;
  reg [31:0] tx_count_reg;
  reg [31:0] arm_drop_reg;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      slot_count_reg <= 32'd0;
      tx_count_reg   <= 32'd0;
      arm_drop_reg   <= 32'd0;
    end else begin
      if (slot_pop) begin
        slot_count_reg <= slot_count_reg + 32'd1;
      end
      if (fifo_pop && head_fired) begin
        tx_count_reg <= tx_count_reg + 32'd1;
      end
      if (discard_turn) begin
        arm_drop_reg <= arm_drop_reg + 32'd1;
      end
    end
  end

  assign slot_count = slot_count_reg;
  assign tx_count   = tx_count_reg;
  assign arm_drop   = arm_drop_reg;

endmodule
