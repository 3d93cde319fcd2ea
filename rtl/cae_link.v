// Link region: sweep control, four context lanes with their banks, and the EDCA engine.
module cae_link #(
  parameter CANDIDATE_DEPTH = 8,
  parameter LINK            = 0
) (
  input          clk,
  input          rst_n,

  // CONTEXT UPDATES
  input  [3:0]   upd_valid,
  input  [7:0]   upd_kind,
  input  [31:0]  upd_addr,
  input  [59:0]  upd_data,
  output [3:0]   upd_credit,
  input  [7:0]   ps_ticks,
  input  [15:0]  ps_slots,
  input          rl_valid,
  input  [9:0]   rl_station,
  output         rl_ready,

  // INDIRECT ACCESS
  input          cfg_take,
  input          ind_valid,
  input          ind_write,
  input  [9:0]   ind_station,
  input  [63:0]  ind_wdata,
  output reg     ind_done,
  output reg [63:0] ind_rdata,

  // SWEEP AND CANDIDATES
  input          mu_tick,
  input  [15:0]  trig_interval,
  output [3:0]   cand_valid,
  output [47:0]  cand_key,
  output [39:0]  cand_station,
  output [7:0]   cand_ac,
  output         sweep_start,
  output         sweep_done,
  output [10:0]  sweep_unknown,

  // EDCA
  input  [255:0] edca_params,
  input  [15:0]  lfsr_seed,
  input          lfsr_load,
  input          ev_valid,
  input  [3:0]   ev_type,
  input  [1:0]   ev_ac,
  input          ev_success,
  input  [3:0]   ev_count,
  input          ev_sweep,
  input          phy_abort,
  output         arm_valid,
  output [1:0]   arm_ac,
  output [3:0]   arm_count,
  output [15:0]  arm_txop,
  input          backlog_valid,
  input  [3:0]   backlog_ac,

  // POWER SAVE AND STATUS
  input          link_stop,
  input          refill_busy,
  output reg     link_idle,
  output [31:0]  sweep_skip,
  output [19:0]  sweep_cycles,
  output [21:0]  engine_status
);

  // QUEUE MANAGER INPUT
  // Updates from u_status are registered here because the link0 lanes sit
  // far from it. Reloads and software requests take the same one-cycle
  // delay so that the push order still follows arrival at the link.
  reg  [3:0]   status_valid;
  reg  [7:0]   status_kind;
  reg  [31:0]  status_addr;
  reg  [59:0]  status_data;

  always @(posedge clk) begin
    if (!rst_n)
      status_valid <= 4'd0;
    else
      status_valid <= upd_valid;
  end

  always @(posedge clk) begin
    status_kind <= upd_kind;
    status_addr <= upd_addr;
    status_data <= upd_data;
  end

  // RELOAD INPUT
  reg          reload_valid;
  reg  [9:0]   reload_station;
  wire [3:0]   lane_room;
  wire [3:0]   lane_room_two;
  wire [3:0]   lane_reload_queued;
  wire [1:0]   reload_lane = rl_station[9:8];
  wire         reload_ahead = reload_valid & (reload_station[9:8] == reload_lane);

  assign rl_ready = reload_ahead ? lane_room_two[reload_lane] : lane_room[reload_lane];

  always @(posedge clk) begin
    if (!rst_n)
      reload_valid <= 1'b0;
    else
      reload_valid <= rl_valid & rl_ready;
  end

  always @(posedge clk) begin
    if (rl_valid)
      reload_station <= rl_station;
  end

  // INDIRECT ACCESS
  reg          soft_busy;
  reg          soft_push;
  reg          soft_write;
  reg  [1:0]   soft_lane;
  reg  [7:0]   soft_addr;
  reg  [63:0]  soft_wdata;
  wire [3:0]   lane_soft_done;
  wire         soft_take = ind_valid & cfg_take;
  wire         soft_finish = |lane_soft_done;
  wire [255:0] bank_rdata;

  always @(posedge clk) begin
    if (!rst_n) begin
      soft_busy <= 1'b0;
      soft_push <= 1'b0;
      ind_done <= 1'b0;
    end else begin
      soft_push <= soft_take;
      if (soft_take)
        soft_busy <= 1'b1;
      else if (soft_finish)
        soft_busy <= 1'b0;
      if (soft_finish)
        ind_done <= 1'b1;
      else if (cfg_take)
        ind_done <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (soft_take) begin
      soft_write <= ind_write;
      soft_lane <= ind_station[9:8];
      soft_addr <= ind_station[7:0];
      soft_wdata <= ind_wdata;
    end
    if (soft_finish & ~soft_write)
      ind_rdata <= bank_rdata[64*soft_lane +: 64];
  end

  // SWEEP CONTROL
  wire         sweep_hold;
  wire         sweep_read;
  wire         sweep_tick;
  wire [7:0]   sweep_addr;
  wire         sweep_idle;
  wire [3:0]   lane_busy;
  wire [3:0]   lane_empty;
  wire [3:0]   lane_unknown;
  wire [15:0]  lane_mu_live;
  wire [3:0]   mu_active;

  cae_sweep u_sweep (
    .clk           (clk),
    .rst_n         (rst_n),
    .ev_valid      (ev_valid),
    .ev_type       (ev_type),
    .ev_sweep      (ev_sweep),
    .mu_tick       (mu_tick),
    .link_stop     (link_stop),
    .refill_busy   (refill_busy),
    .lane_busy     (lane_busy),
    .lane_unknown  (lane_unknown),
    .lane_mu_live  (lane_mu_live),
    .reload_queued (reload_valid | |lane_reload_queued),
    .sweep_hold    (sweep_hold),
    .sweep_read    (sweep_read),
    .sweep_tick    (sweep_tick),
    .sweep_addr    (sweep_addr),
    .sweep_start   (sweep_start),
    .sweep_done    (sweep_done),
    .sweep_unknown (sweep_unknown),
    .mu_active     (mu_active),
    .sweep_idle    (sweep_idle),
    .sweep_skip    (sweep_skip),
    .sweep_cycles  (sweep_cycles)
  );

  // LANES AND BANKS
  wire [3:0]   bank_ce;
  wire [3:0]   bank_we;
  wire [31:0]  bank_addr;
  wire [255:0] bank_wdata;

  cae_lane #(
    .CANDIDATE_DEPTH (CANDIDATE_DEPTH),
    .LANE            (0)
  ) u_lane0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .sweep_hold      (sweep_hold),
    .sweep_read      (sweep_read),
    .sweep_tick      (sweep_tick),
    .sweep_addr      (sweep_addr),
    .busy            (lane_busy[0]),
    .queue_empty     (lane_empty[0]),
    .cand_valid      (cand_valid[0]),
    .cand_key        (cand_key[11:0]),
    .cand_station    (cand_station[9:0]),
    .cand_ac         (cand_ac[1:0]),
    .unknown_due     (lane_unknown[0]),
    .mu_live         (lane_mu_live[3:0]),
    .reload_push     (reload_valid & (reload_station[9:8] == 2'd0)),
    .reload_addr     (reload_station[7:0]),
    .reload_room     (lane_room[0]),
    .reload_room_two (lane_room_two[0]),
    .reload_queued   (lane_reload_queued[0]),
    .soft_push       (soft_push & (soft_lane == 2'd0)),
    .soft_write      (soft_write),
    .soft_addr       (soft_addr),
    .status_push     (status_valid[0]),
    .status_kind     (status_kind[1:0]),
    .status_addr     (status_addr[7:0]),
    .status_data     (status_data[14:0]),
    .status_credit   (upd_credit[0]),
    .trig_interval   (trig_interval),
    .ps_ticks        (ps_ticks),
    .ps_slots        (ps_slots),
    .soft_wdata      (soft_wdata),
    .soft_done       (lane_soft_done[0]),
    .bank_ce         (bank_ce[0]),
    .bank_we         (bank_we[0]),
    .bank_addr       (bank_addr[7:0]),
    .bank_wdata      (bank_wdata[63:0]),
    .bank_rdata      (bank_rdata[63:0])
  );

  cae_context_bank u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[7:0]),
    .wdata (bank_wdata[63:0]),
    .rdata (bank_rdata[63:0])
  );

  cae_lane #(
    .CANDIDATE_DEPTH (CANDIDATE_DEPTH),
    .LANE            (1)
  ) u_lane1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .sweep_hold      (sweep_hold),
    .sweep_read      (sweep_read),
    .sweep_tick      (sweep_tick),
    .sweep_addr      (sweep_addr),
    .busy            (lane_busy[1]),
    .queue_empty     (lane_empty[1]),
    .cand_valid      (cand_valid[1]),
    .cand_key        (cand_key[23:12]),
    .cand_station    (cand_station[19:10]),
    .cand_ac         (cand_ac[3:2]),
    .unknown_due     (lane_unknown[1]),
    .mu_live         (lane_mu_live[7:4]),
    .reload_push     (reload_valid & (reload_station[9:8] == 2'd1)),
    .reload_addr     (reload_station[7:0]),
    .reload_room     (lane_room[1]),
    .reload_room_two (lane_room_two[1]),
    .reload_queued   (lane_reload_queued[1]),
    .soft_push       (soft_push & (soft_lane == 2'd1)),
    .soft_write      (soft_write),
    .soft_addr       (soft_addr),
    .status_push     (status_valid[1]),
    .status_kind     (status_kind[3:2]),
    .status_addr     (status_addr[15:8]),
    .status_data     (status_data[29:15]),
    .status_credit   (upd_credit[1]),
    .trig_interval   (trig_interval),
    .ps_ticks        (ps_ticks),
    .ps_slots        (ps_slots),
    .soft_wdata      (soft_wdata),
    .soft_done       (lane_soft_done[1]),
    .bank_ce         (bank_ce[1]),
    .bank_we         (bank_we[1]),
    .bank_addr       (bank_addr[15:8]),
    .bank_wdata      (bank_wdata[127:64]),
    .bank_rdata      (bank_rdata[127:64])
  );

  cae_context_bank u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[15:8]),
    .wdata (bank_wdata[127:64]),
    .rdata (bank_rdata[127:64])
  );

  cae_lane #(
    .CANDIDATE_DEPTH (CANDIDATE_DEPTH),
    .LANE            (2)
  ) u_lane2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .sweep_hold      (sweep_hold),
    .sweep_read      (sweep_read),
    .sweep_tick      (sweep_tick),
    .sweep_addr      (sweep_addr),
    .busy            (lane_busy[2]),
    .queue_empty     (lane_empty[2]),
    .cand_valid      (cand_valid[2]),
    .cand_key        (cand_key[35:24]),
    .cand_station    (cand_station[29:20]),
    .cand_ac         (cand_ac[5:4]),
    .unknown_due     (lane_unknown[2]),
    .mu_live         (lane_mu_live[11:8]),
    .reload_push     (reload_valid & (reload_station[9:8] == 2'd2)),
    .reload_addr     (reload_station[7:0]),
    .reload_room     (lane_room[2]),
    .reload_room_two (lane_room_two[2]),
    .reload_queued   (lane_reload_queued[2]),
    .soft_push       (soft_push & (soft_lane == 2'd2)),
    .soft_write      (soft_write),
    .soft_addr       (soft_addr),
    .status_push     (status_valid[2]),
    .status_kind     (status_kind[5:4]),
    .status_addr     (status_addr[23:16]),
    .status_data     (status_data[44:30]),
    .status_credit   (upd_credit[2]),
    .trig_interval   (trig_interval),
    .ps_ticks        (ps_ticks),
    .ps_slots        (ps_slots),
    .soft_wdata      (soft_wdata),
    .soft_done       (lane_soft_done[2]),
    .bank_ce         (bank_ce[2]),
    .bank_we         (bank_we[2]),
    .bank_addr       (bank_addr[23:16]),
    .bank_wdata      (bank_wdata[191:128]),
    .bank_rdata      (bank_rdata[191:128])
  );

  cae_context_bank u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[23:16]),
    .wdata (bank_wdata[191:128]),
    .rdata (bank_rdata[191:128])
  );

  cae_lane #(
    .CANDIDATE_DEPTH (CANDIDATE_DEPTH),
    .LANE            (3)
  ) u_lane3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .sweep_hold      (sweep_hold),
    .sweep_read      (sweep_read),
    .sweep_tick      (sweep_tick),
    .sweep_addr      (sweep_addr),
    .busy            (lane_busy[3]),
    .queue_empty     (lane_empty[3]),
    .cand_valid      (cand_valid[3]),
    .cand_key        (cand_key[47:36]),
    .cand_station    (cand_station[39:30]),
    .cand_ac         (cand_ac[7:6]),
    .unknown_due     (lane_unknown[3]),
    .mu_live         (lane_mu_live[15:12]),
    .reload_push     (reload_valid & (reload_station[9:8] == 2'd3)),
    .reload_addr     (reload_station[7:0]),
    .reload_room     (lane_room[3]),
    .reload_room_two (lane_room_two[3]),
    .reload_queued   (lane_reload_queued[3]),
    .soft_push       (soft_push & (soft_lane == 2'd3)),
    .soft_write      (soft_write),
    .soft_addr       (soft_addr),
    .status_push     (status_valid[3]),
    .status_kind     (status_kind[7:6]),
    .status_addr     (status_addr[31:24]),
    .status_data     (status_data[59:45]),
    .status_credit   (upd_credit[3]),
    .trig_interval   (trig_interval),
    .ps_ticks        (ps_ticks),
    .ps_slots        (ps_slots),
    .soft_wdata      (soft_wdata),
    .soft_done       (lane_soft_done[3]),
    .bank_ce         (bank_ce[3]),
    .bank_we         (bank_we[3]),
    .bank_addr       (bank_addr[31:24]),
    .bank_wdata      (bank_wdata[255:192]),
    .bank_rdata      (bank_rdata[255:192])
  );

  cae_context_bank u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[31:24]),
    .wdata (bank_wdata[255:192]),
    .rdata (bank_rdata[255:192])
  );
  // EDCA ENGINE
  wire         edca_busy;

  cae_edca #(
    .LINK (LINK)
  ) u_edca (
    .clk           (clk),
    .rst_n         (rst_n),
    .edca_params   (edca_params),
    .lfsr_seed     (lfsr_seed),
    .lfsr_load     (lfsr_load & cfg_take),
    .ev_valid      (ev_valid),
    .ev_type       (ev_type),
    .ev_ac         (ev_ac),
    .ev_success    (ev_success),
    .ev_count      (ev_count),
    .phy_abort     (phy_abort),
    .backlog_valid (backlog_valid),
    .backlog_ac    (backlog_ac),
    .mu_valid      (sweep_done),
    .mu_active     (mu_active),
    .link_stop     (link_stop),
    .arm_valid     (arm_valid),
    .arm_ac        (arm_ac),
    .arm_count     (arm_count),
    .arm_txop      (arm_txop),
    .busy          (edca_busy),
    .engine_status (engine_status)
  );

  // IDLE FOR POWER SAVE
  // Requests still on the input pins count as work, so an update that
  // arrives in the last cycle is not left behind a closed gate. A slot event
  // taken before the stop request is one too, because its sweep still runs.
  wire         sweep_request = ev_valid & ev_sweep & (ev_type == 4'd1);
  wire         requests = |upd_valid | |status_valid | rl_valid | reload_valid | ind_valid | soft_busy | sweep_request;
  wire         lanes_idle = &lane_empty & ~|lane_busy & ~|upd_credit;

  always @(posedge clk) begin
    if (!rst_n)
      link_idle <= 1'b0;
    else
      link_idle <= sweep_idle & lanes_idle & ~requests & ~ind_done & ~edca_busy;
  end

endmodule
