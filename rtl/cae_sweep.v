// Sweep control of one link: start, shared address counter and sweep results.
module cae_sweep (
  input             clk,
  input             rst_n,
  input             ev_valid,
  input      [3:0]  ev_type,
  input             ev_sweep,          // slot event taken before the stop request
  input             mu_tick,
  input             link_stop,
  input             refill_busy,       // the refill has not yet been applied

  // LANES
  input      [3:0]  lane_busy,
  input      [3:0]  lane_unknown,
  input      [15:0] lane_mu_live,      // four bits per lane
  input             reload_queued,     // a reload is on its way to a bank
  output            sweep_hold,
  output reg        sweep_read,
  output reg        sweep_tick,
  output reg [7:0]  sweep_addr,

  // RESULTS
  output reg        sweep_start,
  output reg        sweep_done,
  output reg [10:0] sweep_unknown,
  output reg [3:0]  mu_active,
  output            sweep_idle,
  output reg [31:0] sweep_skip,
  output     [19:0] sweep_cycles
);

  localparam [2:0] STATE_IDLE  = 3'd0;
  localparam [2:0] STATE_WAIT  = 3'd1;
  localparam [2:0] STATE_START = 3'd2;
  localparam [2:0] STATE_RUN   = 3'd3;
  localparam [2:0] STATE_DRAIN = 3'd4;

  // The sorter hands its list over three cycles after sweep_done, and the builder
  // reads it once more in the next cycle. Six idle cycles keep the next
  // sweep_start, which clears that list, behind both.
  localparam [2:0] SETTLE_CYCLES = 3'd6;

  reg  [2:0]  state;
  reg  [2:0]  settle;
  reg         tick_seen;
  reg         tick_late;
  reg         reload_waiting;   // reload_queued of the last cycle
  reg  [9:0]  run_cycles;
  reg  [9:0]  last_cycles;
  reg  [9:0]  most_cycles;

  wire        slot_event = ev_valid & (ev_type == 4'd1);
  wire        lanes_quiet = ~|lane_busy;

  // A waiting sweep lets the lanes work through their queues until no reload is left in
  // them, because a reload still queued at the start lands after the sweep and the sweep
  // would list its station again. The hold takes reload_queued a cycle late, which keeps the
  // round trip through the lanes off their start_pair path, so the start waits for both.
  // A sweep requested during the refill also waits, with the queues open, until the lanes
  // have applied the refill, so that it reads no context from before the stop.
  assign sweep_hold = ((state == STATE_WAIT) & ~reload_waiting & ~refill_busy) | (state == STATE_START) | (state == STATE_RUN);
  assign sweep_idle = (state == STATE_IDLE);
  assign sweep_cycles = {most_cycles, last_cycles};

  // SEQUENCE
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      sweep_read <= 1'b0;
      sweep_addr <= 8'd0;
      sweep_start <= 1'b0;
      sweep_done <= 1'b0;
      settle <= 3'd0;
      run_cycles <= 10'd0;
      last_cycles <= 10'd0;
      most_cycles <= 10'd0;
    end else begin
      sweep_start <= 1'b0;
      sweep_done <= 1'b0;
      if (settle != 3'd0)
        settle <= settle - 3'd1;

      case (state)
        STATE_IDLE: begin
          if (slot_event & ev_sweep)
            state <= STATE_WAIT;
        end

        STATE_WAIT: begin
          if (lanes_quiet & ~reload_queued & ~reload_waiting & ~refill_busy & (settle == 3'd0)) begin
            state <= STATE_START;
            sweep_start <= 1'b1;
          end
        end

        STATE_START: begin
          state <= STATE_RUN;
          sweep_read <= 1'b1;
          sweep_addr <= 8'd0;
          run_cycles <= 10'd0;
        end

        STATE_RUN: begin
          run_cycles <= run_cycles + 10'd1;
          if (sweep_read) begin
            sweep_read <= 1'b0;
          end else begin
            if (sweep_addr == 8'd255) begin
              state <= STATE_DRAIN;
            end else begin
              sweep_read <= 1'b1;
              sweep_addr <= sweep_addr + 8'd1;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
          sweep_done <= 1'b1;
          settle <= SETTLE_CYCLES;
          last_cycles <= run_cycles;
          if (run_cycles > most_cycles)
            most_cycles <= run_cycles;
        end
      endcase
    end
  end

  // QUEUED RELOADS
  always @(posedge clk) begin
    if (!rst_n)
      reload_waiting <= 1'b0;
    else
      reload_waiting <= reload_queued;
  end

  // MU-EDCA TICK
  // A tick during the stop sequence is held apart, so a sweep still running then
  // leaves it to the first sweep after the restart.
  wire tick_now = (mu_tick | tick_late) & ~link_stop;

  always @(posedge clk) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
      tick_late <= 1'b0;
      sweep_tick <= 1'b0;
    end else begin
      tick_late <= link_stop & (tick_late | mu_tick);
      if (state == STATE_START) begin
        tick_seen <= 1'b0;
        sweep_tick <= tick_seen | tick_now;
      end else if (tick_now) begin
        tick_seen <= 1'b1;
      end
    end
  end

  // RESULTS
  wire [2:0]  unknown_lanes = {2'd0, lane_unknown[0]} + {2'd0, lane_unknown[1]} + {2'd0, lane_unknown[2]} + {2'd0, lane_unknown[3]};
  wire [3:0]  live_lanes = lane_mu_live[3:0] | lane_mu_live[7:4] | lane_mu_live[11:8] | lane_mu_live[15:12];

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_unknown <= 11'd0;
      mu_active <= 4'd0;
    end else if (state == STATE_START) begin
      sweep_unknown <= 11'd0;
      mu_active <= 4'd0;
    end else begin
      sweep_unknown <= sweep_unknown + {8'd0, unknown_lanes};
      mu_active <= mu_active | live_lanes;
    end
  end

  // SKIPPED SLOT EVENTS
  always @(posedge clk) begin
    if (!rst_n)
      sweep_skip <= 32'd0;
    else if (slot_event & ~sweep_idle)
      sweep_skip <= sweep_skip + 32'd1;
  end

endmodule
