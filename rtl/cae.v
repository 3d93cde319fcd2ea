// Multi-link channel access engine, top level.
`ifndef CAE_CANDIDATE_DEPTH
`define CAE_CANDIDATE_DEPTH 4
`endif

module cae #(
  parameter CANDIDATE_DEPTH = `CAE_CANDIDATE_DEPTH
) (
  input          clk_core,
  input          clk_phy0,
  input          clk_phy1,
  input          clk_phy2,
  input          rst_core_n,
  input          rst_phy0_n,
  input          rst_phy1_n,
  input          rst_phy2_n,
  output         cfg_phase,

  // AXI4-LITE
  input          axi_awvalid,
  output         axi_awready,
  input  [15:0]  axi_awaddr,
  input  [2:0]   axi_awprot,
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
  input  [2:0]   axi_arprot,
  output         axi_rvalid,
  input          axi_rready,
  output [31:0]  axi_rdata,
  output [1:0]   axi_rresp,

  // QUEUE MANAGER
  input          qm_valid,
  output         qm_ready,
  input  [63:0]  qm_data,

  // TX BUILDER
  output         desc_valid,
  input          desc_ready,
  output [127:0] desc_data,

  // PHY EVENT PORTS
  input          phy0_event_valid,
  input  [39:0]  phy0_event_data,
  output         phy0_tx_request,
  output [1:0]   phy0_tx_ac,
  input          phy1_event_valid,
  input  [39:0]  phy1_event_data,
  output         phy1_tx_request,
  output [1:0]   phy1_tx_ac,
  input          phy2_event_valid,
  input  [39:0]  phy2_event_data,
  output         phy2_tx_request,
  output [1:0]   phy2_tx_ac,

  // TEST
  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // CLOCKS AND RESETS
  wire         clk_cfg;
  wire [2:0]   clk_link;
  wire         clk_common;
  wire [2:0]   clk_phy;
  wire         core_rst_n;
  wire         cfg_rst_n;
  wire [2:0]   phy_rst_n;
  wire [2:0]   phy_core_rst_n;
  wire         cfg_take;
  wire         mu_tick;
  wire [23:0]  mu_tick_cycles;
  wire [2:0]   ps_req;
  wire [2:0]   link_idle;
  wire         common_idle;
  wire [2:0]   refill_done;
  wire [2:0]   link_stop;
  wire [2:0]   stop_next;
  wire [2:0]   link_stopped;
  wire [2:0]   link_refill;
  wire [2:0]   link_busy;
  wire         common_stopped;
  wire [23:0]  ps_ticks;

  // CONFIGURATION
  wire [767:0] edca_params;
  wire [47:0]  trig_interval;
  wire [95:0]  grant;
  wire [11:0]  ra_max;
  wire [47:0]  lfsr_seed;
  wire [2:0]   lfsr_load;

  // INDIRECT ACCESS
  wire         ind_valid;
  wire         ind_target;
  wire [1:0]   ind_link;
  wire         ind_write;
  wire [9:0]   ind_station;
  wire [63:0]  ind_wdata;
  wire [2:0]   link_ind_done;
  wire [191:0] link_ind_rdata;
  wire         status_ind_done;
  wire [31:0]  status_ind_rdata;

  // CONTEXT UPDATES
  wire [11:0]  upd_valid;
  wire [23:0]  upd_kind;
  wire [95:0]  upd_addr;
  wire [179:0] upd_data;
  wire [11:0]  upd_credit;
  wire [2:0]   rl_valid;
  wire [29:0]  rl_station;
  wire [2:0]   rl_ready;
  wire [2:0]   link_hold;

  // CANDIDATES
  wire [11:0]  cand_valid;
  wire [143:0] cand_key;
  wire [119:0] cand_station;
  wire [23:0]  cand_ac;
  wire [2:0]   sweep_start;
  wire [2:0]   sweep_done;
  wire [32:0]  sweep_unknown;

  // EVENTS AND ARMS
  wire [2:0]   ev_valid;
  wire [11:0]  ev_type;
  wire [5:0]   ev_ac;
  wire [2:0]   ev_success;
  wire [11:0]  ev_count;
  wire [2:0]   ev_sweep;
  wire [2:0]   ev_next;
  wire [2:0]   arm_valid;
  wire [5:0]   arm_ac;
  wire [11:0]  arm_count;
  wire [47:0]  arm_txop;
  wire [2:0]   backlog_valid;
  wire [11:0]  backlog_ac;
  wire [47:0]  stopped_slots;

  // STATUS MEMORY READS
  wire         bs_rd_valid;
  wire [9:0]   bs_rd_station;
  wire         bs_rd_data_valid;
  wire [31:0]  bs_rd_data;

  // COUNTERS
  wire [95:0]  slot_count;
  wire [95:0]  tx_count;
  wire [95:0]  arm_drop;
  wire [95:0]  desc_count;
  wire [95:0]  sweep_skip;
  wire [95:0]  list_drop;
  wire [59:0]  sweep_cycles;
  wire [53:0]  ledger_last;
  wire [65:0]  engine_status;
  wire [2:0]   ledger_open;

  // Scan chains are stitched after placement.
  assign scan_out = 16'b0;

  // An event on its way to a link keeps the link from stopping in the cycle that the link takes it.
  cae_clocks u_clocks (
    .clk_core       (clk_core),
    .clk_phy0       (clk_phy0),
    .clk_phy1       (clk_phy1),
    .clk_phy2       (clk_phy2),
    .rst_core_n     (rst_core_n),
    .rst_phy_n      ({rst_phy2_n, rst_phy1_n, rst_phy0_n}),
    .test_mode      (test_mode),
    .clk_cfg        (clk_cfg),
    .clk_link       (clk_link),
    .clk_common     (clk_common),
    .clk_phy        (clk_phy),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .phy_rst_n      (phy_rst_n),
    .phy_core_rst_n (phy_core_rst_n),
    .cfg_take       (cfg_take),
    .cfg_phase      (cfg_phase),
    .mu_tick_cycles (mu_tick_cycles),
    .mu_tick        (mu_tick),
    .ps_req         (ps_req),
    .link_idle      (link_idle & ~link_hold & ~ev_next),
    .common_idle    (common_idle),
    .refill_done    (refill_done),
    .link_stop      (link_stop),
    .stop_next      (stop_next),
    .link_stopped   (link_stopped),
    .link_refill    (link_refill),
    .link_busy      (link_busy),
    .common_stopped (common_stopped),
    .ps_ticks       (ps_ticks)
  );

  cae_registers u_registers (
    .clk              (clk_cfg),
    .rst_n            (cfg_rst_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .mu_tick_cycles   (mu_tick_cycles),
    .ps_req           (ps_req),
    .link_stop        (link_stop),
    .link_stopped     (link_stopped),
    .link_busy        (link_busy),
    .common_stopped   (common_stopped),
    .ind_valid        (ind_valid),
    .ind_target       (ind_target),
    .ind_link         (ind_link),
    .ind_write        (ind_write),
    .ind_station      (ind_station),
    .ind_wdata        (ind_wdata),
    .link_ind_done    (link_ind_done),
    .link_ind_rdata   (link_ind_rdata),
    .status_ind_done  (status_ind_done),
    .status_ind_rdata (status_ind_rdata),
    .edca_params      (edca_params),
    .trig_interval    (trig_interval),
    .grant            (grant),
    .ra_max           (ra_max),
    .lfsr_seed        (lfsr_seed),
    .lfsr_load        (lfsr_load),
    .slot_count       (slot_count),
    .tx_count         (tx_count),
    .arm_drop         (arm_drop),
    .desc_count       (desc_count),
    .sweep_skip       (sweep_skip),
    .list_drop        (list_drop),
    .sweep_cycles     (sweep_cycles),
    .ledger_last      (ledger_last),
    .engine_status    (engine_status),
    .ledger_open      (ledger_open)
  );

  cae_status #(
    .CANDIDATE_DEPTH (CANDIDATE_DEPTH)
  ) u_status (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .qm_valid         (qm_valid),
    .qm_ready         (qm_ready),
    .qm_data          (qm_data),
    .upd_valid        (upd_valid),
    .upd_kind         (upd_kind),
    .upd_addr         (upd_addr),
    .upd_data         (upd_data),
    .upd_credit       (upd_credit),
    .link_stop        (link_stop),
    .stop_next        (stop_next),
    .link_refill      (link_refill),
    .refill_done      (refill_done),
    .bs_rd_valid      (bs_rd_valid),
    .bs_rd_station    (bs_rd_station),
    .bs_rd_data_valid (bs_rd_data_valid),
    .bs_rd_data       (bs_rd_data),
    .cfg_take         (cfg_take),
    .ind_valid        (ind_valid & ind_target),
    .ind_write        (ind_write),
    .ind_station      (ind_station),
    .ind_wdata        (ind_wdata[31:0]),
    .ind_done         (status_ind_done),
    .ind_rdata        (status_ind_rdata)
  );

  // LINKS
  cae_phy #(
    .LINK (0)
  ) u_phy0 (
    .clk_phy       (clk_phy[0]),
    .phy_rst_n     (phy_rst_n[0]),
    .event_valid   (phy0_event_valid),
    .event_data    (phy0_event_data),
    .tx_request    (phy0_tx_request),
    .tx_ac         (phy0_tx_ac),
    .clk_core      (clk_core),
    .core_rst_n    (phy_core_rst_n[0]),
    .ps_rst_n      (core_rst_n),
    .arm_valid     (arm_valid[0]),
    .arm_ac        (arm_ac[1:0]),
    .arm_count     (arm_count[3:0]),
    .ev_valid      (ev_valid[0]),
    .ev_type       (ev_type[3:0]),
    .ev_ac         (ev_ac[1:0]),
    .ev_success    (ev_success[0]),
    .ev_count      (ev_count[3:0]),
    .ev_sweep      (ev_sweep[0]),
    .ev_next       (ev_next[0]),
    .link_stop     (link_stop[0]),
    .link_stopped  (link_stopped[0]),
    .stopped_slots (stopped_slots[15:0]),
    .slot_count    (slot_count[31:0]),
    .tx_count      (tx_count[31:0]),
    .arm_drop      (arm_drop[31:0])
  );

  cae_link #(
    .CANDIDATE_DEPTH (CANDIDATE_DEPTH),
    .LINK            (0)
  ) u_link0 (
    .clk            (clk_link[0]),
    .rst_n          (core_rst_n),
    .upd_valid      (upd_valid[3:0]),
    .upd_kind       (upd_kind[7:0]),
    .upd_addr       (upd_addr[31:0]),
    .upd_data       (upd_data[59:0]),
    .upd_credit     (upd_credit[3:0]),
    .ps_ticks       (ps_ticks[7:0]),
    .ps_slots       (stopped_slots[15:0]),
    .rl_valid       (rl_valid[0]),
    .rl_station     (rl_station[9:0]),
    .rl_ready       (rl_ready[0]),
    .cfg_take       (cfg_take),
    .ind_valid      (ind_valid & ~ind_target & (ind_link == 2'd0)),
    .ind_write      (ind_write),
    .ind_station    (ind_station),
    .ind_wdata      (ind_wdata),
    .ind_done       (link_ind_done[0]),
    .ind_rdata      (link_ind_rdata[63:0]),
    .mu_tick        (mu_tick),
    .trig_interval  (trig_interval[15:0]),
    .cand_valid     (cand_valid[3:0]),
    .cand_key       (cand_key[47:0]),
    .cand_station   (cand_station[39:0]),
    .cand_ac        (cand_ac[7:0]),
    .sweep_start    (sweep_start[0]),
    .sweep_done     (sweep_done[0]),
    .sweep_unknown  (sweep_unknown[10:0]),
    .edca_params    (edca_params[255:0]),
    .lfsr_seed      (lfsr_seed[15:0]),
    .lfsr_load      (lfsr_load[0]),
    .ev_valid       (ev_valid[0]),
    .ev_type        (ev_type[3:0]),
    .ev_ac          (ev_ac[1:0]),
    .ev_success     (ev_success[0]),
    .ev_count       (ev_count[3:0]),
    .ev_sweep       (ev_sweep[0]),
    .phy_abort      (~phy_core_rst_n[0]),
    .arm_valid      (arm_valid[0]),
    .arm_ac         (arm_ac[1:0]),
    .arm_count      (arm_count[3:0]),
    .arm_txop       (arm_txop[15:0]),
    .backlog_valid  (backlog_valid[0]),
    .backlog_ac     (backlog_ac[3:0]),
    .link_stop      (link_stop[0]),
    .refill_busy    (link_refill[0] & ~refill_done[0]),
    .link_idle      (link_idle[0]),
    .sweep_skip     (sweep_skip[31:0]),
    .sweep_cycles   (sweep_cycles[19:0]),
    .engine_status  (engine_status[21:0])
  );
  cae_phy #(
    .LINK (1)
  ) u_phy1 (
    .clk_phy       (clk_phy[1]),
    .phy_rst_n     (phy_rst_n[1]),
    .event_valid   (phy1_event_valid),
    .event_data    (phy1_event_data),
    .tx_request    (phy1_tx_request),
    .tx_ac         (phy1_tx_ac),
    .clk_core      (clk_core),
    .core_rst_n    (phy_core_rst_n[1]),
    .ps_rst_n      (core_rst_n),
    .arm_valid     (arm_valid[1]),
    .arm_ac        (arm_ac[3:2]),
    .arm_count     (arm_count[7:4]),
    .ev_valid      (ev_valid[1]),
    .ev_type       (ev_type[7:4]),
    .ev_ac         (ev_ac[3:2]),
    .ev_success    (ev_success[1]),
    .ev_count      (ev_count[7:4]),
    .ev_sweep      (ev_sweep[1]),
    .ev_next       (ev_next[1]),
    .link_stop     (link_stop[1]),
    .link_stopped  (link_stopped[1]),
    .stopped_slots (stopped_slots[31:16]),
    .slot_count    (slot_count[63:32]),
    .tx_count      (tx_count[63:32]),
    .arm_drop      (arm_drop[63:32])
  );

  cae_link #(
    .CANDIDATE_DEPTH (CANDIDATE_DEPTH),
    .LINK            (1)
  ) u_link1 (
    .clk            (clk_link[1]),
    .rst_n          (core_rst_n),
    .upd_valid      (upd_valid[7:4]),
    .upd_kind       (upd_kind[15:8]),
    .upd_addr       (upd_addr[63:32]),
    .upd_data       (upd_data[119:60]),
    .upd_credit     (upd_credit[7:4]),
    .ps_ticks       (ps_ticks[15:8]),
    .ps_slots       (stopped_slots[31:16]),
    .rl_valid       (rl_valid[1]),
    .rl_station     (rl_station[19:10]),
    .rl_ready       (rl_ready[1]),
    .cfg_take       (cfg_take),
    .ind_valid      (ind_valid & ~ind_target & (ind_link == 2'd1)),
    .ind_write      (ind_write),
    .ind_station    (ind_station),
    .ind_wdata      (ind_wdata),
    .ind_done       (link_ind_done[1]),
    .ind_rdata      (link_ind_rdata[127:64]),
    .mu_tick        (mu_tick),
    .trig_interval  (trig_interval[31:16]),
    .cand_valid     (cand_valid[7:4]),
    .cand_key       (cand_key[95:48]),
    .cand_station   (cand_station[79:40]),
    .cand_ac        (cand_ac[15:8]),
    .sweep_start    (sweep_start[1]),
    .sweep_done     (sweep_done[1]),
    .sweep_unknown  (sweep_unknown[21:11]),
    .edca_params    (edca_params[511:256]),
    .lfsr_seed      (lfsr_seed[31:16]),
    .lfsr_load      (lfsr_load[1]),
    .ev_valid       (ev_valid[1]),
    .ev_type        (ev_type[7:4]),
    .ev_ac          (ev_ac[3:2]),
    .ev_success     (ev_success[1]),
    .ev_count       (ev_count[7:4]),
    .ev_sweep       (ev_sweep[1]),
    .phy_abort      (~phy_core_rst_n[1]),
    .arm_valid      (arm_valid[1]),
    .arm_ac         (arm_ac[3:2]),
    .arm_count      (arm_count[7:4]),
    .arm_txop       (arm_txop[31:16]),
    .backlog_valid  (backlog_valid[1]),
    .backlog_ac     (backlog_ac[7:4]),
    .link_stop      (link_stop[1]),
    .refill_busy    (link_refill[1] & ~refill_done[1]),
    .link_idle      (link_idle[1]),
    .sweep_skip     (sweep_skip[63:32]),
    .sweep_cycles   (sweep_cycles[39:20]),
    .engine_status  (engine_status[43:22])
  );
  cae_phy #(
    .LINK (2)
  ) u_phy2 (
    .clk_phy       (clk_phy[2]),
    .phy_rst_n     (phy_rst_n[2]),
    .event_valid   (phy2_event_valid),
    .event_data    (phy2_event_data),
    .tx_request    (phy2_tx_request),
    .tx_ac         (phy2_tx_ac),
    .clk_core      (clk_core),
    .core_rst_n    (phy_core_rst_n[2]),
    .ps_rst_n      (core_rst_n),
    .arm_valid     (arm_valid[2]),
    .arm_ac        (arm_ac[5:4]),
    .arm_count     (arm_count[11:8]),
    .ev_valid      (ev_valid[2]),
    .ev_type       (ev_type[11:8]),
    .ev_ac         (ev_ac[5:4]),
    .ev_success    (ev_success[2]),
    .ev_count      (ev_count[11:8]),
    .ev_sweep      (ev_sweep[2]),
    .ev_next       (ev_next[2]),
    .link_stop     (link_stop[2]),
    .link_stopped  (link_stopped[2]),
    .stopped_slots (stopped_slots[47:32]),
    .slot_count    (slot_count[95:64]),
    .tx_count      (tx_count[95:64]),
    .arm_drop      (arm_drop[95:64])
  );

  cae_link #(
    .CANDIDATE_DEPTH (CANDIDATE_DEPTH),
    .LINK            (2)
  ) u_link2 (
    .clk            (clk_link[2]),
    .rst_n          (core_rst_n),
    .upd_valid      (upd_valid[11:8]),
    .upd_kind       (upd_kind[23:16]),
    .upd_addr       (upd_addr[95:64]),
    .upd_data       (upd_data[179:120]),
    .upd_credit     (upd_credit[11:8]),
    .ps_ticks       (ps_ticks[23:16]),
    .ps_slots       (stopped_slots[47:32]),
    .rl_valid       (rl_valid[2]),
    .rl_station     (rl_station[29:20]),
    .rl_ready       (rl_ready[2]),
    .cfg_take       (cfg_take),
    .ind_valid      (ind_valid & ~ind_target & (ind_link == 2'd2)),
    .ind_write      (ind_write),
    .ind_station    (ind_station),
    .ind_wdata      (ind_wdata),
    .ind_done       (link_ind_done[2]),
    .ind_rdata      (link_ind_rdata[191:128]),
    .mu_tick        (mu_tick),
    .trig_interval  (trig_interval[47:32]),
    .cand_valid     (cand_valid[11:8]),
    .cand_key       (cand_key[143:96]),
    .cand_station   (cand_station[119:80]),
    .cand_ac        (cand_ac[23:16]),
    .sweep_start    (sweep_start[2]),
    .sweep_done     (sweep_done[2]),
    .sweep_unknown  (sweep_unknown[32:22]),
    .edca_params    (edca_params[767:512]),
    .lfsr_seed      (lfsr_seed[47:32]),
    .lfsr_load      (lfsr_load[2]),
    .ev_valid       (ev_valid[2]),
    .ev_type        (ev_type[11:8]),
    .ev_ac          (ev_ac[5:4]),
    .ev_success     (ev_success[2]),
    .ev_count       (ev_count[11:8]),
    .ev_sweep       (ev_sweep[2]),
    .phy_abort      (~phy_core_rst_n[2]),
    .arm_valid      (arm_valid[2]),
    .arm_ac         (arm_ac[5:4]),
    .arm_count      (arm_count[11:8]),
    .arm_txop       (arm_txop[47:32]),
    .backlog_valid  (backlog_valid[2]),
    .backlog_ac     (backlog_ac[11:8]),
    .link_stop      (link_stop[2]),
    .refill_busy    (link_refill[2] & ~refill_done[2]),
    .link_idle      (link_idle[2]),
    .sweep_skip     (sweep_skip[95:64]),
    .sweep_cycles   (sweep_cycles[59:40]),
    .engine_status  (engine_status[65:44])
  );


  // SORTER, LEDGER AND BUILDER
  cae_common #(
    .CANDIDATE_DEPTH (CANDIDATE_DEPTH)
  ) u_common (
    .clk              (clk_common),
    .rst_n            (core_rst_n),
    .cand_valid       (cand_valid),
    .cand_key         (cand_key),
    .cand_station     (cand_station),
    .cand_ac          (cand_ac),
    .sweep_start      (sweep_start),
    .sweep_done       (sweep_done),
    .sweep_unknown    (sweep_unknown),
    .arm_valid        (arm_valid),
    .arm_ac           (arm_ac),
    .arm_txop         (arm_txop),
    .ev_valid         (ev_valid),
    .ev_type          (ev_type),
    .phy_abort        (~phy_core_rst_n),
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
    .grant            (grant),
    .ra_max           (ra_max),
    .link_stop        (link_stop),
    .common_idle      (common_idle),
    .ledger_open      (ledger_open),
    .desc_count       (desc_count),
    .list_drop        (list_drop),
    .ledger_last      (ledger_last)
  );

endmodule
