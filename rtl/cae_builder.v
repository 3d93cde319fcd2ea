// Descriptor builder turning buffered candidate lists into trigger sets.
module cae_builder #(
  parameter CANDIDATE_DEPTH = 8
) (
  input                             clk,
  input                             rst_n,

  // LISTS
  input  [2:0]                      list_valid,
  input  [3*CANDIDATE_DEPTH*24-1:0] list_entries,
  input  [14:0]                     list_count,
  input  [2:0]                      sweep_start,
  input  [2:0]                      sweep_done,
  input  [32:0]                     sweep_unknown,

  // LEDGER
  input  [2:0]                      arm_valid,
  input  [2:0]                      ledger_open,
  input  [5:0]                      ledger_ac,
  input  [47:0]                     ledger_remaining,
  input  [2:0]                      tx_start,
  input  [2:0]                      tx_live,
  input  [2:0]                      arm_fail,
  output                            charge_valid,
  output [1:0]                      charge_link,
  output [15:0]                     charge_us,

  // CONFIGURATION
  input  [95:0]                     grant,
  input  [11:0]                     ra_max,
  input  [2:0]                      link_stop,

  // LINKS
  output [2:0]                      backlog_valid,
  output [11:0]                     backlog_ac,
  output [2:0]                      rl_valid,
  output [29:0]                     rl_station,
  input  [2:0]                      rl_ready,
  output [2:0]                      link_hold,

  // STATUS READS
  output                            bs_rd_valid,
  output [9:0]                      bs_rd_station,
  input                             bs_rd_data_valid,
  input  [31:0]                     bs_rd_data,

  // DESCRIPTORS
  output                            desc_valid,
  input                             desc_ready,
  output [127:0]                    desc_data,

  // COUNTERS
  output [95:0]                     desc_count,
  output [95:0]                     list_drop,
  output                            idle
);

  localparam integer DEPTH          = CANDIDATE_DEPTH;
  localparam [5:0]   SLOTS_PER_LINK = DEPTH[5:0];

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_START   = 3'd1;
  localparam [2:0] STATE_COUNT   = 3'd2;
  localparam [2:0] STATE_TRIGGER = 3'd3;
  localparam [2:0] STATE_USERS   = 3'd4;

  reg  [2:0]  state;
  reg  [1:0]  set_link;
  reg  [4:0]  set_index;
  reg  [4:0]  set_users;
  reg  [15:0] set_txop;
  reg  [15:0] set_ap_us;
  reg  [15:0] set_user_us;
  reg  [15:0] count_remaining;
  reg  [15:0] grant_remaining;
  reg  [1:0]  last_served;
  reg  [2:0]  arm_used;
  reg  [23:0] set_number;

  reg  [3*DEPTH*10-1:0] list_station;
  reg  [14:0] buffer_count;
  reg  [11:0] buffer_ac;
  reg  [11:0] buffer_ra;
  reg  [11:0] ra_pending;

  reg         desc_loaded;
  reg         desc_user;
  reg         desc_cancel;
  reg  [1:0]  desc_link;
  reg  [1:0]  desc_ac;
  reg  [48:0] desc_body;        // desc_data[119:71]
  reg         charge_enable;

  reg         read_valid;
  reg  [9:0]  read_station;
  reg  [2:0]  reads_outstanding;
  reg  [4:0]  return_index;
  reg  [14*DEPTH-1:0] user_status;

  reg  [2:0]  filter_valid;

  // SELECTED LINK
  wire [4:0]  selected_count     = buffer_count[5*set_link +: 5];
  wire [5:0]  selected_slot      = SLOTS_PER_LINK * {4'd0, set_link} + {1'b0, set_index};
  wire [9:0]  selected_station   = list_station[10*selected_slot +: 10];
  wire [15:0] selected_remaining = ledger_remaining[16*set_link +: 16];
  wire [15:0] selected_ap_us     = grant[32*set_link + 16 +: 16];
  wire [15:0] selected_user_us   = grant[32*set_link +: 16];
  wire [3:0]  selected_ra_max    = ra_max[4*set_link +: 4];
  wire [3:0]  selected_ra        = buffer_ra[4*set_link +: 4];
  wire [13:0] selected_status    = user_status[14*set_index +: 14];

  // LINK CHOICE
  // A link's next set waits until the last one is off the descriptor register and its reloads
  // are out, because the new set takes over the link's record.
  wire [2:0] buffered;
  wire [2:0] locked;
  wire [2:0] record_busy;
  wire [2:0] cancel_waiting;
  wire       cancel_any = |cancel_waiting;
  wire [2:0] eligible = ledger_open & ~arm_used & ~link_stop & ~list_valid & ~filter_valid & buffered &
                        ~record_busy;

  // The link is picked only once desc_ is empty and no cancel or list is on its way, and the
  // trigger then follows without waiting. A set picked while the stream is held would keep out a
  // link that comes earlier in the round robin and gets ready in the meantime.
  wire [1:0] first_choice  = (last_served == 2'd2) ? 2'd0 : last_served + 2'd1;
  wire [1:0] second_choice = (first_choice == 2'd2) ? 2'd0 : first_choice + 2'd1;
  wire [1:0] pick          = eligible[first_choice]  ? first_choice :
                             eligible[second_choice] ? second_choice : last_served;
  wire       list_arriving = |(list_valid | filter_valid);
  wire       start_set     = (state == STATE_IDLE) & ~desc_loaded & ~cancel_any & ~list_arriving &
                             (reads_outstanding == 3'd0) & (eligible != 3'd0);

  // A set not yet on desc_ is given up when its list is replaced, its ledger or link goes away or
  // a cancel is owed. The link is then picked again with last_served unchanged.
  wire set_abort = list_valid[set_link] | filter_valid[set_link] | link_stop[set_link] | ~ledger_open[set_link] |
                   cancel_any;

  // GRANT ARITHMETIC
  // min(S, R') and R' - min(S, R') come from one subtraction, its borrow picks R' and 0.
  wire [16:0] ap_diff    = {1'b0, selected_remaining} - {1'b0, selected_ap_us};
  wire [16:0] count_diff = {1'b0, count_remaining} - {1'b0, set_user_us};
  wire [16:0] grant_diff = {1'b0, grant_remaining} - {1'b0, set_user_us};
  wire [15:0] user_grant = grant_diff[16] ? grant_remaining : set_user_us;
  wire        count_more = (set_index != selected_count) & (count_remaining != 16'd0) & (set_user_us != 16'd0);

  // DESCRIPTOR HANDSHAKE
  wire        accept      = desc_loaded & desc_ready;
  wire        desc_free   = ~desc_loaded | desc_ready;

  // DESCRIPTOR COUNT
  // desc_ready arrives late in the cycle, so the counters count a registered accept.
  reg         count_pending;
  reg  [1:0]  count_link;

  always @(posedge clk) begin
    if (!rst_n)
      count_pending <= 1'b0;
    else
      count_pending <= accept;
  end

  always @(posedge clk) begin
    count_link <= desc_link;
  end

  // CANCELS
  // A cancel waits for a set already on desc_ to finish and goes ahead of every set
  // that has not started.
  wire [1:0] cancel_link   = cancel_waiting[0] ? 2'd0 : cancel_waiting[1] ? 2'd1 : 2'd2;
  wire [7:0] cancel_number = set_number[8*cancel_link +: 8] - 8'd1;
  wire       load_cancel   = cancel_any & desc_free & (state != STATE_USERS);

  wire load_trigger = (state == STATE_TRIGGER) & ~set_abort & desc_free & ~cancel_any;
  wire load_user    = (state == STATE_USERS) & desc_free & (return_index > set_index);
  wire last_user    = set_index == set_users - 5'd1;
  wire [3:0] trigger_ra = (selected_ra < selected_ra_max) ? selected_ra : selected_ra_max;

  // SET ENGINE
  always @(posedge clk) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      set_link    <= 2'd0;
      last_served <= 2'd2;
      read_valid  <= 1'b0;
    end else begin
      read_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start_set) begin
            set_link <= pick;
            state    <= STATE_START;
          end
        end

        STATE_START: begin
          if (set_abort || ap_diff[16])
            state <= STATE_IDLE;
          else
            state <= STATE_COUNT;
        end

        STATE_COUNT: begin
          if (set_abort)
            state <= STATE_IDLE;
          else if (count_more)
            read_valid <= 1'b1;
          else if (set_index == 5'd0)
            state <= STATE_IDLE;
          else
            state <= STATE_TRIGGER;
        end

        STATE_TRIGGER: begin
          if (set_abort) begin
            state <= STATE_IDLE;
          end else if (load_trigger) begin
            last_served <= set_link;
            state       <= STATE_USERS;
          end
        end

        STATE_USERS: begin
          if (load_user && last_user)
            state <= STATE_IDLE;
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    case (state)
      STATE_START: begin
        set_txop        <= selected_remaining;
        set_ap_us       <= selected_ap_us;
        set_user_us     <= selected_user_us;
        count_remaining <= ap_diff[15:0];
        grant_remaining <= ap_diff[15:0];
        set_index       <= 5'd0;
      end

      STATE_COUNT: begin
        if (count_more) begin
          read_station    <= selected_station;
          set_index       <= set_index + 5'd1;
          count_remaining <= count_diff[16] ? 16'd0 : count_diff[15:0];
        end else begin
          set_users <= set_index;
          set_index <= 5'd0;
        end
      end

      STATE_USERS: begin
        if (load_user) begin
          set_index       <= set_index + 5'd1;
          grant_remaining <= grant_diff[16] ? 16'd0 : grant_diff[15:0];
        end
      end

      default: ;
    endcase
  end

  // ARMS SERVED
  // Each arm gets one try, whether it ends in a set, in R < A or in no user fitting.
  wire [2:0] arm_spent = ({2'd0, (state == STATE_START) & ~set_abort & ap_diff[16]} << set_link) |
                         ({2'd0, (state == STATE_COUNT) & ~set_abort & ~count_more & (set_index == 5'd0)} << set_link) |
                         ({2'd0, load_trigger} << set_link);

  always @(posedge clk) begin
    if (!rst_n)
      arm_used <= 3'd0;
    else
      arm_used <= (arm_used | arm_spent) & ~arm_valid;
  end

  // STATUS READS
  always @(posedge clk) begin
    if (!rst_n) begin
      reads_outstanding <= 3'd0;
      return_index      <= 5'd0;
    end else begin
      reads_outstanding <= reads_outstanding + {2'd0, read_valid} - {2'd0, bs_rd_data_valid};
      if (state == STATE_START)
        return_index <= 5'd0;
      else if (bs_rd_data_valid)
        return_index <= return_index + 5'd1;
    end
  end

  genvar slot_index;
  generate
    for (slot_index = 0; slot_index < DEPTH; slot_index = slot_index + 1) begin : g_user_status
      always @(posedge clk) begin
        if (bs_rd_data_valid && return_index == slot_index)
          user_status[14*slot_index +: 14] <= bs_rd_data[13:0];
      end
    end
  endgenerate

  assign bs_rd_valid   = read_valid;
  assign bs_rd_station = read_station;

  // DESCRIPTOR REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      desc_loaded   <= 1'b0;
      charge_enable <= 1'b0;
    end else begin
      if (load_trigger || load_user || load_cancel)
        desc_loaded <= 1'b1;
      else if (desc_ready)
        desc_loaded <= 1'b0;

      // Charges stop once the link arms again, so a set held back by desc_ready never bills the next TXOP.
      if (load_trigger)
        charge_enable <= 1'b1;
      else if (arm_valid[desc_link])
        charge_enable <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load_cancel) begin
      desc_user   <= 1'b0;
      desc_cancel <= 1'b1;
      desc_link   <= cancel_link;
      desc_ac     <= 2'd0;
      desc_body   <= {41'd0, cancel_number};
    end else if (load_trigger) begin
      desc_user   <= 1'b0;
      desc_cancel <= 1'b0;
      desc_link   <= set_link;
      desc_ac     <= ledger_ac[2*set_link +: 2];
      desc_body   <= {set_users, trigger_ra, set_ap_us, set_txop, set_number[8*set_link +: 8]};
    end else if (load_user) begin
      desc_user   <= 1'b1;
      desc_body   <= {selected_station, selected_status[11:0], selected_status[13:12], user_grant,
                      set_index[3:0], last_user, 4'd0};
    end
  end

  assign desc_valid = desc_loaded;
  assign desc_data  = {2'b00, desc_user | desc_cancel, ~desc_user, desc_link, desc_ac, desc_body, 71'd0};

  // CHARGES
  reg        charge_pending;
  reg [1:0]  charge_pending_link;
  reg [15:0] charge_pending_us;

  // desc_link never holds 3, which reads the arm of link 2 here.
  wire       desc_link_arm = desc_link[1] ? arm_valid[2] : arm_valid[desc_link[0]];

  always @(posedge clk) begin
    if (!rst_n)
      charge_pending <= 1'b0;
    else
      // A descriptor accepted in the cycle in which its link arms again belongs to the closed
      // TXOP and is not charged, so that the new TXOP opens with its whole limit.
      charge_pending <= accept & charge_enable & ~desc_cancel & ~desc_link_arm;
  end

  always @(posedge clk) begin
    charge_pending_link <= desc_link;
    charge_pending_us   <= desc_user ? desc_body[24:9] : desc_body[39:24];
  end

  assign charge_valid = charge_pending;
  assign charge_link  = charge_pending_link;
  assign charge_us    = charge_pending_us;

  // PER-LINK LISTS, RECORDS AND COUNTERS
  genvar link;
  genvar entry;
  genvar held;
  generate
    for (link = 0; link < 3; link = link + 1) begin : g_link
      localparam [1:0] LINK = link;

      wire [10:0] unknown     = sweep_unknown[11*link +: 11];
      wire [3:0]  ra_now      = (unknown > 11'd29) ? 4'd15 : unknown[4:1] + {3'd0, unknown[0]};
      wire        this_set    = set_link == LINK;
      wire        desc_here   = desc_link == LINK;
      wire        take_list   = filter_valid[link] & ~link_stop[link] & ~locked[link];
      wire        drop_list   = filter_valid[link] & ~link_stop[link] & locked[link];
      wire        clear_list  = (link_stop[link] & ~locked[link]) | (load_user & last_user & this_set);

      reg  [31:0] descriptors;
      reg  [31:0] drops;

      assign buffered[link] = buffer_count[5*link +: 5] != 5'd0;
      assign locked[link]   = (state == STATE_USERS) & this_set;

      // SENT SET RECORD
      // The users of the link's last set, kept until their reloads are out. An entry is
      // pending from its acceptance until the cycle after its reload leaves, when the lane
      // takes it, or until the cancel of its set is accepted.
      reg  [10*DEPTH-1:0] record_station;
      reg  [DEPTH-1:0]    pending;
      reg  [DEPTH-1:0]    seen;           // pending since this link's sweep_start
      reg  [10*DEPTH-1:0] previous_station;
      reg  [DEPTH-1:0]    previous_seen;  // marks of the set before the last one
      reg  [DEPTH-1:0]    pushed_slot;
      reg  [4:0]          record_count;
      reg  [4:0]          record_pushed;
      reg                 reload_open;    // TX of the set's arm has started
      reg                 set_waiting;    // set sent, arm outcome not yet known
      reg                 cancel_wait;
      reg  [9:0]          push_station;

      wire new_set        = load_trigger & this_set;
      wire user_accept    = accept & desc_user & desc_here;
      wire cancel_accept  = accept & desc_cancel & desc_here;
      wire tx_on          = tx_start[link] | tx_live[link];
      wire set_starts     = set_waiting & tx_start[link];
      wire set_fails      = set_waiting & arm_fail[link];
      wire set_lost       = set_fails | (new_set & ~tx_on & arm_fail[link]);
      wire reload_give    = rl_valid[link] & rl_ready[link];
      wire reload_left    = reload_open & (record_pushed != record_count);

      wire [DEPTH-1:0] accept_slot;
      wire [DEPTH-1:0] push_slot;

      for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_record
        localparam [4:0] SLOT = entry;

        assign accept_slot[entry] = user_accept & (record_count == SLOT);
        assign push_slot[entry]   = record_pushed == SLOT;

        always @(posedge clk) begin
          if (accept_slot[entry])
            record_station[10*entry +: 10] <= desc_body[48:39];
        end
      end

      integer index;

      always @(*) begin
        push_station = 10'd0;
        for (index = 0; index < DEPTH; index = index + 1)
          if (push_slot[index])
            push_station = record_station[10*index +: 10];
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          record_count  <= 5'd0;
          record_pushed <= 5'd0;
          reload_open   <= 1'b0;
          set_waiting   <= 1'b0;
        end else if (new_set) begin
          record_count  <= 5'd0;
          record_pushed <= 5'd0;
          reload_open   <= tx_on;
          set_waiting   <= ~tx_on & ~arm_fail[link];
        end else begin
          if (user_accept)
            record_count <= record_count + 5'd1;
          if (reload_give)
            record_pushed <= record_pushed + 5'd1;
          if (set_starts) begin
            reload_open <= 1'b1;
            set_waiting <= 1'b0;
          end
          if (set_fails)
            set_waiting <= 1'b0;
        end
      end

      // A trigger on desc_ cannot be taken back, so once it is loaded a failed arm
      // always owes a cancel.
      always @(posedge clk) begin
        if (!rst_n)
          cancel_wait <= 1'b0;
        else if (set_lost)
          cancel_wait <= 1'b1;
        else if (load_cancel & (cancel_link == LINK))
          cancel_wait <= 1'b0;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          pending     <= {DEPTH{1'b0}};
          seen        <= {DEPTH{1'b0}};
          pushed_slot <= {DEPTH{1'b0}};
        end else begin
          pushed_slot <= {DEPTH{reload_give}} & push_slot;
          if (new_set | cancel_accept)
            pending <= {DEPTH{1'b0}};
          else
            pending <= (pending | accept_slot) & ~pushed_slot;
          if (sweep_start[link])
            seen <= pending;
          else
            seen <= (seen & ~accept_slot) | pending;
        end
      end

      // PREVIOUS SET
      // A second set inside one sweep takes over the record while the marks of the set
      // before it still count for that sweep's list, so those stations and marks are kept
      // here until the next sweep_start.
      always @(posedge clk) begin
        if (new_set)
          previous_station <= record_station;
      end

      always @(posedge clk) begin
        if (!rst_n)
          previous_seen <= {DEPTH{1'b0}};
        else if (new_set)
          previous_seen <= pending | (seen & ~{DEPTH{sweep_start[link]}});
        else if (sweep_start[link])
          previous_seen <= {DEPTH{1'b0}};
      end

      // Reloads wait while the link stops, because a gated link cannot take them. They
      // go after the restart, in an order with the refill that is not fixed.
      assign rl_valid[link]            = reload_left & ~link_stop[link];
      assign rl_station[10*link +: 10] = push_station;
      assign record_busy[link]         = reload_left | (desc_loaded & desc_here);
      assign cancel_waiting[link]      = cancel_wait;
      assign link_hold[link]           = cancel_wait | (desc_loaded & desc_cancel & desc_here);

      // LIST FILTER
      // Candidates seen pending since the sweep started are marked in the cycle the list
      // arrives and removed in the next, while the sorter still holds the list.
      wire [DEPTH-1:0] list_keep;
      reg  [DEPTH-1:0] filter_keep;

      for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_filter
        localparam [4:0] SLOT = entry;

        wire [9:0]       station = list_entries[24*(DEPTH*link + entry) + 12 +: 10];
        wire [DEPTH-1:0] hit;

        for (held = 0; held < DEPTH; held = held + 1) begin : g_held
          assign hit[held] = ((seen[held] | pending[held]) & (record_station[10*held +: 10] == station)) |
                             (previous_seen[held] & (previous_station[10*held +: 10] == station));
        end

        assign list_keep[entry] = (SLOT < list_count[5*link +: 5]) & ~|hit;
      end

      always @(posedge clk) begin
        if (!rst_n)
          filter_valid[link] <= 1'b0;
        else
          filter_valid[link] <= list_valid[link];
      end

      always @(posedge clk) begin
        if (list_valid[link])
          filter_keep <= list_keep;
      end

      // Kept candidates close up in list order.
      reg [10*DEPTH-1:0] kept_station;
      reg [3:0]          kept_ac;
      reg [4:0]          kept_count;
      integer            source;
      integer            target;

      always @(*) begin
        kept_station = {10*DEPTH{1'b0}};
        kept_ac      = 4'b0000;
        kept_count   = 5'd0;
        for (source = 0; source < DEPTH; source = source + 1) begin
          for (target = 0; target < DEPTH; target = target + 1)
            if (filter_keep[source] && (kept_count == target[4:0]))
              kept_station[10*target +: 10] = list_entries[24*(DEPTH*link + source) + 12 +: 10];
          if (filter_keep[source]) begin
            kept_ac    = kept_ac | (4'b0001 << list_entries[24*(DEPTH*link + source) + 22 +: 2]);
            kept_count = kept_count + 5'd1;
          end
        end
      end

      always @(posedge clk) begin
        if (take_list) begin
          list_station[10*DEPTH*link +: 10*DEPTH] <= kept_station;
          buffer_ac[4*link +: 4] <= kept_ac;
          buffer_ra[4*link +: 4] <= ra_pending[4*link +: 4];
        end
        if (sweep_done[link])
          ra_pending[4*link +: 4] <= ra_now;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          buffer_count[5*link +: 5] <= 5'd0;
          set_number[8*link +: 8]   <= 8'd0;
          descriptors               <= 32'd0;
          drops                     <= 32'd0;
        end else begin
          if (take_list)
            buffer_count[5*link +: 5] <= kept_count;
          else if (clear_list)
            buffer_count[5*link +: 5] <= 5'd0;

          if (new_set)
            set_number[8*link +: 8] <= set_number[8*link +: 8] + 8'd1;

          if (count_pending && count_link == LINK)
            descriptors <= descriptors + 32'd1;

          if (drop_list)
            drops <= drops + 32'd1;
        end
      end

      assign backlog_valid[link]       = buffered[link] & ~locked[link];
      assign backlog_ac[4*link +: 4]   = buffer_ac[4*link +: 4];
      assign desc_count[32*link +: 32] = descriptors;
      assign list_drop[32*link +: 32]  = drops;
    end
  endgenerate

  assign idle = (state == STATE_IDLE) & ~desc_loaded & (buffer_count == 15'd0) & ~|rl_valid & ~cancel_any &
                ~|filter_valid & (reads_outstanding == 3'd0) & ~charge_pending;

endmodule
