package cae_model_pkg;

  // SIZES AND TIMING
  // Times are clk_core cycles counted by the testbench, taken at the port.
  localparam int LINKS = 3;
  localparam int STATIONS = 1024;
  localparam real SWEEP_BUSY_MIN = 500.0;   // a slot event this soon after a sweep start is skipped
  localparam real SWEEP_BUSY_MAX = 580.0;   // a slot event this late starts a new sweep
  localparam real LIST_READY = 600.0;       // list and MU bits handed over by then
  localparam real ARM_LANDED = 40.0;        // arm surely waiting at the PHY side by then
  localparam real GUARD_BEFORE = 64.0;      // updates this close before a sweep start may miss it
  localparam real GUARD_AFTER = 24.0;       // updates this close after the slot event may still make it
  localparam real OP_FLIGHT = 600.0;        // updates this recent may be lost in a core reset

  // Windows for the pending filter and the cancel order, in clk_core cycles from the
  // cycle that the PHY port samples an event. The spread covers the event crossing.
  localparam real START_LAG_MIN = 5.0;      // slot event to sweep_start
  localparam real START_LAG_MAX = 12.0;
  localparam real LIST_EARLY = 512.0;       // slot event to the list at the builder
  localparam real LIST_LATE = 560.0;
  localparam real RELOAD_LAG_MIN = 5.0;     // TX started to its reloads pushed
  localparam real RELOAD_LAG_MAX = 48.0;
  localparam real RELOAD_GUARD = 8.0;       // a reload this soon after a slot event may precede its sweep
  localparam real CANCEL_LAG = 24.0;        // arm end to the cancel being owed at the builder
  localparam real STOP_MARGIN = 16.0;       // slot events this close to a stop request may go either way
  localparam real READY_LAG = 40.0;         // slot event to the link's set taking part in the round robin
  localparam real RELAXED_SPAN = 3000.0;    // longest a station stays pending when contention is not predicted

  // REGISTER ADDRESSES
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_MU_TICK = 16'h0004;
  localparam bit [15:0] ADDR_PS_REQ = 16'h0010;
  localparam bit [15:0] ADDR_PS_STATUS = 16'h0014;
  localparam bit [15:0] ADDR_IND_ADDR = 16'h0020;
  localparam bit [15:0] ADDR_IND_WDATA0 = 16'h0024;
  localparam bit [15:0] ADDR_IND_WDATA1 = 16'h0028;
  localparam bit [15:0] ADDR_IND_CMD = 16'h002C;
  localparam bit [15:0] ADDR_IND_RDATA0 = 16'h0030;
  localparam bit [15:0] ADDR_IND_RDATA1 = 16'h0034;
  localparam bit [7:0] OFFSET_EDCA = 8'h00;
  localparam bit [7:0] OFFSET_MU_EDCA = 8'h10;
  localparam bit [7:0] OFFSET_TRIG_INTERVAL = 8'h20;
  localparam bit [7:0] OFFSET_GRANT = 8'h24;
  localparam bit [7:0] OFFSET_RA = 8'h28;
  localparam bit [7:0] OFFSET_LFSR_SEED = 8'h2C;
  localparam bit [7:0] OFFSET_SLOT_COUNT = 8'h40;
  localparam bit [7:0] OFFSET_TX_COUNT = 8'h44;
  localparam bit [7:0] OFFSET_ARM_DROP = 8'h48;
  localparam bit [7:0] OFFSET_DESC_COUNT = 8'h4C;
  localparam bit [7:0] OFFSET_SWEEP_SKIP = 8'h50;
  localparam bit [7:0] OFFSET_LIST_DROP = 8'h54;
  localparam bit [7:0] OFFSET_SWEEP_CYCLES = 8'h58;
  localparam bit [7:0] OFFSET_LEDGER_LAST = 8'h5C;
  localparam bit [7:0] OFFSET_ENGINE = 8'h60;
  localparam bit [31:0] ID_VALUE = 32'h4341_4537;

  // EVENT TYPES
  localparam int EV_SLOT = 1;
  localparam int EV_BUSY = 2;
  localparam int EV_IDLE = 3;
  localparam int EV_TX_STARTED = 4;
  localparam int EV_TX_ENDED = 5;
  localparam int EV_TX_NOT_STARTED = 6;

  // DESCRIPTOR TYPES
  localparam bit [3:0] DESC_TRIGGER = 4'd1;
  localparam bit [3:0] DESC_USER = 4'd2;
  localparam bit [3:0] DESC_CANCEL = 4'd3;

  // CONTEXT BITS
  localparam bit [63:0] ALL_BITS = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam bit [63:0] ACTIVE_BIT = 64'h8000_0000_0000_0000;
  localparam bit [63:0] KNOWN_BIT = 64'h4000_0000_0000_0000;
  localparam bit [63:0] FIELD_BITS = 64'h7FFF_0000_0000_0000;
  localparam bit [63:0] MU_BITS = 64'h0000_FFFF_FFFF_0000;
  localparam bit [63:0] TRIGGER_BITS = 64'h0000_0000_0000_FFFF;

  // UPDATE SOURCES
  localparam int SOURCE_QUEUE = 0;
  localparam int SOURCE_SOFTWARE = 1;
  localparam int SOURCE_RELOAD = 2;
  localparam int SOURCE_REFILL = 3;

  // AXI RESPONSES
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // FIELD HELPERS
  function automatic bit [31:0] edca_word(int aifsn, int ecw_min, int ecw_max, int txop);
    bit [31:0] word;
    word = 32'b0;
    word[3:0] = aifsn[3:0];
    word[7:4] = ecw_min[3:0];
    word[11:8] = ecw_max[3:0];
    word[31:16] = txop[15:0];
    return word;
  endfunction

  function automatic bit [63:0] context_word(bit active, bit known, int ac, int queue_size,
                                             bit [31:0] mu_timers, int trigger);
    bit [63:0] word;
    word[63] = active;
    word[62] = known;
    word[61:60] = ac[1:0];
    word[59:48] = queue_size[11:0];
    word[47:16] = mu_timers;
    word[15:0] = trigger[15:0];
    return word;
  endfunction

  function automatic bit [31:0] status_word(bit known, bit [2:0] links, int ac, int queue_size);
    bit [31:0] word;
    word = 32'b0;
    word[17] = known;
    word[16:14] = links;
    word[13:12] = ac[1:0];
    word[11:0] = queue_size[11:0];
    return word;
  endfunction

  function automatic bit [63:0] qm_word(int opcode, bit [2:0] links, int queue_size, int ac, int station);
    bit [63:0] word;
    word = 64'b0;
    word[63:60] = opcode[3:0];
    word[29:27] = links;
    word[26:15] = queue_size[11:0];
    word[14:13] = ac[1:0];
    word[9:0] = station[9:0];
    return word;
  endfunction

  function automatic bit [15:0] lfsr_next(bit [15:0] value);
    return value[0] ? ((value >> 1) ^ 16'hB400) : (value >> 1);
  endfunction

  function automatic string describe(bit [127:0] word);
    if (word[127:124] == DESC_CANCEL)
      return $sformatf("cancel(link %0d set %0d rest %0h)", word[123:122], word[78:71],
                       {word[121:79], word[70:0]});
    if (word[127:124] == 4'd1)
      return $sformatf("trigger(link %0d ac %0d users %0d ra %0d ap %0d txop %0d set %0d rest %0h)",
                       word[123:122], word[121:120], word[119:115], word[114:111], word[110:95],
                       word[94:79], word[78:71], word[70:0]);
    if (word[127:124] == 4'd2)
      return $sformatf("user(link %0d ac %0d station %0d queue %0d sta_ac %0d grant %0d pos %0d last %0d rest %0h)",
                       word[123:122], word[121:120], word[119:110], word[109:98], word[97:96],
                       word[95:80], word[79:76], word[75], word[74:0]);
    return $sformatf("word %032h", word);
  endfunction

  // Lists the fields in which two descriptors differ, skipping bits outside the mask.
  function automatic string differences(bit [127:0] expected, bit [127:0] seen, bit [127:0] mask);
    string text;
    bit [127:0] differ;
    differ = (expected ^ seen) & mask;
    text = "";
    if (differ[127:124] != 0)
      text = {text, $sformatf(" type %0d/%0d", expected[127:124], seen[127:124])};
    if (differ[123:122] != 0)
      text = {text, $sformatf(" link %0d/%0d", expected[123:122], seen[123:122])};
    if (differ[121:120] != 0)
      text = {text, $sformatf(" ac %0d/%0d", expected[121:120], seen[121:120])};
    if (seen[127:124] == DESC_CANCEL) begin
      if (differ[78:71] != 0)
        text = {text, $sformatf(" set %0d/%0d", expected[78:71], seen[78:71])};
      if ({differ[121:79], differ[70:0]} != 0)
        text = {text, " reserved bits"};
    end else if (seen[127:124] == 4'd1) begin
      if (differ[119:115] != 0)
        text = {text, $sformatf(" users %0d/%0d", expected[119:115], seen[119:115])};
      if (differ[114:111] != 0)
        text = {text, $sformatf(" ra %0d/%0d", expected[114:111], seen[114:111])};
      if (differ[110:95] != 0)
        text = {text, $sformatf(" ap %0d/%0d", expected[110:95], seen[110:95])};
      if (differ[94:79] != 0)
        text = {text, $sformatf(" txop %0d/%0d", expected[94:79], seen[94:79])};
      if (differ[78:71] != 0)
        text = {text, $sformatf(" set %0d/%0d", expected[78:71], seen[78:71])};
      if (differ[70:0] != 0)
        text = {text, " reserved bits"};
    end else begin
      if (differ[119:110] != 0)
        text = {text, $sformatf(" station %0d/%0d", expected[119:110], seen[119:110])};
      if (differ[109:96] != 0)
        text = {text, " status fields"};
      if (differ[95:80] != 0)
        text = {text, $sformatf(" grant %0d/%0d", expected[95:80], seen[95:80])};
      if (differ[79:76] != 0)
        text = {text, $sformatf(" position %0d/%0d", expected[79:76], seen[79:76])};
      if (differ[75] != 0)
        text = {text, $sformatf(" last %0d/%0d", expected[75], seen[75])};
      if (differ[74:0] != 0)
        text = {text, " reserved bits"};
    end
    return text;
  endfunction

  // RANDOM NUMBERS
  // Own generator, so a run repeats exactly whatever the simulator does to $urandom.
  class cae_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ seed;
      if (state == 0)
        state = 32'h1234_5678;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      bit [31:0] value;
      value = next();
      return low + int'(value % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // LISTS AND SETS
  typedef struct {
    int station;
    int key;
    int ac;
  } candidate_t;

  class cae_list;
    candidate_t entries[$];
    int unknown;
    int number;
    real start_time;
    real ready_time;
    bit [3:0] mu_bits;
    bit exact;
    bit mu_exact;
  endclass

  // A station is pending from its user descriptor to its reload or its set's cancel.
  class cae_span;
    int station;
    real from;
    real to_min;
    real to_max;
  endclass

  class cae_set;
    int link;
    int ac;
    int users;
    int txop;
    int ap;
    bit [127:0] words[$];
    int stations[$];
    real arm_time;
    int accepted;
    bit presented;              // its trigger has been shown on desc_
    bit last_shown;             // its last user has been loaded onto desc_
    real last_shown_time;
    bit exact;
    bit orphan;                 // its ledger closed before it was complete
    int number;
    bit started;                // its arm's TX started
    bit cancelled;              // its arm ended without a TX
    real cancel_time;
    bit complete;
    real finish_time;
    bit passed;                 // a later trigger went ahead of its cancel
    cae_span spans[$];          // users accepted and not yet reloaded
  endclass

  // STATUS HISTORY
  // Kept in an object per station, because Verilator mishandles push_back on an
  // element of an array of queues.
  class cae_history;
    bit [31:0] words[$];
    real times[$];

    function void add(bit [31:0] word, real now);
      words.push_back(word);
      times.push_back(now);
      if (words.size() > 64) begin
        void'(words.pop_front());
        void'(times.pop_front());
      end
    endfunction

    function real last_time();
      return (times.size() > 0) ? times[times.size() - 1] : -1.0e9;
    endfunction
  endclass

  // ONE LINK
  class cae_link_model;
    int link;
    int depth;
    bit [63:0] contexts [STATIONS];
    bit [63:0] known [STATIONS];        // context bits that the model knows
    bit [63:0] recent_bits [STATIONS];  // bits written by the latest change
    real recent_time [STATIONS];
    int recent_source [STATIONS];
    bit recent_settled [STATIONS];      // the latest change is known to be applied

    // configuration
    bit [31:0] edca [8];        // normal set in 0 to 3, MU-EDCA set in 4 to 7
    int trig_interval;
    int grant_user;
    int grant_ap;
    int ra_max;
    bit [15:0] lfsr_seed;

    // contention
    int aifs [4];
    int backoff [4];
    int ecw [4];
    bit [15:0] lfsr;
    bit [3:0] mu_set;
    bit arm_outstanding;
    bit arm_fired;
    bit arm_stale;
    bit tx_in_progress;
    int arm_ac;
    real arm_time;
    bit edca_exact;
    bit medium_busy;

    // sweeps and lists
    real sweep_start;
    int sweeps;
    cae_list pending[$];
    real delivered_start;       // sweep start of the last list handed over
    cae_list buffer;
    bit buffer_exact;
    bit mu_exact;

    // builder and ledger
    cae_set set;
    int sets_sent;
    bit ledger_open;
    int ledger_ac;
    int ledger_txop;
    int ledger_charged;
    bit [17:0] ledger_last;
    bit ledger_last_known;
    int orphan_descriptors;

    // pending stations and cancels
    cae_span spans[$];
    cae_set arm_set;            // the set shown for the current arm
    cae_set given_up;           // dropped at the arm's end, but possibly shown already
    real given_up_time;
    cae_set owed[$];            // sets whose cancel has not been accepted
    int last_cancelled;
    cae_span held[$];           // reloads that wait for the restart

    // power save
    bit stop;
    bit stopped;
    bit refilling;
    real stop_time;
    bit joined [STATIONS];      // associated with this link's bit while the link was stopping or stopped
    int stopped_slots;
    bit stopped_slots_exact;

    // 8 TU ticks placed by the test, -1 where the test does not say
    int next_tick;              // whether a tick falls before the next sweep
    int stop_ticks;             // ticks while the link is stopped
    int held_tick;              // tick while stopping, owed to the first sweep after the restart

    // counters
    longint slot_count;
    longint stopped_slot_count;
    longint tx_count;
    longint arm_drop;
    longint desc_count;
    longint sweep_skip;
    longint list_drop;
    bit counters_exact;
    bit slot_count_exact;
    bit list_drop_exact;

    // checking
    int errors;
    bit trace_lists;

    function new(int link_number, int list_depth);
      link = link_number;
      depth = list_depth;
      for (int station = 0; station < STATIONS; station++) begin
        contexts[station] = 64'b0;
        known[station] = 64'b0;
        recent_bits[station] = 64'b0;
        recent_time[station] = -1.0e9;
        recent_source[station] = -1;
        recent_settled[station] = 0;
      end
      errors = 0;
      trace_lists = 0;
      reset(0.0);
    endfunction

    function void fail(real now, string text);
      errors++;
      $display("ERROR cycle %0d link %0d: %s", longint'(now), link, text);
    endfunction

    function void note(real now, string text);
      $display("NOTE cycle %0d link %0d: %s", longint'(now), link, text);
    endfunction

    // PARAMETERS IN USE
    function bit [31:0] parameters(int ac);
      return edca[mu_set[ac] ? 4 + ac : ac];
    endfunction

    function int aifsn(int ac);
      bit [31:0] word;
      word = parameters(ac);
      return int'(word[3:0]);
    endfunction

    function int ecw_min(int ac);
      bit [31:0] word;
      word = parameters(ac);
      return int'(word[7:4]);
    endfunction

    function int ecw_max(int ac);
      bit [31:0] word;
      word = parameters(ac);
      return int'(word[11:8]);
    endfunction

    function int txop_limit(int ac);
      bit [31:0] word;
      word = parameters(ac);
      return int'(word[31:16]);
    endfunction

    // CORE RESET
    function void reset(real now);
      edca[0] = edca_word(7, 4, 10, 2528);
      edca[1] = edca_word(3, 4, 6, 2528);
      edca[2] = edca_word(2, 3, 4, 4096);
      edca[3] = edca_word(2, 2, 3, 2080);
      edca[4] = edca_word(9, 8, 10, 2528);
      edca[5] = edca_word(8, 8, 9, 2528);
      edca[6] = edca_word(5, 6, 7, 4096);
      edca[7] = edca_word(5, 5, 6, 2080);
      trig_interval = 16;
      grant_user = 100;
      grant_ap = 50;
      ra_max = 4;
      lfsr_seed = 16'hACE1;

      // A sweep or queued update cut short leaves its contexts unknown.
      for (int station = 0; station < STATIONS; station++) begin
        if (now - recent_time[station] < OP_FLIGHT)
          known[station] &= ~recent_bits[station];
        if (now - sweep_start < SWEEP_BUSY_MAX)
          known[station] &= ~TRIGGER_BITS;
      end

      mu_set = 4'b0;
      for (int ac = 0; ac < 4; ac++) begin
        ecw[ac] = ecw_min(ac);
        backoff[ac] = 0;
        aifs[ac] = aifsn(ac);
      end
      lfsr = lfsr_seed;
      arm_outstanding = 0;
      arm_fired = 0;
      arm_stale = 0;
      tx_in_progress = 0;
      arm_ac = 0;
      arm_time = -1.0e9;
      edca_exact = 1;
      medium_busy = 0;
      sweep_start = -1.0e9;
      sweeps = 0;
      pending.delete();
      delivered_start = -1.0e9;
      buffer = null;
      buffer_exact = 1;
      mu_exact = 1;
      set = null;
      sets_sent = 0;
      ledger_open = 0;
      ledger_ac = 0;
      ledger_txop = 0;
      ledger_charged = 0;
      ledger_last = 18'b0;
      ledger_last_known = 1;
      orphan_descriptors = 0;
      spans.delete();
      arm_set = null;
      given_up = null;
      given_up_time = -1.0e9;
      owed.delete();
      last_cancelled = -1;
      held.delete();
      stop = 0;
      stopped = 0;
      refilling = 0;
      stop_time = -1.0e9;
      foreach (joined[station])
        joined[station] = 0;
      stopped_slots = 0;
      stopped_slots_exact = 1;
      next_tick = -1;
      stop_ticks = -1;
      held_tick = -1;
      slot_count = 0;
      stopped_slot_count = 0;
      tx_count = 0;
      arm_drop = 0;
      desc_count = 0;
      sweep_skip = 0;
      list_drop = 0;
      counters_exact = 1;
      slot_count_exact = 1;
      list_drop_exact = 1;
    endfunction

    // CONTEXT CHANGES
    // Every change is timed against the sweeps. One that lands just after a sweep start
    // may have been seen by it, and one close to a change from another source may have
    // overtaken it, so the bits concerned become unknown.
    function void change(int station, bit [63:0] bits, int source, real now, real guard = GUARD_AFTER);
      bit [63:0] lost;
      lost = 64'b0;
      if (recent_source[station] >= 0 && recent_source[station] != source && now - recent_time[station] < 24.0
          && !recent_settled[station])
        lost = bits | recent_bits[station];
      if (now >= sweep_start && now - sweep_start < guard) begin
        lost |= bits;
        if (bits & (ACTIVE_BIT | TRIGGER_BITS))
          lost |= TRIGGER_BITS;
        if (pending.size() > 0) begin
          cae_list latest;
          latest = pending[pending.size() - 1];
          if (latest.start_time == sweep_start)
            latest.exact = 0;
        end
      end
      known[station] = (known[station] | bits) & ~lost;
      recent_bits[station] = bits;
      recent_time[station] = now;
      recent_source[station] = source;
      recent_settled[station] = 0;
    endfunction

    // Takes over a value read back by the testbench once it has been judged legal.
    function void adopt(int station, bit [63:0] word, real now);
      contexts[station] = word;
      known[station] = ALL_BITS;
      recent_bits[station] = 64'b0;
      recent_time[station] = now;
      recent_source[station] = SOURCE_SOFTWARE;
      recent_settled[station] = 1;
    endfunction

    // Called once an indirect access has been seen complete.
    function void settle(int station);
      if (recent_source[station] == SOURCE_SOFTWARE)
        recent_settled[station] = 1;
    endfunction

    function void write_context(int station, bit [63:0] word, real now);
      contexts[station] = word;
      change(station, ALL_BITS, SOURCE_SOFTWARE, now);
    endfunction

    function void report(int station, int ac, int queue_size, real now);
      contexts[station][62] = 1'b1;
      contexts[station][61:60] = ac[1:0];
      contexts[station][59:48] = queue_size[11:0];
      change(station, FIELD_BITS, SOURCE_QUEUE, now);
    endfunction

    function void associate(int station, bit active, real now);
      contexts[station][63] = active;
      if (active) begin
        contexts[station][62] = 1'b0;
        contexts[station][47:0] = 48'b0;
        change(station, ACTIVE_BIT | KNOWN_BIT | MU_BITS | TRIGGER_BITS, SOURCE_QUEUE, now);
        // Whether an association keeps the queue size and access category is not stated.
        known[station] &= ~(FIELD_BITS & ~KNOWN_BIT);
      end else
        change(station, ACTIVE_BIT, SOURCE_QUEUE, now);
    endfunction

    function void reload(int station, real now, real guard = GUARD_AFTER);
      contexts[station][15:0] = trig_interval[15:0];
      change(station, TRIGGER_BITS, SOURCE_RELOAD, now, guard);
      // A reload for a stopped link meets the refill in an order that is not stated.
      if (stop)
        known[station] &= ~TRIGGER_BITS;
    endfunction

    // PENDING STATIONS
    function cae_span open_span(int station, real now);
      cae_span span;
      span = new();
      span.station = station;
      span.from = now;
      span.to_min = 1.0e15;
      span.to_max = 1.0e15;
      spans.push_back(span);
      return span;
    endfunction

    function void close_spans(cae_set owner, real to_min, real to_max);
      foreach (owner.spans[index]) begin
        owner.spans[index].to_min = to_min;
        owner.spans[index].to_max = to_max;
      end
      owner.spans.delete();
    endfunction

    // A user descriptor was accepted. Its reload waits for the TX of its arm, and a user of a
    // cancelled set stays pending until the cancel is accepted.
    function void user_accepted(cae_set owner, int station, real now);
      cae_span span;
      span = open_span(station, now);
      if (!edca_exact) begin
        // The TX that decides the reload is not predicted.
        span.to_min = now;
        span.to_max = now + RELAXED_SPAN;
        contexts[station][15:0] = trig_interval[15:0];
        known[station] &= ~TRIGGER_BITS;
        return;
      end
      owner.spans.push_back(span);
      if (owner.started) begin
        reload(station, now);
        hold_spans(owner);
        close_spans(owner, now, stop ? 1.0e15 : now + 8.0);
      end
    endfunction

    // A stopping link takes no reload, so its stations stay pending until the restart.
    function void hold_spans(cae_set owner);
      if (!stop)
        return;
      foreach (owner.spans[index])
        held.push_back(owner.spans[index]);
    endfunction

    function void start_set(cae_set owner, real now);
      if (owner == null || owner.started || owner.cancelled)
        return;
      owner.started = 1;
      foreach (owner.spans[index])
        reload(owner.spans[index].station, now, RELOAD_GUARD);
      hold_spans(owner);
      close_spans(owner, now + RELOAD_LAG_MIN, stop ? 1.0e15 : now + RELOAD_LAG_MAX);
    endfunction

    // The arm ends without a TX. A set already shown is finished and then cancelled,
    // and one not yet shown is given up.
    function void arm_lost(real now);
      cae_set lost;
      lost = arm_set;
      if (lost == null && set != null && (set.presented || set.accepted > 0))
        lost = set;
      if (lost != null && !lost.started && !lost.cancelled) begin
        lost.cancelled = 1;
        lost.cancel_time = now;
        if (edca_exact)
          owed.push_back(lost);
      end
      if (set != null && !set.presented && set.accepted == 0) begin
        given_up = set;
        given_up_time = now;
      end
    endfunction

    // Whether a station was pending at some time from the sweep's start to the list's
    // arrival: 0 no, 1 yes, 2 either.
    function int pending_during(int station, real slot_time);
      real start_low;
      real start_high;
      real arrival_low;
      real arrival_high;
      int verdict;
      start_low = slot_time + START_LAG_MIN;
      start_high = slot_time + START_LAG_MAX;
      arrival_low = slot_time + LIST_EARLY;
      arrival_high = slot_time + LIST_LATE;
      verdict = 0;
      foreach (spans[index]) begin
        if (spans[index].station != station)
          continue;
        if (spans[index].from < arrival_low && spans[index].to_min > start_high)
          return 1;
        if (spans[index].to_max >= start_low && spans[index].from <= arrival_high)
          verdict = 2;
      end
      return verdict;
    endfunction

    function void filter(cae_list list, real now);
      for (int index = list.entries.size() - 1; index >= 0; index--) begin
        int verdict;
        verdict = pending_during(list.entries[index].station, list.start_time);
        if (verdict == 1) begin
          if (trace_lists)
            $display("TRACE cycle %0d link %0d list %0d drops pending station %0d", longint'(now), link, list.number,
                     list.entries[index].station);
          list.entries.delete(index);
        end else if (verdict == 2) begin
          if (list.exact)
            note(now, $sformatf("station %0d pending at the edge of sweep %0d, list no longer predicted",
                                list.entries[index].station, list.number));
          list.exact = 0;
        end
      end
      for (int index = spans.size() - 1; index >= 0; index--)
        if (spans[index].to_max < now - 2000.0)
          spans.delete(index);
    endfunction

    // LIST HAND-OVER
    function void deliver(real now);
      while (pending.size() > 0 && pending[0].ready_time <= now) begin
        cae_list list;
        list = pending.pop_front();
        delivered_start = list.start_time;
        mu_set = list.mu_bits;
        if (!list.mu_exact) begin
          mu_exact = 0;
          if (mu_differs())
            lose_edca(now, "MU-EDCA timers not known");
        end
        if (stop)
          continue;
        filter(list, now);
        buffer_exact = list.exact;
        if (set != null && (set.accepted > 0 || set.presented)) begin
          // The builder holds a list only until the last user of its set is loaded, so a list that
          // arrives while that descriptor waits for desc_ready replaces the buffer.
          if (set.last_shown && set.last_shown_time < list.start_time + LIST_EARLY)
            buffer = (list.entries.size() > 0) ? list : null;
          else
            list_drop++;
          continue;
        end
        if (set != null) begin
          // The committed set has not started, so it is built again from the new list.
          cae_set old;
          old = set;
          buffer = (list.entries.size() > 0) ? list : null;
          if (buffer == null)
            set = null;
          else
            build_set(set.arm_time);
          if (set != null) begin
            set.started = old.started;
            set.orphan = old.orphan;
          end
          continue;
        end
        buffer = (list.entries.size() > 0) ? list : null;
      end
    endfunction

    // SWEEP
    function void sweep(real now, bit tick);
      cae_list list;
      bit [3:0] mu_any;
      int declared;
      declared = next_tick;
      next_tick = -1;
      list = new();
      list.exact = 1;
      list.mu_exact = 1;
      list.unknown = 0;
      list.number = sweeps;
      list.start_time = now;
      list.ready_time = now + LIST_READY;
      mu_any = 4'b0;
      sweeps++;
      sweep_start = now;

      for (int station = 0; station < STATIONS; station++) begin
        bit [63:0] word;
        bit [63:0] seen;
        int trigger;
        bit due;
        // A change just before the start may still wait in the queue.
        seen = known[station];
        if (now - recent_time[station] < GUARD_BEFORE) begin
          seen &= ~recent_bits[station];
          if (recent_bits[station] & (ACTIVE_BIT | TRIGGER_BITS))
            known[station] &= ~TRIGGER_BITS;
        end
        word = contexts[station];
        if (!seen[63]) begin
          list.exact = 0;
          known[station] &= ~TRIGGER_BITS;
        end
        if (!word[63])
          continue;
        if (seen[15:0] != 16'hFFFF || !seen[62] || (word[62] && seen[61:48] != 14'h3FFF))
          list.exact = 0;
        if (seen[47:16] != 32'hFFFF_FFFF)
          list.mu_exact = 0;
        trigger = int'(word[15:0]);
        if (trigger > 0)
          trigger--;
        word[15:0] = trigger[15:0];
        // The tick phase is not seen at the ports, so a possible tick leaves the MU-EDCA
        // state to the test that looks at it, unless the test has placed the ticks.
        for (int ac = 0; ac < 4; ac++)
          if (word[16 + 8 * ac +: 8] != 8'd0) begin
            if (declared == 1)
              word[16 + 8 * ac +: 8] = word[16 + 8 * ac +: 8] - 8'd1;
            if (word[16 + 8 * ac +: 8] != 8'd0)
              mu_any[ac] = 1'b1;
            if (declared < 0 && tick) begin
              mu_exact = 0;
              lose_edca(now, "a tick may have passed");
            end
          end
        contexts[station] = word;
        due = (trigger == 0) && (!word[62] || word[59:48] != 12'd0);
        if (due && word[62])
          insert(list, station, int'(word[59:48]), int'(word[61:60]));
        else if (due)
          list.unknown++;
      end

      // Whether a sweep started during the refill waits for it is not stated, so its list, its
      // timing and the timers that it leaves are not predicted.
      if (refilling) begin
        lose_edca(now, "slot event during the refill");
        list.exact = 0;
        list.mu_exact = 0;
        counters_exact = 0;
        for (int station = 0; station < STATIONS; station++)
          known[station] &= ~TRIGGER_BITS;
      end

      list.mu_bits = mu_any;
      pending.push_back(list);
      if (trace_lists) begin
        $write("TRACE cycle %0d link %0d sweep %0d list exact %0d unknown %0d:", longint'(now), link, list.number,
               list.exact, list.unknown);
        foreach (list.entries[index])
          $write(" %0d/%0d/%0d", list.entries[index].station, list.entries[index].key, list.entries[index].ac);
        $display("");
      end
    endfunction

    function void insert(cae_list list, int station, int key, int ac);
      candidate_t entry;
      int position;
      entry.station = station;
      entry.key = key;
      entry.ac = ac;
      position = list.entries.size();
      for (int index = 0; index < list.entries.size(); index++)
        if (key > list.entries[index].key) begin
          position = index;
          break;
        end
      if (position >= depth)
        return;
      list.entries.insert(position, entry);
      if (list.entries.size() > depth)
        void'(list.entries.pop_back());
    endfunction

    // CONTENTION
    function void draw(int ac);
      lfsr = lfsr_next(lfsr);
      backoff[ac] = int'(lfsr & ((16'd1 << ecw[ac]) - 16'd1));
    endfunction

    function void lose_edca(real now, string reason);
      if (edca_exact)
        note(now, $sformatf("contention no longer predicted: %s", reason));
      edca_exact = 0;
      // Stations waiting for a TX are reloaded or not as the TX goes.
      foreach (spans[index])
        if (spans[index].to_max > now + RELAXED_SPAN) begin
          spans[index].to_min = spans[index].from;
          spans[index].to_max = now + RELAXED_SPAN;
          known[spans[index].station] &= ~TRIGGER_BITS;
        end
    endfunction

    function bit mu_differs();
      for (int ac = 0; ac < 4; ac++)
        if (edca[ac] != edca[4 + ac])
          return 1;
      return 0;
    endfunction

    function bit backlog_valid();
      return buffer != null && (set == null || set.last_shown || (set.accepted == 0 && !set.presented));
    endfunction

    function bit contends(int ac);
      if (stop || !backlog_valid())
        return 0;
      if (aifsn(ac) == 0)
        return 0;
      foreach (buffer.entries[index])
        if (buffer.entries[index].ac == ac)
          return 1;
      return 0;
    endfunction

    function void refund(real now);
      if (ledger_open)
        ledger_last = {ledger_ac[1:0], 16'b0};
      ledger_open = 0;
      close_set();
    endfunction

    // A set whose trigger has been shown is finished after the ledger closes.
    function void close_set();
      if (set != null) begin
        set.orphan = 1;
        if (set.accepted == 0 && !set.presented)
          set = null;
      end
    endfunction

    function void discard(real now);
      arm_drop++;
      arm_outstanding = 0;
      arm_fired = 0;
      arm_stale = 0;
      draw(arm_ac);
      arm_lost(now);
      refund(now);
    endfunction

    function void build_set(real now);
      cae_set next;
      int remaining;
      next = new();
      next.link = link;
      next.ac = ledger_ac;
      next.txop = ledger_txop;
      next.ap = grant_ap;
      next.arm_time = now;
      next.accepted = 0;
      next.presented = 0;
      next.exact = buffer.exact;
      next.orphan = 0;
      remaining = ledger_txop - grant_ap;
      foreach (buffer.entries[index]) begin
        int granted;
        granted = (grant_user < remaining) ? grant_user : remaining;
        if (granted <= 0)
          break;
        next.stations.push_back(buffer.entries[index].station);
        next.words.push_back(128'b0);
        next.words[next.words.size() - 1][127:124] = 4'd2;
        next.words[next.words.size() - 1][123:122] = link[1:0];
        next.words[next.words.size() - 1][121:120] = ledger_ac[1:0];
        next.words[next.words.size() - 1][119:110] = buffer.entries[index].station[9:0];
        next.words[next.words.size() - 1][95:80] = granted[15:0];
        next.words[next.words.size() - 1][79:76] = index[3:0];
        remaining -= granted;
      end
      next.users = next.stations.size();
      if (next.users == 0) begin
        set = null;
        return;
      end
      next.words[next.users - 1][75] = 1'b1;
      next.words.push_front(128'b0);
      next.stations.push_front(-1);
      next.words[0][127:124] = 4'd1;
      next.words[0][123:122] = link[1:0];
      next.words[0][121:120] = ledger_ac[1:0];
      next.words[0][119:115] = next.users[4:0];
      next.words[0][114:111] = ra_count(buffer.unknown);
      next.words[0][110:95] = grant_ap[15:0];
      next.words[0][94:79] = ledger_txop[15:0];
      set = next;
    endfunction

    function bit [3:0] ra_count(int unknown);
      int half;
      half = (unknown + 1) / 2;
      return (half < ra_max) ? half[3:0] : ra_max[3:0];
    endfunction

    function void arm(int ac, real now);
      arm_outstanding = 1;
      arm_fired = 0;
      arm_stale = 0;
      arm_ac = ac;
      arm_time = now;
      ledger_open = 1;
      ledger_ac = ac;
      ledger_txop = txop_limit(ac);
      ledger_charged = 0;
      if (arm_set != null && arm_set.spans.size() > 0) begin
        note(now, $sformatf("stations of set %0d still pending at a new arm (presented %0d accepted %0d orphan %0d)",
                            arm_set.number, arm_set.presented, arm_set.accepted, arm_set.orphan));
        foreach (arm_set.spans[index])
          known[arm_set.spans[index].station] &= ~TRIGGER_BITS;
        close_spans(arm_set, -1.0e15, now + RELAXED_SPAN);
      end
      set = null;
      arm_set = null;
      given_up = null;
      if (buffer != null && ledger_txop >= grant_ap)
        build_set(now);
    endfunction

    // SLOT EVENT
    // Returns whether a TX request must follow this event, and whether it arms.
    function void slot(real now, bit tick, output bit tx, output int tx_ac, output bit armed,
                       output int armed_ac);
      tx = 0;
      tx_ac = 0;
      armed = 0;
      armed_ac = 0;
      deliver(now);

      // Whether SLOT_COUNT counts slot events of a stopped link is not stated.
      if (stopped) begin
        stopped_slot_count++;
        slot_count_exact = 0;
        count_stopped_slot();
        return;
      end
      slot_count++;

      // The discard of a stale arm is reported ahead of this boundary, which then counts.
      if (arm_outstanding && !arm_fired && arm_stale && now - arm_time >= ARM_LANDED)
        discard(now);
      if (arm_outstanding && !arm_fired && now - arm_time >= ARM_LANDED) begin
        tx = 1;
        tx_ac = arm_ac;
        arm_fired = 1;
        tx_count++;
      end

      if (!arm_outstanding && !tx_in_progress) begin
        bit expire [4];
        int winner;
        if (!buffer_exact)
          lose_edca(now, "candidate list not predicted");
        for (int ac = 0; ac < 4; ac++)
          if (aifs[ac] != 0)
            aifs[ac]--;
          else if (backoff[ac] != 0)
            backoff[ac]--;
        winner = -1;
        for (int ac = 3; ac >= 0; ac--) begin
          expire[ac] = contends(ac) && ((aifs[ac] == 1 && backoff[ac] == 0) || (aifs[ac] == 0 && backoff[ac] <= 1));
          if (expire[ac] && winner < 0)
            winner = ac;
        end
        for (int ac = 0; ac < 4; ac++)
          if (expire[ac] && ac != winner) begin
            ecw[ac] = (ecw[ac] + 1 < ecw_max(ac)) ? ecw[ac] + 1 : ecw_max(ac);
            draw(ac);
          end
        if (winner >= 0) begin
          if (trace_lists)
            $display("TRACE cycle %0d link %0d arms ac %0d", longint'(now), link, winner);
          arm(winner, now);
          armed = 1;
          armed_ac = winner;
        end
      end

      // From the stop request on, slot events start no sweep and count as stopped slots.
      if (stop) begin
        real since;
        count_stopped_slot();
        if (now - stop_time < STOP_MARGIN)
          maybe_swept(now);
        since = now - sweep_start;
        if (since < SWEEP_BUSY_MIN)
          sweep_skip++;
        else if (since < SWEEP_BUSY_MAX)
          counters_exact = 0;
        return;
      end
      sweep_or_skip(now, tick);
    endfunction

    function void count_stopped_slot();
      if (stopped_slots < 65535)
        stopped_slots++;
    endfunction

    // A slot event this close to the stop request may have swept or counted as stopped.
    function void maybe_swept(real now);
      note(now, "slot event at the stop request, trigger timers no longer predicted");
      for (int station = 0; station < STATIONS; station++)
        known[station] &= ~TRIGGER_BITS;
      stopped_slots_exact = 0;
      counters_exact = 0;
    endfunction

    function void sweep_or_skip(real now, bit tick);
      real since;
      since = now - sweep_start;
      if (since >= SWEEP_BUSY_MIN && since < SWEEP_BUSY_MAX) begin
        note(now, "slot event at the end of a sweep, contexts no longer predicted");
        counters_exact = 0;
        for (int station = 0; station < STATIONS; station++)
          known[station] &= ~TRIGGER_BITS;
      end
      if (since < SWEEP_BUSY_MIN)
        sweep_skip++;
      else
        sweep(now, tick);
    endfunction

    // OTHER EVENTS
    function void phy_event(int kind, int ac, bit success, real now);
      deliver(now);
      if (kind == EV_BUSY)
        medium_busy = 1;
      if (kind == EV_IDLE)
        medium_busy = 0;
      if (stopped)
        return;
      case (kind)
        EV_BUSY: begin
          if (arm_outstanding && !arm_fired) begin
            if (now - arm_time >= ARM_LANDED)
              discard(now);
            else
              arm_stale = 1;
          end
        end
        EV_IDLE: begin
          for (int index = 0; index < 4; index++)
            aifs[index] = aifsn(index);
        end
        EV_TX_STARTED: begin
          if (!arm_outstanding)
            return;
          arm_outstanding = 0;
          arm_fired = 0;
          arm_stale = 0;
          tx_in_progress = 1;
          start_set(arm_set, now);
          start_set(set, now);
        end
        EV_TX_ENDED: begin
          if (!tx_in_progress)
            return;
          tx_in_progress = 0;
          if (success)
            ecw[arm_ac] = ecw_min(arm_ac);
          else
            ecw[arm_ac] = (ecw[arm_ac] + 1 < ecw_max(arm_ac)) ? ecw[arm_ac] + 1 : ecw_max(arm_ac);
          draw(arm_ac);
          if (ledger_open) begin
            ledger_open = 0;
            ledger_last = {ledger_ac[1:0], ledger_charged[15:0]};
            ledger_last_known = 1;
            close_set();
          end
        end
        EV_TX_NOT_STARTED: begin
          if (!arm_outstanding)
            return;
          arm_outstanding = 0;
          arm_fired = 0;
          arm_stale = 0;
          draw(arm_ac);
          arm_lost(now);
          refund(now);
        end
        default: ;
      endcase
    endfunction

    // PHY RESET
    function void phy_reset(real now);
      deliver(now);
      medium_busy = 0;
      slot_count = 0;
      slot_count_exact = 1;
      tx_count = 0;
      arm_drop = 0;
      if (arm_outstanding || tx_in_progress) begin
        if (!tx_in_progress)
          arm_lost(now);
        arm_outstanding = 0;
        arm_fired = 0;
        arm_stale = 0;
        tx_in_progress = 0;
        draw(arm_ac);
        refund(now);
      end
    endfunction

    // POWER SAVE
    function void stop_request(real now);
      deliver(now);
      stop = 1;
      stop_time = now;
      stopped_slots = 0;
      stopped_slots_exact = 1;
      buffer = null;
      buffer_exact = 1;
      foreach (joined[station])
        joined[station] = 0;
      if (sweep_start > now - STOP_MARGIN)
        maybe_swept(now);
    endfunction

    function void stop_reached(real now);
      deliver(now);
      stopped = 1;
    endfunction

    // An association skips a stopping or stopped link, and the refill applies it.
    function void associate_stopped(int station, bit active);
      joined[station] = active;
    endfunction

    // The refill makes a station with this link's bit in its status word active with the
    // word's buffer status and its timers less the time stopped, and every other one inactive.
    // A station associated during the stop starts with every timer at 0, as the association
    // would have left it on a running link. A report or status write after the association keeps
    // this, and the buffer status comes from the word as it stands at the refill.
    function void restart(bit [31:0] status [STATIONS], bit status_exact [STATIONS], bit tick, real now);
      bit [63:0] refilled;
      bit [63:0] changed;
      deliver(now);
      refilling = 1;
      // Lists of sweeps that ended while the link was stopping are discarded.
      pending.delete();
      buffer = null;
      buffer_exact = 1;
      foreach (held[index])
        held[index].to_max = now + RELOAD_LAG_MAX;
      held.delete();
      refilled = ACTIVE_BIT | FIELD_BITS;
      if (stopped_slots != 0 || !stopped_slots_exact)
        refilled |= TRIGGER_BITS;
      if (stop_ticks > 0)
        refilled |= MU_BITS;
      else if (stop_ticks < 0 && tick) begin
        refilled |= MU_BITS;
        held_tick = -1;
      end
      for (int station = 0; station < STATIONS; station++) begin
        bit [31:0] word;
        int trigger;
        word = status[station];
        changed = refilled;
        if (word[14 + link] && joined[station]) begin
          contexts[station][63] = 1'b1;
          contexts[station][62] = word[17];
          contexts[station][61:60] = word[13:12];
          contexts[station][59:48] = word[11:0];
          contexts[station][47:0] = 48'b0;
          known[station] |= ACTIVE_BIT | FIELD_BITS | MU_BITS | TRIGGER_BITS;
          changed |= MU_BITS | TRIGGER_BITS;
        end else if (word[14 + link]) begin
          contexts[station][63] = 1'b1;
          contexts[station][62] = word[17];
          contexts[station][61:60] = word[13:12];
          contexts[station][59:48] = word[11:0];
          trigger = int'(contexts[station][15:0]) - stopped_slots;
          if (trigger < 0)
            trigger = 0;
          contexts[station][15:0] = trigger[15:0];
          for (int ac = 0; ac < 4; ac++) begin
            int timer;
            timer = int'(contexts[station][16 + 8 * ac +: 8]) - ((stop_ticks > 0) ? stop_ticks : 0);
            if (timer < 0)
              timer = 0;
            contexts[station][16 + 8 * ac +: 8] = timer[7:0];
          end
          known[station] |= ACTIVE_BIT | FIELD_BITS;
          if (!stopped_slots_exact)
            known[station] &= ~TRIGGER_BITS;
          if (stop_ticks < 0 && tick)
            known[station] &= ~MU_BITS;
        end else begin
          contexts[station][63] = 1'b0;
          known[station] |= ACTIVE_BIT;
        end
        if (!status_exact[station])
          known[station] &= ~changed;
        recent_bits[station] = changed;
        recent_time[station] = now;
        recent_source[station] = SOURCE_REFILL;
        recent_settled[station] = 0;
        joined[station] = 0;
      end
      if (stopped && !medium_busy)
        for (int ac = 0; ac < 4; ac++)
          aifs[ac] = aifsn(ac);
      stopped = 0;
      stop = 0;
      next_tick = held_tick;
      stop_ticks = -1;
      held_tick = -1;
    endfunction

    function void refill_end(real now);
      deliver(now);
      refilling = 0;
    endfunction

    // The test places every 8 TU tick by MU_TICK writes, so it can say where they fell: ticks
    // while stopped go to the refill (up to 255), and a tick while stopping to the first sweep
    // after the restart.
    function void declare_stop_ticks(int stopped_count, bit stopping_tick);
      stop_ticks = (stopped_count > 255) ? 255 : stopped_count;
      held_tick = stopping_tick;
    endfunction

    function void declare_sweep_tick(bit ticked);
      next_tick = ticked;
    endfunction

    // ROUND ROBIN
    // Whether the link's set has waited for the descriptor stream since well before it freed. A
    // list that reaches the builder meanwhile, or reloads of the link's last set that may still be
    // out, leave the link's turn open.
    function bit waits_for_stream(real free_time, real now);
      if (!edca_exact || stop || !ledger_open || set == null || set.presented || set.accepted > 0 || set.orphan)
        return 0;
      if (set.arm_time + READY_LAG > free_time)
        return 0;
      if (delivered_start + LIST_LATE + 8.0 > free_time - 8.0 && delivered_start + LIST_EARLY - 8.0 < now)
        return 0;
      foreach (pending[index])
        if (pending[index].start_time + LIST_LATE + 8.0 > free_time - 8.0
            && pending[index].start_time + LIST_EARLY - 8.0 < now)
          return 0;
      foreach (spans[index])
        if (spans[index].to_max > free_time - 8.0)
          return 0;
      return 1;
    endfunction

    // REGISTER VALUES
    function bit [31:0] engine();
      bit [31:0] word;
      word = 32'b0;
      for (int ac = 0; ac < 4; ac++) begin
        word[4 * ac +: 4] = ecw[ac][3:0];
        word[16 + ac] = mu_set[ac];
      end
      word[20] = arm_outstanding;
      word[21] = tx_in_progress;
      word[22] = ledger_open;
      return word;
    endfunction
  endclass

  // THE BLOCK
  class cae_model;
    cae_link_model links [LINKS];
    int depth;
    bit [31:0] status [STATIONS];
    bit status_exact [STATIONS];
    int status_source [STATIONS];
    bit status_settled [STATIONS];
    cae_history history [STATIONS];
    bit [23:0] mu_tick;
    bit [2:0] ps_req;
    bit [31:0] ind_addr;
    bit [31:0] ind_wdata0;
    bit [31:0] ind_wdata1;
    real reset_time;
    bit ticks_possible;
    int trace_station;

    // descriptor stream
    int stream_link;
    int stream_left;
    cae_set stream_set;
    int last_served;            // link of the last trigger shown, -1 when not known
    real free_time;             // last acceptance on desc_
    int free_link;
    int descriptors;
    int sets_checked;
    int relaxed_sets;
    int errors;

    function new(int list_depth);
      depth = list_depth;
      for (int link = 0; link < LINKS; link++)
        links[link] = new(link, list_depth);
      for (int station = 0; station < STATIONS; station++) begin
        status[station] = 32'b0;
        status_exact[station] = 0;
        status_source[station] = -1;
        status_settled[station] = 0;
        history[station] = new();
      end
      errors = 0;
      trace_station = -1;
      descriptors = 0;
      sets_checked = 0;
      relaxed_sets = 0;
      reset(0.0);
    endfunction

    function void fail(real now, string text);
      errors++;
      $display("ERROR cycle %0d: %s", longint'(now), text);
    endfunction

    function int error_count();
      int total;
      total = errors;
      foreach (links[link])
        total += links[link].errors;
      return total;
    endfunction

    function void reset(real now);
      for (int station = 0; station < STATIONS; station++)
        if (now - history[station].last_time() < OP_FLIGHT)
          status_exact[station] = 0;
      foreach (links[link])
        links[link].reset(now);
      mu_tick = 24'h640000;
      ps_req = 3'b0;
      ind_addr = 32'b0;
      ind_wdata0 = 32'b0;
      ind_wdata1 = 32'b0;
      reset_time = now;
      ticks_possible = 0;
      stream_link = -1;
      stream_left = 0;
      stream_set = null;
      last_served = -1;
      free_time = -1.0e9;
      free_link = -1;
    endfunction

    // 8 TU TICKS
    // The tick phase is not visible at the ports, so a sweep that may follow a tick
    // leaves the MU-EDCA timers to the test that looks at them.
    function bit tick_possible(real now);
      if (ticks_possible)
        return 1;
      return now - reset_time > real'(mu_tick) - 8.0;
    endfunction

    // STATUS MEMORY
    function void set_status(int station, bit [31:0] word, bit exact, int source, real now);
      if (status_source[station] != source && now - history[station].last_time() < 24.0 && !status_settled[station])
        exact = 0;
      status_source[station] = source;
      status_settled[station] = 0;
      status[station] = word;
      status_exact[station] = exact;
      history[station].add(word, now);
    endfunction

    // A builder read sees the word as it stood at some point between the arm and
    // the acceptance of the descriptor.
    function bit status_seen(int station, bit [13:0] fields, real from_time, real to_time);
      cae_history past;
      bit [13:0] seen;
      seen = {fields[1:0], fields[13:2]};
      past = history[station];
      for (int index = past.words.size() - 1; index >= 0; index--) begin
        if (past.times[index] > to_time)
          continue;
        if (past.words[index][13:0] == seen)
          return 1;
        if (past.times[index] <= from_time - GUARD_BEFORE)
          return 0;
      end
      return past.words.size() == 0 && status[station][13:0] == seen;
    endfunction

    // QUEUE-MANAGER UPDATE
    function void qm_update(bit [63:0] word, real now);
      int opcode;
      bit [2:0] member;
      int queue_size;
      int ac;
      int station;
      opcode = int'(word[63:60]);
      member = word[29:27];
      queue_size = int'(word[26:15]);
      ac = int'(word[14:13]);
      station = int'(word[9:0]);
      if (station == trace_station)
        $display("TRACE cycle %0d qm opcode %0d links %b queue %0d ac %0d contexts %016h %016h %016h", longint'(now),
                 opcode, member, queue_size, ac, links[0].contexts[station], links[1].contexts[station],
                 links[2].contexts[station]);
      if (opcode == 0) begin
        set_status(station, status_word(1'b1, member, ac, queue_size), 1'b1, SOURCE_QUEUE, now);
        for (int link = 0; link < LINKS; link++)
          if (member[link] && !links[link].stop)
            links[link].report(station, ac, queue_size, now);
      end else if (opcode == 1) begin
        set_status(station, status_word(1'b0, member, 0, 0), 1'b1, SOURCE_QUEUE, now);
        for (int link = 0; link < LINKS; link++)
          if (!links[link].stop)
            links[link].associate(station, member[link], now);
          else
            links[link].associate_stopped(station, member[link]);
      end
    endfunction

    // REGISTER WRITES
    function bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] value;
      value = old_value;
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane])
          value[8 * lane +: 8] = data[8 * lane +: 8];
      return value;
    endfunction

    function bit [1:0] register_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, real now);
      int link;
      bit [7:0] offset;
      address[1:0] = 2'b00;
      if (address == ADDR_MU_TICK) begin
        mu_tick = merge({8'b0, mu_tick}, data, strobe) & 32'h00FF_FFFF;
        ticks_possible = 1;
        return RESP_OKAY;
      end
      if (address == ADDR_PS_REQ) begin
        ps_req = merge({29'b0, ps_req}, data, strobe) & 32'h7;
        return RESP_OKAY;
      end
      if (address == ADDR_IND_ADDR) begin
        ind_addr = merge(ind_addr, data, strobe) & 32'h0001_33FF;
        return RESP_OKAY;
      end
      if (address == ADDR_IND_WDATA0) begin
        ind_wdata0 = merge(ind_wdata0, data, strobe);
        return RESP_OKAY;
      end
      if (address == ADDR_IND_WDATA1) begin
        ind_wdata1 = merge(ind_wdata1, data, strobe);
        return RESP_OKAY;
      end
      if (address == ADDR_IND_CMD)
        return RESP_OKAY;
      if (address == ADDR_ID || address == ADDR_PS_STATUS || address == ADDR_IND_RDATA0 || address == ADDR_IND_RDATA1)
        return RESP_OKAY;
      if (address[15:8] < 8'h01 || address[15:8] > 8'h03)
        return RESP_SLVERR;
      link = int'(address[15:8]) - 1;
      offset = address[7:0];
      links[link].deliver(now);
      if (offset < 8'h20) begin
        int index;
        index = int'(offset[4:2]);
        links[link].edca[index] = merge(links[link].edca[index], data, strobe) & 32'hFFFF_0FFF;
        return RESP_OKAY;
      end
      case (offset)
        OFFSET_TRIG_INTERVAL: begin
          bit [31:0] value;
          value = merge(links[link].trig_interval, data, strobe);
          links[link].trig_interval = int'(value[15:0]);
        end
        OFFSET_GRANT: begin
          bit [31:0] value;
          value = merge({links[link].grant_ap[15:0], links[link].grant_user[15:0]}, data, strobe);
          links[link].grant_user = int'(value[15:0]);
          links[link].grant_ap = int'(value[31:16]);
        end
        OFFSET_RA: begin
          bit [31:0] value;
          value = merge(links[link].ra_max, data, strobe);
          links[link].ra_max = int'(value[3:0]);
        end
        OFFSET_LFSR_SEED: begin
          bit [31:0] value;
          value = merge({16'b0, links[link].lfsr_seed}, data, strobe);
          links[link].lfsr_seed = value[15:0];
          links[link].lfsr = value[15:0];
        end
        OFFSET_SLOT_COUNT, OFFSET_TX_COUNT, OFFSET_ARM_DROP, OFFSET_DESC_COUNT, OFFSET_SWEEP_SKIP,
        OFFSET_LIST_DROP, OFFSET_SWEEP_CYCLES, OFFSET_LEDGER_LAST, OFFSET_ENGINE:
          return RESP_OKAY;
        default:
          return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

    // REGISTER READS
    // Gives the expected value, the bits that can be checked now and the response.
    function void register_read(bit [15:0] address, real now, output bit [31:0] value,
                                output bit [31:0] mask, output bit [1:0] response);
      int link;
      bit [7:0] offset;
      value = 32'b0;
      mask = 32'hFFFF_FFFF;
      response = RESP_OKAY;
      address[1:0] = 2'b00;
      case (address)
        ADDR_ID: value = ID_VALUE;
        ADDR_MU_TICK: value = {8'b0, mu_tick};
        ADDR_PS_REQ: value = {29'b0, ps_req};
        ADDR_PS_STATUS: mask = 32'b0;
        ADDR_IND_ADDR: value = ind_addr;
        ADDR_IND_WDATA0: value = ind_wdata0;
        ADDR_IND_WDATA1: value = ind_wdata1;
        ADDR_IND_CMD, ADDR_IND_RDATA0, ADDR_IND_RDATA1: mask = 32'b0;
        default: begin
          if (address[15:8] < 8'h01 || address[15:8] > 8'h03) begin
            response = RESP_SLVERR;
            return;
          end
          link = int'(address[15:8]) - 1;
          offset = address[7:0];
          links[link].deliver(now);
          if (offset < 8'h20) begin
            value = links[link].edca[offset[4:2]];
            return;
          end
          case (offset)
            OFFSET_TRIG_INTERVAL: value = links[link].trig_interval;
            OFFSET_GRANT: value = {links[link].grant_ap[15:0], links[link].grant_user[15:0]};
            OFFSET_RA: value = links[link].ra_max;
            OFFSET_LFSR_SEED: value = {16'b0, links[link].lfsr_seed};
            OFFSET_SLOT_COUNT: begin
              value = links[link].slot_count[31:0];
              if (!links[link].counters_exact || !links[link].slot_count_exact)
                mask = 32'b0;
            end
            OFFSET_TX_COUNT: begin
              value = links[link].tx_count[31:0];
              if (!links[link].counters_exact || !links[link].edca_exact)
                mask = 32'b0;
            end
            OFFSET_ARM_DROP: begin
              value = links[link].arm_drop[31:0];
              if (!links[link].counters_exact || !links[link].edca_exact)
                mask = 32'b0;
            end
            OFFSET_DESC_COUNT: begin
              value = links[link].desc_count[31:0];
              if (!links[link].counters_exact)
                mask = 32'b0;
            end
            OFFSET_SWEEP_SKIP: begin
              value = links[link].sweep_skip[31:0];
              if (!links[link].counters_exact)
                mask = 32'b0;
            end
            OFFSET_LIST_DROP: begin
              value = links[link].list_drop[31:0];
              if (!links[link].counters_exact || !links[link].list_drop_exact)
                mask = 32'b0;
            end
            OFFSET_SWEEP_CYCLES: mask = 32'b0;
            OFFSET_LEDGER_LAST: begin
              value = {14'b0, links[link].ledger_last};
              if (!links[link].ledger_last_known || !links[link].edca_exact)
                mask = 32'b0;
            end
            OFFSET_ENGINE: begin
              value = links[link].engine();
              mask = 32'h007F_FFFF;
              if (!links[link].edca_exact)
                mask = 32'b0;
              if (!links[link].mu_exact)
                mask[19:16] = 4'b0;
            end
            default: response = RESP_SLVERR;
          endcase
        end
      endcase
    endfunction

    // INDIRECT ACCESS
    function void ind_context_write(int link, int station, bit [63:0] word, real now);
      if (station == trace_station)
        $display("TRACE cycle %0d link %0d context write %016h", longint'(now), link, word);
      links[link].write_context(station, word, now);
    endfunction

    // The mask gives the bits that the model knows.
    // A read taken close to an update from another source may see it or not.
    function bit [63:0] ind_context_read(int link, int station, real now, output bit [63:0] mask);
      cae_link_model owner;
      owner = links[link];
      mask = 64'b0;
      mask = owner.known[station];
      if (owner.recent_source[station] != SOURCE_SOFTWARE && now - owner.recent_time[station] < 24.0
          && !owner.recent_settled[station])
        mask &= ~owner.recent_bits[station];
      return owner.contexts[station];
    endfunction

    function void ind_status_write(int station, bit [31:0] word, real now);
      set_status(station, word, 1'b1, SOURCE_SOFTWARE, now);
    endfunction

    function void settle_status(int station);
      if (status_source[station] == SOURCE_SOFTWARE)
        status_settled[station] = 1;
    endfunction

    // POWER SAVE
    function void restart(int link, real now);
      links[link].restart(status, status_exact, tick_possible(now), now);
    endfunction

    // DESCRIPTOR SHOWN
    // A trigger shown for the first time must not pass a cancel that the builder owes.
    function void present(bit [127:0] word, bit first, real now);
      int link;
      cae_link_model owner;
      link = int'(word[123:122]);
      if (word[127:124] == DESC_USER && word[75] && link < LINKS)
        last_user_shown(links[link], now);
      if (word[127:124] != DESC_TRIGGER || link >= LINKS)
        return;
      if (first)
        foreach (links[other])
          foreach (links[other].owed[index]) begin
            cae_set lost;
            lost = links[other].owed[index];
            if (links[other].edca_exact && lost.complete && lost.finish_time < now - 0.5
                && lost.cancel_time + CANCEL_LAG < now && !lost.passed) begin
              lost.passed = 1;
              links[other].fail(now, $sformatf("trigger of link %0d shown ahead of the cancel of set %0d",
                                               link, lost.number));
            end
          end
      if (first) begin
        check_round_robin(link, now);
        last_served = link;
      end
      owner = links[link];
      owner.deliver(now);
      // The arm's end and the trigger met, so the set is sent and then cancelled.
      if (owner.set == null && owner.given_up != null && now - owner.given_up_time < CANCEL_LAG) begin
        owner.note(now, "trigger shown as its arm ended, a cancel follows the set");
        owner.set = owner.given_up;
        owner.set.orphan = 1;
        owner.set.cancelled = 1;
        owner.set.cancel_time = owner.given_up_time;
        if (owner.edca_exact)
          owner.owed.push_back(owner.set);
        owner.given_up = null;
      end
      if (owner.set != null) begin
        owner.set.presented = 1;
        owner.arm_set = owner.set;
      end
    endfunction

    // Sets that wait for the descriptor stream are sent in round-robin order, starting after the
    // link served last. A cancel that is owed goes first, so no order is checked while one is.
    function void check_round_robin(int link, real now);
      int rank;
      if (last_served < 0 || !links[link].waits_for_stream(free_time, now))
        return;
      foreach (links[other])
        if (links[other].owed.size() > 0)
          return;
      rank = (link - last_served + 2) % 3;
      foreach (links[other]) begin
        if (other == link || other == free_link || !links[other].waits_for_stream(free_time, now))
          continue;
        if ((other - last_served + 2) % 3 < rank)
          links[other].fail(now, $sformatf("trigger of link %0d shown when desc_ freed at cycle %0d, ahead of the set of link %0d armed at cycle %0d; link %0d was served last",
                                           link, longint'(free_time), other, longint'(links[other].set.arm_time),
                                           last_served));
      end
    endfunction

    // The load of a set's last user clears the builder's list.
    function void last_user_shown(cae_link_model owner, real now);
      if (stream_set == null || stream_link != owner.link || stream_set.last_shown)
        return;
      owner.deliver(now);
      stream_set.last_shown = 1;
      stream_set.last_shown_time = now;
      if (owner.set == stream_set) begin
        owner.buffer = null;
        owner.buffer_exact = 1;
      end
    endfunction

    // DESCRIPTOR ACCEPTED
    function void accept(bit [127:0] word, real now);
      int kind;
      int link;
      cae_link_model owner;
      kind = int'(word[127:124]);
      link = int'(word[123:122]);
      descriptors++;
      if (link >= LINKS || kind < 1 || kind > 3) begin
        fail(now, $sformatf("descriptor with bad type or link: %s", describe(word)));
        return;
      end
      owner = links[link];
      owner.deliver(now);
      owner.desc_count++;
      free_time = now;
      free_link = link;

      if (kind == 3) begin
        accept_cancel(owner, word, now);
        return;
      end

      if (kind == 1) begin
        if (stream_left != 0)
          fail(now, $sformatf("trigger of link %0d enters the set of link %0d with %0d users left",
                              link, stream_link, stream_left));
        accept_trigger(owner, word, now);
        return;
      end

      if (stream_left == 0 || stream_link != link || stream_set == null) begin
        fail(now, $sformatf("user descriptor outside a set: %s", describe(word)));
        return;
      end
      accept_user(owner, word, now);
    endfunction

    function void accept_trigger(cae_link_model owner, bit [127:0] word, real now);
      cae_set expected;
      bit [127:0] reference;
      bit closed;
      expected = owner.set;
      closed = expected != null && expected.orphan;
      if (owner.edca_exact && !owner.ledger_open) begin
        if (expected != null && expected.presented && expected.orphan)
          owner.note(now, "trigger shown before its ledger closed is taken after the close");
        else
          owner.fail(now, $sformatf("trigger leaves while the ledger is closed: %s", describe(word)));
      end
      if (expected != null && expected.accepted == 0 && expected.exact) begin
        reference = expected.words[0];
        reference[78:71] = owner.sets_sent[7:0];
        if (word != reference)
          owner.fail(now, $sformatf("trigger differs (expected/seen):%s; seen %s",
                                    differences(reference, word, {128{1'b1}}), describe(word)));
      end else begin
        if (owner.edca_exact && expected == null)
          owner.fail(now, $sformatf("trigger not expected: %s", describe(word)));
        if (owner.edca_exact && owner.ledger_open && (int'(word[121:120]) != owner.ledger_ac
                                                      || int'(word[94:79]) != owner.ledger_txop))
          owner.fail(now, $sformatf("trigger for ac %0d with TXOP %0d, ledger opened for ac %0d with %0d",
                                    word[121:120], word[94:79], owner.ledger_ac, owner.ledger_txop));
        check_trigger_shape(owner, word, now);
        expected = relaxed_set(owner, word, now);
        if (owner.set != null) begin
          expected.started = owner.set.started;
          expected.cancelled = owner.set.cancelled;
          expected.cancel_time = owner.set.cancel_time;
          foreach (owner.owed[index])
            if (owner.owed[index] == owner.set)
              owner.owed[index] = expected;
        end
        owner.set = expected;
        relaxed_sets++;
      end
      expected.accepted = 1;
      expected.number = owner.sets_sent % 256;
      owner.arm_set = expected;
      owner.sets_sent++;
      if (!closed)
        owner.ledger_charged += int'(word[110:95]);
      stream_link = owner.link;
      stream_left = int'(word[119:115]);
      stream_set = expected;
      if (stream_left == 0) begin
        owner.fail(now, "trigger with no users");
        finish_set(owner, now);
      end
    endfunction

    function void check_trigger_shape(cae_link_model owner, bit [127:0] word, real now);
      int users;
      users = int'(word[119:115]);
      if (users < 1 || users > depth)
        owner.fail(now, $sformatf("trigger user count %0d outside 1 to %0d", users, depth));
      if (int'(word[114:111]) > owner.ra_max)
        owner.fail(now, $sformatf("trigger RA count %0d above RA.max %0d", word[114:111], owner.ra_max));
      if (int'(word[110:95]) != owner.grant_ap)
        owner.fail(now, $sformatf("trigger AP duration %0d, GRANT.ap_us is %0d", word[110:95], owner.grant_ap));
      if (word[78:71] != owner.sets_sent[7:0])
        owner.fail(now, $sformatf("trigger set number %0d expected %0d", word[78:71], owner.sets_sent[7:0]));
      if (word[70:0] != 71'b0)
        owner.fail(now, "trigger reserved bits not 0");
    endfunction

    // A set that the model could not predict is checked against its own trigger.
    function cae_set relaxed_set(cae_link_model owner, bit [127:0] word, real now);
      cae_set made;
      int remaining;
      made = new();
      made.link = owner.link;
      made.ac = int'(word[121:120]);
      made.users = int'(word[119:115]);
      made.txop = int'(word[94:79]);
      made.ap = int'(word[110:95]);
      made.arm_time = now - 2000.0;
      made.presented = 1;
      made.exact = 0;
      made.orphan = 0;
      made.words.push_back(word);
      made.stations.push_back(-1);
      remaining = made.txop - made.ap;
      for (int index = 0; index < made.users; index++) begin
        bit [127:0] user;
        int granted;
        granted = (owner.grant_user < remaining) ? owner.grant_user : remaining;
        remaining -= granted;
        user = 128'b0;
        user[127:124] = 4'd2;
        user[123:122] = owner.link[1:0];
        user[121:120] = made.ac[1:0];
        user[95:80] = granted[15:0];
        user[79:76] = index[3:0];
        user[75] = (index == made.users - 1);
        made.words.push_back(user);
        made.stations.push_back(-1);
      end
      return made;
    endfunction

    function void accept_user(cae_link_model owner, bit [127:0] word, real now);
      cae_set expected;
      bit [127:0] reference;
      bit [127:0] compare_mask;
      int index;
      int station;
      expected = stream_set;
      index = expected.accepted;
      station = int'(word[119:110]);
      reference = expected.words[index];
      compare_mask = {128{1'b1}};
      compare_mask[109:96] = 14'b0;
      if (!expected.exact || expected.stations[index] < 0)
        compare_mask[119:110] = 10'b0;
      if ((word & compare_mask) != (reference & compare_mask))
        owner.fail(now, $sformatf("user %0d of set differs (expected/seen):%s; seen %s", index - 1,
                                  differences(reference, word, compare_mask), describe(word)));
      for (int other = 1; other < index; other++)
        if (expected.words[other][119:110] == word[119:110])
          owner.fail(now, $sformatf("station %0d twice in one set", station));
      expected.words[index][119:110] = word[119:110];
      if (status_exact[station] && !status_seen(station, word[109:96], expected.arm_time, now))
        owner.fail(now, $sformatf("user station %0d status fields queue %0d ac %0d match no status word since the arm (now queue %0d ac %0d)",
                                  station, word[109:98], word[97:96], status[station][11:0], status[station][13:12]));
      // A descriptor accepted after its TXOP closed is charged to no TXOP, even in the cycle in which
      // the link arms again.
      if (expected.orphan) begin
        owner.orphan_descriptors++;
        owner.note(now, $sformatf("user descriptor accepted after its ledger closed: %s", describe(word)));
      end else
        owner.ledger_charged += int'(word[95:80]);
      if (station == trace_station)
        $display("TRACE cycle %0d link %0d user accepted, set started %0d cancelled %0d", longint'(now), owner.link,
                 expected.started, expected.cancelled);
      owner.user_accepted(expected, station, now);
      expected.accepted++;
      stream_left--;
      if (stream_left == 0)
        finish_set(owner, now);
    endfunction

    // A cancel names the last set of its link, follows that set and is not charged.
    function void accept_cancel(cae_link_model owner, bit [127:0] word, real now);
      bit [127:0] reference;
      int number;
      if (stream_left != 0)
        fail(now, $sformatf("cancel of link %0d enters the set of link %0d with %0d users left", owner.link,
                            stream_link, stream_left));
      reference = 128'b0;
      reference[127:124] = DESC_CANCEL;
      reference[123:122] = owner.link[1:0];
      if (owner.owed.size() > 0) begin
        cae_set lost;
        lost = owner.owed.pop_front();
        reference[78:71] = lost.number[7:0];
        if (word != reference)
          owner.fail(now, $sformatf("cancel differs (expected/seen):%s; seen %s",
                                    differences(reference, word, {128{1'b1}}), describe(word)));
        owner.close_spans(lost, now - 1.0, now + 4.0);
        owner.last_cancelled = lost.number;
        return;
      end
      number = (owner.sets_sent + 255) % 256;
      reference[78:71] = number[7:0];
      if (owner.edca_exact)
        owner.fail(now, $sformatf("cancel not expected: %s", describe(word)));
      else if (word != reference || owner.sets_sent == 0 || owner.last_cancelled == number)
        owner.fail(now, $sformatf("cancel does not name the last set %0d once: %s", number, describe(word)));
      owner.last_cancelled = number;
    endfunction

    // Cancels still owed at the end of a run.
    function void check_owed(real now);
      foreach (links[link])
        foreach (links[link].owed[index])
          links[link].fail(now, $sformatf("cancel of set %0d owed since cycle %0d never sent",
                                          links[link].owed[index].number,
                                          longint'(links[link].owed[index].cancel_time)));
    endfunction

    function void finish_set(cae_link_model owner, real now);
      stream_set.complete = 1;
      stream_set.finish_time = now;
      sets_checked++;
      if (owner.set == stream_set) begin
        owner.set = null;
        if (!stream_set.last_shown) begin
          owner.buffer = null;
          owner.buffer_exact = 1;
        end
      end
      stream_set = null;
      stream_link = -1;
    endfunction
  endclass

endpackage
