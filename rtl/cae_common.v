// Common region with the candidate sorter, the TXOP ledger and the descriptor builder.
module cae_common #(
  parameter CANDIDATE_DEPTH = 8
) (
  input          clk,
  input          rst_n,

  // CANDIDATES
  input  [11:0]  cand_valid,
  input  [143:0] cand_key,
  input  [119:0] cand_station,
  input  [23:0]  cand_ac,
  input  [2:0]   sweep_start,
  input  [2:0]   sweep_done,
  input  [32:0]  sweep_unknown,

  // ARMS AND EVENTS
  input  [2:0]   arm_valid,
  input  [5:0]   arm_ac,
  input  [47:0]  arm_txop,
  input  [2:0]   ev_valid,
  input  [11:0]  ev_type,
  input  [2:0]   phy_abort,
  output [2:0]   backlog_valid,
  output [11:0]  backlog_ac,

  // RELOADS
  output [2:0]   rl_valid,
  output [29:0]  rl_station,
  input  [2:0]   rl_ready,
  output [2:0]   link_hold,

  // STATUS READS
  output         bs_rd_valid,
  output [9:0]   bs_rd_station,
  input          bs_rd_data_valid,
  input  [31:0]  bs_rd_data,

  // DESCRIPTORS
  output         desc_valid,
  input          desc_ready,
  output [127:0] desc_data,

  // CONFIGURATION AND STATUS
  input  [95:0]  grant,
  input  [11:0]  ra_max,
  input  [2:0]   link_stop,
  output         common_idle,
  output [2:0]   ledger_open,
  output [95:0]  desc_count,
  output [95:0]  list_drop,
  output [53:0]  ledger_last
);

  wire [2:0]                       list_valid;
  wire [3*CANDIDATE_DEPTH*24-1:0]  list_entries;
  wire [14:0]                      list_count;

  wire [5:0]  ledger_ac;
  wire [47:0] ledger_remaining;
  wire [2:0]  tx_start;
  wire [2:0]  tx_live;
  wire [2:0]  arm_fail;
  wire        charge_valid;
  wire [1:0]  charge_link;
  wire [15:0] charge_us;
  wire        builder_idle;

  cae_sorter #(
    .CANDIDATE_DEPTH (CANDIDATE_DEPTH)
  ) u_sorter (
    .clk          (clk),
    .rst_n        (rst_n),
    .cand_valid   (cand_valid),
    .cand_key     (cand_key),
    .cand_station (cand_station),
    .cand_ac      (cand_ac),
    .sweep_start  (sweep_start),
    .sweep_done   (sweep_done),
    .list_valid   (list_valid),
    .list_entries (list_entries),
    .list_count   (list_count)
  );

  cae_ledger u_ledger (
    .clk              (clk),
    .rst_n            (rst_n),
    .arm_valid        (arm_valid),
    .arm_ac           (arm_ac),
    .arm_txop         (arm_txop),
    .ev_valid         (ev_valid),
    .ev_type          (ev_type),
    .phy_abort        (phy_abort),
    .charge_valid     (charge_valid),
    .charge_link      (charge_link),
    .charge_us        (charge_us),
    .ledger_open      (ledger_open),
    .tx_start         (tx_start),
    .tx_live          (tx_live),
    .arm_fail         (arm_fail),
    .ledger_ac        (ledger_ac),
    .ledger_remaining (ledger_remaining),
    .ledger_last      (ledger_last)
  );

  cae_builder #(
    .CANDIDATE_DEPTH (CANDIDATE_DEPTH)
  ) u_builder (
    .clk              (clk),
    .rst_n            (rst_n),
    .list_valid       (list_valid),
    .list_entries     (list_entries),
    .list_count       (list_count),
    .sweep_start      (sweep_start),
    .sweep_done       (sweep_done),
    .sweep_unknown    (sweep_unknown),
    .arm_valid        (arm_valid),
    .ledger_open      (ledger_open),
    .ledger_ac        (ledger_ac),
    .ledger_remaining (ledger_remaining),
    .tx_start         (tx_start),
    .tx_live          (tx_live),
    .arm_fail         (arm_fail),
    .charge_valid     (charge_valid),
    .charge_link      (charge_link),
    .charge_us        (charge_us),
    .grant            (grant),
    .ra_max           (ra_max),
    .link_stop        (link_stop),
    .backlog_valid    (backlog_valid),
    .backlog_ac       (backlog_ac),
    .rl_valid         (rl_valid),
    .rl_station       (rl_station),
    .rl_ready         (rl_ready),
    .link_hold        (link_hold),
    .bs_rd_valid      (bs_rd_valid),
    .bs_rd_station    (bs_rd_station),
    .bs_rd_data_valid (bs_rd_data_valid),
    .bs_rd_data       (bs_rd_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .desc_count       (desc_count),
    .list_drop        (list_drop),
    .idle             (builder_idle)
  );

  // IDLE FOR THE COMMON GATE
  reg idle;

  always @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= builder_idle & (ledger_open == 3'd0);
  end

  assign common_idle = idle;

endmodule
