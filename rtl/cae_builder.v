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
  input  [2:0]                      sweep_done,
  input  [32:0]                     sweep_unknown,

  // LEDGER
  input  [2:0]                      arm_valid,
  input  [2:0]                      ledger_open,
  input  [5:0]                      ledger_ac,
  input  [47:0]                     ledger_remaining,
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
  reg  [1:0]  desc_link;
  reg  [1:0]  desc_ac;
  reg  [48:0] desc_body;        // desc_data[119:71]
  reg         charge_enable;

  reg         read_valid;
  reg  [9:0]  read_station;
  reg  [2:0]  reads_outstanding;
  reg  [4:0]  return_index;
  reg  [14*DEPTH-1:0] user_status;

  reg  [1:0]  reload_count;
  reg         reload_write_slot;
  reg         reload_read_slot;
  reg  [11:0] reload_slot0;
  reg  [11:0] reload_slot1;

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

  // A set not yet on desc_ is given up when its list is replaced or its ledger or link goes away.
  wire set_abort = list_valid[set_link] | link_stop[set_link] | ~ledger_open[set_link];

  // LINK CHOICE
  wire [2:0] buffered;
  wire [2:0] locked;
  wire [2:0] eligible = ledger_open & ~arm_used & ~link_stop & ~list_valid & buffered;

  wire [1:0] first_choice  = (last_served == 2'd2) ? 2'd0 : last_served + 2'd1;
  wire [1:0] second_choice = (first_choice == 2'd2) ? 2'd0 : first_choice + 2'd1;
  wire [1:0] pick          = eligible[first_choice]  ? first_choice :
                             eligible[second_choice] ? second_choice : last_served;
  wire       start_set     = (state == STATE_IDLE) & (reads_outstanding == 3'd0) & (eligible != 3'd0);

  // GRANT ARITHMETIC
  // min(S, R') and R' - min(S, R') come from one subtraction, its borrow picks R' and 0.
  wire [16:0] ap_diff    = {1'b0, selected_remaining} - {1'b0, selected_ap_us};
  wire [16:0] count_diff = {1'b0, count_remaining} - {1'b0, set_user_us};
  wire [16:0] grant_diff = {1'b0, grant_remaining} - {1'b0, set_user_us};
  wire [15:0] user_grant = grant_diff[16] ? grant_remaining : set_user_us;
  wire        count_more = (set_index != selected_count) & (count_remaining != 16'd0) & (set_user_us != 16'd0);

  // DESCRIPTOR HANDSHAKE
  wire        accept      = desc_loaded & desc_ready;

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
  wire        desc_free   = ~desc_loaded | desc_ready;
  wire        reload_push = accept & desc_user;
  wire [11:0] reload_head = reload_read_slot ? reload_slot1 : reload_slot0;
  wire        reload_pop  = (reload_count != 2'd0) & rl_ready[reload_head[11:10]];
  wire [1:0]  reload_count_next = reload_count + {1'b0, reload_push} - {1'b0, reload_pop};

  // A user descriptor goes out only when the reload it will cause has a free slot.
  wire load_trigger = (state == STATE_TRIGGER) & ~set_abort & desc_free;
  wire load_user    = (state == STATE_USERS) & desc_free & (return_index > set_index) & (reload_count_next != 2'd2);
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

  always @(posedge clk) begin
    if (bs_rd_data_valid)
      user_status[14*return_index +: 14] <= bs_rd_data[13:0];
  end

  assign bs_rd_valid   = read_valid;
  assign bs_rd_station = read_station;

  // DESCRIPTOR REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      desc_loaded   <= 1'b0;
      charge_enable <= 1'b0;
    end else begin
      if (load_trigger || load_user)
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
    if (load_trigger) begin
      desc_user <= 1'b0;
      desc_link <= set_link;
      desc_ac   <= ledger_ac[2*set_link +: 2];
      desc_body <= {set_users, trigger_ra, set_ap_us, set_txop, set_number[8*set_link +: 8]};
    end else if (load_user) begin
      desc_user <= 1'b1;
      desc_body <= {selected_station, selected_status[11:0], selected_status[13:12], user_grant,
                    set_index[3:0], last_user, 4'd0};
    end
  end

  assign desc_valid = desc_loaded;
  assign desc_data  = {2'b00, desc_user, ~desc_user, desc_link, desc_ac, desc_body, 71'd0};

  // CHARGES
  reg        charge_pending;
  reg [1:0]  charge_pending_link;
  reg [15:0] charge_pending_us;

  always @(posedge clk) begin
    if (!rst_n)
      charge_pending <= 1'b0;
    else
      charge_pending <= accept & charge_enable;
  end

  always @(posedge clk) begin
    charge_pending_link <= desc_link;
    charge_pending_us   <= desc_user ? desc_body[24:9] : desc_body[39:24];
  end

  assign charge_valid = charge_pending;
  assign charge_link  = charge_pending_link;
  assign charge_us    = charge_pending_us;

  // RELOADS
  always @(posedge clk) begin
    if (reload_push && !reload_write_slot)
      reload_slot0 <= {desc_link, desc_body[48:39]};
    if (reload_push && reload_write_slot)
      reload_slot1 <= {desc_link, desc_body[48:39]};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reload_count      <= 2'd0;
      reload_write_slot <= 1'b0;
      reload_read_slot  <= 1'b0;
    end else begin
      reload_count      <= reload_count_next;
      reload_write_slot <= reload_write_slot ^ reload_push;
      reload_read_slot  <= reload_read_slot ^ reload_pop;
    end
  end

  // PER-LINK LISTS AND COUNTERS
  genvar link;
  genvar entry;
  generate
    for (link = 0; link < 3; link = link + 1) begin : g_link
      localparam [1:0] LINK = link;

      wire [10:0] unknown     = sweep_unknown[11*link +: 11];
      wire [3:0]  ra_now      = (unknown > 11'd29) ? 4'd15 : unknown[4:1] + {3'd0, unknown[0]};
      wire        this_set    = set_link == LINK;
      wire        take_list   = list_valid[link] & ~link_stop[link] & ~locked[link];
      wire        drop_list   = list_valid[link] & ~link_stop[link] & locked[link];
      wire        clear_list  = (link_stop[link] & ~locked[link]) | (load_user & last_user & this_set);

      reg  [31:0] descriptors;
      reg  [31:0] drops;

      assign buffered[link] = buffer_count[5*link +: 5] != 5'd0;
      assign locked[link]   = (state == STATE_USERS) & this_set;

      // ACs present in the incoming list
      wire [4*DEPTH-1:0] entry_ac_mask;

      for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
        wire [1:0] entry_ac = list_entries[24*(DEPTH*link + entry) + 22 +: 2];
        wire       entry_in = entry < list_count[5*link +: 5];

        assign entry_ac_mask[4*entry +: 4] = {4{entry_in}} & (4'b0001 << entry_ac);

        always @(posedge clk) begin
          if (take_list)
            list_station[10*(DEPTH*link + entry) +: 10] <= list_entries[24*(DEPTH*link + entry) + 12 +: 10];
        end
      end

      reg [3:0] list_ac_mask;
      integer   index;

      always @(*) begin
        list_ac_mask = 4'b0000;
        for (index = 0; index < DEPTH; index = index + 1)
          list_ac_mask = list_ac_mask | entry_ac_mask[4*index +: 4];
      end

      always @(posedge clk) begin
        if (take_list) begin
          buffer_ac[4*link +: 4] <= list_ac_mask;
          buffer_ra[4*link +: 4] <= sweep_done[link] ? ra_now : ra_pending[4*link +: 4];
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
            buffer_count[5*link +: 5] <= list_count[5*link +: 5];
          else if (clear_list)
            buffer_count[5*link +: 5] <= 5'd0;

          if (load_trigger && this_set)
            set_number[8*link +: 8] <= set_number[8*link +: 8] + 8'd1;

          if (count_pending && count_link == LINK)
            descriptors <= descriptors + 32'd1;

          if (drop_list)
            drops <= drops + 32'd1;
        end
      end

      assign backlog_valid[link]       = buffered[link] & ~locked[link];
      assign backlog_ac[4*link +: 4]   = buffer_ac[4*link +: 4];
      assign rl_valid[link]            = (reload_count != 2'd0) & (reload_head[11:10] == LINK);
      assign rl_station[10*link +: 10] = reload_head[9:0];
      assign desc_count[32*link +: 32] = descriptors;
      assign list_drop[32*link +: 32]  = drops;
    end
  endgenerate

  assign idle = (state == STATE_IDLE) & ~desc_loaded & (buffer_count == 15'd0) & (reload_count == 2'd0) &
                (reads_outstanding == 3'd0) & ~charge_pending;

endmodule
