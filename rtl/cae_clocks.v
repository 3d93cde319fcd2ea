// Clock division and gating, reset synchronizers and power-save sequencing.
module cae_clocks (
  input         clk_core,
  input         clk_phy0,
  input         clk_phy1,
  input         clk_phy2,
  input         rst_core_n,
  input  [2:0]  rst_phy_n,
  input         test_mode,
  output        clk_cfg,
  output [2:0]  clk_link,
  output        clk_common,
  output [2:0]  clk_phy,
  output        core_rst_n,
  output        cfg_rst_n,
  output [2:0]  phy_rst_n,
  output [2:0]  phy_core_rst_n,
  output        cfg_take,
  output        cfg_phase,
  input  [23:0] mu_tick_cycles,
  output        mu_tick,
  input  [2:0]  ps_req,
  input  [2:0]  link_idle,
  input         common_idle,
  input  [2:0]  refill_done,
  output [2:0]  link_stop,
  output [2:0]  stop_next,      // link_stop rises at the next edge
  output [2:0]  link_stopped,
  output [2:0]  link_refill,
  output [2:0]  link_busy,
  output        common_stopped,
  output [23:0] ps_ticks
);

  localparam RUNNING   = 2'd0;
  localparam STOPPING  = 2'd1;
  localparam STOPPED   = 2'd2;
  localparam REFILLING = 2'd3;

  // CORE RESET
  cae_sync u_sync_core_rst (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_rst_n)
  );

  // CLK_CFG DIVIDER
  // The three phase registers toggle in step. They are held at 1 during core
  // reset, so the divider gate passes every clk_core pulse and the clk_cfg
  // logic takes its reset. cfg_take and cfg_phase are separate copies to keep
  // the gate enable on its own short net.
  reg divide_enable;
  reg cfg_take_reg;
  reg cfg_phase_reg;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      divide_enable <= 1'b1;
      cfg_take_reg  <= 1'b1;
      cfg_phase_reg <= 1'b1;
    end else begin
      divide_enable <= ~divide_enable;
      cfg_take_reg  <= ~cfg_take_reg;
      cfg_phase_reg <= ~cfg_phase_reg;
    end
  end

  cae_clock_gate u_gate_cfg (
    .clk         (clk_core),
    .enable      (divide_enable),
    .test_enable (test_mode),
    .gclk        (clk_cfg)
  );

  assign cfg_take  = cfg_take_reg;
  assign cfg_phase = cfg_phase_reg;

  // CLK_CFG RESET
  cae_sync u_sync_cfg_rst (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (cfg_rst_n)
  );

  // PHY TEST MUXES
  cae_clock_mux u_mux_phy0 (
    .clk0    (clk_phy0),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_phy[0])
  );

  cae_clock_mux u_mux_phy1 (
    .clk0    (clk_phy1),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_phy[1])
  );

  cae_clock_mux u_mux_phy2 (
    .clk0    (clk_phy2),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_phy[2])
  );

  // PHY RESETS
  wire [2:0] phy_reset_raw = rst_phy_n & {3{rst_core_n}};

  genvar link;
  generate
    for (link = 0; link < 3; link = link + 1) begin : g_phy_rst
      cae_sync #(
        .STAGES (3)
      ) u_sync_phy_rst (
        .clk   (clk_phy[link]),
        .rst_n (1'b1),
        .d     (phy_reset_raw[link]),
        .q     (phy_rst_n[link])
      );

      cae_sync u_sync_phy_core_rst (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (phy_reset_raw[link]),
        .q     (phy_core_rst_n[link])
      );
    end
  endgenerate

  // 8 TU TICK
  // An up counter compared with the register, so a new MU_TICK value takes effect at once
  // rather than after the old period has run out.
  reg [23:0] tick_count;
  reg        mu_tick_reg;
  wire       tick_due = (tick_count + 24'd1 >= mu_tick_cycles);

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      tick_count  <= 24'd0;
      mu_tick_reg <= 1'b0;
    end else if (tick_due) begin
      tick_count  <= 24'd0;
      mu_tick_reg <= 1'b1;
    end else begin
      tick_count  <= tick_count + 24'd1;
      mu_tick_reg <= 1'b0;
    end
  end

  assign mu_tick = mu_tick_reg;

  // POWER-SAVE REQUEST
  reg [2:0] ps_request;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      ps_request <= 3'd0;
    end else if (cfg_take_reg) begin
      ps_request <= ps_req;
    end
  end

  // LINK SEQUENCERS
  reg        common_enable;
  wire [2:0] link_enable;
  wire [2:0] link_wake;

  generate
    for (link = 0; link < 3; link = link + 1) begin : g_link
      reg [1:0] state;
      reg       gate_enable;
      reg [7:0] ticks;
      reg       stop_settled;

      // The link_idle seen in the first stopping cycle was registered before the stop request,
      // while a slot event that may start a sweep could still be on its way from the PHY
      // FIFO. That sample is ignored.
      wire stop_complete = (state == STOPPING) && stop_settled && link_idle[link];

      assign link_wake[link] = (state == STOPPED) && !ps_request[link];

      always @(posedge clk_core) begin
        if (!core_rst_n)
          stop_settled <= 1'b0;
        else
          stop_settled <= (state == STOPPING);
      end

      always @(posedge clk_core) begin
        if (!core_rst_n) begin
          state       <= RUNNING;
          gate_enable <= 1'b1;
        end else begin
          case (state)
            RUNNING: begin
              if (ps_request[link]) begin
                state <= STOPPING;
              end
            end
            STOPPING: begin
              if (stop_complete) begin
                state       <= STOPPED;
                gate_enable <= 1'b0;
              end
            end
            STOPPED: begin
              if (link_wake[link] && common_enable) begin
                state       <= REFILLING;
                gate_enable <= 1'b1;
              end
            end
            default: begin
              if (refill_done[link] && link_idle[link]) begin
                state <= RUNNING;
              end
            end
          endcase
        end
      end

      always @(posedge clk_core) begin
        if (!core_rst_n) begin
          ticks <= 8'd0;
        end else if (stop_complete) begin
          ticks <= 8'd0;
        end else if ((state == STOPPED) && mu_tick_reg && (ticks != 8'hFF)) begin
          ticks <= ticks + 8'd1;
        end
      end

      assign link_enable[link]    = gate_enable;
      assign link_stop[link]      = (state == STOPPING) || (state == STOPPED);
      assign stop_next[link]      = (state == RUNNING) && ps_request[link];
      assign link_stopped[link]   = (state == STOPPED);
      assign link_refill[link]    = (state == REFILLING);
      assign link_busy[link]      = (state == STOPPING) || (state == REFILLING);
      assign ps_ticks[8*link +: 8] = ticks;
    end
  endgenerate

  // COMMON REGION
  // A waking link first opens the common gate and leaves stopped one cycle
  // later, so the common region is clocked before the link is.
  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      common_enable <= 1'b1;
    end else if (!common_enable) begin
      if (|link_wake) begin
        common_enable <= 1'b1;
      end
    end else if ((&link_stopped) && common_idle && !(|link_wake)) begin
      common_enable <= 1'b0;
    end
  end

  assign common_stopped = !common_enable;

  // REGIONAL GATES
  cae_clock_gate u_gate_link0 (
    .clk         (clk_core),
    .enable      (link_enable[0]),
    .test_enable (test_mode),
    .gclk        (clk_link[0])
  );

  cae_clock_gate u_gate_link1 (
    .clk         (clk_core),
    .enable      (link_enable[1]),
    .test_enable (test_mode),
    .gclk        (clk_link[1])
  );

  cae_clock_gate u_gate_link2 (
    .clk         (clk_core),
    .enable      (link_enable[2]),
    .test_enable (test_mode),
    .gclk        (clk_link[2])
  );

  cae_clock_gate u_gate_common (
    .clk         (clk_core),
    .enable      (common_enable),
    .test_enable (test_mode),
    .gclk        (clk_common)
  );

endmodule
