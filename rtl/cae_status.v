// Queue-manager interface with the buffer status banks, lane fan-out and refill.
module cae_status #(
  parameter CANDIDATE_DEPTH = 8
) (
  input          clk,
  input          rst_n,

  // QUEUE MANAGER
  input          qm_valid,
  output         qm_ready,
  input  [63:0]  qm_data,

  // LANE UPDATES
  output [11:0]  upd_valid,
  output [23:0]  upd_kind,
  output [95:0]  upd_addr,
  output [179:0] upd_data,
  input  [11:0]  upd_credit,

  // POWER SAVE
  input  [2:0]   link_stop,
  input  [2:0]   stop_next,
  input  [2:0]   link_refill,
  output [2:0]   refill_done,

  // BUILDER READS
  input          bs_rd_valid,
  input  [9:0]   bs_rd_station,
  output         bs_rd_data_valid,
  output [31:0]  bs_rd_data,

  // SOFTWARE ACCESS
  input          cfg_take,
  input          ind_valid,
  input          ind_write,
  input  [9:0]   ind_station,
  input  [31:0]  ind_wdata,
  output         ind_done,
  output [31:0]  ind_rdata
);

  // Credits per lane, the part of the lane queue left after the reload and software entries
  localparam integer QUEUE_DEPTH  = CANDIDATE_DEPTH + 8;
  localparam integer CREDIT_COUNT = QUEUE_DEPTH - CANDIDATE_DEPTH - 1;
  localparam [2:0]   QM_CREDITS   = CREDIT_COUNT[2:0];

  localparam [1:0] KIND_REPORT      = 2'd0;
  localparam [1:0] KIND_ASSOCIATE   = 2'd1;
  localparam [1:0] KIND_DISASSOCIATE = 2'd2;
  localparam [1:0] KIND_REFILL      = 2'd3;

  // SKID BUFFER
  // Entry: {associate, links[2:0], ac[1:0], queue size[11:0], station[9:0]}
  reg        skid_ready;
  reg [1:0]  skid_count;
  reg        skid_write_slot;
  reg        skid_read_slot;
  reg [27:0] skid_slot0;
  reg [27:0] skid_slot1;

  wire        qm_report    = qm_data[63:60] == 4'd0;
  wire        qm_associate = qm_data[63:60] == 4'd1;
  wire        skid_push    = qm_valid & skid_ready & (qm_report | qm_associate);
  wire [27:0] qm_entry     = {qm_associate, qm_data[29:27],
                              qm_associate ? 14'd0 : {qm_data[14:13], qm_data[26:15]},
                              qm_data[9:0]};

  wire [27:0] head          = skid_read_slot ? skid_slot1 : skid_slot0;
  wire        head_valid    = skid_count != 2'd0;
  wire        head_associate = head[27];
  wire [2:0]  head_links    = head[26:24];
  wire [13:0] head_status   = head[23:10];
  wire [1:0]  head_bank     = head[9:8];
  wire [17:0] head_word     = {~head_associate, head_links, head_status};
  wire [2:0]  head_targets  = ~link_stop & (head_links | {3{head_associate}});
  wire        head_pop;

  // An association sets word bits 20:18 for the links that do not take it, those stopping
  // or stopped and those whose push is dropped because link_stop rises at the next edge.
  // Their refill then applies it as an association.
  wire [2:0]  head_marks    = {3{head_associate}} & head_links & (link_stop | stop_next);

  wire [1:0] skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, head_pop};

  always @(posedge clk) begin
    if (skid_push && !skid_write_slot)
      skid_slot0 <= qm_entry;
    if (skid_push && skid_write_slot)
      skid_slot1 <= qm_entry;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_ready      <= 1'b0;
      skid_count      <= 2'd0;
      skid_write_slot <= 1'b0;
      skid_read_slot  <= 1'b0;
    end else begin
      skid_ready      <= skid_count_next != 2'd2;
      skid_count      <= skid_count_next;
      skid_write_slot <= skid_write_slot ^ skid_push;
      skid_read_slot  <= skid_read_slot ^ head_pop;
    end
  end

  assign qm_ready = skid_ready;

  // BUILDER READ REQUEST
  reg       read_request;
  reg [9:0] read_station;
  reg       read_stage;
  reg [1:0] read_stage_bank;
  reg       read_result_valid;
  reg [17:0] read_result;

  always @(posedge clk) begin
    read_station    <= bs_rd_station;
    read_stage_bank <= read_station[9:8];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_request      <= 1'b0;
      read_stage        <= 1'b0;
      read_result_valid <= 1'b0;
    end else begin
      read_request      <= bs_rd_valid;
      read_stage        <= read_request;
      read_result_valid <= read_stage;
    end
  end

  // SOFTWARE REQUEST
  reg        software_pending;
  reg        software_write;
  reg [9:0]  software_station;
  reg [17:0] software_wdata;
  reg        software_read_stage;
  reg [1:0]  software_read_bank;
  reg        software_done;
  reg [17:0] software_rdata;

  wire       software_take = ind_valid & cfg_take;
  wire [3:0] software_grant;

  always @(posedge clk) begin
    if (software_take) begin
      software_write   <= ind_write;
      software_station <= ind_station;
      software_wdata   <= ind_wdata[17:0];
    end
    software_read_bank <= software_station[9:8];
  end

  // REFILL CONTROL
  reg [2:0]  refill_seen;
  reg [2:0]  refill_pending;
  reg        refill_active;
  reg [1:0]  refill_link;
  reg [2:0]  refill_finished;
  wire [3:0] refill_grant;
  wire [3:0] refill_bank_done;
  wire [3:0] refill_bank_drained;

  wire       refill_complete = refill_active & (&refill_bank_done) & (&refill_bank_drained);
  wire [1:0] refill_next     = refill_pending[0] ? 2'd0 : refill_pending[1] ? 2'd1 : 2'd2;

  always @(posedge clk) begin
    if (!rst_n) begin
      refill_seen     <= 3'd0;
      refill_pending  <= 3'd0;
      refill_active   <= 1'b0;
      refill_link     <= 2'd0;
      refill_finished <= 3'd0;
    end else begin
      refill_seen     <= link_refill;
      refill_finished <= (refill_finished | ({2'd0, refill_complete} << refill_link)) & link_refill;
      if (!refill_active && refill_pending != 3'd0) begin
        refill_active  <= 1'b1;
        refill_link    <= refill_next;
        refill_pending <= (refill_pending & ~(3'd1 << refill_next)) | (link_refill & ~refill_seen);
      end else begin
        refill_pending <= refill_pending | (link_refill & ~refill_seen);
        if (refill_complete)
          refill_active <= 1'b0;
      end
    end
  end

  assign refill_done = refill_finished;

  // CREDITS
  reg  [11:0] credit_return;
  reg  [35:0] credit;
  wire [11:0] credit_take;
  wire [11:0] credit_refund;
  wire [35:0] credit_next;
  wire [11:0] credit_available;

  always @(posedge clk) begin
    if (!rst_n)
      credit_return <= 12'd0;
    else
      credit_return <= upd_credit;
  end

  genvar lane;
  generate
    for (lane = 0; lane < 12; lane = lane + 1) begin : g_credit
      assign credit_next[3*lane +: 3] = credit[3*lane +: 3] - {2'd0, credit_take[lane]} + {2'd0, credit_return[lane]}
                                        + {2'd0, credit_refund[lane]};
      assign credit_available[lane]   = credit[3*lane +: 3] != 3'd0;

      always @(posedge clk) begin
        if (!rst_n)
          credit[3*lane +: 3] <= QM_CREDITS;
        else
          credit[3*lane +: 3] <= credit_next[3*lane +: 3];
      end
    end
  endgenerate

  // QUEUE-MANAGER GRANT
  wire [3:0] bank_taken;
  wire [2:0] head_credit = {credit_available[{2'd2, head_bank}], credit_available[{2'd1, head_bank}], credit_available[{2'd0, head_bank}]};
  wire [3:0] merge_block;
  reg        merge_mode;
  wire       qm_grant    = head_valid & (&(head_credit | ~head_targets)) & ~bank_taken[head_bank] &
                           ~(merge_mode & ~head_associate & merge_block[head_bank]);

  assign head_pop = qm_grant;

  // MARK KEEPING
  // Marks are held from an association that sets one until every link runs again, because a
  // link's refill reads and clears its marks before the link leaves refilling. Meanwhile a
  // report or status write reads the word first and writes it back with its marks (merge).
  wire head_marking = head_associate & (head_marks != 3'd0);

  always @(posedge clk) begin
    if (!rst_n)
      merge_mode <= 1'b0;
    else
      merge_mode <= (merge_mode | (qm_grant & head_marking)) & |(link_stop | stop_next | link_refill);
  end

  // BANKS
  wire [71:0] bank_rdata;

  genvar bank;
  genvar link;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      localparam [1:0] BANK = bank;

      reg  [7:0] refill_addr;
      reg        refill_done_here;
      reg  [2:0] refill_wait;
      reg        stage_refill;
      reg  [7:0] stage_addr;
      reg        clear_valid;
      reg  [7:0] clear_addr;
      reg  [20:0] clear_word;
      reg        stage_merge;
      reg  [17:0] stage_merge_word;
      reg        merge_valid;
      reg  [7:0] merge_addr;
      reg  [20:0] merge_word;

      // Refill reads of a bank are two cycles apart and wait for the mark clear of the one
      // before, so at most one clear is owed.
      wire builder_hit = read_request & (read_station[9:8] == BANK);
      wire refill_hit  = refill_active & ~refill_done_here & credit_available[4*refill_link + bank] &
                         ~stage_refill & ~clear_valid & ~stage_merge & ~merge_valid;
      wire clear_hit   = clear_valid & ~builder_hit;
      wire merge_hit   = merge_valid & ~builder_hit & ~clear_valid;
      wire qm_hit      = qm_grant & (head_bank == BANK);

      // A merge read of the station whose refill read was the cycle before would miss that
      // refill's mark clear, so it waits a cycle.
      assign merge_block[bank] = stage_refill & (head[7:0] == stage_addr);
      wire merge_read = merge_mode & ((qm_hit & ~head_associate) | (software_grant[bank] & software_write));

      assign refill_grant[bank]   = refill_hit & ~builder_hit;
      assign software_grant[bank] = software_pending & (software_station[9:8] == BANK) & ~builder_hit & ~clear_valid &
                                    ~stage_merge & ~merge_valid & ~refill_grant[bank] &
                                    ~(merge_mode & software_write & stage_refill & (software_station[7:0] == stage_addr));
      assign bank_taken[bank]     = builder_hit | clear_valid | stage_merge | merge_valid | refill_grant[bank] |
                                    software_grant[bank];

      // Arbiter: builder read, mark clear, merge write, refill read, software access, queue-manager write
      wire        ram_ce    = builder_hit | clear_hit | merge_hit | refill_grant[bank] | software_grant[bank] | qm_hit;
      wire        ram_we    = clear_hit | merge_hit | (((software_grant[bank] & software_write) | qm_hit) & ~merge_read);
      wire [7:0]  ram_addr  = builder_hit        ? read_station[7:0] :
                              clear_valid        ? clear_addr :
                              merge_valid        ? merge_addr :
                              refill_grant[bank] ? refill_addr :
                              software_grant[bank] ? software_station[7:0] :
                                                   head[7:0];
      wire [20:0] ram_wdata = clear_valid ? clear_word :
                              merge_valid ? merge_word :
                              software_grant[bank] ? {3'd0, software_wdata} :
                                                     {head_marks, head_word};
      wire [31:0] ram_rdata;

      cae_status_bank u_bank (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata ({11'd0, ram_wdata}),
        .rdata (ram_rdata)
      );

      assign bank_rdata[18*bank +: 18] = ram_rdata[17:0];

      // Refill walk of this bank for the link being refilled
      wire [2:0] refill_credit_next = credit_next[3*(4*refill_link + bank) +: 3];

      always @(posedge clk) begin
        if (!rst_n || !refill_active) begin
          refill_addr      <= 8'd0;
          refill_done_here <= 1'b0;
          refill_wait      <= 3'd0;
        end else if (refill_grant[bank]) begin
          refill_addr <= refill_addr + 8'd1;
          if (refill_addr == 8'hFF) begin
            refill_done_here <= 1'b1;
            refill_wait      <= QM_CREDITS - refill_credit_next;
          end
        end else if (refill_done_here && refill_wait != 3'd0 && credit_return[4*refill_link + bank]) begin
          refill_wait <= refill_wait - 3'd1;
        end
      end

      // The wait counts the entries still owed to the lane when the last refill left, so refill_done
      // follows the lane applying that refill and not only its push.
      assign refill_bank_done[bank]    = refill_done_here;
      assign refill_bank_drained[bank] = refill_wait == 3'd0;

      // Push stage, in bank order so a refill and a later update of one station stay in order
      reg        stage_associate;
      reg  [2:0] stage_links;
      reg  [14:0] stage_data;
      reg  [2:0] stage_push;
      wire [14:0] refill_data = {ram_rdata[17], ram_rdata[13:0]};

      always @(posedge clk) begin
        stage_refill    <= refill_grant[bank];
        stage_associate <= head_associate;
        stage_links     <= head_links;
        stage_addr      <= ram_addr;
        stage_data      <= {~head_associate, head_status};
      end

      always @(posedge clk) begin
        if (!rst_n)
          stage_push <= 3'd0;
        else if (refill_grant[bank])
          stage_push <= 3'd1 << refill_link;
        else if (qm_hit)
          stage_push <= head_targets;
        else
          stage_push <= 3'd0;
      end

      // MARK CLEAR
      // The refill takes a mark once, so the word is written back without it. A write of the
      // same station in the cycle after the refill read replaces the word and the clear.
      wire clear_load = stage_refill & |(ram_rdata[20:18] & stage_push) & ~(ram_we & (ram_addr == stage_addr));

      always @(posedge clk) begin
        if (!rst_n)
          clear_valid <= 1'b0;
        else if (clear_load)
          clear_valid <= 1'b1;
        else if (clear_hit)
          clear_valid <= 1'b0;
      end

      always @(posedge clk) begin
        if (clear_load) begin
          clear_addr <= stage_addr;
          clear_word <= {ram_rdata[20:18] & ~stage_push, ram_rdata[17:0]};
        end
      end

      // MERGE
      // The word read by a merge read is written back with the new fields and the old marks. Until
      // then the bank takes no other write or refill read, so nothing comes between.
      always @(posedge clk) begin
        if (!rst_n) begin
          stage_merge <= 1'b0;
          merge_valid <= 1'b0;
        end else begin
          stage_merge <= merge_read;
          if (stage_merge)
            merge_valid <= 1'b1;
          else if (merge_hit)
            merge_valid <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (merge_read)
          stage_merge_word <= software_grant[bank] ? software_wdata : head_word;
        if (stage_merge) begin
          merge_addr <= stage_addr;
          merge_word <= {ram_rdata[20:18], stage_merge_word};
        end
      end

      // Output registers, one set per lane to let each sit toward its link
      for (link = 0; link < 3; link = link + 1) begin : g_lane
        localparam LANE = 4*link + bank;

        reg        push_valid;
        reg [1:0]  push_kind;
        reg [7:0]  push_addr;
        reg [14:0] push_data;

        // Drop an update granted just before link_stop rose and give its credit back, because the link
        // can stop before the push reaches upd_valid. The refill restores it from the status word.
        wire push_drop = stage_push[link] & link_stop[link];

        always @(posedge clk) begin
          if (!rst_n)
            push_valid <= 1'b0;
          else
            push_valid <= stage_push[link] & ~link_stop[link];
        end

        always @(posedge clk) begin
          push_addr <= stage_addr;
          if (stage_refill) begin
            push_kind <= !ram_rdata[14 + link] ? KIND_DISASSOCIATE :
                         ram_rdata[18 + link]  ? KIND_ASSOCIATE : KIND_REFILL;
            push_data <= refill_data;
          end else begin
            push_kind <= !stage_associate ? KIND_REPORT :
                         stage_links[link] ? KIND_ASSOCIATE : KIND_DISASSOCIATE;
            push_data <= stage_data;
          end
        end

        assign credit_take[LANE]   = (refill_grant[bank] & (refill_link == link)) | (qm_hit & head_targets[link]);
        assign credit_refund[LANE] = push_drop;

        assign upd_valid[LANE]          = push_valid;
        assign upd_kind[2*LANE +: 2]    = push_kind;
        assign upd_addr[8*LANE +: 8]    = push_addr;
        assign upd_data[15*LANE +: 15]  = push_data;
      end
    end
  endgenerate

  // READ RESULTS
  // A bank's read data is used only in the cycle after its read, the macro drives X otherwise.
  wire [17:0] read_rdata     = bank_rdata[18*read_stage_bank +: 18];
  wire [17:0] software_bank_rdata = bank_rdata[18*software_read_bank +: 18];

  always @(posedge clk) begin
    if (read_stage)
      read_result <= read_rdata;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      software_pending    <= 1'b0;
      software_read_stage <= 1'b0;
      software_done       <= 1'b0;
      software_rdata      <= 18'd0;
    end else begin
      if (software_take)
        software_pending <= 1'b1;
      else if (software_grant != 4'd0)
        software_pending <= 1'b0;

      software_read_stage <= (software_grant != 4'd0) & ~software_write;

      if (software_read_stage)
        software_rdata <= software_bank_rdata;

      // Held until clk_cfg has sampled it once
      if (((software_grant != 4'd0) && software_write) || software_read_stage)
        software_done <= 1'b1;
      else if (cfg_take)
        software_done <= 1'b0;
    end
  end

  assign bs_rd_data_valid = read_result_valid;
  assign bs_rd_data       = {14'd0, read_result};
  assign ind_done         = software_done;
  assign ind_rdata        = {14'd0, software_rdata};

endmodule
