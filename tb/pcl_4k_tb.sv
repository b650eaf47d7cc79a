`timescale 1ns/1ps

module pcl_4k_tb;

  // LIMITS
  localparam int MAX_ENTRIES = 4096;
  localparam int MAX_KEYS = 1024;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_VERSIONS = 8;
  localparam int MAX_EVENTS = 64;
  localparam int MAX_TRAFFIC = 4096;
  localparam int RING = 512;
  localparam int MAX_ORDER = 64;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 30.0;       // minimum length of either reset
  localparam int APB_TIMEOUT = 2000;
  localparam int STALL_TIMEOUT = 20000;  // core cycles without a handshake while work is pending
  localparam int CORE_SETTLE = 4;        // core edges after a reset release that may still count as reset
  localparam int APB_SETTLE = 3;         // pclk edges after a reset release that may still refuse
  localparam int SNAP_LEAST = 5;         // pclk edges from the setup edge to the earliest SNAP answer

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h00C;
  localparam logic [11:0] ADDR_TBL_CMD = 12'h040;
  localparam logic [11:0] ADDR_TBL_DATA = 12'h080;
  localparam logic [11:0] ADDR_SNAP = 12'h100;
  localparam logic [11:0] ADDR_CNT = 12'h104;
  localparam logic [31:0] ID_VALUE = 32'h5043_4C83;
  localparam int STATUS_BUSY = 16;
  localparam int STATUS_DROPPED = 17;

  // COUNTER INDEXES
  localparam int CNT_LOOKUPS = 0;
  localparam int CNT_HITS = 1;
  localparam int CNT_NOMATCH = 2;
  localparam int CNT_EXTRA = 3;
  localparam int CNT_STALLS = 4;
  localparam int CNT_CREDIT = 5;
  localparam int CREDITS = 8;            // credits of each slice after the core reset
  localparam int TAG_ENTRIES = 16;

  // SIZES OF THE 4K PART
  localparam int SLICES = 8;
  localparam int RULE_BITS = 12;
  localparam int MACROS = 73;            // 4 tree, 5 record and 64 bank macros
  localparam int FIRST_MATCH_EDGE = 21;  // edge that takes the first beat of a lone lookup
  localparam int LANES = 3;
  localparam int BEAT_LAST = RULE_BITS;  // bits of a beat word of the case files
  localparam int BEAT_HIT = RULE_BITS + 1;

  // TABLE TARGETS
  localparam int TARGET_TREE = 0;
  localparam int TARGET_RECORD = 4;
  localparam int TARGET_ROOT = 9;
  localparam int TARGET_BANK = 16;
  localparam int TARGET_END = TARGET_BANK + 8 * SLICES;

  // PINS
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         key_valid;
  logic         key_ready;
  logic [103:0] key_data;
  logic [15:0]  key_tag;
  logic         match_valid;
  logic         match_ready;
  logic [15:0]  match_tag;
  logic [11:0]  match_rule;
  logic         match_hit;
  logic         match_last;
  logic [11:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic         mbist_en;
  logic         mbist_done;
  logic         mbist_fail;

  malinau_pcl_4k dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .key_tag(key_tag),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_tag(match_tag),
    .match_rule(match_rule),
    .match_hit(match_hit),
    .match_last(match_last),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // RUN SETTINGS
  string       test_name;
  int          seed;
  real         core_ns;
  real         core_high_ns;
  real         core_low_ns;
  real         pclk_high_ns;
  bit          config_done = 1'b0;
  int          errors = 0;
  longint unsigned prng_state;

  // TRAFFIC SETTINGS
  int  traffic_list [MAX_TRAFFIC];
  int  traffic_count;
  int  traffic_next;
  int  traffic_key;
  int  traffic_tag;
  int  gap_mode;                  // 0 back to back, 1 short gaps, 2 long gaps
  int  gap_left;
  bit  key_force;                 // present a key that must not be taken
  bit  key_forced;
  bit  key_blink;                 // offer a key in the first cycle of each slot and withdraw it

  int  ready_mode;                // 0 always, 1 mostly, 2 half, 3 bursts of stalls, 4 held low
  int  ready_left;

  bit          trace;

  // REQUESTS BETWEEN PROCESSES
  bit          apb_request = 1'b0;
  bit          op_request = 1'b0;
  bit          versioned_pending;       // the next command is a versioned table write
  bit          ready_low_seen;          // match_ready was low since the setup edge
  bit          command_ready_low;       // match_ready was low since the latest TBL_CMD
  bit          command_mbist;           // mbist_en was high since the latest TBL_CMD
  int          slowest_slice;

  function automatic int unsigned rand32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state[63:32] ^ prng_state[31:0];
  endfunction

  function automatic int unsigned rand_below(input int unsigned limit);
    return (limit == 0) ? 0 : rand32() % limit;
  endfunction

  function automatic logic [103:0] rand_key();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  initial begin : error_limit
    int limit;
    if (!$value$plusargs("max_errors=%d", limit)) begin
      limit = 10;
    end
    wait (errors >= limit);
    $display("too many errors");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CASE DATA
  logic [275:0] table_mem [MAX_ENTRIES];
  logic [119:0] key_mem [MAX_KEYS];
  logic [15:0]  beat_mem [MAX_BEATS];
  logic [275:0] event_mem [MAX_EVENTS];
  logic [31:0]  info_mem [8];
  int           entry_count;
  int           key_count;
  int           version_count;
  int           event_count;
  int           split;
  int           beat_offset [MAX_VERSIONS][MAX_KEYS];
  int           beat_count [MAX_VERSIONS][MAX_KEYS];

  task automatic load_case(input string name);
    string prefix;
    int    position;
    prefix = {"tests/cases_4k/", name};
    for (int i = 0; i < 8; i++) begin
      info_mem[i] = '0;
    end
    $readmemh({prefix, ".info.hex"}, info_mem);
    entry_count = info_mem[1];
    key_count = info_mem[2];
    version_count = info_mem[3];
    event_count = info_mem[4];
    split = info_mem[5];
    slowest_slice = info_mem[7];
    if (info_mem[0] != LANES) begin
      fail($sformatf("case %s was written for LANES = %0d, the part has %0d", name, info_mem[0], LANES));
    end
    if (key_count == 0 || key_count > MAX_KEYS || entry_count > MAX_ENTRIES || version_count == 0
        || version_count > MAX_VERSIONS || event_count > MAX_EVENTS || info_mem[6] > MAX_BEATS) begin
      fail($sformatf("case %s is missing or too large", name));
      finish_run();
    end
    $readmemh({prefix, ".tables.hex"}, table_mem, 0, entry_count - 1);
    $readmemh({prefix, ".keys.hex"}, key_mem, 0, key_count - 1);
    $readmemh({prefix, ".beats.hex"}, beat_mem, 0, info_mem[6] - 1);
    if (event_count > 0) begin
      $readmemh({prefix, ".events.hex"}, event_mem, 0, event_count - 1);
    end

    // Later versions list only the keys of the second phase.
    position = 0;
    for (int v = 0; v < version_count; v++) begin
      for (int i = (v == 0) ? 0 : split; i < key_count; i++) begin
        beat_offset[v][i] = position;
        beat_count[v][i] = 0;
        do begin
          beat_count[v][i]++;
          position++;
        end while (!beat_mem[position - 1][BEAT_LAST] && position < info_mem[6]);
      end
    end
    if (position != info_mem[6]) begin
      fail("beat file does not match its key count");
    end
    version_floor = 0;
    version_started = 0;
    version_done = 0;
    $display("case %s: %0d table words, %0d keys, %0d versions, %0d events", name, entry_count, key_count,
             version_count, event_count);
  endtask

  // CLOCKS
  real   core_edge_time;                 // latest rising edges
  real   pclk_edge_time;

  initial begin : core_clock
    clk = 1'b0;
    wait (config_done);
    #(rand_below(800) / 1000.0);
    forever begin
      #(core_low_ns);
      core_edge_time = $realtime;
      core_edge();
      clk = 1'b1;
      #(core_high_ns);
      clk = 1'b0;
    end
  end

  initial begin : apb_clock
    pclk = 1'b0;
    wait (config_done);
    #(rand_below(10000) / 1000.0);
    forever begin
      #(PCLK_NS - pclk_high_ns);
      pclk_edge_time = $realtime;
      apb_edge();
      pclk = 1'b1;
      #(pclk_high_ns);
      pclk = 1'b0;
    end
  end

  // RESET STATE
  bit    judging = 1'b0;                 // outputs are judged once the first reset has acted
  bit    core_reset_active;
  int    core_reset_edges;
  int    core_release_edges;
  bit    apb_reset_active;
  int    apb_reset_edges;
  int    core_reset_pclk_edges;
  int    core_release_pclk_edges;
  int    apb_release_edges;
  real   core_assert_time;
  real   core_release_time;
  real   apb_assert_time;
  real   apb_release_time;

  // CORE EDGE STATE
  longint cycle;
  longint last_progress;
  int     mbist_edges;
  bit     ready_before;
  bit     ready_since_release;
  int     idle_edges;
  bit     key_taken;
  bit     held_valid;
  logic [31:0] held_beat;

  // LOOKUPS IN FLIGHT
  int     ring_key [RING];
  int     ring_tag [RING];
  longint ring_edge [RING];
  int     ring_low [RING];
  int     ring_high [RING];
  logic [MAX_VERSIONS-1:0] ring_alive [RING];
  int     ring_beats [RING];
  int     ring_read;
  int     ring_write;
  int     version_floor;
  int     version_started;
  int     version_done;

  // OWN COUNTS
  longint count [6];
  longint stalls_unsure;
  bit     slot_known;                    // the parity of the ready cycles is known since the core reset
  bit     slot_parity;
  longint stalls_early [2];              // by cycle parity, until the parity is known
  longint withdrawn;                     // held slots whose key was withdrawn before the ready cycle
  longint withdrawn_early [2];
  longint withdrawn_unsure;
  bit     valid_before;
  longint extra_taken;

  // CREDIT OF LOST SLOTS
  // Each lost slot is sorted by the credit of its decision cycle, the cycle before the ready cycle.
  // Credit counts as short where the ports show no other cause, and as left where fewer lookups are in
  // flight than a slice has credits. Other slots stay open, and an open slot counts as short once a
  // later slot is short with no key taken and no bank command started between them, because credits
  // only come back in that time.
  longint credit_free;                   // lost slots in which every slice had credit
  longint credit_open;                   // lost slots that the ports leave open
  longint credit_pending;                // open slots since the latest spend of a credit
  longint credit_unsure;                 // slots of a reset window with the credit possibly short
  longint free_unsure;                   // and with credit possibly left
  longint credit_early [2];              // by cycle parity, until the parity is known
  longint free_early [2];
  longint open_early [2];
  longint credit_decided_ports;          // slots sorted by the ports alone, for the run's summary
  longint credit_resolved;               // open slots found short by a later slot
  longint credit_open_total;
  int     flight_history [2];            // lookups in flight after each of the two latest edges
  bit     table_history [3];             // a table command may be waiting in the core
  bit     bank_history [3];
  int     bist_quiet;                    // edges since mbist_en was last high
  bit     table_maybe;                   // a table command may still take a slot
  bit     bank_maybe;                    // and it may be a bank access, which spends a credit
  bit     table_cut;                     // a command cut by an APB reset may still be in the core
  bit     bank_cut;
  real    cut_time;
  longint counter_offset [6];            // counter values set under the bench, modulo 2^32
  longint extra_done;
  longint lookups_done;

  // LATENCY AND RATE
  bit     measure;
  longint first_latency_max;
  longint measured_keys;
  longint measured_lookups;
  longint key_edge_first;
  longint key_edge_last;
  longint done_edge_first;
  longint done_edge_last;
  longint last_key_cycle;
  longint order_first_beat [MAX_ORDER];   // beat edges of the first measured lookups
  longint order_last_beat [MAX_ORDER];
  int     order_key [MAX_ORDER];
  longint order_key_edge [MAX_ORDER];

  function automatic int ring_size();
    return (ring_write - ring_read + RING) % RING;
  endfunction

  function automatic logic [15:0] expected_beat(input int version, input int key, input int index);
    return beat_mem[beat_offset[version][key] + index];
  endfunction

  function automatic void take_key();
    int slot;
    int key;
    key = traffic_key;
    if (ring_size() == RING - 1) begin
      fail("lookup ring overflow");
      return;
    end
    slot = ring_write;
    ring_key[slot] = key;
    ring_tag[slot] = key_tag;
    ring_edge[slot] = cycle;
    ring_low[slot] = version_done;
    ring_high[slot] = version_started;
    ring_alive[slot] = '0;
    for (int v = 0; v < MAX_VERSIONS; v++) begin
      if (v >= version_done && v <= version_started && v < version_count && (v == 0 || key >= split)) begin
        ring_alive[slot][v] = 1'b1;
      end
    end
    ring_beats[slot] = 0;
    ring_write = (ring_write + 1) % RING;
    count[CNT_LOOKUPS]++;
    if (trace) begin
      $display("%0.1f ns: key %0d tag %h", $realtime, key, key_tag);
    end
    extra_taken += key_mem[key][111:104];
    if (measure) begin
      if (measured_keys == 0) begin
        key_edge_first = cycle;
      end
      key_edge_last = cycle;
      measured_keys++;
    end
  endfunction

  function automatic void take_beat();
    int slot;
    int key;
    int index;
    int chosen;
    logic [15:0] beat;
    logic [MAX_VERSIONS-1:0] alive;
    beat = {2'b00, match_hit, match_last, match_rule};
    if (trace) begin
      $display("%0.1f ns: beat tag %h rule %0d hit %b last %b", $realtime, match_tag, match_rule, match_hit,
               match_last);
    end
    if (ring_size() == 0) begin
      fail($sformatf("beat with no lookup in flight: tag %h rule %0d hit %b last %b", match_tag, match_rule,
                     match_hit, match_last));
      return;
    end
    slot = ring_read;
    key = ring_key[slot];
    index = ring_beats[slot];
    if (match_tag !== ring_tag[slot][15:0]) begin
      fail($sformatf("beat tag %h, expected %h (key %0d, beat %0d)", match_tag, ring_tag[slot][15:0], key,
                     index));
    end

    // Versions that a table write may have given this lookup
    alive = ring_alive[slot];
    for (int v = 0; v < MAX_VERSIONS; v++) begin
      if (alive[v]) begin
        if (v < version_floor || index >= beat_count[v][key] || expected_beat(v, key, index) !== beat) begin
          alive[v] = 1'b0;
        end
      end
    end
    if (alive == '0) begin
      chosen = (ring_low[slot] > version_floor) ? ring_low[slot] : version_floor;
      if (chosen >= version_count) begin
        chosen = version_count - 1;
      end
      if (index < beat_count[chosen][key]) begin
        fail($sformatf("key %0d tag %h beat %0d: rule %0d hit %b last %b, expected rule %0d hit %0b last %0b",
                       key, match_tag, index, match_rule, match_hit, match_last,
                       expected_beat(chosen, key, index) & 16'hFFF, expected_beat(chosen, key, index) >> BEAT_HIT,
                       expected_beat(chosen, key, index) >> BEAT_LAST & 1));
      end else begin
        fail($sformatf("key %0d tag %h: extra beat %0d rule %0d", key, match_tag, index, match_rule));
      end
      alive = ring_alive[slot];
    end
    ring_alive[slot] = alive;
    ring_beats[slot] = index + 1;
    if (match_hit) begin
      count[CNT_HITS]++;
    end else begin
      count[CNT_NOMATCH]++;
    end
    if (index == 0 && measure) begin
      if (cycle - ring_edge[slot] > first_latency_max) begin
        first_latency_max = cycle - ring_edge[slot];
      end
    end
    if (measure && measured_lookups < MAX_ORDER) begin
      if (index == 0) begin
        order_first_beat[measured_lookups] = cycle;
        order_key[measured_lookups] = key;
        order_key_edge[measured_lookups] = ring_edge[slot];
      end
      order_last_beat[measured_lookups] = cycle;
    end
    if (match_last) begin
      chosen = -1;
      for (int v = MAX_VERSIONS - 1; v >= 0; v--) begin
        if (alive[v] && beat_count[v][key] == index + 1) begin
          chosen = v;
        end
      end
      if (chosen < 0) begin
        fail($sformatf("key %0d tag %h: last beat after %0d beats does not end any version", key, match_tag,
                       index + 1));
        chosen = version_floor;
      end
      version_floor = chosen;
      ring_read = (ring_read + 1) % RING;
      extra_done += key_mem[key][111:104];
      lookups_done++;
      if (measure) begin
        if (measured_lookups == 0) begin
          done_edge_first = cycle;
        end
        done_edge_last = cycle;
        measured_lookups++;
      end
    end
  endfunction

  // CREDIT OF A LOST SLOT
  // Read in the ready cycle, from the lookups in flight after the first edge of the decision cycle. A
  // lookup returns its credits before its last beat leaves, so fewer lookups in flight than credits leave
  // every slice a credit. The other causes are a table command that may be waiting in the core, a full
  // tag FIFO and mbist_en up to three cycles behind its synchroniser.
  typedef enum int {SLOT_FREE, SLOT_SHORT, SLOT_OPEN} slot_t;

  function automatic slot_t slot_credit();
    bit table_possible;
    bit bank_possible;
    bit short_possible;
    bit other_possible;
    table_possible = table_maybe || table_cut || table_history[0] || table_history[1] || table_history[2];
    bank_possible = bank_maybe || bank_cut || bank_history[0] || bank_history[1] || bank_history[2];
    short_possible = flight_history[1] + int'(bank_possible) >= CREDITS;
    other_possible = table_possible || flight_history[1] >= TAG_ENTRIES || mbist_en || bist_quiet <= 5;
    if (!short_possible) begin
      return SLOT_FREE;
    end
    return other_possible ? SLOT_OPEN : SLOT_SHORT;
  endfunction

  function automatic void count_slot_credit(input slot_t kind);
    case (kind)
      SLOT_FREE: begin
        credit_free++;
        credit_decided_ports++;
      end
      SLOT_SHORT: begin
        count[CNT_CREDIT]++;
        credit_decided_ports++;
        count[CNT_CREDIT] += credit_pending;
        credit_open -= credit_pending;
        credit_resolved += credit_pending;
        credit_pending = 0;
      end
      default: begin
        credit_open++;
        credit_pending++;
        credit_open_total++;
      end
    endcase
  endfunction

  function automatic void clear_credit_counts();
    credit_free = 0;
    credit_open = 0;
    credit_pending = 0;
    credit_unsure = 0;
    free_unsure = 0;
    credit_early = '{0, 0};
    free_early = '{0, 0};
    open_early = '{0, 0};
    counter_offset = '{0, 0, 0, 0, 0, 0};
  endfunction

  // Slots known to count, and slots that may count, in each counter. The relation's value is the lost
  // slots in which every slice had credit.
  function automatic longint credit_sure();
    return count[CNT_CREDIT];
  endfunction

  function automatic longint free_sure();
    return credit_free;
  endfunction

  function automatic longint credit_possible();
    longint open;
    open = open_early[0] + open_early[1];
    open += credit_open;
    return credit_sure() + open + credit_unsure + credit_early[0] + credit_early[1];
  endfunction

  function automatic longint free_possible();
    longint open;
    open = open_early[0] + open_early[1];
    open += credit_open;
    return free_sure() + open + free_unsure + free_early[0] + free_early[1];
  endfunction

  // Everything that the core clock edge decides, read just before the edge.
  function automatic void core_edge();
    logic [31:0] beat_now;
    slot_t       kind;
    cycle++;
    beat_now = {match_tag, match_rule, match_hit, match_last, 2'b00};
    if (core_reset_active) begin
      core_reset_edges++;
    end else begin
      core_release_edges++;
    end
    if (!judging) begin
      key_taken = key_valid && key_ready;
      held_valid = 1'b0;
      return;
    end

    // UNKNOWN OUTPUTS
    if ($isunknown({key_ready, match_valid, mbist_done, mbist_fail})) begin
      fail($sformatf("unknown control output: key_ready %b match_valid %b mbist_done %b mbist_fail %b",
                     key_ready, match_valid, mbist_done, mbist_fail));
    end
    if (match_valid === 1'b1 && $isunknown(beat_now)) begin
      fail("unknown match fields while match_valid");
    end

    // RESET
    if (core_reset_active && core_reset_edges >= 2) begin
      if (key_ready !== 1'b0) begin
        fail("key_ready high while the core is in reset");
      end
      if (match_valid !== 1'b0) begin
        fail("match_valid high while the core is in reset");
      end
    end
    if (core_reset_active && core_reset_edges >= 3 && (mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
      fail("mbist_done or mbist_fail high while the core is in reset");
    end

    // KEY SLOTS
    if (key_ready === 1'b1 && ready_before) begin
      fail("key_ready high in two consecutive cycles");
    end
    if (key_ready === 1'b1) begin
      ready_since_release = 1'b1;
      if (slot_known && cycle[0] != slot_parity) begin
        fail("key_ready high in a cycle of the other parity than its earlier slots");
      end
      if (!slot_known) begin
        count[CNT_STALLS] += stalls_early[cycle[0]];
        withdrawn += withdrawn_early[cycle[0]];
        count[CNT_CREDIT] += credit_early[cycle[0]];
        credit_free += free_early[cycle[0]];
        credit_open += open_early[cycle[0]];
        stalls_early = '{0, 0};
        withdrawn_early = '{0, 0};
        credit_early = '{0, 0};
        free_early = '{0, 0};
        open_early = '{0, 0};
      end
      slot_known = 1'b1;
      slot_parity = cycle[0];
    end
    if (!core_reset_active && core_release_edges == 8 && !ready_since_release && mbist_edges == 0) begin
      fail("key_ready did not return within 8 cycles of the core reset");
    end
    if (core_reset_active) begin
      ready_since_release = 1'b0;
    end

    // An idle block offers a slot every second cycle.
    if (ring_size() == 0 && !op_request && !apb_request && !core_reset_active && core_release_edges > 8
        && mbist_edges == 0 && !mbist_en) begin
      idle_edges++;
    end else begin
      idle_edges = 0;
    end
    if (idle_edges > 8 && key_ready === 1'b0 && !ready_before) begin
      fail("key_ready stayed low for two cycles in an idle block");
    end
    ready_before = key_ready === 1'b1;
    mbist_edges = mbist_en ? mbist_edges + 1 : 0;
    if (mbist_edges > 3 && key_ready === 1'b1) begin
      fail("key_ready high while mbist_en is high");
    end

    // HELD BEAT
    if (held_valid && !(core_reset_active || core_release_edges <= 1)) begin
      if (match_valid !== 1'b1) begin
        fail("match_valid fell before the beat was taken");
      end else if (beat_now !== held_beat) begin
        fail($sformatf("match beat changed while not taken: %h then %h", held_beat, beat_now));
      end
    end
    held_valid = match_valid === 1'b1 && match_ready === 1'b0;
    held_beat = beat_now;

    // KEY HANDSHAKE
    key_taken = key_valid && key_ready === 1'b1;
    if (key_taken) begin
      last_progress = cycle;
      last_key_cycle = cycle;
      if (key_force) begin
        fail("key taken while it had to wait");
      end else if (!(core_reset_active && core_reset_edges == 1)) begin
        take_key();
      end
    end
    // LOST SLOTS
    // A slot is lost when key_valid is high in its ready cycle and key_ready is low. Until the first
    // key_ready after a reset shows the parity, both parities are kept apart.
    if (key_ready === 1'b0 && (key_valid || valid_before)) begin
      kind = slot_credit();
      if (core_reset_active || core_release_edges <= CORE_SETTLE) begin
        if (key_valid) begin
          stalls_unsure++;
          credit_unsure += (kind != SLOT_FREE);
          free_unsure += (kind != SLOT_SHORT);
        end else begin
          withdrawn_unsure++;
        end
      end else if (!slot_known) begin
        if (key_valid) begin
          stalls_early[cycle[0]]++;
          case (kind)
            SLOT_SHORT: credit_early[cycle[0]]++;
            SLOT_FREE: free_early[cycle[0]]++;
            default: open_early[cycle[0]]++;
          endcase
        end else begin
          withdrawn_early[cycle[0]]++;
        end
      end else if (cycle[0] == slot_parity) begin
        if (key_valid) begin
          count[CNT_STALLS]++;
          count_slot_credit(kind);
        end else begin
          withdrawn++;
        end
      end
    end
    valid_before = key_valid === 1'b1;

    // A key taken, or a bank command that may have started, spends a credit, so open slots before it
    // can no longer be found short by a later slot.
    if (key_taken || bank_maybe || bank_cut) begin
      credit_pending = 0;
    end

    // MATCH HANDSHAKE
    if (!match_ready) begin
      ready_low_seen = 1'b1;
      command_ready_low = 1'b1;
    end
    if (mbist_en) begin
      command_mbist = 1'b1;
    end
    if (match_valid === 1'b1 && match_ready) begin
      last_progress = cycle;
      take_beat();
    end

    // A core reset drops every lookup in flight and clears the counters.
    if (core_reset_active && core_reset_edges >= 1) begin
      ring_read = ring_write;
      version_floor = version_done;
      for (int i = 0; i < 6; i++) begin
        count[i] = 0;
      end
      stalls_unsure = 0;
      slot_known = 1'b0;
      stalls_early = '{0, 0};
      withdrawn = 0;
      withdrawn_early = '{0, 0};
      withdrawn_unsure = 0;
      clear_credit_counts();
      table_maybe = 1'b0;
      bank_maybe = 1'b0;
      table_cut = 1'b0;
      bank_cut = 1'b0;
      extra_taken = 0;
      extra_done = 0;
      held_valid = 1'b0;
    end

    // DECISION CYCLE
    // The next edges judge slots decided in the cycle that this edge starts.
    flight_history[1] = flight_history[0];
    flight_history[0] = ring_size();
    table_history = '{table_maybe, table_history[0], table_history[1]};
    bank_history = '{bank_maybe, bank_history[0], bank_history[1]};
    bist_quiet = mbist_en ? 0 : (bist_quiet < 1000 ? bist_quiet + 1 : bist_quiet);
  endfunction

  // KEY DRIVER
  always @(negedge clk) begin : key_driver
    if (key_blink && slot_known) begin
      if (!key_forced && key_valid && !key_taken && traffic_count < MAX_TRAFFIC) begin
        traffic_list[traffic_count] = traffic_key;
        traffic_count++;
      end
      key_valid <= (cycle + 1) % 2 != slot_parity;
      key_data <= rand_key();
      key_tag <= rand32();
      key_forced = 1'b1;
    end else if (key_force) begin
      key_valid <= 1'b1;
      key_data <= rand_key();
      key_tag <= rand32();
      key_forced = 1'b1;
    end else if (key_forced) begin
      key_valid <= 1'b0;
      key_forced = 1'b0;
    end else if (key_valid && !key_taken && gap_mode == 1 && rand_below(64) == 0) begin
      // A key may be withdrawn before it is taken; it is offered again later.
      if (traffic_count < MAX_TRAFFIC) begin
        traffic_list[traffic_count] = traffic_key;
        traffic_count++;
      end
      key_valid <= 1'b0;
      key_data <= rand_key();
      gap_left = 1;
    end else if (!(key_valid && !key_taken)) begin
      if (key_valid && key_taken) begin
        case (gap_mode)
          0: gap_left = 0;
          1: gap_left = (rand_below(10) < 4) ? 0 : rand_below(4);
          default: gap_left = rand_below(24);
        endcase
      end
      if (gap_left > 0) begin
        gap_left--;
      end
      if (gap_left == 0 && traffic_next < traffic_count) begin
        traffic_key = traffic_list[traffic_next];
        traffic_next++;
        traffic_tag = (traffic_tag + 1) % 65536;
        key_valid <= 1'b1;
        key_data <= key_mem[traffic_key][103:0];
        key_tag <= traffic_tag[15:0];
      end else begin
        key_valid <= 1'b0;
        key_data <= rand_key();
        key_tag <= rand32();
      end
    end
  end

  // MATCH READY DRIVER
  always @(negedge clk) begin : ready_driver
    case (ready_mode)
      0: match_ready <= 1'b1;
      1: match_ready <= rand_below(10) != 0;
      2: match_ready <= rand_below(2) != 0;
      4: match_ready <= 1'b0;
      default: begin
        if (ready_left > 0) begin
          ready_left--;
          match_ready <= 1'b0;
        end else if (rand_below(40) == 0) begin
          ready_left = 10 + rand_below(50);
          match_ready <= 1'b0;
        end else begin
          match_ready <= rand_below(4) != 0;
        end
      end
    endcase
  end

  // TRAFFIC CONTROL
  task automatic traffic_add(input int first, input int number, input int repeats);
    // Keys already sent make room for new ones.
    if (traffic_count + number * repeats > MAX_TRAFFIC) begin
      for (int i = traffic_next; i < traffic_count; i++) begin
        traffic_list[i - traffic_next] = traffic_list[i];
      end
      traffic_count -= traffic_next;
      traffic_next = 0;
    end
    for (int r = 0; r < repeats; r++) begin
      for (int i = 0; i < number; i++) begin
        if (traffic_count < MAX_TRAFFIC) begin
          traffic_list[traffic_count] = first + i;
          traffic_count++;
        end
      end
    end
  endtask

  task automatic traffic_shuffle(input int from);
    int other;
    int value;
    for (int i = traffic_count - 1; i > from; i--) begin
      other = from + rand_below(i - from + 1);
      value = traffic_list[i];
      traffic_list[i] = traffic_list[other];
      traffic_list[other] = value;
    end
  endtask

  function automatic bit traffic_busy();
    return traffic_next < traffic_count || key_valid || ring_size() != 0;
  endfunction

  // One core cycle of waiting on traffic, which ends the run once nothing has moved for too long.
  task automatic traffic_step();
    @(posedge clk);
    if (cycle - last_progress > STALL_TIMEOUT) begin
      fail($sformatf("traffic stalled: %0d keys to send, %0d lookups in flight, key_valid %b key_ready %b",
                     traffic_count - traffic_next, ring_size(), key_valid, key_ready));
      finish_run();
    end
  endtask

  task automatic drain();
    last_progress = cycle;
    while (traffic_busy()) begin
      traffic_step();
    end
  endtask

  task automatic core_cycles(input int number);
    repeat (number) @(posedge clk);
  endtask

  // APB EDGE STATE
  bit          apb_sample_ready;
  bit          apb_sample_error;
  logic [31:0] apb_sample_data;
  longint      apb_cycle;

  function automatic void apb_edge();
    apb_cycle++;
    if (apb_reset_active) begin
      apb_reset_edges++;
    end else begin
      apb_release_edges++;
    end
    if (core_reset_active) begin
      core_reset_pclk_edges++;
    end else begin
      core_release_pclk_edges++;
    end
    apb_sample_ready = apb_ready === 1'b1;
    apb_sample_error = apb_slverr === 1'b1;
    apb_sample_data = apb_rdata;
    if (!judging) begin
      return;
    end
    if (apb_sel && apb_enable && $isunknown(apb_ready)) begin
      fail("apb_ready unknown in an access phase");
    end
    if (apb_sel && apb_enable && apb_ready === 1'b1 && $isunknown(apb_slverr)) begin
      fail("apb_slverr unknown with apb_ready");
    end
    if (apb_reset_active && apb_reset_edges >= 2 && apb_sel && apb_enable && apb_ready !== 1'b0) begin
      fail("apb_ready high while presetn is asserted");
    end
  endfunction

  // APB MASTER
  typedef enum int {APB_OK, APB_ERROR, APB_ABORTED} apb_status_t;

  real    apb_answer_time;
  longint apb_setup_cycle;
  real    apb_setup_time;
  longint apb_answer_cycle;
  bit     apb_hold_in_reset;      // keep the access phase up through an APB reset, to check apb_ready

  // Every access runs in this one process, which keeps the timed code in one place.
  bit          apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  bit          apb_expect;
  bit          mbist_seen;
  int          setup_release_edges;
  int          apb_window;              // 2 must be refused, 1 either answer, 0 normal
  bit          long_access;
  longint      command_worst;
  apb_status_t apb_expect_status;
  logic [31:0] apb_expect_mask;
  logic [31:0] apb_expect_value;
  logic [31:0] apb_result_data;
  apb_status_t apb_result_status;
  longint      snap_setup_count [6];     // own counts at the setup edge of the latest SNAP
  longint      snap_setup_free;

  initial begin : apb_master
    int waited;
    real idle_time;
    idle_time = -1.0;
    forever begin
      wait (apb_request);

      // A request made at the falling edge that ends an access starts its setup at once.
      if ($realtime != idle_time) begin
        @(negedge pclk);
      end
      if (apb_reset_active) begin
        apb_result_status = APB_ABORTED;
        apb_result_data = '0;
        apb_request = 1'b0;
        continue;
      end
      apb_sel <= 1'b1;
      apb_enable <= 1'b0;
      apb_write <= apb_request_write;
      apb_addr <= apb_request_addr;
      apb_wdata <= apb_request_write ? apb_request_wdata : rand32();
      @(posedge pclk);
      apb_setup_cycle = apb_cycle;
      apb_setup_time = $realtime;
      setup_release_edges = apb_release_edges;
      if (apb_request_write && apb_request_addr[11:2] == ADDR_SNAP[11:2]) begin
        snap_setup_count = count;
        snap_setup_count[CNT_EXTRA] = extra_done;
        snap_setup_count[CNT_CREDIT] = credit_sure();
        snap_setup_free = free_sure();
      end
      if (apb_request_write && apb_request_addr[11:2] == ADDR_TBL_CMD[11:2]) begin
        table_maybe = 1'b1;
        bank_maybe |= apb_request_wdata[6:0] >= TARGET_BANK;
      end
      ready_low_seen = 1'b0;
      mbist_seen = mbist_en;
      if (apb_request_write && apb_request_addr[11:2] == ADDR_TBL_CMD[11:2]) begin
        command_ready_low = !match_ready;
        command_mbist = mbist_en;
      end
      if (versioned_pending) begin
        version_started++;
      end
      @(negedge pclk);
      apb_enable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (apb_reset_active) begin
          // The access phase is held through the APB reset, so that apb_ready is seen to stay low.
          if (apb_hold_in_reset) begin
            wait (!apb_reset_active);
          end
          break;
        end else if (apb_sample_ready) begin
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("apb_ready stayed low for %0d pclk cycles at address %h", waited, apb_request_addr));
          finish_run();
        end
      end
      apb_answer_time = $realtime;
      apb_answer_cycle = apb_cycle;
      if (apb_reset_active || apb_answer_time > apb_assert_time && apb_answer_time <= apb_release_time + 0.001) begin
        apb_result_status = APB_ABORTED;
        apb_result_data = '0;
        apb_sel <= 1'b0;
        apb_enable <= 1'b0;
        apb_request = 1'b0;
        continue;
      end
      apb_result_status = apb_sample_error ? APB_ERROR : APB_OK;
      apb_result_data = apb_sample_data;
      versioned_pending = 1'b0;
      if (apb_request_write && apb_request_addr[11:2] == ADDR_TBL_CMD[11:2] && apb_result_status == APB_OK) begin
        table_maybe = 1'b1;
        bank_maybe |= apb_request_wdata[6:0] >= TARGET_BANK;
      end

      // Core reset windows seen from APB
      if (core_reset_active ? core_reset_pclk_edges >= 2 : core_release_pclk_edges <= 2) begin
        apb_window = 2;
      end else if (core_reset_active || core_release_pclk_edges == 3) begin
        apb_window = 1;
      end else begin
        apb_window = 0;
      end
      if (apb_window == 2 && apb_result_status == APB_OK) begin
        fail($sformatf("APB access to %h completed without an error while the core is in reset", apb_request_addr));
      end

      // Length of the access
      long_access = apb_request_write && apb_request_addr[11:2] == ADDR_SNAP[11:2] && apb_result_status == APB_OK;
      if (!long_access && apb_window == 0 && apb_answer_cycle - apb_setup_cycle > (setup_release_edges < 4 ? 4 : 2)) begin
        fail($sformatf("APB access to %h took %0d access cycles", apb_request_addr, apb_answer_cycle - apb_setup_cycle));
      end
      if (long_access && apb_window == 0 && apb_answer_cycle - apb_setup_cycle > 10) begin
        fail($sformatf("SNAP took %0d pclk cycles, bound 10", apb_answer_cycle - apb_setup_cycle));
      end
      // The request toggles at the first access edge and crosses two core stages, and the core's answer comes
      // back through two pclk stages and the answer register. A SNAP answered sooner took a stale answer.
      if (long_access && apb_answer_cycle - apb_setup_cycle < SNAP_LEAST) begin
        fail($sformatf("SNAP answered %0d pclk cycles after its setup edge, before its own request could return",
                       apb_answer_cycle - apb_setup_cycle));
      end
      if (long_access && apb_answer_cycle - apb_setup_cycle > command_worst) begin
        command_worst = apb_answer_cycle - apb_setup_cycle;
      end

      if (apb_expect && apb_window == 2) begin
        apb_expect_status = APB_ERROR;
      end
      if (apb_expect && apb_window == 1) begin
        apb_expect = 1'b0;
      end
      if (apb_expect && apb_result_status != apb_expect_status) begin
        fail($sformatf("APB %s %h at %h answered %s, expected %s", apb_request_write ? "write" : "read",
                       apb_request_wdata, apb_request_addr, apb_result_status.name(), apb_expect_status.name()));
      end else if (apb_expect && !apb_request_write && (apb_result_data & apb_expect_mask) !== (apb_expect_value & apb_expect_mask)) begin
        fail($sformatf("APB read of %h gave %h, expected %h (mask %h)", apb_request_addr, apb_result_data,
                       apb_expect_value, apb_expect_mask));
      end
      @(negedge pclk);
      apb_sel <= 1'b0;
      apb_enable <= 1'b0;
      idle_time = $realtime;
      apb_request = 1'b0;
    end
  end

  task automatic apb_run(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit expect_it,
                         input apb_status_t expect_status, input logic [31:0] mask, input logic [31:0] value);
    wait (!apb_request);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_expect = expect_it;
    apb_expect_status = expect_status;
    apb_expect_mask = mask;
    apb_expect_value = value;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output apb_status_t status);
    apb_run(write, addr, wdata, 1'b0, APB_OK, '0, '0);
    rdata = apb_result_data;
    status = apb_result_status;
  endtask

  task automatic apb_write_expect(input logic [11:0] addr, input logic [31:0] wdata, input apb_status_t expect_status);
    apb_run(1'b1, addr, wdata, 1'b1, expect_status, '0, '0);
  endtask

  task automatic apb_read_expect(input logic [11:0] addr, input apb_status_t expect_status, output logic [31:0] rdata);
    apb_run(1'b0, addr, 32'h0, 1'b1, expect_status, '0, '0);
    rdata = apb_result_data;
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
    apb_run(1'b0, addr, 32'h0, 1'b1, APB_OK, mask, value);
  endtask

  // TABLE ACCESS
  logic [255:0] staging;
  logic [7:0]   staging_known;

  function automatic int data_words(input int target);
    if (target < TARGET_ROOT) begin
      return 8;
    end else if (target < TARGET_BANK) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic logic [255:0] target_mask(input int target);
    if (target < TARGET_ROOT) begin
      return '1;
    end else if (target < TARGET_BANK) begin
      return (target == TARGET_ROOT || target == TARGET_ROOT + 1) ? 256'hFFFF_FFFF : 256'hFFFF;
    end
    return {192'h0, {64{1'b1}}};
  endfunction

  function automatic logic [31:0] command(input int target, input int addr, input bit write);
    return {15'h0, write, addr[7:0], 1'b0, target[6:0]};
  endfunction

  // Table and counter operations run in one process, called through the wrappers below.
  typedef enum int {OP_STAGE, OP_COMMAND, OP_WRITE, OP_READ, OP_CHECK, OP_LOAD, OP_SNAPSHOT, OP_COUNTERS} op_t;

  op_t          op_code;
  int           op_target;
  int           op_addr;
  logic [255:0] op_data;
  bit           op_flag;
  bit           op_flag2;
  logic [255:0] op_result_data;
  apb_status_t  op_result_status;

  // COUNTERS
  longint       snap_low [6];
  longint       snap_high [6];
  logic [31:0]  snap_values [6];
  logic [31:0]  count_credit_read;
  logic [31:0]  count_extra_read;
  logic [31:0]  count_intake_read;
  longint       free_low;                // lost slots with credit left, before and after the cut
  longint       free_high;
  longint       credit_width_worst;      // widest range of the credit counter at a snapshot

  // POSTED COMMANDS
  // TBL_CMD completes at once and tbl_busy stays set until the core has done the access. The next
  // TBL_CMD or TBL_DATA access is simply made, and repeated while it is refused, so that a load does not
  // poll STATUS after every word. Only accesses that start within the bound may be refused.
  bit     command_pending;              // accepted, and not yet seen done
  longint command_setup;                // setup edge of its TBL_CMD
  real    command_time;
  int     command_target;
  longint command_length;               // pclk cycles from that setup edge to the access that saw it done
  longint command_span;                 // pclk cycles from its setup cycle to the answer that saw it done

  // Pclk cycles within which tbl_busy falls, 0 where no bound applies.
  function automatic int busy_bound();
    if (command_mbist || core_assert_time >= command_time || apb_assert_time >= command_time) begin
      return 0;
    end else if (command_target < TARGET_BANK) begin
      return 10;
    end else if (command_ready_low) begin
      return 0;
    end
    return 10 + int'((8.0 * slowest_slice * core_ns + PCLK_NS - 0.001) / PCLK_NS);
  endfunction

  // A command cut by an APB reset is carried out ahead of the next one, so it is known done once a
  // command started after the cut is done.
  function automatic void command_done();
    command_pending = 1'b0;
    table_maybe = 1'b0;
    bank_maybe = 1'b0;
    if (command_time > cut_time) begin
      table_cut = 1'b0;
      bank_cut = 1'b0;
    end
    command_length = apb_setup_cycle - command_setup;
    command_span = apb_answer_cycle - command_setup + 1;
    if (command_length > command_worst) begin
      command_worst = command_length;
    end
  endfunction

  // A refusal whose value was taken after the bound ends the wait with a failure.
  function automatic bit beyond_bound(input string what);
    int bound;
    bound = busy_bound();
    if (bound > 0 && apb_setup_cycle - command_setup > bound) begin
      fail($sformatf("%s: tbl_busy still set %0d pclk cycles after TBL_CMD to target %0d, bound %0d", what,
                     apb_setup_cycle - command_setup, command_target, bound));
      command_pending = 1'b0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic table_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output apb_status_t status);
    int tries;
    tries = 0;
    forever begin
      apb_access(write, addr, wdata, rdata, status);
      if (status == APB_OK && command_pending) begin
        command_done();
      end
      if (status != APB_ERROR || !command_pending || beyond_bound("table access refused")) begin
        return;
      end
      tries++;
      if (tries > APB_TIMEOUT) begin
        fail($sformatf("access to %h refused %0d times behind a table command", addr, tries));
        command_pending = 1'b0;
        return;
      end
    end
  endtask

  // Polls STATUS until tbl_busy falls. OK is a command done, ERROR one dropped by a core reset, and
  // ABORTED a poll cut by an APB reset.
  task automatic wait_command(output apb_status_t status);
    logic [31:0] value;
    int tries;
    tries = 0;
    status = APB_OK;
    while (command_pending) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, value, status);
      if (status == APB_ABORTED) begin
        command_pending = 1'b0;
      end else if (status == APB_OK && !value[STATUS_BUSY]) begin
        command_done();
        status = value[STATUS_DROPPED] ? APB_ERROR : APB_OK;
      end else if (status == APB_OK && beyond_bound("STATUS")) begin
        status = APB_ERROR;
      end else begin
        tries++;
        if (tries > APB_TIMEOUT) begin
          fail($sformatf("tbl_busy stayed set through %0d STATUS reads", tries));
          command_pending = 1'b0;
          status = APB_ERROR;
        end
      end
    end
  endtask

  task automatic do_stage(input int target, input logic [255:0] data);
    logic [31:0] rdata;
    apb_status_t status;
    for (int w = 0; w < data_words(target); w++) begin
      if (!staging_known[w] || staging[32*w +: 32] !== data[32*w +: 32]) begin
        table_access(1'b1, ADDR_TBL_DATA + 12'(4 * w), data[32*w +: 32], rdata, status);
        if (status != APB_OK) begin
          fail($sformatf("TBL_DATA%0d write answered %s", w, status.name()));
        end
        staging[32*w +: 32] = data[32*w +: 32];
        staging_known[w] = 1'b1;
      end
    end
  endtask

  // The TBL_CMD alone, with the version counters of the ordering check around it.
  task automatic command_start(input int target, input int addr, input bit write, input bit versioned,
                               output apb_status_t status);
    logic [31:0] rdata;
    apb_status_t done_status;

    // A refused TBL_CMD would start a version of its own.
    if (versioned && command_pending) begin
      wait_command(done_status);
    end
    versioned_pending = versioned;
    table_access(1'b1, ADDR_TBL_CMD, command(target, addr, write), rdata, status);
    versioned_pending = 1'b0;
    if (status == APB_OK) begin
      command_pending = 1'b1;
      table_maybe = 1'b1;
      bank_maybe = target >= TARGET_BANK;
      command_setup = apb_setup_cycle;
      command_time = apb_setup_time;
      command_target = target;
    end
    if (!write) begin
      staging_known = '0;
    end
  endtask

  // A table command, waited for when it is versioned or wait_done is set.
  task automatic do_command(input int target, input int addr, input bit write, input bit versioned,
                            input bit wait_done, output apb_status_t status);
    command_start(target, addr, write, versioned, status);
    if (status == APB_OK && (versioned || wait_done)) begin
      wait_command(status);
      if (versioned && status == APB_OK) begin
        version_done++;
      end
    end
  endtask

  task automatic do_write(input int target, input int addr, input logic [255:0] data);
    apb_status_t status;
    if (trace) begin
      $display("%0.1f ns: table write %0d/%0d %h", $realtime, target, addr, data);
    end
    do_stage(target, data);
    do_command(target, addr, 1'b1, 1'b0, 1'b0, status);
    if (status != APB_OK) begin
      fail($sformatf("table write to target %0d address %0d answered %s", target, addr, status.name()));
    end
  endtask

  task automatic do_read(input int target, input int addr, input bit all_words, output logic [255:0] data,
                         output apb_status_t status);
    logic [31:0] word;
    apb_status_t word_status;
    do_command(target, addr, 1'b0, 1'b0, 1'b0, status);
    data = '0;
    if (status != APB_OK) begin
      return;
    end
    for (int w = 0; w < (all_words ? 8 : data_words(target)); w++) begin
      table_access(1'b0, ADDR_TBL_DATA + 12'(4 * w), 32'h0, word, word_status);
      if (word_status != APB_OK) begin
        status = word_status;
        return;
      end
      data[32*w +: 32] = word;
      staging[32*w +: 32] = word;
    end
    staging_known = all_words ? 8'hFF : 8'((1 << data_words(target)) - 1);
  endtask

  task automatic do_check(input int target, input int addr, input logic [255:0] expected, input bit all_words);
    logic [255:0] data;
    logic [255:0] mask;
    apb_status_t status;
    do_read(target, addr, all_words, data, status);
    mask = '1;
    if (!all_words) begin
      mask = '0;
      for (int w = 0; w < data_words(target); w++) begin
        mask[32*w +: 32] = '1;
      end
    end
    if (status != APB_OK) begin
      fail($sformatf("table read of target %0d address %0d answered %s", target, addr, status.name()));
    end else if ((data & mask) !== (expected & target_mask(target) & mask)) begin
      fail($sformatf("table read of target %0d address %0d gave %h, expected %h", target, addr, data & mask,
                     expected & target_mask(target) & mask));
    end
  endtask

  task automatic do_load();
    logic [255:0] data;
    apb_status_t status;
    for (int e = 0; e < entry_count; e++) begin
      if (!table_mem[e][16]) begin
        data = table_mem[e][275:20];
      end
      do_write(int'(table_mem[e][7:0]), int'(table_mem[e][15:8]), data);
    end
    wait_command(status);
    if (status != APB_OK) begin
      fail($sformatf("last table write of the load answered %s", status.name()));
    end
    $display("%0.1f ns: %0d table words loaded", $realtime, entry_count);
  endtask

  // The counts may be copied from the first access cycle on, so the window opens at the setup edge.
  task automatic do_snapshot(output apb_status_t status);
    logic [31:0] rdata;
    apb_access(1'b1, ADDR_SNAP, rand32(), rdata, status);
    snap_low = snap_setup_count;
    snap_high = count;
    snap_high[CNT_EXTRA] = extra_taken;
    snap_high[CNT_STALLS] = count[CNT_STALLS] + stalls_unsure + stalls_early[0] + stalls_early[1];
    snap_high[CNT_CREDIT] = credit_possible();
    free_low = snap_setup_free;
    free_high = free_possible();
    if (status != APB_OK) begin
      return;
    end
    for (int i = 0; i < 6; i++) begin
      apb_read_expect(ADDR_CNT + 12'(4 * i), APB_OK, snap_values[i]);
    end
  endtask

  // Checks every counter against the bench's own count, within the window of the snapshot. As the first
  // access after a reset, the snapshot is retried while the core may still refuse it.
  // Whether value lies in low to high, counted modulo 2^32 from low
  function automatic bit modular_within(input logic [31:0] value, input longint low, input longint high);
    logic [31:0] distance;
    distance = value - low[31:0];
    return high >= low && longint'(distance) <= high - low;
  endfunction

  task automatic do_counters(input bit check_extra, input bit check_credit, input bit first);
    apb_status_t status;
    string names [6];
    int tries;
    logic [31:0] relation;
    longint offset;
    names = '{"lookups", "hit beats", "no-match lookups", "extra cycles", "intake stalls", "credit stalls"};
    tries = 0;
    do begin
      do_snapshot(status);
      tries++;
    end while (first && status == APB_ERROR && apb_answer_time < core_release_time + APB_SETTLE * PCLK_NS
               && tries < 4);
    if (status != APB_OK) begin
      fail($sformatf("snapshot answered %s", status.name()));
      return;
    end
    for (int i = 0; i < 6; i++) begin
      if (i == CNT_EXTRA && !check_extra || i == CNT_CREDIT && !check_credit) begin
        continue;
      end
      if (!modular_within(snap_values[i], snap_low[i] + counter_offset[i], snap_high[i] + counter_offset[i])) begin
        fail($sformatf("counter %s reads %0d, expected %0d to %0d modulo 2^32", names[i], snap_values[i],
                       snap_low[i] + counter_offset[i], snap_high[i] + counter_offset[i]));
      end
    end

    // The intake stall counter less the credit stall counter, in 32-bit arithmetic so that it holds
    // across the wrap of either counter, gives the lost slots in which every slice had credit.
    if (check_credit) begin
      relation = snap_values[CNT_STALLS] - snap_values[CNT_CREDIT];
      offset = counter_offset[CNT_STALLS] - counter_offset[CNT_CREDIT];
      if (!modular_within(relation, free_low + offset, free_high + offset)) begin
        fail($sformatf("intake stalls %0d less credit stalls %0d give %0d modulo 2^32, expected %0d to %0d",
                       snap_values[CNT_STALLS], snap_values[CNT_CREDIT], relation, free_low + offset,
                       free_high + offset));
      end
      if (snap_high[CNT_CREDIT] - snap_low[CNT_CREDIT] > credit_width_worst) begin
        credit_width_worst = snap_high[CNT_CREDIT] - snap_low[CNT_CREDIT];
      end
    end
    count_credit_read = snap_values[CNT_CREDIT];
    count_intake_read = snap_values[CNT_STALLS];
    count_extra_read = snap_values[CNT_EXTRA];
  endtask

  initial begin : operations
    forever begin
      wait (op_request);
      case (op_code)
        OP_STAGE: do_stage(op_target, op_data);
        OP_COMMAND: do_command(op_target, op_addr, op_flag, op_flag2, 1'b1, op_result_status);
        OP_WRITE: do_write(op_target, op_addr, op_data);
        OP_READ: do_read(op_target, op_addr, op_flag, op_result_data, op_result_status);
        OP_CHECK: do_check(op_target, op_addr, op_data, op_flag);
        OP_LOAD: do_load();
        OP_SNAPSHOT: do_snapshot(op_result_status);
        default: do_counters(op_flag, op_flag2, op_addr != 0);
      endcase
      op_request = 1'b0;
    end
  end

  task automatic op_start(input op_t code, input int target, input int addr, input logic [255:0] data,
                          input bit flag, input bit flag2);
    wait (!op_request);
    op_code = code;
    op_target = target;
    op_addr = addr;
    op_data = data;
    op_flag = flag;
    op_flag2 = flag2;
    op_request = 1'b1;
  endtask

  task automatic op_wait();
    wait (!op_request);
  endtask

  task automatic run_op(input op_t code, input int target, input int addr, input logic [255:0] data,
                        input bit flag, input bit flag2);
    op_start(code, target, addr, data, flag, flag2);
    op_wait();
  endtask

  task automatic stage(input int target, input logic [255:0] data);
    run_op(OP_STAGE, target, 0, data, 1'b0, 1'b0);
  endtask

  task automatic table_command(input int target, input int addr, input bit write, input bit versioned,
                               output apb_status_t status);
    run_op(OP_COMMAND, target, addr, '0, write, versioned);
    status = op_result_status;
  endtask

  task automatic table_write(input int target, input int addr, input logic [255:0] data);
    run_op(OP_WRITE, target, addr, data, 1'b0, 1'b0);
  endtask

  task automatic table_read(input int target, input int addr, input bit all_words, output logic [255:0] data,
                            output apb_status_t status);
    run_op(OP_READ, target, addr, '0, all_words, 1'b0);
    data = op_result_data;
    status = op_result_status;
  endtask

  task automatic table_check(input int target, input int addr, input logic [255:0] expected, input bit all_words);
    run_op(OP_CHECK, target, addr, expected, all_words, 1'b0);
  endtask

  task automatic load_tables();
    run_op(OP_LOAD, 0, 0, '0, 1'b0, 1'b0);
  endtask

  task automatic snapshot(output logic [31:0] values [6], output apb_status_t status);
    run_op(OP_SNAPSHOT, 0, 0, '0, 1'b0, 1'b0);
    values = snap_values;
    status = op_result_status;
  endtask

  task automatic check_counters(input bit check_extra, input bit check_credit);
    run_op(OP_COUNTERS, 0, 0, '0, check_extra, check_credit);
  endtask

  task automatic first_counters();
    run_op(OP_COUNTERS, 0, 1, '0, 1'b1, 1'b1);
  endtask

  // RESETS
  // A reset edge in the same picosecond as a rising clock edge would leave its order to the simulator.
  function automatic bit on_edge();
    real now;
    now = $realtime;
    return now - core_edge_time < 0.0005 || core_edge_time + core_high_ns + core_low_ns - now < 0.0005
        || now - pclk_edge_time < 0.0005 || pclk_edge_time + PCLK_NS - now < 0.0005;
  endfunction

  task automatic clear_of_edges();
    while (on_edge()) begin
      #0.001;
    end
  endtask

  // Both resets of a joint pulse fall and rise in the same step.
  task automatic reset_pulse(input bit core, input bit apb);
    clear_of_edges();
    if (core) begin
      core_assert_time = $realtime;
      core_reset_active = 1'b1;
      core_reset_edges = 0;
      core_reset_pclk_edges = 0;
      rst_n = 1'b0;
    end
    if (apb) begin
      table_cut |= table_maybe;
      bank_cut |= bank_maybe;
      cut_time = $realtime;
      apb_assert_time = $realtime;
      apb_reset_active = 1'b1;
      apb_reset_edges = 0;
      presetn = 1'b0;
    end
    #(RESET_NS);
    clear_of_edges();
    if (core) begin
      rst_n = 1'b1;
      core_reset_active = 1'b0;
      core_release_edges = 0;
      core_release_pclk_edges = 0;
      core_release_time = $realtime;
      gap_left = 0;
    end
    if (apb) begin
      presetn = 1'b1;
      apb_reset_active = 1'b0;
      apb_release_edges = 0;
      apb_release_time = $realtime;
      staging_known = '0;
    end
  endtask

  task automatic core_reset_pulse();
    reset_pulse(1'b1, 1'b0);
  endtask

  task automatic apb_reset_pulse();
    reset_pulse(1'b0, 1'b1);
  endtask

  task automatic both_reset_pulse();
    reset_pulse(1'b1, 1'b1);
  endtask

  // SIDE PROCESS
  // Work that runs beside the calling test goes through this process. Verilator may split a long
  // process into several functions and then loses the join of a fork inside it, so the bench has no fork.
  typedef enum int {SIDE_RESET, SIDE_READY_WANDER, SIDE_GAP_PHASES} side_t;

  bit    side_request = 1'b0;
  side_t side_code;
  int    side_which;                    // 0 core, 1 APB, 2 both
  int    side_pclk_edges;               // rising pclk edges before the delay
  bit    side_negedge;                  // then a falling pclk edge
  real   side_delay_ns;
  real   side_reset_time;

  initial begin : side
    forever begin
      wait (side_request);
      case (side_code)
        SIDE_RESET: begin
          repeat (side_pclk_edges) @(posedge pclk);
          if (side_negedge) begin
            @(negedge pclk);
          end
          #(side_delay_ns);
          side_reset_time = $realtime;
          reset_pulse(side_which != 1, side_which != 0);
        end
        SIDE_READY_WANDER: begin
          while (traffic_busy()) begin
            ready_mode = 1 + rand_below(3);
            core_cycles(100 + rand_below(400));
          end
        end
        default: begin
          last_progress = cycle;
          gap_mode = 1;
          while (traffic_next < traffic_count / 2) begin
            traffic_step();
          end
          gap_mode = 0;
          while (traffic_next < traffic_count * 3 / 4) begin
            traffic_step();
          end
          gap_mode = 2;
          drain();
        end
      endcase
      side_request = 1'b0;
    end
  end

  task automatic side_start(input side_t code);
    wait (!side_request);
    side_code = code;
    side_request = 1'b1;
  endtask

  task automatic side_wait();
    wait (!side_request);
  endtask

  // A reset pulse beside the caller, after the given pclk edges and delay.
  task automatic side_reset(input int which, input int pclk_edges, input bit negedge_first, input real delay_ns);
    wait (!side_request);
    side_which = which;
    side_pclk_edges = pclk_edges;
    side_negedge = negedge_first;
    side_delay_ns = delay_ns;
    side_start(SIDE_RESET);
  endtask

  task automatic power_up();
    key_valid = 1'b0;
    key_data = '0;
    key_tag = '0;
    match_ready = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    #(1.0 + rand_below(5000) / 1000.0);
    side_reset(2, 0, 1'b0, 0.0);
    repeat (2) @(posedge pclk);
    repeat (2) @(posedge clk);
    judging = 1'b1;
    side_wait();
    first_access();
  endtask

  // ID read in the first cycle after a reset, retried while the core may still be held.
  task automatic first_access();
    logic [31:0] rdata;
    apb_status_t status;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b0, ADDR_ID, 32'h0, rdata, status);
      tries++;
    end while (status == APB_ERROR && apb_answer_time < core_release_time + APB_SETTLE * PCLK_NS && tries < 4);
    if (status != APB_OK || rdata !== ID_VALUE) begin
      fail($sformatf("first access after the reset: ID %h answered %s", rdata, status.name()));
    end
  endtask

  // TESTS
  task automatic test_workload();
    load_case("workload");
    load_tables();

    // Lone key for the latency without traffic
    measure = 1'b1;
    traffic_add(0, 1, 1);
    drain();
    $display("lone lookup: first match %0d cycles after the key", first_latency_max);
    if (first_latency_max != FIRST_MATCH_EDGE) begin
      fail($sformatf("first beat of a lone lookup taken %0d edges after its key, expected %0d", first_latency_max,
                     FIRST_MATCH_EDGE));
    end

    // Peak traffic
    measured_keys = 0;
    measured_lookups = 0;
    gap_mode = 0;
    ready_mode = 0;
    traffic_add(1, key_count - 1, 1);
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    drain();
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    if (measured_lookups != key_count - 1) begin
      fail($sformatf("%0d lookups measured of %0d", measured_lookups, key_count - 1));
    end
    begin
      real intake_rate;
      real output_rate;
      intake_rate = real'(key_edge_last - key_edge_first) / real'(measured_lookups - 1);
      output_rate = real'(done_edge_last - done_edge_first) / real'(measured_lookups - 1);
      $display("intake %0.3f and output %0.3f cycles per lookup over %0d lookups", intake_rate, output_rate,
               measured_lookups);
      $display("FIGURE cycles_per_lookup %0.3f", (intake_rate > output_rate) ? intake_rate : output_rate);
      $display("FIGURE first_match_cycles %0d", first_latency_max);
    end
    check_counters(1'b1, 1'b1);
    if (count_credit_read != 0) begin
      fail($sformatf("credit stall counter reads %0d in conflict-free traffic", count_credit_read));
    end
  endtask

  task automatic test_random();
    load_case("random");
    load_tables();
    gap_mode = 1;
    ready_mode = 1;
    traffic_add(0, key_count, 1);
    drain();
    gap_mode = 0;
    ready_mode = 0;
    traffic_add(0, key_count, 1);
    traffic_shuffle(key_count);
    drain();
    check_counters(1'b1, 1'b1);
  endtask

  task automatic test_conflict();
    load_case("conflict");
    load_tables();
    gap_mode = 0;
    ready_mode = 0;
    traffic_add(0, key_count, 1);
    drain();
    check_counters(1'b1, 1'b1);
    if (count_extra_read != extra_taken) begin
      fail($sformatf("extra cycle counter reads %0d, the model gives %0d", count_extra_read, extra_taken));
    end
    if (count_credit_read == 0) begin
      fail("no credit stall counted while conflicts slow the slices of many positions");
    end
    $display("extra cycles %0d, credit stalls %0d", count_extra_read, count_credit_read);
    multihit_queue();
  endtask

  // FIVE HITS WITH LOOKUPS QUEUED BEHIND
  // A key with five hits in one chunk of a slice keeps its encoder busy for five cycles, and the two keys
  // taken in the next slots have their passes issued meanwhile. Each must follow with its own hits.
  function automatic bit five_in_one_chunk(input int key);
    logic [15:0] beat;
    logic [15:0] first;
    if (beat_count[0][key] != 5) begin
      return 1'b0;
    end
    first = expected_beat(0, key, 0);
    for (int i = 0; i < 5; i++) begin
      beat = expected_beat(0, key, i);
      if (!beat[BEAT_HIT] || beat[11:6] != first[11:6]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic multihit_queue();
    int groups;
    longint gap_worst;
    load_case("multihit");
    load_tables();
    gap_mode = 0;
    ready_mode = 0;
    measure = 1'b1;
    measured_keys = 0;
    measured_lookups = 0;
    traffic_add(0, key_count, 1);
    drain();
    measure = 1'b0;

    // Each five-hit lookup had the next two keys in the next two slots, and was followed at once by them
    groups = 0;
    gap_worst = 0;
    for (int i = 0; i + 2 < measured_lookups && i + 2 < MAX_ORDER; i++) begin
      if (five_in_one_chunk(order_key[i]) && order_key_edge[i + 1] == order_key_edge[i] + 2
          && order_key_edge[i + 2] == order_key_edge[i] + 4) begin
        groups++;
        for (int k = i + 1; k <= i + 2; k++) begin
          // A pass issued only after the five hits would leave a gap of six cycles or more.
          if (order_first_beat[k] - order_last_beat[k - 1] > 2) begin
            fail($sformatf("lookup %0d behind a five-hit lookup: first beat %0d cycles after the last beat ahead",
                           k - i, order_first_beat[k] - order_last_beat[k - 1]));
          end
          if (order_first_beat[k] - order_last_beat[k - 1] > gap_worst) begin
            gap_worst = order_first_beat[k] - order_last_beat[k - 1];
          end
        end
      end
    end
    if (groups < 4) begin
      fail($sformatf("%0d five-hit lookups of one chunk with two keys in the next slots, expected at least 4", groups));
    end
    $display("five-hit lookups with two queued behind: %0d, longest gap behind them %0d cycles", groups, gap_worst);

    // Again under random back-pressure
    ready_mode = 1;
    traffic_add(0, key_count, 2);
    drain();
    ready_mode = 0;
  endtask

  // Every bit of every lane in every slice, with the slices' entries backed up behind back-pressure, and
  // then a bank write behind a stopped match stream.
  task automatic test_backpressure();
    load_case("lanes");
    load_tables();
    gap_mode = 0;
    traffic_add(0, split, 2);
    traffic_shuffle(traffic_next);
    side_start(SIDE_READY_WANDER);
    drain();
    side_wait();
    ready_mode = 0;
    check_counters(1'b1, 1'b1);
    stalled_write();
  endtask

  // Waits until the intake has taken no key for the given number of cycles while one is offered.
  task automatic wait_intake_stop(input int quiet);
    last_progress = cycle;
    last_key_cycle = cycle;
    while (!(key_valid && cycle - last_key_cycle > quiet)) begin
      traffic_step();
    end
  endtask

  // BANK WRITE BEHIND A STOPPED MATCH STREAM
  // Keys that read the written chunk queue up while match_ready is low, until the intake has no credit.
  // The write must wait behind them without holding the bus, and neither the lookups nor the write may
  // be lost or reordered. A read of the word then waits behind a second queue.
  task automatic stalled_write();
    logic [31:0] counts_before [6];
    logic [31:0] counts_after [6];
    apb_status_t status;
    logic [31:0] rdata;
    int target;
    int addr;
    int queued;
    target = event_mem[0][7:0];
    addr = event_mem[0][15:8];
    stage(target, event_mem[0][275:20]);

    // Queue until the credits run out
    ready_mode = 4;
    core_cycles(4);
    traffic_add(split, key_count - split, 1);
    wait_intake_stop(200);
    queued = ring_size();
    snapshot(counts_before, status);
    core_cycles(100);
    snapshot(counts_after, status);
    $display("stalled write: %0d lookups queued, credit stalls %0d then %0d", queued, counts_before[CNT_CREDIT],
             counts_after[CNT_CREDIT]);
    if (queued == 0 || queued >= 16) begin
      fail($sformatf("%0d lookups queued behind the stopped match stream, expected 1 to 15", queued));
    end
    // Fewer than 16 lookups wait, so every slot of the stopped intake is lost to credit alone
    if (counts_after[CNT_CREDIT] - counts_before[CNT_CREDIT] < 50
        || counts_after[CNT_CREDIT] - counts_before[CNT_CREDIT] != counts_after[CNT_STALLS] - counts_before[CNT_STALLS]) begin
      fail($sformatf("credit stalls rose by %0d and intake stalls by %0d in 100 cycles of a stopped intake",
                     counts_after[CNT_CREDIT] - counts_before[CNT_CREDIT],
                     counts_after[CNT_STALLS] - counts_before[CNT_STALLS]));
    end
    if (ring_size() != queued || match_ready !== 1'b0) begin
      fail("the match stream moved while it was held");
    end

    // The command completes at once and waits with tbl_busy set, while the other registers are served
    command_start(target, addr, 1'b1, 1'b1, status);
    if (status != APB_OK || apb_answer_cycle - apb_setup_cycle > 2) begin
      fail($sformatf("TBL_CMD behind the stopped match stream answered %s after %0d pclk cycles", status.name(),
                     apb_answer_cycle - apb_setup_cycle));
    end
    for (int i = 0; i < 3; i++) begin
      core_cycles(60);
      apb_check(ADDR_STATUS, 32'h3_0000, 32'h1_0000);
    end
    apb_check(ADDR_ID, '1, ID_VALUE);
    apb_read_expect(ADDR_TBL_DATA, APB_ERROR, rdata);
    apb_write_expect(ADDR_TBL_DATA + 12'h4, rand32(), APB_ERROR);
    apb_write_expect(ADDR_TBL_CMD, command(target, addr, 1'b0), APB_ERROR);
    snapshot(counts_after, status);
    if (status != APB_OK || ring_size() != queued) begin
      fail($sformatf("SNAP answered %s, or the match stream moved, while the write waited", status.name()));
    end

    // The write is done once the stream runs again
    ready_mode = 0;
    wait_command(status);
    if (status != APB_OK) begin
      fail($sformatf("table write behind the stopped match stream answered %s", status.name()));
    end
    version_done++;

    // Every key from here on reads the new word, and so does a read that queues behind them
    ready_mode = 4;
    traffic_add(split, key_count - split, 1);
    wait_intake_stop(100);
    command_start(target, addr, 1'b0, 1'b0, status);
    core_cycles(100);
    apb_check(ADDR_STATUS, 32'h3_0000, 32'h1_0000);
    ready_mode = 0;
    wait_command(status);
    for (int w = 0; w < 2; w++) begin
      apb_check(ADDR_TBL_DATA + 12'(4 * w), '1, event_mem[0][20 + 32 * w +: 32]);
    end
    drain();
    if (version_floor != 1) begin
      fail("the last lookups did not see the word written behind the stopped match stream");
    end
  endtask

  task automatic test_tables();
    logic [255:0] data;
    apb_status_t status;
    int target;
    int addr;
    longint worst;
    load_case("tables");
    load_tables();

    // Read-back while the first phase runs
    gap_mode = 1;
    ready_mode = 1;
    traffic_add(0, split, 2);
    traffic_shuffle(0);
    for (int e = 0; e < entry_count; e++) begin
      if (!table_mem[e][16]) begin
        data = table_mem[e][275:20];
      end
      target = table_mem[e][7:0];
      if (target >= TARGET_ROOT && target < TARGET_BANK || target < TARGET_RECORD && table_mem[e][15:8] >= 36
          || target == TARGET_END - 1 || e % 8 == 0) begin
        table_check(target, table_mem[e][15:8], data, 1'b1);
      end
    end

    // A read command changes no word, whatever the staging registers hold
    for (int e = 0; e < entry_count; e++) begin
      if (!table_mem[e][16]) begin
        data = table_mem[e][275:20];
      end
      target = table_mem[e][7:0];
      if (target >= TARGET_ROOT && target < TARGET_BANK || e % 32 == 1) begin
        stage(target, {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()});
        table_check(target, table_mem[e][15:8], data, 1'b0);
        stage(target, {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()});
        table_check(target, table_mem[e][15:8], data, 1'b0);
      end
    end
    drain();

    // Tree address bits 7:6 are ignored, and a root takes only its low W bits
    for (int f = 0; f < 4; f++) begin
      data = {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
      addr = 36 + rand_below(28);
      table_write(TARGET_TREE + f, addr + 64 * (1 + rand_below(3)), data);
      table_check(TARGET_TREE + f, addr, data, 1'b1);
      table_check(TARGET_TREE + f, addr + 64 * (1 + rand_below(3)), data, 1'b1);
    end
    for (int e = 0; e < entry_count; e++) begin
      target = table_mem[e][7:0];
      if (target >= TARGET_ROOT && target < TARGET_BANK && !table_mem[e][16]) begin
        data = table_mem[e][275:20];
        data[255:32] = {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
        if (target >= TARGET_ROOT + 2) begin
          data[31:16] = rand32();
        end
        table_write(target, table_mem[e][15:8], data);
        table_check(target, table_mem[e][15:8], data, 1'b1);
      end
    end

    // Versioned writes into a bank that the hot keys read in every cycle
    gap_mode = 0;
    ready_mode = 0;
    traffic_add(split, key_count - split, 4);
    worst = 0;
    core_cycles(40);
    for (int e = 0; e < event_count; e++) begin
      target = event_mem[e][7:0];
      addr = event_mem[e][15:8];
      data = event_mem[e][275:20];
      stage(target, data);
      core_cycles(10 + rand_below(60));
      if (traffic_next >= traffic_count - 200) begin
        traffic_add(split, key_count - split, 2);
      end
      table_command(target, addr, 1'b1, 1'b1, status);
      if (status != APB_OK) begin
        fail($sformatf("versioned write %0d answered %s", e, status.name()));
      end
      if (command_length > worst) begin
        worst = command_length;
      end
      table_check(target, addr, data, 1'b0);
    end
    traffic_count = traffic_next;
    drain();
    $display("versioned writes: %0d, slowest took %0d pclk cycles, final version %0d of %0d", event_count, worst,
             version_floor, version_count - 1);
    if (version_floor != version_count - 1) begin
      fail("the last lookups did not see the last table version");
    end
    last_bank_and_refusals();
    command_cycles();
  endtask

  // COMMAND CYCLES
  // Without traffic a table command and the STATUS reads that follow it back to back must end within
  // COMMAND_CYCLES pclk cycles, counted from the command's setup cycle, which bounds a full load. Each
  // word of every kind of target is read and written back, so the tables keep their contents.
  localparam int COMMAND_CYCLES = 11;

  task automatic command_cycles();
    logic [255:0] data;
    apb_status_t status;
    int kinds [4][2];
    int target;
    int addr;
    longint worst [4];
    string names [4];
    kinds = '{'{TARGET_TREE, TARGET_RECORD}, '{TARGET_RECORD, TARGET_ROOT}, '{TARGET_ROOT, TARGET_ROOT + 4},
              '{TARGET_BANK, TARGET_END}};
    names = '{"tree", "record", "root", "bank"};
    drain();
    for (int i = 0; i < 64; i++) begin
      target = kinds[i % 4][0] + rand_below(kinds[i % 4][1] - kinds[i % 4][0]);
      addr = (target >= TARGET_ROOT && target < TARGET_BANK) ? rand_below(3) : rand_below(256);
      repeat (rand_below(4)) @(posedge pclk);
      command_span = -1;
      table_read(target, addr, 1'b0, data, status);
      if (status != APB_OK) begin
        fail($sformatf("table read of target %0d address %0d answered %s", target, addr, status.name()));
      end
      command_span_check(i % 4, target, 1'b0, worst);
      command_span = -1;
      table_command(target, addr, 1'b1, 1'b0, status);
      if (status != APB_OK) begin
        fail($sformatf("table write of target %0d address %0d answered %s", target, addr, status.name()));
      end
      command_span_check(i % 4, target, 1'b1, worst);
    end
    $display("command cycles without traffic, tree %0d, record %0d, root %0d, bank %0d, bound %0d", worst[0],
             worst[1], worst[2], worst[3], COMMAND_CYCLES);
  endtask

  function automatic void command_span_check(input int kind, input int target, input bit write,
                                             inout longint worst [4]);
    if (command_span < 0) begin
      fail($sformatf("table %s of target %0d was never seen done", write ? "write" : "read", target));
    end else if (command_span > COMMAND_CYCLES) begin
      fail($sformatf("table %s of target %0d took %0d pclk cycles with its STATUS reads, bound %0d",
                     write ? "write" : "read", target, command_span, COMMAND_CYCLES));
    end
    if (command_span > worst[kind]) begin
      worst[kind] = command_span;
    end
  endfunction

  // BANK 7 OF SLICE 7 AND UNUSED TARGETS
  // Words of the last bank that no key reads are written and read back, and commands to unused targets
  // are refused under traffic with other data staged. A refused command that reached the core would write
  // a word that the keys read, which the traffic after it would show.
  function automatic bit word_loaded(input int target, input int addr);
    for (int e = 0; e < entry_count; e++) begin
      if (table_mem[e][7:0] == target && table_mem[e][15:8] == addr) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic last_bank_and_refusals();
    logic [255:0] data [4];
    logic [255:0] staged;
    logic [31:0] rdata;
    apb_status_t status;
    int addr [4];
    int written;
    int target;
    int entry;
    bit fresh;
    written = 0;
    while (written < 4) begin
      addr[written] = rand_below(256);
      fresh = !word_loaded(TARGET_END - 1, addr[written]);
      for (int i = 0; i < written; i++) begin
        fresh &= addr[i] != addr[written];
      end
      if (fresh) begin
        staged = {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
        data[written] = staged & target_mask(TARGET_END - 1);
        table_write(TARGET_END - 1, addr[written], data[written]);
        written++;
      end
    end

    // A write answer leaves all eight staging registers as they were
    stage(TARGET_TREE, staged);
    table_command(TARGET_END - 1, addr[3], 1'b1, 1'b0, status);
    for (int w = 0; w < 8; w++) begin
      apb_check(ADDR_TBL_DATA + 12'(4 * w), '1, staged[32*w +: 32]);
    end
    for (int i = 0; i < 4; i++) begin
      table_check(TARGET_END - 1, addr[i], data[i], 1'b1);
    end

    traffic_add(split, key_count - split, 2);
    traffic_shuffle(traffic_next);
    stage(TARGET_BANK, {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()});
    for (int i = 0; i < 12; i++) begin
      // Unused targets from 80 on are taken 64 above a loaded bank word, at its address
      target = (i < 3) ? 13 + i : 127;
      entry = rand_below(256);
      for (int tries = 0; tries < 64 && i >= 4; tries++) begin
        entry = rand_below(entry_count);
        if (table_mem[entry][7:0] >= TARGET_END - 64 && table_mem[entry][7:0] < 64) begin
          target = table_mem[entry][7:0] + 64;
          entry = table_mem[entry][15:8];
          break;
        end
      end
      core_cycles(rand_below(30));
      apb_access(1'b1, ADDR_TBL_CMD, command(target, entry % 256, 1'b1), rdata, status);
      if (status != APB_ERROR) begin
        fail($sformatf("table command to unused target %0d answered %s under traffic", target, status.name()));
      end
      apb_check(ADDR_STATUS, 32'h3_0000, 32'h0);
    end
    drain();
    for (int i = 0; i < 4; i++) begin
      table_check(TARGET_END - 1, addr[i], data[i], 1'b0);
    end
  endtask

  task automatic test_counters();
    logic [31:0] values [6];
    apb_status_t status;
    load_case("reset");
    load_tables();
    ready_mode = 0;
    traffic_add(0, key_count, 3);
    traffic_shuffle(0);
    side_start(SIDE_GAP_PHASES);
    while (traffic_busy()) begin
      core_cycles(200 + rand_below(300));
      check_counters(1'b1, 1'b1);
    end
    side_wait();
    check_counters(1'b1, 1'b1);
    if (count_extra_read != extra_taken) begin
      fail($sformatf("extra cycle counter reads %0d, the model gives %0d", count_extra_read, extra_taken));
    end

    // An APB reset alone keeps the counts
    apb_reset_pulse();
    repeat (3) @(posedge pclk);
    check_counters(1'b1, 1'b1);

    // A core reset clears them
    core_reset_pulse();
    first_access();
    snapshot(values, status);
    for (int i = 0; i < 6; i++) begin
      if (status != APB_OK || values[i] != 0) begin
        fail($sformatf("counter %0d reads %0d after a core reset (%s)", i, values[i], status.name()));
      end
    end
  endtask

  // LOST KEY SLOTS
  // The counters run goes on with these phases, since the sign-off bench takes twelve runs at most.
  // Each phase begins and ends with the intake idle, so that both snapshots are exact, and the counter
  // must have risen by the slots that the bench counted at the ports. A full-rate source with match_ready
  // high loses none, and each table command takes exactly one slot from it.
  logic [31:0] phase_counter;
  logic [31:0] phase_credit;
  longint      phase_bench;
  longint      phase_open;
  localparam longint CREDIT_ALL = -2;    // every lost slot of the phase is lost to credit

  // Fourteen keys of at least 60 beats fill the slices' hit FIFOs and use up the credits, while fewer
  // lookups are in flight than the tag FIFO holds, so that the ports see credit as the only cause.
  localparam int CREDIT_BEATS = 60;
  localparam int CREDIT_KEYS = 14;

  task automatic phase_start();
    check_counters(1'b1, 1'b1);
    phase_counter = count_intake_read;
    phase_credit = count_credit_read;
    phase_bench = count[CNT_STALLS];
    phase_open = credit_open;
  endtask

  // Decided phases must leave no lost slot open at the ports, so that the sign-off bench checks their
  // credit stalls exactly.
  task automatic lost_slots_phase(input string what, input longint expected, input longint least, input int cause,
                                  input longint credit_expected, input bit decided);
    logic [31:0] difference;
    longint lost;
    longint credit_lost;
    check_counters(1'b1, 1'b1);
    difference = count_intake_read - phase_counter;
    lost = difference;
    difference = count_credit_read - phase_credit;
    credit_lost = difference;
    difference = count[CNT_STALLS] + counter_offset[CNT_STALLS];
    if (count_intake_read != difference) begin
      fail($sformatf("%s: intake stall counter reads %0d at an idle intake, the ports give %0d", what,
                     count_intake_read, difference));
    end
    if (expected >= 0 && lost != expected) begin
      fail($sformatf("%s: %0d slots lost, expected %0d", what, lost, expected));
    end
    if (lost < least) begin
      fail($sformatf("%s: %0d slots lost, the phase must hold the source off for at least %0d", what, lost,
                     least));
    end
    if (credit_expected == CREDIT_ALL && credit_lost != lost || credit_expected >= 0 && credit_lost != credit_expected) begin
      fail($sformatf("%s: %0d slots lost to credit of %0d lost, expected %0d", what, credit_lost, lost,
                     credit_expected == CREDIT_ALL ? lost : credit_expected));
    end
    if (decided && credit_open != phase_open) begin
      fail($sformatf("%s: %0d lost slots left open at the ports", what, credit_open - phase_open));
    end
    $display("%s: %0d slots lost, %0d at the ports, %0d to credit, %0d open at the ports, counters %0d and %0d", what,
             lost, count[CNT_STALLS] - phase_bench, credit_lost, credit_open - phase_open, count_intake_read,
             count_credit_read);
    phase_counter = count_intake_read;
    phase_credit = count_credit_read;
    phase_bench = count[CNT_STALLS];
    phase_open = credit_open;
  endtask

  // Keys of the loaded case with at least the given beats, or with one beat and no match for 0
  task automatic traffic_by_beats(input int beats, input int number);
    int added;
    added = 0;
    for (int pass = 0; pass < 8 && added < number; pass++) begin
      for (int k = 0; k < key_count && added < number; k++) begin
        if (beats == 0 ? beat_count[0][k] == 1 && !expected_beat(0, k, 0)[BEAT_HIT] : beat_count[0][k] >= beats) begin
          traffic_add(k, 1, 1);
          added++;
        end
      end
    end
    if (added < number) begin
      fail($sformatf("%0d keys of %0d beats found, %0d wanted", added, beats, number));
    end
  endtask

  // The source is held off while match_ready is low, until the intake stops.
  task automatic source_stopped(input int beats, input int number);
    ready_mode = 4;
    core_cycles(4);
    traffic_by_beats(beats, number);
    wait_intake_stop(40);
  endtask

  // The source is held off while match_ready is low, for the given cycles after the intake stops.
  task automatic held_source(input int beats, input int number, input int hold);
    source_stopped(beats, number);
    core_cycles(hold);
    ready_mode = 0;
    drain();
  endtask

  // Record reads take slots of a source that the credits hold off, so those slots are lost to both causes.
  task automatic held_source_commands(input int number, input int hold, input int commands);
    logic [255:0] data;
    apb_status_t status;
    source_stopped(4, number);
    for (int c = 0; c < commands; c++) begin
      core_cycles(rand_below(20));
      table_read(TARGET_RECORD + rand_below(5), rand_below(256), 1'b0, data, status);
      if (status != APB_OK) begin
        fail($sformatf("record read %0d in a credit stall answered %s", c, status.name()));
      end
    end
    core_cycles(hold);
    ready_mode = 0;
    drain();
  endtask

  // Keys withdrawn before their ready cycle while the credits are out lose no slot in either counter.
  task automatic withdrawn_in_stall(input int number, input int hold);
    logic [31:0] held_counts [2];
    longint withdrawn_before;
    source_stopped(4, number);
    key_blink = 1'b1;
    core_cycles(8);
    check_counters(1'b1, 1'b1);
    held_counts = '{count_intake_read, count_credit_read};
    withdrawn_before = withdrawn;
    core_cycles(hold);
    check_counters(1'b1, 1'b1);
    key_blink = 1'b0;
    if (count_intake_read != held_counts[0] || count_credit_read != held_counts[1] || withdrawn - withdrawn_before < hold / 3) begin
      fail($sformatf("%0d keys withdrawn before the ready cycle, counters from %0d and %0d to %0d and %0d",
                     withdrawn - withdrawn_before, held_counts[0], held_counts[1], count_intake_read, count_credit_read));
    end
    $display("withdrawn keys: %0d in a credit stall, counters stay at %0d and %0d", withdrawn - withdrawn_before,
             count_intake_read, count_credit_read);
    core_cycles(20);
    ready_mode = 0;
    drain();
  endtask


  // Keys of the loaded case without conflict and with at most two beats, which a full-rate source can
  // send without losing a slot.
  task automatic traffic_free(input int number);
    int added;
    added = 0;
    for (int pass = 0; pass < number && added < number; pass++) begin
      for (int k = 0; k < key_count && added < number; k++) begin
        if (key_mem[k][119:112] <= 2 && beat_count[0][k] <= 2) begin
          traffic_add(k, 1, 1);
          added++;
        end
      end
    end
    if (added < number) begin
      fail($sformatf("%0d keys without conflict found, %0d wanted", added, number));
    end
  endtask

  // The reset case stays loaded from the counters run. It has keys without conflict, keys of one beat
  // without a match and keys of at least 64 beats.
  task automatic test_intake_stalls();
    logic [255:0] data;
    apb_status_t status;
    int commands;
    gap_mode = 0;
    ready_mode = 0;
    phase_start();

    // Full rate with match_ready high
    traffic_free(200);
    drain();
    lost_slots_phase("full rate", 0, 0, -1, 0, 1'b1);
    if (count_intake_read != 0 || count_credit_read != 0) begin
      fail($sformatf("stall counters read %0d and %0d after full-rate traffic alone", count_intake_read,
                     count_credit_read));
    end

    // Table commands in full-rate traffic, which never runs short of credit
    commands = 0;
    traffic_free(1000);
    core_cycles(20 + rand_below(20));
    for (int f = 0; f < 4; f++) begin
      table_read(TARGET_RECORD + f, rand_below(256), 1'b0, data, status);
      if (status != APB_OK) begin
        fail($sformatf("record read %0d answered %s", f, status.name()));
      end
      commands++;
    end
    if (traffic_next >= traffic_count) begin
      fail("the keys ran out before the last table command");
    end
    drain();
    lost_slots_phase("table commands", commands, 0, 0, 0, 1'b0);

    // The tag FIFO fills behind lookups of one beat
    phase_start();
    held_source(0, 40, 60 + rand_below(40));
    lost_slots_phase("tag FIFO", -1, 50, 2, -1, 1'b0);

    // Credits run out behind lookups of many beats
    phase_start();
    held_source(CREDIT_BEATS, CREDIT_KEYS, 60 + rand_below(40));
    lost_slots_phase("credits", -1, 50, 1, CREDIT_ALL, 1'b1);
    held_source_commands(CREDIT_KEYS, 40 + rand_below(40), 2);
    lost_slots_phase("credits and table commands", -1, 50, 0, CREDIT_ALL, 1'b1);
    withdrawn_in_stall(CREDIT_KEYS, 100 + rand_below(40));
    lost_slots_phase("withdrawn keys", -1, 10, 1, CREDIT_ALL, 1'b1);
  endtask

  task automatic test_apb_errors();
    logic [31:0] rdata;
    logic [31:0] ctrl;
    logic [11:0] addr;
    apb_status_t status;
    bit readable;
    bit writable;
    logic [31:0] roots [3];

    // Registers that answer
    for (int low = 0; low < 4; low++) begin
      apb_check(ADDR_ID | 12'(low), '1, ID_VALUE);
    end
    apb_check(ADDR_CTRL, '1, 32'h0);
    apb_check(ADDR_STATUS, '1, 32'h0);
    apb_check(ADDR_BIST_FAIL, '1, 32'h0);
    apb_write_expect(ADDR_CTRL, 32'hFFFF_FFFF, APB_OK);
    apb_check(ADDR_CTRL, '1, 32'h17F);
    apb_write_expect(ADDR_CTRL, 32'hA5A5_A5A5, APB_OK);
    apb_check(ADDR_CTRL, '1, 32'h125);
    apb_write_expect(ADDR_CTRL | 12'h3, 32'h0000_005A, APB_OK);
    apb_check(ADDR_CTRL, '1, 32'h05A);
    apb_write_expect(ADDR_BIST_FAIL, 32'hFFFF_FFFF, APB_ERROR);
    apb_write_expect(ADDR_STATUS, 32'hFFFF_FFFF, APB_ERROR);
    apb_check(ADDR_BIST_FAIL, '1, 32'h0);
    apb_check(ADDR_STATUS, '1, 32'h0);
    ctrl = 32'h05A;
    for (int w = 0; w < 8; w++) begin
      apb_write_expect(ADDR_TBL_DATA + 12'(4 * w), 32'hA5A5_0000 | w, APB_OK);
    end
    for (int w = 0; w < 8; w++) begin
      apb_check(ADDR_TBL_DATA + 12'(4 * w), '1, 32'hA5A5_0000 | w);
    end

    // Root flops that refused commands must leave alone
    for (int k = 0; k < 3; k++) begin
      roots[k] = rand32();
      table_write(TARGET_ROOT, k, {224'h0, roots[k]});
    end

    // Every register and a sample of the rest, read and written
    for (int word = 0; word < 1024; word++) begin
      if (!(word < 80 || word >= 1000 || rand_below(16) == 0)) begin
        continue;
      end
      addr = 12'(4 * word) | 12'(rand_below(4));
      readable = word <= 3 || (word >= 32 && word <= 39) || (word >= 65 && word <= 70);
      writable = word == 1 || word == 16 || (word >= 32 && word <= 39) || word == 64;
      apb_access(1'b0, addr, 32'h0, rdata, status);
      if (status != (readable ? APB_OK : APB_ERROR)) begin
        fail($sformatf("read of %h answered %s", addr, status.name()));
      end
      if (word == 16) begin
        apb_access(1'b1, addr, command(13, 0, 1'b1), rdata, status);
        if (status != APB_ERROR) begin
          fail("TBL_CMD to an unused target was not refused");
        end
      end else begin
        apb_access(1'b1, addr, (word == 1) ? ctrl : rand32(), rdata, status);
        if (status != (writable ? APB_OK : APB_ERROR)) begin
          fail($sformatf("write to %h answered %s", addr, status.name()));
        end
      end
    end
    apb_check(ADDR_ID, '1, ID_VALUE);
    apb_check(ADDR_CTRL, '1, ctrl);
    apb_check(ADDR_STATUS, '1, 32'h0);
    apb_check(ADDR_BIST_FAIL, '1, 32'h0);

    // Table commands that must be refused
    staging_known = '0;
    stage(TARGET_BANK, ~256'h0);
    for (int t = 0; t < 128; t++) begin
      if (t == 13 || t == 14 || t == 15 || t >= TARGET_END) begin
        apb_access(1'b1, ADDR_TBL_CMD, command(t, rand_below(256), rand_below(2)), rdata, status);
        if (status != APB_ERROR) begin
          fail($sformatf("table command to unused target %0d answered %s", t, status.name()));
        end
      end
    end
    for (int f = 0; f < 4; f++) begin
      for (int a = 3; a < 256; a += (a < 8) ? 1 : 37) begin
        apb_access(1'b1, ADDR_TBL_CMD, command(TARGET_ROOT + f, a, rand_below(2)), rdata, status);
        if (status != APB_ERROR) begin
          fail($sformatf("table command to root %0d address %0d answered %s", f, a, status.name()));
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      table_check(TARGET_ROOT, k, {224'h0, roots[k]}, 1'b0);
    end

    // Every access while the core is in reset is refused
    for (int trial = 0; trial < 2; trial++) begin
      side_reset(0, 0, 1'b0, 0.0);
      @(posedge pclk);
      apb_access(trial == 1, trial ? ADDR_CTRL : ADDR_ID, 32'h0, rdata, status);
      if (status != APB_ERROR) begin
        fail($sformatf("%s while the core is in reset answered %s", trial ? "CTRL write" : "ID read",
                       status.name()));
      end
      side_wait();
      repeat (APB_SETTLE + 1) @(posedge pclk);
    end
    apb_check(ADDR_CTRL, '1, ctrl);
    apb_check(ADDR_ID, '1, ID_VALUE);

    // A snapshot pending at a core reset is dropped and refused
    side_reset(0, 2, 1'b0, 0.3);
    apb_access(1'b1, ADDR_SNAP, 32'h0, rdata, status);
    side_wait();
    if (status != APB_ERROR && apb_answer_time > core_assert_time) begin
      fail($sformatf("snapshot pending at a core reset answered %s", status.name()));
    end
    repeat (APB_SETTLE + 1) @(posedge pclk);
    apb_write_expect(ADDR_CTRL, 32'h0, APB_OK);
  endtask

  // SCRATCH WORDS
  // Words that no lookup reads take the commands that a reset cuts, so the lookups stay checkable.
  localparam int SCRATCH = 16;
  logic [7:0]   scratch_target [SCRATCH];
  logic [7:0]   scratch_addr [SCRATCH];
  logic [255:0] scratch_value [SCRATCH];
  int           scratch_used;
  int           sweep_index;

  function automatic int scratch_index(input int target, input int addr);
    for (int i = 0; i < scratch_used; i++) begin
      if (scratch_target[i] == target && scratch_addr[i] == addr) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int table_entry(input int target, input int addr);
    for (int e = 0; e < entry_count; e++) begin
      if (table_mem[e][7:0] == target && table_mem[e][15:8] == addr && !table_mem[e][16]) begin
        return e;
      end
    end
    return -1;
  endfunction

  task automatic find_scratch();
    int target;
    int addr;
    int e;
    scratch_used = 0;
    for (int v = 0; v < event_count && scratch_used < SCRATCH; v++) begin
      target = event_mem[v][7:0];
      addr = event_mem[v][15:8];
      if (scratch_index(target, addr) < 0) begin
        e = table_entry(target, addr);
        if (e < 0) begin
          fail($sformatf("scratch word %0d/%0d is not in the tables", target, addr));
        end
        scratch_target[scratch_used] = target;
        scratch_addr[scratch_used] = addr;
        scratch_value[scratch_used] = (e < 0) ? '0 : table_mem[e][275:20] & target_mask(target);
        scratch_used++;
      end
    end
  endtask

  // One reset, timed against a table command or a snapshot.
  task automatic reset_trial(input int which, input int offset_ps, input bit snap, input int wait_edges);
    int target;
    int addr;
    int slot;
    logic [255:0] old_value;
    logic [255:0] new_value;
    logic [255:0] data;
    logic [31:0] rdata;
    apb_status_t status;
    apb_status_t read_status;
    real reset_time;
    real answer_time;
    int tries;
    bit core_hit;
    bit apb_hit;

    core_hit = which != 1;
    apb_hit = which != 0;
    target = event_mem[sweep_index % event_count][7:0];
    addr = event_mem[sweep_index % event_count][15:8];
    new_value = event_mem[sweep_index % event_count][275:20] & target_mask(target);
    slot = scratch_index(target, addr);
    old_value = scratch_value[slot];
    if (!snap) begin
      stage(target, new_value);
    end

    // Command and reset side by side
    apb_hold_in_reset = 1'b1;
    side_reset(which, 0, 1'b1, offset_ps / 1000.0);
    if (snap) begin
      apb_access(1'b1, ADDR_SNAP, 32'h0, rdata, status);
    end else begin
      table_command(target, addr, 1'b1, 1'b0, status);
    end
    answer_time = apb_answer_time;
    side_wait();
    reset_time = side_reset_time;
    apb_hold_in_reset = 1'b0;

    // A poll asked for during the APB reset is aborted without an access of its own.
    if (status == APB_ABORTED && answer_time < reset_time) begin
      answer_time = reset_time;
    end

    // Answer of the cut access. For a table command it is the fall of tbl_busy, with tbl_dropped as the
    // error, and an APB reset clears both bits, so that a fall seen after it says nothing.
    if (answer_time < reset_time) begin
      if (status != APB_OK) begin
        fail($sformatf("access answered %s before the reset", status.name()));
      end
    end else if (!snap) begin
      if (status == APB_ABORTED && !apb_hit) begin
        fail("table command aborted by a core reset alone");
      end
      if (status == APB_ERROR && apb_hit) begin
        fail("tbl_dropped set after an APB reset");
      end
    end else if (apb_hit) begin
      if (status != APB_ABORTED) begin
        fail($sformatf("access pending at an APB reset answered %s", status.name()));
      end
    end else if (status == APB_OK && answer_time > reset_time + PCLK_NS) begin
      fail($sformatf("%s pending at a core reset was answered without an error", snap ? "snapshot" : "command"));
    end else if (answer_time > reset_time + 3.0 * PCLK_NS + 0.001) begin
      fail($sformatf("%s pending at a core reset was answered %0.1f ns after it", snap ? "snapshot" : "command",
                     answer_time - reset_time));
    end

    // New access in the first cycle after the reset, or a snapshot under traffic after a cut snapshot
    if (snap) begin
      repeat (wait_edges) @(posedge pclk);
      first_counters();
    end
    first_access();
    tries = 0;
    do begin
      table_read(target, addr, 1'b0, data, read_status);
      tries++;
    end while (read_status == APB_ERROR && core_hit && apb_answer_time < core_release_time + APB_SETTLE * PCLK_NS
               && tries < 4);
    if (read_status != APB_OK) begin
      fail($sformatf("read-back after the reset answered %s", read_status.name()));
      return;
    end
    data &= target_mask(target);
    if (snap) begin
      if (data !== old_value) begin
        fail($sformatf("word %0d/%0d changed across a snapshot and reset: %h, expected %h", target, addr, data,
                       old_value));
      end
    end else if (status == APB_OK && (answer_time < reset_time || !apb_hit)) begin
      if (data !== new_value) begin
        fail($sformatf("word %0d/%0d written before the reset reads %h, expected %h", target, addr, data,
                       new_value));
      end
    end else if (data !== old_value && data !== new_value) begin
      fail($sformatf("word %0d/%0d cut by the reset reads %h, expected %h or %h", target, addr, data, old_value,
                     new_value));
    end
    scratch_value[slot] = data;
  endtask

  // TBL_DATA THROUGH AN APB RESET
  // The bus is driven here rather than by the master, which would wait for an apb_ready that stays low in
  // the reset. The reset lands offset_ps after the falling pclk edge that starts the setup phase.
  task automatic held_data_write(input int which, input int offset_ps);
    logic [31:0] value [8];
    logic [31:0] rdata;
    int word;

    // Known words
    for (int w = 0; w < 8; w++) begin
      value[w] = rand32();
      apb_write_expect(ADDR_TBL_DATA + 12'(4 * w), value[w], APB_OK);
    end

    // Write held through the reset
    word = rand_below(8);
    @(posedge pclk);
    side_reset(which, 0, 1'b1, offset_ps / 1000.0);
    @(negedge pclk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= 1'b1;
    apb_addr <= ADDR_TBL_DATA + 12'(4 * word);
    apb_wdata <= ~value[word];
    @(negedge pclk);
    apb_enable <= 1'b1;
    side_wait();
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;

    // Every word as written before the reset
    first_access();
    for (int w = 0; w < 8; w++) begin
      apb_read_expect(ADDR_TBL_DATA + 12'(4 * w), APB_OK, rdata);
      if (rdata !== value[w]) begin
        fail($sformatf("TBL_DATA%0d reads %h, expected %h, after a reset %0.3f ns into a write of %h to TBL_DATA%0d",
                       w, rdata, value[w], offset_ps / 1000.0, ~value[word], word));
      end
    end
  endtask

  task automatic test_resets(input int which);
    apb_status_t status;
    int duration_ps;
    int step_ps;
    int trials;
    int bank;
    real start;

    load_case("reset");
    load_tables();
    find_scratch();

    // Length of an undisturbed bank command, which bounds the sweep
    bank = scratch_used - 1;
    stage(scratch_target[bank], scratch_value[bank]);
    @(negedge pclk);
    start = $realtime;
    table_command(scratch_target[bank], scratch_addr[bank], 1'b1, 1'b0, status);
    duration_ps = int'(($realtime - start) * 1000.0) + 2000;
    $display("undisturbed bank command: %0.1f ns", $realtime - start);

    // Traffic through every trial
    gap_mode = 1;
    ready_mode = 1;
    traffic_add(0, key_count, 4);
    traffic_shuffle(0);

    // A reset in each core cycle while the command is in the core domain, elsewhere three per pclk period
    trials = 0;
    for (int offset = 0; offset < duration_ps; offset += step_ps) begin
      step_ps = (offset >= 10000 && offset < 45000) ? int'(core_ns * 1000.0) : int'(PCLK_NS * 1000.0) / 3;
      reset_trial(which, offset + rand_below(step_ps), 1'b0, 0);
      sweep_index++;
      trials++;
      if (traffic_next > traffic_count - 100) begin
        traffic_add(0, key_count, 1);
      end
    end

    // Snapshots cut by the reset, with the release swept over the pclk period and the next snapshot
    // started in the first or the second cycle after it
    for (int i = 0; i < 10; i++) begin
      reset_trial(which, 10000 * rand_below(4) + 1000 * i + rand_below(1000), 1'b1, i % 2);
      trials++;
      if (traffic_next > traffic_count - 100) begin
        traffic_add(0, key_count, 1);
      end
    end
    $display("%0d reset trials", trials);

    // The loaded tables outlive every reset
    traffic_count = traffic_next;
    drain();
    for (int s = 0; s < scratch_used; s++) begin
      table_check(scratch_target[s], scratch_addr[s], scratch_value[s], 1'b0);
    end
    for (int e = 0; e < entry_count; e += 7) begin
      if (!table_mem[e][16] && scratch_index(table_mem[e][7:0], table_mem[e][15:8]) < 0) begin
        table_check(table_mem[e][7:0], table_mem[e][15:8], table_mem[e][275:20], 1'b0);
      end
    end
    gap_mode = 0;
    ready_mode = 0;
    traffic_add(0, key_count, 1);
    drain();
    check_counters(1'b0, 1'b1);
    if (which != 0) begin
      for (int trial = 0; trial < 4; trial++) begin
        reset_behind_stall(which, trial[0], trial[1]);
      end
    end
    if (which != 2) begin
      reset_in_credit_stall(which);
    end

    // CTRL is cleared by the APB reset alone
    if (which != 0) begin
      apb_write_expect(ADDR_CTRL, 32'h0000_002A, APB_OK);
      apb_reset_pulse();
      first_access();
      apb_check(ADDR_CTRL, '1, 32'h0);

      // TBL_DATA keeps its words through a reset that cuts a write to it, wherever the reset lands
      // between the start of the setup phase and the first access edge
      for (int i = 0; i < 8; i++) begin
        held_data_write(which, 1800 * i + rand_below(1800));
      end
    end
    if (which == 0) begin
      roots_through_reset();
    end
  endtask

  // A RESET ALONE IN A CREDIT STALL
  // The credits run out while match_ready is low and the reset lands in the stall. A core reset clears
  // both stall counters at the same edge and the source is held off again behind new lookups, while an
  // APB reset leaves the counts as they are. The counters are then checked exactly at an idle intake. The
  // keys of at least 64 beats of the reset case use up the credits of their slice.
  task automatic reset_in_credit_stall(input int which);
    longint lost_before;
    gap_mode = 0;
    ready_mode = 0;
    phase_start();
    source_stopped(CREDIT_BEATS, CREDIT_KEYS);
    core_cycles(10 + rand_below(30));
    check_counters(1'b1, 1'b1);
    lost_before = count[CNT_STALLS] - phase_bench;
    reset_pulse(which == 0, which == 1);
    first_access();
    traffic_by_beats(CREDIT_BEATS, CREDIT_KEYS);
    wait_intake_stop(40);
    core_cycles(40 + rand_below(40));
    ready_mode = 0;
    drain();
    if (which == 1) begin
      lost_slots_phase("APB reset in a credit stall", -1, 50, 1, CREDIT_ALL, 1'b1);
    end else begin
      check_counters(1'b1, 1'b1);
      if (credit_open != 0 || count_credit_read < 20 || count_credit_read != credit_sure()) begin
        fail($sformatf("core reset in a credit stall: credit stalls %0d, %0d known, %0d open, intake stalls %0d",
                       count_credit_read, credit_sure(), credit_open, count_intake_read));
      end
      $display("core reset in a credit stall: %0d slots lost before it, then credit stalls %0d of %0d", lost_before,
               count_credit_read, count_intake_read);
    end
  endtask

  // ROOTS THROUGH A CORE RESET
  // Source-address roots at 1000, 2000 and 3000, with keys on both sides of each, give the same
  // matches before and after a core reset without a reload.
  task automatic roots_through_reset();
    logic [255:0] data;
    apb_status_t status;
    bit below;
    bit above;
    load_case("roots");
    load_tables();
    for (int k = 0; k < 3; k++) begin
      table_read(TARGET_ROOT, k, 1'b0, data, status);
      below = 1'b0;
      above = 1'b0;
      for (int i = 0; i < key_count; i++) begin
        below |= key_mem[i][103:72] < data[31:0];
        above |= key_mem[i][103:72] >= data[31:0];
      end
      if (status != APB_OK || data[31:0] == 0 || data[31:0] == '1 || !below || !above) begin
        fail($sformatf("source root %0d reads %h (%s), keys below %b and above %b", k, data[31:0], status.name(),
                       below, above));
      end
    end
    gap_mode = 0;
    ready_mode = 0;
    traffic_add(0, key_count, 1);
    drain();
    core_reset_pulse();
    first_access();
    traffic_add(0, key_count, 1);
    drain();
  endtask

  // A TABLE COMMAND CUT BEHIND A STOPPED MATCH STREAM
  // Command A waits behind lookups that match_ready holds, an APB reset (alone or with the core reset)
  // cuts it, and command B to another word of the same slice follows with its own data. A must not take
  // B's data, B must not take A's answer, and a read B must return its own word. With a full queue A
  // waits for a credit of its slice. A short queue of keys of few beats without hits in that slice leaves
  // credits, so that A waits inside the slice behind the lookups that fill its encoder.
  function automatic bit slice_hit(input int key, input int slice);
    logic [15:0] beat;
    for (int i = 0; i < beat_count[0][key]; i++) begin
      beat = expected_beat(0, key, i);
      if (beat[BEAT_HIT] && beat[11:9] == 3'(slice)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic reset_behind_stall(input int which, input bit reads, input bit short_queue);
    int slice;
    int queued;
    int first;
    int second;
    logic [255:0] first_data;
    logic [255:0] second_data;
    logic [255:0] data;
    logic [31:0] value;
    apb_status_t status;

    // Two bank scratch words, of one slice where the case has such a pair
    first = -1;
    second = -1;
    for (int i = 0; i < scratch_used; i++) begin
      for (int j = 0; j < scratch_used; j++) begin
        if (i != j && scratch_target[i] >= TARGET_BANK && scratch_target[j] >= TARGET_BANK
            && (first < 0 || (scratch_target[i] - TARGET_BANK) / 8 == (scratch_target[j] - TARGET_BANK) / 8)) begin
          first = i;
          second = j;
        end
      end
    end
    first_data = {192'h0, rand32(), rand32()};
    second_data = {192'h0, rand32(), rand32()};
    if (!reads) begin
      stage(scratch_target[first], first_data);
    end

    // Lookups queue until the intake stops, or until the short queue is in, and A waits behind them
    ready_mode = 4;
    gap_mode = 0;
    slice = (scratch_target[first] - TARGET_BANK) / 8;
    if (short_queue) begin
      queued = 0;
      for (int k = 0; k < key_count && queued < 14; k++) begin
        if (!slice_hit(k, slice) && beat_count[0][k] <= 4) begin
          traffic_add(k, 1, 1);
          queued++;
        end
      end
      last_progress = cycle;
      while (traffic_next < traffic_count || key_valid) begin
        traffic_step();
      end
      core_cycles(100);
    end else begin
      traffic_add(0, key_count, 1);
      wait_intake_stop(100);
    end
    command_start(scratch_target[first], scratch_addr[first], !reads, 1'b0, status);
    core_cycles(40);
    apb_read_expect(ADDR_STATUS, APB_OK, value);
    if (status != APB_OK || !value[STATUS_BUSY]) begin
      fail($sformatf("command A answered %s and STATUS reads %h, so nothing waited behind the stopped match stream",
                     status.name(), value));
    end
    $display("%0.1f ns: %s %s to %0d/%0d cut behind %0d queued lookups, STATUS %h, then %0d/%0d", $realtime,
             (which == 1) ? "APB reset" : "both resets", reads ? "read" : "write", scratch_target[first],
             scratch_addr[first], ring_size(), value, scratch_target[second], scratch_addr[second]);
    if (short_queue && ring_size() != queued) begin
      fail($sformatf("%0d of the %0d keys of the short queue in flight", ring_size(), queued));
    end
    reset_pulse(which != 1, 1'b1);
    command_pending = 1'b0;
    first_access();
    apb_check(ADDR_STATUS, 32'h3_0000, 32'h0);
    if (which == 2) begin
      ready_mode = 0;
    end

    // B, which waits for A's entry while the match stream stays stopped
    if (!reads) begin
      stage(scratch_target[second], second_data);
    end
    command_start(scratch_target[second], scratch_addr[second], !reads, 1'b0, status);
    if (status != APB_OK) begin
      fail($sformatf("command B after the reset answered %s", status.name()));
    end
    if (which == 1) begin
      for (int i = 0; i < 3; i++) begin
        core_cycles(80);
        apb_read_expect(ADDR_STATUS, APB_OK, value);
        if (!value[STATUS_BUSY]) begin
          fail("tbl_busy of command B fell while command A still waited behind the stopped match stream");
        end
      end
    end
    ready_mode = 0;
    wait_command(status);
    if (status != APB_OK) begin
      fail($sformatf("command B after the reset ended %s", status.name()));
    end
    if (reads) begin
      for (int w = 0; w < 2; w++) begin
        apb_read_expect(ADDR_TBL_DATA + 12'(4 * w), APB_OK, value);
        data[32*w +: 32] = value;
      end
      if (data[63:0] !== scratch_value[second][63:0]) begin
        fail($sformatf("read B returned %h, its word holds %h (word A holds %h)", data[63:0],
                       scratch_value[second][63:0], scratch_value[first][63:0]));
      end
    end
    drain();

    // A's word has its old value or A's data, and B's word B's data
    if (!reads) begin
      table_read(scratch_target[first], scratch_addr[first], 1'b0, data, status);
      data &= target_mask(scratch_target[first]);
      if (status != APB_OK || data !== scratch_value[first] && data !== first_data) begin
        fail($sformatf("word A cut by the reset reads %h (%s), expected %h or %h, B wrote %h", data, status.name(),
                       scratch_value[first], first_data, second_data));
      end
      scratch_value[first] = data;
      table_read(scratch_target[second], scratch_addr[second], 1'b0, data, status);
      data &= target_mask(scratch_target[second]);
      if (status != APB_OK || data !== second_data) begin
        fail($sformatf("word B reads %h (%s), expected %h", data, status.name(), second_data));
      end
      scratch_value[second] = data;
    end
  endtask

  // BIST
  // BIST runs once after each core reset, with a waiting key that must not be taken. A macro number from
  // 73 on selects no macro. The fail map stands in BIST_FAIL, so STATUS bits 15:2 read 0 whatever fails.
  function automatic int bist_unit(input int macro);
    return (macro < 9) ? macro : 9 + (macro - 9) / 8;
  endfunction

  task automatic bist_run(input logic [8:0] ctrl, input bit queued_command, input bit poll_status);
    int macro;
    int waited;
    bit expect_fail;
    logic [31:0] root;
    logic [31:0] value;
    logic [31:0] fail_map;
    apb_status_t status;
    macro = ctrl[6:0];
    expect_fail = ctrl[8] && macro < MACROS;
    fail_map = expect_fail ? 32'h1 << bist_unit(macro) : 32'h0;
    core_reset_pulse();
    core_cycles(2);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("mbist_done %b mbist_fail %b after a core reset", mbist_done, mbist_fail));
    end
    first_access();
    apb_check(ADDR_STATUS, '1, 32'h0);
    apb_check(ADDR_BIST_FAIL, '1, 32'h0);
    apb_write_expect(ADDR_CTRL, {23'h0, ctrl}, APB_OK);
    apb_check(ADDR_CTRL, '1, {23'h0, ctrl});
    @(negedge clk);
    mbist_en = 1'b1;
    core_cycles(4);
    key_force = 1'b1;
    waited = 4;
    root = rand32();

    // A table command waits for mbist_en to fall
    if (queued_command) begin
      op_start(OP_WRITE, TARGET_ROOT, 0, {224'h0, root}, 1'b0, 1'b0);
    end
    while (mbist_done !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (!expect_fail && mbist_fail !== 1'b0) begin
        fail("mbist_fail rose with no fault injected");
        break;
      end
      if (waited > 3003) begin
        fail("mbist_done did not rise within 3,000 cycles");
        finish_run();
      end
    end
    $display("BIST with CTRL %h: done after %0d cycles", ctrl, waited);
    core_cycles(8);
    if (mbist_fail !== expect_fail) begin
      fail($sformatf("mbist_fail %b with CTRL %h", mbist_fail, ctrl));
    end

    // The command was taken at once and waits with tbl_busy set, beside the fail map
    if (queued_command) begin
      op_wait();
      repeat (4) @(posedge pclk);
      apb_check(ADDR_STATUS, '1, {14'h0, 2'b01, 14'h0, expect_fail, 1'b1});
    end
    if (poll_status) begin
      for (int i = 0; i < 4; i++) begin
        apb_read_expect(ADDR_STATUS, APB_OK, value);
        if (value[15:2] !== 14'h0 || (queued_command && value[17:16] !== 2'b01)) begin
          fail($sformatf("STATUS reads %h after a fault in macro %0d", value, macro));
        end
      end
      apb_check(ADDR_BIST_FAIL, '1, fail_map);
    end
    key_force = 1'b0;
    core_cycles(4);

    // The forced key lost every slot while BIST held the intake off
    check_counters(1'b0, 1'b1);
    if (longint'(count_intake_read) != count[CNT_STALLS] || count_intake_read < waited / 2) begin
      fail($sformatf("intake stall counter reads %0d after BIST, the ports give %0d over %0d cycles",
                     count_intake_read, count[CNT_STALLS], waited));
    end
    if (count_credit_read != 0) begin
      fail($sformatf("credit stall counter reads %0d after BIST with no lookup in flight", count_credit_read));
    end
    mbist_en = 1'b0;
    if (queued_command) begin
      wait_command(status);
      if (status != APB_OK) begin
        fail($sformatf("table command after BIST answered %s", status.name()));
      end
    end
    repeat (4) @(posedge pclk);
    apb_check(ADDR_STATUS, '1, {30'h0, expect_fail, 1'b1});
    apb_check(ADDR_BIST_FAIL, '1, fail_map);
    if (queued_command) begin
      table_check(TARGET_ROOT, 0, {224'h0, root}, 1'b0);
    end
    core_cycles(8);
    if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) begin
      fail("BIST result did not hold after mbist_en fell");
    end
  endtask

  // A command after the run completes, and polling STATUS for it ends.
  task automatic command_after_bist();
    logic [255:0] data;
    data = {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
    table_write(TARGET_BANK + 8 * 5 + rand_below(8), rand_below(256), data);
    table_write(TARGET_ROOT + 3, 1, {224'h0, data[31:0]});
    table_check(TARGET_ROOT + 3, 1, {240'h0, data[15:0]}, 1'b0);
  endtask

  // Every macro passes, also with a macro number that selects none, and a fault in the last macro is found.
  task automatic test_bist();
    bist_run({2'b00, 7'(rand_below(MACROS))}, 1'b1, 1'b1);
    bist_run({2'b10, 7'(MACROS + rand_below(128 - MACROS))}, 1'b0, 1'b0);
    bist_run({2'b10, 7'(MACROS - 1)}, 1'b1, 1'b1);
    command_after_bist();
  endtask

  // A fault in a tree macro, a record macro and a bank of each slice. A slice-5 fault sits where the fail
  // map of a four-slice register layout would set tbl_busy, so STATUS is polled with a command waiting.
  task automatic test_bist_inject();
    bist_run({2'b10, 7'(rand_below(4))}, 1'b0, 1'b0);
    bist_run({2'b10, 7'(4 + rand_below(5))}, 1'b0, 1'b0);
    for (int s = 0; s < SLICES; s++) begin
      bist_run({2'b10, 7'(9 + 8 * s + rand_below(8))}, s == 5, s == 5);
      if (s == 5) begin
        command_after_bist();
      end
    end
  endtask

  // RUNS
  // Each run has its own process, which keeps every compiled function small.
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : run_random
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin : run_conflict
    wait (test_started);
    if (test_name == "conflict") begin
      test_conflict();
      test_finished = 1'b1;
    end
  end

  initial begin : run_backpressure
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin : run_tables
    wait (test_started);
    if (test_name == "tables") begin
      test_tables();
      test_finished = 1'b1;
    end
  end

  initial begin : run_counters
    wait (test_started);
    if (test_name == "counters") begin
      test_counters();
      test_intake_stalls();
      test_finished = 1'b1;
    end
  end

  initial begin : run_intake_stalls
    wait (test_started);
    if (test_name == "intake_stalls") begin
      test_intake_stalls();
      test_finished = 1'b1;
    end
  end

  initial begin : run_apb_errors
    wait (test_started);
    if (test_name == "apb_errors") begin
      test_apb_errors();
      test_finished = 1'b1;
    end
  end

  initial begin : run_core_reset
    wait (test_started);
    if (test_name == "core_reset") begin
      test_resets(0);
      test_finished = 1'b1;
    end
  end

  initial begin : run_apb_reset
    wait (test_started);
    if (test_name == "apb_reset") begin
      test_resets(1);
      test_finished = 1'b1;
    end
  end

  initial begin : run_both_resets
    wait (test_started);
    if (test_name == "both_resets") begin
      test_resets(2);
      test_finished = 1'b1;
    end
  end

  initial begin : run_bist
    wait (test_started);
    if (test_name == "bist") begin
      test_bist();
      test_finished = 1'b1;
    end
  end

  initial begin : run_bist_inject
    wait (test_started);
    if (test_name == "bist_inject") begin
      test_bist_inject();
      test_finished = 1'b1;
    end
  end

  initial begin : unknown_run
    wait (test_started);
    #1;
    if (!test_finished && test_name != "workload" && test_name != "random" && test_name != "conflict"
        && test_name != "backpressure" && test_name != "tables" && test_name != "counters"
        && test_name != "apb_errors" && test_name != "core_reset" && test_name != "apb_reset"
        && test_name != "both_resets" && test_name != "bist" && test_name != "bist_inject"
        && test_name != "intake_stalls") begin
      fail({"unknown test ", test_name});
      finish_run();
    end
  end

  // MAIN
  initial begin : main
    int period_ps;
    cycle = 0;
    apb_cycle = 0;
    ring_read = 0;
    ring_write = 0;
    traffic_count = 0;
    traffic_next = 0;
    traffic_tag = 0;
    gap_mode = 0;
    gap_left = 0;
    ready_mode = 0;
    ready_left = 0;
    version_floor = 0;
    version_started = 0;
    version_done = 0;
    measure = 1'b0;
    first_latency_max = 0;
    measured_lookups = 0;
    last_key_cycle = 0;
    key_taken = 1'b0;
    key_force = 1'b0;
    key_forced = 1'b0;
    key_blink = 1'b0;
    mbist_edges = 0;
    ready_before = 1'b0;
    ready_since_release = 1'b1;
    idle_edges = 0;
    command_worst = 0;
    held_valid = 1'b0;
    staging_known = '0;
    apb_assert_time = -1.0;
    apb_release_time = -1.0;
    core_assert_time = -1.0;
    core_release_time = -1.0;
    apb_hold_in_reset = 1'b0;
    core_reset_active = 1'b0;
    apb_reset_active = 1'b0;
    core_reset_edges = 0;
    apb_reset_edges = 0;
    core_release_edges = 100;
    apb_release_edges = 100;
    core_reset_pclk_edges = 0;
    core_release_pclk_edges = 100;
    versioned_pending = 1'b0;
    ready_low_seen = 1'b0;
    mbist_seen = 1'b0;
    slowest_slice = 0;
    stalls_unsure = 0;
    slot_known = 1'b0;
    slot_parity = 1'b0;
    stalls_early = '{0, 0};
    withdrawn = 0;
    withdrawn_early = '{0, 0};
    withdrawn_unsure = 0;
    clear_credit_counts();
    credit_decided_ports = 0;
    credit_resolved = 0;
    credit_open_total = 0;
    credit_width_worst = 0;
    flight_history = '{0, 0};
    table_history = '{0, 0, 0};
    bank_history = '{0, 0, 0};
    bist_quiet = 1000;
    table_maybe = 1'b0;
    bank_maybe = 1'b0;
    table_cut = 1'b0;
    bank_cut = 1'b0;
    cut_time = -1.0;
    valid_before = 1'b0;
    extra_taken = 0;
    extra_done = 0;
    lookups_done = 0;
    sweep_index = 0;
    scratch_used = 0;
    for (int i = 0; i < 6; i++) begin
      count[i] = 0;
    end

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_ns)) begin
      core_ns = 0.833;
    end
    core_edge_time = -10.0;
    pclk_edge_time = -10.0;
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h1000_0001;
    for (int i = 0; i < test_name.len(); i++) begin
      prng_state = prng_state * 31 + test_name[i];
    end
    if (prng_state == 0) begin
      prng_state = 1;
    end
    period_ps = int'(core_ns * 1000.0);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    pclk_high_ns = PCLK_NS / 2.0;
    $display("test %s seed %0d clk %0.3f ns pclk %0.1f ns", test_name, seed, core_ns, PCLK_NS);
    config_done = 1'b1;

    if (test_name == "both_resets") begin
      random_start();
    end
    power_up();
    test_started = 1'b1;
    wait (test_finished);
    drain();
    $display("%0d lookups checked, %0d core cycles, slowest table command or snapshot %0d pclk cycles", lookups_done,
             cycle, command_worst);
    $display("credit of lost slots: %0d decided at the ports, %0d open, %0d of them found short later, widest credit range at a snapshot %0d",
             credit_decided_ports, credit_open_total, credit_resolved, credit_width_worst);
    finish_run();
  end

  // Inputs wander before the first reset, so that both resets start from an arbitrary state.
  task automatic random_start();
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    repeat (200) begin
      #(0.7 + rand_below(2000) / 1000.0);
      key_valid = rand32();
      key_data = rand_key();
      key_tag = rand32();
      match_ready = rand32();
      apb_sel = rand32();
      apb_enable = rand32();
      apb_write = rand32();
      apb_addr = rand32();
      apb_wdata = rand32();
    end
  endtask

  // WATCHDOG
  initial begin : watchdog
    real limit_ns;
    limit_ns = 4.0e6;
    if ($value$plusargs("limit_ns=%f", limit_ns)) begin
    end
    #(limit_ns);
    $display("ERROR watchdog: %0.0f ns without an end", limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
