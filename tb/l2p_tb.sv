// Self-checking testbench of the map engine
`timescale 1ns/1ps

module l2p_tb;
  import l2p_tb_pkg::*;

  // Clocks
  localparam realtime FAB_PERIOD = 1.25;
  localparam realtime CORE_NOMINAL = 0.937;
  localparam realtime FILL_INTERVAL = 200.0;
  localparam int RESIDENT_LIMIT = 24;
  localparam int PARKED_LIMIT = 28;

  // Answers after a wait: core cycles beyond the same request's latency in an
  // idle engine, and for a parked lookup after its update's answer
  localparam int WAIT_BOUND = 2870;
  localparam int PARKED_BOUND = PARKED_LIMIT + WAIT_BOUND;

  realtime core_period = CORE_NOMINAL;
  realtime core_high;
  realtime fab_offset;
  realtime fab_stretch = 0.0;
  string test_name;
  int seed = 1;

  // A run may repeat its test in segments, each from its own seed: the run's
  // seed, then those of +more_seeds (comma separated). +expect_pub_depth makes
  // the run check that PARAMS reads the depth that was built.
  int segment_seeds [$];
  int expect_pub_depth = 0;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  initial begin
    real period;
    string more;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    segment_seeds.push_back(seed);
    if ($value$plusargs("more_seeds=%s", more)) begin
      int value;
      bit digits;
      value = 0;
      digits = 1'b0;
      for (int i = 0; i <= more.len(); i++) begin
        if (i < more.len() && more[i] >= "0" && more[i] <= "9") begin
          value = value * 10 + int'(more[i] - "0");
          digits = 1'b1;
        end else begin
          if (digits) segment_seeds.push_back(value);
          value = 0;
          digits = 1'b0;
        end
      end
    end
    void'($value$plusargs("expect_pub_depth=%d", expect_pub_depth));
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    void'($urandom(seed));
    fab_offset = 0.013 * ((seed * 37) % 89);
  end

  initial begin
    #0.2;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_period - core_high);
    end
  end

  initial begin
    #0.3;
    #(fab_offset);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2);

      // A stretched low phase moves the fabric clock against the core clock
      if (fab_stretch > 0.0) begin
        #(fab_stretch);
        fab_stretch = 0.0;
      end
    end
  end

  // Ports
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [2:0]   req_opcode = '0;
  logic [11:0]  req_slot = '0;
  logic [2:0]   req_entry = '0;
  logic [31:0]  req_addr = '0;
  logic [7:0]   req_tag = '0;
  logic         resp_valid;
  logic         resp_ready = 1'b1;
  logic [2:0]   resp_status;
  logic [7:0]   resp_tag;
  logic [31:0]  resp_data;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [11:0]  fill_slot = '0;
  logic         fill_plain = 1'b0;
  logic         fill_last = 1'b0;
  logic [127:0] fill_data = '0;
  logic         evict_valid;
  logic         evict_ready = 1'b1;
  logic [11:0]  evict_slot;
  logic         evict_plain;
  logic         evict_last;
  logic [127:0] evict_data;
  logic [8:0]   scan_out;

  l2p_engine dut (
    .core_clk    (core_clk),
    .fab_clk     (fab_clk),
    .core_rst_n  (core_rst_n),
    .fab_rst_n   (fab_rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_opcode  (req_opcode),
    .req_slot    (req_slot),
    .req_entry   (req_entry),
    .req_addr    (req_addr),
    .req_tag     (req_tag),
    .resp_valid  (resp_valid),
    .resp_ready  (resp_ready),
    .resp_status (resp_status),
    .resp_tag    (resp_tag),
    .resp_data   (resp_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_slot   (fill_slot),
    .fill_plain  (fill_plain),
    .fill_last   (fill_last),
    .fill_data   (fill_data),
    .evict_valid (evict_valid),
    .evict_ready (evict_ready),
    .evict_slot  (evict_slot),
    .evict_plain (evict_plain),
    .evict_last  (evict_last),
    .evict_data  (evict_data),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // Failure reporting
  int errors = 0;
  int checks = 0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // A failure that is shown however many came before it
  task automatic fail_shown(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  final begin
    if (!finished) fail("run ended before its last check");
    $display("checks %0d, errors %0d", checks, errors);
    if (errors != 0) begin
      $error("%0d checks failed in test %s", errors, test_name);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

  // ---------------------------------------------------------------------
  // Scoreboard state

  typedef slot_t slot_list_t[$];

  typedef struct packed {
    logic [1:0]         beats;
    logic               plain;
    logic [1:0][127:0]  data;
  } evict_seq_t;

  typedef struct {
    evict_seq_t alt[4];
    int         alts;
    bit         optional;
    bit         any;
  } evict_expect_t;

  typedef evict_expect_t evict_expect_list_t[$];
  typedef evict_seq_t evict_seq_list_t[$];

  typedef struct {
    logic [2:0]  opcode;
    logic [11:0] slot;
    logic [2:0]  entry;
    logic [31:0] addr;
    int          gap;
    int          expect_status;
    bit          exact;
    bit          race;
    logic [2:0]  race_status;
    logic [31:0] race_data;
    int          force_tag;
    bit          watch;
    int          probe;
  } item_t;

  typedef struct {
    item_t       item;
    logic [7:0]  tag;
    realtime     accepted;
    longint      serial;
    int          core_epoch;
    bit          resident;
    bit          parked;
    bit          bounded;
    bit          waited_bounded;
    int          fill_beats;
    int          evict_beats;
  } request_t;

  typedef int tag_list_t[$];
  typedef logic [127:0] line_list_t[$];
  typedef realtime time_list_t[$];

  typedef struct {
    logic [2:0]  status;
    logic [31:0] data;
    slot_t       next;
    bit          evicts;
    evict_seq_t  seq;
  } outcome_t;

  slot_list_t map_state [SLOTS];
  slot_list_t old_state [int];
  request_t   pending [int];
  tag_list_t  slot_order [int];
  evict_expect_list_t evict_expected [int];
  evict_seq_list_t evict_observed [int];
  outcome_t   outcomes [$];
  line_list_t float_lines [int];
  time_list_t float_deadlines [int];
  int         floated_fills = 0;
  int         overtaking_fills = 0;
  int         watched_cycles [$];

  int owned_min = 0;
  int owned_max = 0;
  int pub_depth = 6;
  bit pub_depth_known = 1'b0;
  logic [31:0] scratch [$];
  int fill_count = 0;
  int fill_count_pending = 0;
  bit fill_status_unknown = 1'b0;
  int latch_slots [$];
  realtime latch_times [$];
  realtime free_times [$];
  realtime fill_times [$];
  longint serial_next = 0;
  int core_epoch = 0;
  int fab_edges_after_fab = 0;
  int fab_edges_after_core = 0;
  int core_edges_after_core = 0;
  realtime core_asserted_at = 0.0;
  realtime fab_asserted_at = 0.0;
  int held_tag = -1;
  bit fab_resetting = 1'b0;
  bit initialized = 1'b0;
  bit req_ready_seen = 1'b0;
  bit fill_ready_seen = 1'b0;
  int resident_count = 0;
  int resident_max = 0;
  int unbounded_max = 0;
  bit bounded_seen = 1'b0;
  int phase_resident_count = 0;
  int phase_resident_max = 0;
  int phase_over = 0;
  string phase_name = "";
  int evict_beat_count = 0;
  realtime resp_ready_low_at = 0.0;
  realtime evict_ready_low_at = 0.0;
  realtime last_reset_at = 0.0;
  int fill_beat_count = 0;
  int bank_fill_beats [4] = '{0, 0, 0, 0};
  int update_outstanding = 0;
  realtime update_latency = 0.0;
  int evict_seqs_seen = 0;
  int trace_slot = -1;
  initial void'($value$plusargs("trace_slot=%d", trace_slot));
  int first_cycle_requests = 0;
  int first_cycle_fills = 0;
  int held_delivered = 0;
  int status_seen [8];
  realtime last_answer_at [int];
  realtime map_answer_at [int];
  realtime map_accept_at [int];
  bit latency_bound = 1'b0;

  // Answers after a wait, by kind and bank. A phase with waited_bound set records the worst latency from acceptance of each
  // kind, and for a parked access the worst time after the slot's previous
  // answer; the run ends with an idle calibration of each kind seen.
  localparam int KINDS = 6;
  localparam int KIND_LOOKUP_BLOCK = 0;
  localparam int KIND_UPDATE_BLOCK = 1;
  localparam int KIND_SPILL = 2;
  localparam int KIND_REFIT = 3;
  localparam int KIND_EVICT_BLOCK = 4;
  localparam int KIND_EVICT_LINE = 5;
  localparam int KIND_NONE = KINDS;

  bit waited_bound = 1'b0;
  bit waited_seen = 1'b0;
  int waited_max = 0;
  bit answer_from_block;
  int kind_worst [KINDS][4];
  string kind_worst_text [KINDS][4];
  int parked_worst [KINDS + 1][4];
  string parked_worst_text [KINDS + 1][4];
  int idle_cycles [KINDS][4];

  // Requests whose answers a test follows, by probe number
  int probe_next = 0;
  realtime probe_accepted [int];
  realtime probe_answered [int];
  logic [2:0] probe_status [int];
  logic [31:0] probe_data [int];

  initial begin
    foreach (kind_worst[k, b]) kind_worst[k][b] = -1;
    foreach (parked_worst[k, b]) parked_worst[k][b] = -1;
    foreach (idle_cycles[k, b]) idle_cycles[k][b] = -1;
  end

  function automatic int slot_blocks_min(input slot_list_t list);
    int result;
    result = 1;
    foreach (list[i]) if (list[i].kind != POINTER) result = 0;
    return list.size() == 0 ? 0 : result;
  endfunction

  function automatic int slot_blocks_max(input slot_list_t list);
    foreach (list[i]) if (list[i].kind == POINTER) return 1;
    return 0;
  endfunction

  function automatic void dedupe(ref slot_list_t list);
    slot_list_t result;
    foreach (list[i]) begin
      bit seen;
      seen = 1'b0;
      foreach (result[j]) if (same_slot(result[j], list[i])) seen = 1'b1;
      if (!seen) result.push_back(list[i]);
    end
    list = result;
  endfunction

  // Replace a slot's candidates and keep the block and fill counts
  task automatic set_slot(input int slot, input slot_list_t list);
    bit all_counted;
    bit any_counted;
    dedupe(list);
    owned_min -= slot_blocks_min(map_state[slot]);
    owned_max -= slot_blocks_max(map_state[slot]);
    all_counted = 1'b1;
    any_counted = 1'b0;
    foreach (list[i]) begin
      all_counted &= list[i].pending_count;
      any_counted |= list[i].pending_count;
    end
    if (list.size() > 0 && all_counted) begin
      foreach (list[i]) list[i].pending_count = 1'b0;
      fill_count_pending--;
      fill_count = fill_count < 65535 ? fill_count + 1 : 65535;
      dedupe(list);
    end else if (!any_counted && was_pending(slot)) begin
      fill_count_pending--;
    end
    if (list.size() > 16) begin
      fail($sformatf("slot %0d has %0d possible states", slot, list.size()));
      list = list[0:15];
    end
    map_state[slot] = list;
    owned_min += slot_blocks_min(list);
    owned_max += slot_blocks_max(list);
    if (owned_min > BLOCKS) fail($sformatf("%0d slots hold blocks, more than the store has", owned_min));
  endtask

  function automatic bit was_pending(input int slot);
    foreach (map_state[slot][i]) if (map_state[slot][i].pending_count) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void prune_times(ref realtime times[$], input realtime age);
    while (times.size() > 0 && times[0] < $realtime - age) void'(times.pop_front());
  endfunction

  // A block may be missing only when the spares and the allocator can be exhausted
  function automatic bit full_allowed();
    int slack;
    prune_times(free_times, 500.0);
    prune_times(fill_times, 300.0);
    slack = update_outstanding + fill_times.size() + free_times.size();
    return BLOCKS - owned_max - slack <= 4 * pub_depth;
  endfunction

  function automatic bit block_possible();
    prune_times(free_times, 500.0);
    return owned_min < BLOCKS || free_times.size() > 0;
  endfunction

  function automatic evict_seq_t seq_of(input slot_t s);
    evict_seq_t seq;
    seq.data = '0;
    case (s.kind)
      POINTER: begin
        seq.beats = 2;
        seq.plain = 1'b1;
        seq.data[0] = s.pa[3:0];
        seq.data[1] = s.pa[7:4];
      end
      EMPTY: begin
        seq.beats = 1;
        seq.plain = 1'b0;
        seq.data[0] = UNMAPPED_LINE;
      end
      default: begin
        seq.beats = 1;
        seq.plain = 1'b0;
        seq.data[0] = s.line;
      end
    endcase
    return seq;
  endfunction

  function automatic void add_outcome(input logic [2:0] status, input logic [31:0] data, input slot_t next,
                                      input bit evicts, input evict_seq_t seq);
    outcome_t o;
    o.status = status;
    o.data = data;
    o.next = next;
    o.evicts = evicts;
    o.seq = seq;
    outcomes.push_back(o);
  endfunction

  // Slot state once a one-beat fill of a compressed line has reached it
  function automatic slot_t filled_state(input slot_t s, input logic [127:0] line, input logic [1:0] left = 2'd0);
    slot_t next;
    next.kind = COMPRESSED;
    next.line = line;
    next.pa = decode(line);
    next.pending_count = s.pending_count;
    next.floated = left;
    return next;
  endfunction

  // Every outcome that the specification allows for one map request on one slot state
  function automatic void map_outcomes(input slot_t s, input logic [2:0] opcode, input logic [2:0] entry,
                                       input logic [31:0] addr);
    evict_seq_t none;
    block_t pa;
    logic fits;
    logic [127:0] line;
    slot_t next;
    none = '0;
    outcomes.delete();
    case (opcode)
      LOOKUP: begin
        case (s.kind)
          COMPRESSED: add_outcome(OK, s.pa[entry], s, 0, none);
          POINTER: add_outcome(OK_OVERFLOW, s.pa[entry], s, 0, none);
          EMPTY: add_outcome(UNMAPPED, 0, s, 0, none);
          default: add_outcome(ERROR, 0, s, 0, none);
        endcase
      end
      UPDATE: begin
        if (s.kind == EMPTY) begin
          add_outcome(UNMAPPED, 0, s, 0, none);
        end else if (s.kind == MALFORMED) begin
          add_outcome(ERROR, 0, s, 0, none);
        end else begin
          pa = s.pa;
          pa[entry] = addr;
          line = encode(pa, fits);
          next = stored_slot(pa, fits);
          next.pending_count = s.pending_count;
          next.floated = s.floated;
          if (fits || s.kind == POINTER) begin
            add_outcome(fits ? OK : OK_OVERFLOW, 0, next, 0, none);
          end else begin
            if (block_possible()) add_outcome(OK_OVERFLOW, 0, next, 0, none);
            if (full_allowed() || !block_possible()) add_outcome(FULL, 0, s, 0, none);
          end
        end
      end
      EVICT: begin
        next = empty_slot();
        next.pending_count = s.pending_count;
        next.floated = s.floated;
        case (s.kind)
          COMPRESSED: add_outcome(OK, 0, next, 1, seq_of(s));
          POINTER: add_outcome(OK_OVERFLOW, 0, next, 1, seq_of(s));
          EMPTY: add_outcome(UNMAPPED, 0, next, 1, seq_of(s));
          default: add_outcome(ERROR, 0, next, 1, seq_of(s));
        endcase
      end
      default: add_outcome(ERROR, 0, s, 0, none);
    endcase
  endfunction

  function automatic bit is_map_opcode(input logic [2:0] opcode);
    return opcode == LOOKUP || opcode == UPDATE || opcode == EVICT;
  endfunction

  function automatic int answer_key(input int slot, input logic [2:0] opcode);
    return slot * 8 + int'(opcode);
  endfunction

  function automatic int order_key(input item_t item);
    if (is_map_opcode(item.opcode)) return int'(item.slot);
    if (item.opcode == CFG_READ || item.opcode == CFG_WRITE) return SLOTS;
    return -1;
  endfunction

  // ---------------------------------------------------------------------
  // Evict beat matching

  task automatic expect_evict(input int slot, input evict_expect_t expectation);
    if (!evict_expected.exists(slot)) evict_expected[slot] = {};
    evict_expected[slot].push_back(expectation);
    match_evicts(slot);
  endtask

  function automatic string seq_text(input evict_seq_t seq);
    if (seq.beats == 2) return $sformatf("plain %032h %032h", seq.data[0], seq.data[1]);
    return $sformatf("line %032h", seq.data[0]);
  endfunction

  function automatic bit seq_matches(input evict_expect_t expectation, input evict_seq_t seen);
    if (expectation.any) return 1'b1;
    for (int i = 0; i < expectation.alts; i++) if (expectation.alt[i] == seen) return 1'b1;
    return 1'b0;
  endfunction

  typedef struct {
    bit consistent;
    bit settled;
    int owed;
  } evict_match_t;

  // Beats are matched to the answered evicts of their slot in order. An evict that a
  // fabric reset may have dropped is optional, and we keep every way of explaining the
  // beats until the later beats decide, instead of taking the first match.
  function automatic evict_match_t evict_match(input int slot);
    evict_expect_list_t expected;
    evict_seq_list_t observed;
    bit reach [];
    int columns;
    evict_match_t result;
    if (evict_expected.exists(slot)) expected = evict_expected[slot];
    if (evict_observed.exists(slot)) observed = evict_observed[slot];
    columns = observed.size() + 1;
    reach = new[(expected.size() + 1) * columns];
    reach[0] = 1'b1;
    result.consistent = 1'b0;
    result.settled = 1'b0;
    result.owed = -1;
    for (int i = 0; i <= expected.size(); i++) begin
      for (int j = 0; j <= observed.size(); j++) begin
        if (!reach[i * columns + j]) continue;
        if (i < expected.size() && expected[i].optional) reach[(i + 1) * columns + j] = 1'b1;
        if (i < expected.size() && j < observed.size() && seq_matches(expected[i], observed[j])) begin
          reach[(i + 1) * columns + j + 1] = 1'b1;
        end
        if (i == expected.size() || j == observed.size()) result.consistent = 1'b1;
        if (i == expected.size() && j == observed.size()) result.settled = 1'b1;
        if (j == observed.size()) begin
          int owed;
          owed = 0;
          for (int k = i; k < expected.size(); k++) if (!expected[k].optional) owed++;
          if (result.owed < 0 || owed < result.owed) result.owed = owed;
        end
      end
    end
    if (result.owed < 0) result.owed = 0;
    return result;
  endfunction

  task automatic match_evicts(input int slot);
    evict_match_t result;
    evict_expect_list_t expected;
    evict_seq_list_t observed;
    bit any_optional;
    result = evict_match(slot);
    if (evict_expected.exists(slot)) expected = evict_expected[slot];
    if (evict_observed.exists(slot)) observed = evict_observed[slot];
    checks++;
    if (!result.consistent) begin
      string wanted;
      wanted = "nothing";
      foreach (expected[i]) begin
        if (wanted == "nothing" && !expected[i].optional && expected[i].alts > 0) wanted = seq_text(expected[i].alt[0]);
      end
      fail($sformatf("evict of slot %0d sent %s, expected %s", slot, seq_text(observed[observed.size() - 1]), wanted));
      evict_expected.delete(slot);
      evict_observed.delete(slot);
      return;
    end

    // Once every beat is explained and nothing optional is left, the history can go
    any_optional = 1'b0;
    foreach (expected[i]) any_optional |= expected[i].optional;
    if (result.settled && !any_optional) begin
      evict_expected.delete(slot);
      evict_observed.delete(slot);
    end
  endtask

  // ---------------------------------------------------------------------
  // Responses

  task automatic check_cfg(input request_t r, input logic [2:0] status, input logic [31:0] data);
    logic [7:0] address;
    logic [2:0] want_status;
    logic [31:0] want_data;
    bit data_known;
    address = r.item.slot[7:0];
    want_status = ERROR;
    want_data = 0;
    data_known = 1'b1;
    if (r.item.opcode == CFG_READ) begin
      case (address)
        REG_ID: begin
          want_status = OK;
          want_data = ID_VALUE;
        end
        REG_FILL_STATUS: begin
          want_status = OK;
          data_known = 1'b0;
          if (data[15:12] != 0 || data[31:16] > fill_count + fill_count_pending + 1) begin
            fail($sformatf("FILL_STATUS reads %08h with %0d fills counted", data, fill_count));
          end
          if (r.item.exact && !fill_status_unknown && fill_count_pending == 0) begin
            bit latched;
            latched = (fill_count == 0) ? (data[11:0] == 0) : 1'b0;
            foreach (latch_slots[i]) if (data[11:0] == latch_slots[i][11:0]) latched = 1'b1;
            if (data[31:16] != fill_count || !latched) begin
              fail($sformatf("FILL_STATUS reads %08h, expected count %0d and one of %0d latched slots", data,
                             fill_count, latch_slots.size()));
            end
          end
        end
        REG_FREE_BLOCKS: begin
          want_status = OK;
          data_known = 1'b0;
          if (data > BLOCKS - owned_min) fail($sformatf("FREE_BLOCKS reads %0d with %0d blocks held by slots", data, owned_min));
          if (r.item.exact) begin
            int low;
            int high;
            low = BLOCKS - 4 * pub_depth - owned_max;
            high = BLOCKS - 4 * pub_depth - owned_min;
            if (low < 0) low = 0;
            if (high < 0) high = 0;
            if (int'(data) < low || int'(data) > high) begin
              fail($sformatf("FREE_BLOCKS reads %0d after 1 us idle, expected %0d to %0d (%0d to %0d blocks held, depth %0d)",
                             data, low, high, owned_min, owned_max, pub_depth));
            end
          end
        end
        REG_PARAMS: begin
          want_status = OK;
          if (!pub_depth_known) begin
            pub_depth = data[3:0];
            pub_depth_known = 1'b1;
            if (pub_depth < 4 || pub_depth > 8) fail($sformatf("PUB_DEPTH %0d outside 4 to 8", pub_depth));
          end
          want_data = pub_depth;
        end
        REG_SCRATCH: begin
          bit found;
          want_status = OK;
          data_known = 1'b0;
          found = 1'b0;
          foreach (scratch[i]) if (scratch[i] == data) found = 1'b1;
          if (!found) fail($sformatf("SCRATCH reads %08h, expected %08h", data, scratch[0]));
          else scratch = {data};
        end
        default: ;
      endcase
    end else if (r.item.opcode == CFG_WRITE) begin
      if (address == REG_FILL_STATUS) begin
        want_status = OK;
        fill_count = 0;
        fill_status_unknown = 1'b0;
        latch_slots.delete();
        latch_times.delete();
      end else if (address == REG_SCRATCH) begin
        want_status = OK;
        scratch = {r.item.addr};
      end
    end
    checks++;
    if (status != want_status || (data_known && data != want_data) || (!data_known && status != OK)) begin
      fail($sformatf("tag %0d opcode %0d register %02h answered %s %08h, expected %s %08h", r.tag, r.item.opcode,
                     address, status_name(status), data, status_name(want_status), want_data));
    end
  endtask

  // Apply one answered map request to a list of slot states, keeping the states that agree with the answer
  task automatic check_map(input request_t r, input logic [2:0] status, input logic [31:0] data, input bit live);
    slot_list_t prior;
    slot_list_t next_states;
    evict_expect_t expectation;
    string expected;
    int slot;
    bit floating;
    bit before_fill;
    slot = r.item.slot;
    before_fill = 1'b0;
    answer_from_block = 1'b0;
    if (live) settle_float(slot, r.accepted);
    prior = live ? map_state[slot] : old_state[slot];

    // Fills racing this request may come before it, in fill order
    floating = live && float_lines.exists(slot);
    if (floating) begin
      slot_list_t reached;
      int count;
      count = float_lines[slot].size();
      foreach (prior[i]) begin
        slot_t s;
        s = prior[i];
        for (int k = count - int'(prior[i].floated); k < count; k++) begin
          s = filled_state(s, float_lines[slot][k], 2'(count - 1 - k));
          reached.push_back(s);
        end
      end
      foreach (reached[i]) prior.push_back(reached[i]);
    end
    expectation.alts = 0;
    expectation.optional = 1'b0;
    expectation.any = 1'b0;
    expected = "";
    foreach (prior[i]) begin
      map_outcomes(prior[i], r.item.opcode, r.item.entry, r.item.addr);
      foreach (outcomes[k]) begin
        bit agrees;
        agrees = outcomes[k].status == status && outcomes[k].data == data;
        if (r.item.expect_status >= 0 && outcomes[k].status != r.item.expect_status) agrees = 1'b0;
        if (expected == "") expected = $sformatf("%s %08h", status_name(outcomes[k].status), outcomes[k].data);
        if (agrees) begin
          if (prior[i].floated != 0) before_fill = 1'b1;
          if (prior[i].kind == POINTER) answer_from_block = 1'b1;
          next_states.push_back(outcomes[k].next);
          if (outcomes[k].evicts && expectation.alts < 4) begin
            bit seen;
            seen = 1'b0;
            for (int a = 0; a < expectation.alts; a++) if (expectation.alt[a] == outcomes[k].seq) seen = 1'b1;
            if (!seen) begin
              expectation.alt[expectation.alts] = outcomes[k].seq;
              expectation.alts++;
            end
          end
        end
      end
    end
    if (r.item.race && status == r.item.race_status && data == r.item.race_data && next_states.size() == 0) next_states = prior;
    checks++;
    if (next_states.size() == 0) begin
      if (r.item.expect_status >= 0) expected = $sformatf("%s (forced) %s", status_name(r.item.expect_status), expected);
      fail($sformatf("tag %0d opcode %0d slot %0d entry %0d addr %08h answered %s %08h, expected %s", r.tag,
                     r.item.opcode, slot, r.item.entry, r.item.addr, status_name(status), data, expected));
      return;
    end
    if (floating && !before_fill) overtaking_fills++;
    if (live) begin
      if (r.item.opcode == UPDATE || r.item.opcode == EVICT) begin
        if (slot_blocks_max(prior) == 1 && slot_blocks_min(next_states) == 0) free_times.push_back($realtime);
      end
      set_slot(slot, next_states);
      if (expectation.alts > 0) expect_evict(slot, expectation);
      settle_float(slot);
    end else begin
      old_state[slot] = next_states;
    end
  endtask

  // A racing fill has been applied once its fill interval has passed and every
  // request accepted before the interval's end is answered, the one being
  // answered (accepted at answering) included
  task automatic settle_float(input int slot, input realtime answering = -1.0);
    while (float_lines.exists(slot)) begin
      slot_list_t list;
      int count;
      if ($realtime < float_deadlines[slot][0] || (answering >= 0.0 && answering < float_deadlines[slot][0])) return;
      if (slot_order.exists(slot)) begin
        foreach (slot_order[slot][j]) begin
          if (pending.exists(slot_order[slot][j]) && pending[slot_order[slot][j]].accepted < float_deadlines[slot][0]) return;
        end
      end
      count = float_lines[slot].size();
      list = map_state[slot];
      foreach (list[i]) if (int'(list[i].floated) == count) list[i] = filled_state(list[i], float_lines[slot][0], 2'(count - 1));
      if (slot_blocks_max(map_state[slot]) == 1 && slot_blocks_min(list) == 0) free_times.push_back($realtime);
      void'(float_lines[slot].pop_front());
      void'(float_deadlines[slot].pop_front());
      if (count == 1) begin
        float_lines.delete(slot);
        float_deadlines.delete(slot);
      end
      set_slot(slot, list);
    end
  endtask

  task automatic remove_order(input request_t r);
    int key;
    key = order_key(r.item);
    if (key < 0 || !slot_order.exists(key)) return;
    foreach (slot_order[key][i]) begin
      if (slot_order[key][i] == r.tag) begin
        slot_order[key].delete(i);
        break;
      end
    end
  endtask

  function automatic string phase_suffix();
    if (phase_name == "") return "";
    return $sformatf(" (%s)", phase_name);
  endfunction

  // A phase of traffic under the bound, and its summary
  task automatic begin_phase(input string name);
    phase_name = name;
    phase_resident_count = 0;
    phase_resident_max = 0;
    phase_over = 0;
  endtask

  task automatic end_phase();
    checks++;
    if (phase_over > 0) begin
      fail_shown($sformatf("%s: %0d of %0d resident lookups over %0d core cycles, worst %0d", phase_name, phase_over,
                           phase_resident_count, RESIDENT_LIMIT, phase_resident_max));
    end
    phase_name = "";
  endtask

  // One resident lookup measured under the bound
  function automatic void note_resident(input int cycles);
    resident_count++;
    phase_resident_count++;
    if (cycles > resident_max) resident_max = cycles;
    if (cycles > phase_resident_max) phase_resident_max = cycles;
  endfunction

  function automatic int cycles_between(input realtime start, input realtime stop);
    return int'($ceil((stop - start) / CORE_NOMINAL - 0.001));
  endfunction

  // Kind of an answer after a wait, or KIND_NONE for one that the pipeline gives
  function automatic int waited_kind(input logic [2:0] opcode, input logic [2:0] status, input bit from_block);
    case (opcode)
      LOOKUP: return status == OK_OVERFLOW ? KIND_LOOKUP_BLOCK : KIND_NONE;
      UPDATE: begin
        if (status == FULL) return KIND_SPILL;
        if (status == OK_OVERFLOW) return from_block ? KIND_UPDATE_BLOCK : KIND_SPILL;
        if (status == OK && from_block) return KIND_REFIT;
        return KIND_NONE;
      end
      EVICT: return status == OK_OVERFLOW ? KIND_EVICT_BLOCK : KIND_EVICT_LINE;
      default: return KIND_NONE;
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_LOOKUP_BLOCK: return "lookup of an overflowed slot";
      KIND_UPDATE_BLOCK: return "update of an overflowed slot";
      KIND_SPILL: return "spilling update";
      KIND_REFIT: return "refitting update";
      KIND_EVICT_BLOCK: return "evict of an overflowed slot";
      KIND_EVICT_LINE: return "evict of a line";
      default: return "pipeline access";
    endcase
  endfunction

  function automatic void note_waited(input int cycles);
    waited_seen = 1'b1;
    if (cycles > waited_max) waited_max = cycles;
  endfunction

  // Only answers with resp_ready and evict_ready high and no reset since acceptance count
  task automatic note_waited_answer(input request_t r, input logic [2:0] status, input realtime previous_answer);
    int kind;
    int bank;
    int cycles;
    string text;
    kind = waited_kind(r.item.opcode, status, answer_from_block);
    if (kind == KIND_NONE && !r.parked) return;
    if (resp_ready_low_at >= r.accepted || evict_ready_low_at >= r.accepted || last_reset_at >= r.accepted - 2000.0) return;
    bank = r.item.slot[1:0];
    cycles = cycles_between(r.accepted, $realtime);
    note_waited(cycles);
    text = $sformatf("tag %0d slot %0d answered %s at %0.1f ns%s", r.tag, r.item.slot, status_name(status), $realtime,
                     phase_suffix());
    if (r.parked) begin
      int after;
      after = cycles_between(previous_answer, $realtime);
      if (after > parked_worst[kind][bank]) begin
        parked_worst[kind][bank] = after;
        parked_worst_text[kind][bank] = text;
      end
    end else if (cycles > kind_worst[kind][bank]) begin
      kind_worst[kind][bank] = cycles;
      kind_worst_text[kind][bank] = text;
    end
  endtask

  task automatic on_response(input logic [2:0] status, input logic [7:0] tag, input logic [31:0] data);
    request_t r;
    int key;
    bit live;
    realtime previous_answer;
    if (!pending.exists(tag)) begin
      fail($sformatf("response %s %08h for tag %0d, which has no outstanding request", status_name(status), data, tag));
      return;
    end
    status_seen[status]++;
    r = pending[tag];
    if (int'(r.item.slot) == trace_slot && is_map_opcode(r.item.opcode)) begin
      $display("%0.3f ns: slot %0d tag %0d opcode %0d entry %0d answered %s %08h", $realtime, trace_slot, tag,
               r.item.opcode, r.item.entry, status_name(status), data);
    end
    pending.delete(tag);
    tag_busy[tag] = 1'b0;
    if (r.item.probe >= 0) begin
      probe_answered[r.item.probe] = $realtime;
      probe_status[r.item.probe] = status;
      probe_data[r.item.probe] = data;
    end
    if (r.item.opcode == UPDATE) begin
      update_outstanding--;
      update_latency = $realtime - r.accepted;
    end
    key = order_key(r.item);
    live = (r.core_epoch == core_epoch);
    if (r.item.watch) watched_cycles.push_back(int'($ceil(($realtime - r.accepted) / CORE_NOMINAL - 0.001)));

    // RESET only for a request that a core reset overtook
    if (status == RESET) begin
      checks++;
      if (live) fail($sformatf("tag %0d answered RESET with no core reset since its acceptance", tag));
      if (data != 0) fail($sformatf("RESET answer for tag %0d carries data %08h", tag, data));
      remove_order(r);
      return;
    end
    if (!live) begin
      checks++;
      if (fab_edges_after_core > 4 && int'(tag) != held_tag) begin
        fail($sformatf("tag %0d answered %s after a core reset, but was not the presented response", tag,
                       status_name(status)));
      end
      if (int'(tag) == held_tag) begin
        held_tag = -1;
        held_delivered++;
      end
    end

    previous_answer = (key >= 0 && last_answer_at.exists(key)) ? last_answer_at[key] : 0.0;
    if (key >= 0) last_answer_at[key] = $realtime;
    if (is_map_opcode(r.item.opcode)) map_answer_at[answer_key(r.item.slot, r.item.opcode)] = $realtime;

    // One slot answers in acceptance order
    if (key >= 0 && live) begin
      checks++;
      if (slot_order[key].size() == 0 || slot_order[key][0] != tag) begin
        fail($sformatf("tag %0d of %s %0d answered ahead of tag %0d accepted before it", tag,
                       key == SLOTS ? "register" : "slot", r.item.slot, slot_order[key].size() ? slot_order[key][0] : -1));
      end
      remove_order(r);
    end

    if (!live && key != SLOTS && is_map_opcode(r.item.opcode)) begin
      if (old_state.exists(r.item.slot)) check_map(r, status, data, 1'b0);
      return;
    end
    if (!live) return;
    if (is_map_opcode(r.item.opcode)) begin
      check_map(r, status, data, 1'b1);
      if (r.waited_bounded) note_waited_answer(r, status, previous_answer);
    end else if (key == SLOTS) begin
      check_cfg(r, status, data);
    end else begin
      checks++;
      if (status != ERROR || data != 0) begin
        fail($sformatf("reserved opcode %0d answered %s %08h, expected ERROR 0", r.item.opcode, status_name(status), data));
      end
    end

    // Resident lookup latency. Under the bound, fill and evict traffic below one beat
    // in four core cycles while the lookup is outstanding; elsewhere no evict_ready
    // low in the 500 ns before it.
    if (r.resident && (status == OK || status == UNMAPPED) && resp_ready_low_at < r.accepted - 500.0
        && last_reset_at < r.accepted - 2000.0
        && real'(fill_beat_count - r.fill_beats) * 4.0 * CORE_NOMINAL < $realtime - r.accepted
        && (r.bounded ? real'(evict_beat_count - r.evict_beats) * 4.0 * CORE_NOMINAL < $realtime - r.accepted
                      : evict_ready_low_at < r.accepted - 500.0)) begin
      int cycles;
      cycles = int'($ceil(($realtime - r.accepted) / CORE_NOMINAL - 0.001));
      if (r.bounded) begin
        note_resident(cycles);
        checks++;
        if (cycles > RESIDENT_LIMIT) begin
          phase_over++;
          fail($sformatf("resident lookup tag %0d slot %0d took %0d core cycles%s", tag, r.item.slot, cycles,
                         phase_suffix()));
        end
      end else if (cycles > unbounded_max) begin
        unbounded_max = cycles;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Fills

  task automatic apply_fill(input int slot, input logic plain, input logic [127:0] data0, input logic [127:0] data1,
                            input bit race = 1'b0);
    slot_list_t next_states;
    bit counted;
    bit maybe;
    if (slot == trace_slot) $display("%0.3f ns: slot %0d filled, plain %0d, %032h %032h", $realtime, slot, plain, data0, data1);
    settle_float(slot);

    // A racing fill may be applied before or after each request of its slot
    // that is unanswered or accepted within the fill interval (request, then
    // fill, and fill, then request), and every later request sees it. Up to
    // three such fills of a slot float at once, applied in fill order.
    if (race) begin
      logic [127:0] line;
      logic fits;
      bit waiting;
      line = plain ? encode({data1, data0}, fits) : data0;
      if (!plain) fits = classify(data0) == COMPRESSED;
      waiting = slot_order.exists(slot) && slot_order[slot].size() > 0;
      checks++;
      if (!fits || (float_lines.exists(slot) && float_lines[slot].size() >= 3)) begin
        if (waiting) fail($sformatf("racing fill of slot %0d does not give a compressed line, or a fourth floats", slot));
      end else begin
        next_states = map_state[slot];
        foreach (next_states[i]) next_states[i].floated++;
        if (!float_lines.exists(slot)) begin
          float_lines[slot] = {};
          float_deadlines[slot] = {};
        end
        float_lines[slot].push_back(line);
        float_deadlines[slot].push_back($realtime + FILL_INTERVAL);
        if (waiting) floated_fills++;
        if (slot_blocks_max(map_state[slot]) == 1) free_times.push_back($realtime);
        fill_times.push_back($realtime);
        set_slot(slot, next_states);
        return;
      end
    end
    foreach (map_state[slot][i]) begin
      slot_t s;
      slot_t next;
      s = map_state[slot][i];
      if (!plain) begin
        logic [1:0] kind;
        kind = classify(data0);
        if (kind == COMPRESSED) begin
          next.kind = COMPRESSED;
          next.line = data0;
          next.pa = decode(data0);
          next.pending_count = s.pending_count;
          next.floated = 1'b0;
        end else begin
          next = empty_slot();
          next.pending_count = s.pending_count;
          if (kind != EMPTY) counted = 1'b1;
        end
        next_states.push_back(next);
      end else begin
        block_t pa;
        logic fits;
        logic [127:0] line;
        pa = {data1, data0};
        line = encode(pa, fits);
        next = stored_slot(pa, fits);
        next.pending_count = s.pending_count;
        if (fits || s.kind == POINTER) begin
          next_states.push_back(next);
        end else begin
          begin
            bit can_block;
            bit can_fail;
            can_block = block_possible();
            can_fail = full_allowed() || !can_block;
            if (can_block) next_states.push_back(next);
            if (can_fail) begin
              next = empty_slot();
              if (can_block) begin
                if (s.pending_count) fill_status_unknown = 1'b1;
                next.pending_count = 1'b1;
                maybe = 1'b1;
              end else begin
                counted = 1'b1;
              end
              next_states.push_back(next);
            end
          end
        end
      end
    end
    if (slot_blocks_max(map_state[slot]) == 1) free_times.push_back($realtime);
    fill_times.push_back($realtime);
    if (maybe) fill_count_pending++;
    if (counted) fill_count = fill_count < 65535 ? fill_count + 1 : 65535;
    if (counted || maybe) begin
      latch_slots.push_back(slot);
      latch_times.push_back($realtime);
      // Only a fill that is surely counted ends the chance of an older one
      // being the last counted
      while (counted && latch_times.size() > 1 && latch_times[0] < $realtime - FILL_INTERVAL) begin
        void'(latch_times.pop_front());
        void'(latch_slots.pop_front());
      end
    end
    set_slot(slot, next_states);
  endtask

  // ---------------------------------------------------------------------
  // Request driver

  item_t send_queue [$];
  bit tag_busy [256];
  int tag_next = 0;
  realtime fill_done_at [int];
  bit fill_busy [int];
  bit req_accepted = 1'b0;
  item_t req_item;
  int gap_left = 0;

  function automatic bit slot_blocked(input item_t item);
    if (item.race || !is_map_opcode(item.opcode)) return 1'b0;
    if (fill_busy.exists(item.slot) && fill_busy[item.slot]) return 1'b1;
    if (fill_done_at.exists(item.slot) && $realtime < fill_done_at[item.slot] + FILL_INTERVAL + 2.0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int free_tag(input int forced);
    if (forced >= 0) return tag_busy[forced] ? -1 : forced;
    for (int i = 0; i < 256; i++) begin
      int t;
      t = (tag_next + i) % 256;
      if (!tag_busy[t]) return t;
    end
    return -1;
  endfunction

  initial begin : request_driver
    forever begin
      @(negedge fab_clk);
      if (req_valid && req_accepted) req_valid = 1'b0;
      req_accepted = 1'b0;
      if (!req_valid && send_queue.size() > 0) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (!slot_blocked(send_queue[0])) begin
          int t;
          t = free_tag(send_queue[0].force_tag);
          if (t >= 0) begin
            req_item = send_queue.pop_front();
            tag_busy[t] = 1'b1;
            tag_next = (t + 1) % 256;
            req_opcode = req_item.opcode;
            req_slot = req_item.slot;
            req_entry = req_item.entry;
            req_addr = req_item.addr;
            req_tag = t[7:0];
            req_valid = 1'b1;
            if (send_queue.size() > 0) gap_left = send_queue[0].gap;
          end
        end
      end
    end
  end

  // Fill driver
  typedef struct {
    logic [11:0]  slot;
    logic         plain;
    logic [127:0] data0;
    logic [127:0] data1;
    int           gap;
    bit           race;
  } fill_item_t;

  fill_item_t fill_queue [$];
  fill_item_t fill_current;
  bit fill_active = 1'b0;
  bit fill_second = 1'b0;
  bit fill_accepted = 1'b0;
  int fill_gap_left = 0;
  bit fill_abort = 1'b0;

  // A first beat taken in the cycles before a core reset acts belongs to the old map,
  // so the second beat that follows the reset completes nothing.
  int fill_head_epoch = 0;

  initial begin : fill_driver
    forever begin
      @(negedge core_clk);
      if (fill_abort) begin
        fill_abort = 1'b0;
        fill_valid = 1'b0;
        if (fill_active) fill_busy[fill_current.slot] = 1'b0;
        fill_active = 1'b0;
        fill_accepted = 1'b0;
      end
      if (fill_valid && fill_accepted) begin
        fill_valid = 1'b0;
        if (fill_current.plain && !fill_second) begin
          fill_second = 1'b1;
        end else begin
          fill_active = 1'b0;
        end
      end
      fill_accepted = 1'b0;
      if (fill_active && !fill_valid) begin
        fill_valid = ($urandom_range(0, 3) != 0);
        fill_slot = fill_current.slot;
        fill_plain = fill_current.plain;
        fill_last = 1'b1;
        fill_data = fill_current.data1;
      end else if (!fill_active && fill_queue.size() > 0) begin
        if (fill_gap_left > 0) begin
          fill_gap_left--;
        end else if (fill_queue[0].race || (!(slot_order.exists(fill_queue[0].slot) && slot_order[fill_queue[0].slot].size() > 0)
                     && !queued_request(fill_queue[0].slot))) begin
          fill_current = fill_queue.pop_front();
          fill_active = 1'b1;
          fill_second = 1'b0;
          fill_busy[fill_current.slot] = 1'b1;
          fill_slot = fill_current.slot;
          fill_plain = fill_current.plain;
          fill_last = !fill_current.plain;
          fill_data = fill_current.data0;
          fill_valid = 1'b1;
          if (fill_queue.size() > 0) fill_gap_left = fill_queue[0].gap;
        end
      end
    end
  end

  function automatic bit queued_request(input int slot);
    if (req_valid && is_map_opcode(req_item.opcode) && req_item.slot == slot) return 1'b1;
    foreach (send_queue[i]) if (is_map_opcode(send_queue[i].opcode) && send_queue[i].slot == slot && !send_queue[i].race) return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // Port monitors

  logic         resp_valid_q = 1'b0;
  logic         resp_ready_q = 1'b0;
  logic [2:0]   resp_status_q;
  logic [7:0]   resp_tag_q;
  logic [31:0]  resp_data_q;
  logic         evict_valid_q = 1'b0;
  logic         evict_ready_q = 1'b0;
  logic [11:0]  evict_slot_q;
  logic         evict_plain_q;
  logic         evict_last_q;
  logic [127:0] evict_data_q;
  bit           evict_half = 1'b0;
  logic [11:0]  evict_half_slot;
  logic [127:0] evict_half_data;
  int           accepted_total = 0;
  realtime      first_accept = 0.0;
  realtime      last_accept = 0.0;
  bit           counting = 1'b0;
  int           counted_accepts = 0;
  int           fill_low_run = 0;
  int           fill_low_max = 0;
  bit           fill_watch = 1'b0;

  always @(posedge fab_clk) begin : fabric_monitor
    bit fab_in_reset;
    bit core_in_reset;
    if (fab_edges_after_fab < 1000) fab_edges_after_fab++;
    if (fab_edges_after_core < 1000) fab_edges_after_core++;
    fab_in_reset = !fab_rst_n && fab_edges_after_fab > 3;
    core_in_reset = !core_rst_n && fab_edges_after_core > 4;
    if (!resp_ready) resp_ready_low_at = $realtime;
    if (req_ready === 1'b1) req_ready_seen = 1'b1;

    // Control outputs known once the first reset has acted
    if (initialized && ($isunknown(req_ready) || $isunknown(resp_valid))) fail("req_ready or resp_valid unknown");
    if (resp_valid === 1'b1 && $isunknown({resp_status, resp_tag, resp_data})) fail("response payload unknown while valid");

    // Ports closed during reset
    if (fab_in_reset && req_ready !== 1'b0) fail($sformatf("req_ready high during the fabric reset asserted at %0.3f ns", fab_asserted_at));
    if (fab_in_reset && resp_valid !== 1'b0) fail($sformatf("resp_valid high during the fabric reset asserted at %0.3f ns", fab_asserted_at));
    if (core_in_reset && req_ready !== 1'b0) fail($sformatf("req_ready high during the core reset asserted at %0.3f ns", core_asserted_at));

    // Presented response held until taken
    if (resp_valid_q && !resp_ready_q && fab_rst_n && !(fab_resetting)) begin
      checks++;
      if (resp_valid !== 1'b1 || resp_status !== resp_status_q || resp_tag !== resp_tag_q || resp_data !== resp_data_q) begin
        fail($sformatf("presented response tag %0d changed or was withdrawn before resp_ready", resp_tag_q));
      end
    end

    // RESET answers come before req_ready rises
    if (req_ready === 1'b1 && core_rst_n && fab_edges_after_core > 4 && !fab_resetting) begin
      foreach (pending[t]) begin
        if (pending[t].core_epoch != core_epoch) begin
          fail($sformatf("req_ready high while tag %0d still waits for its RESET answer", t));
          break;
        end
      end
    end

    // Transfers before the power-up reset has acted are not judged
    if (initialized && resp_valid === 1'b1 && resp_ready) on_response(resp_status, resp_tag, resp_data);

    if (initialized && req_valid && req_ready === 1'b1) begin
      request_t r;
      int key;
      req_accepted = 1'b1;
      r.item = req_item;
      r.tag = req_tag;
      r.accepted = $realtime;
      r.serial = serial_next++;
      r.core_epoch = (!core_rst_n || fab_edges_after_core <= 4) ? core_epoch - 1 : core_epoch;
      if (core_in_reset) fail("request accepted during core reset");
      key = order_key(req_item);
      r.resident = (req_item.opcode == LOOKUP) && !(slot_order.exists(key) && slot_order[key].size() > 0)
                   && !(last_answer_at.exists(key) && last_answer_at[key] >= $realtime);
      r.parked = is_map_opcode(req_item.opcode) && slot_order.exists(key) && slot_order[key].size() > 0;
      r.waited_bounded = waited_bound;
      if (req_item.probe >= 0) probe_accepted[req_item.probe] = $realtime;
      r.fill_beats = fill_beat_count;
      r.evict_beats = evict_beat_count;
      r.bounded = latency_bound;
      if (latency_bound) bounded_seen = 1'b1;
      if (pending.exists(req_tag)) fail($sformatf("tag %0d accepted twice", req_tag));
      if (int'(req_item.slot) == trace_slot && is_map_opcode(req_item.opcode)) begin
        $display("%0.3f ns: slot %0d tag %0d opcode %0d entry %0d addr %08h accepted", $realtime, trace_slot, req_tag,
                 req_item.opcode, req_item.entry, req_item.addr);
      end
      pending[req_tag] = r;
      if (is_map_opcode(req_item.opcode)) map_accept_at[answer_key(req_item.slot, req_item.opcode)] = $realtime;
      if (req_item.opcode == UPDATE) update_outstanding++;
      if (key >= 0) begin
        if (!slot_order.exists(key)) slot_order[key] = {};
        slot_order[key].push_back(req_tag);
      end
      accepted_total++;
      if (counting) begin
        if (counted_accepts == 0) first_accept = $realtime;
        last_accept = $realtime;
        counted_accepts++;
      end
    end

    // The reset is seen: keep the presented response, drop the fabric's outstanding tags.
    // A fabric reset asserted just before may not have acted yet, and the response can still be taken.
    if (initialized && fab_edges_after_core == 4 && !core_rst_n && resp_valid === 1'b1 && !resp_ready && !fab_in_reset) begin
      held_tag = resp_tag;
    end
    if (initialized && fab_edges_after_fab == 3 && !fab_rst_n) orphan_requests();

    resp_valid_q = (resp_valid === 1'b1);
    resp_ready_q = resp_ready;
    resp_status_q = resp_status;
    resp_tag_q = resp_tag;
    resp_data_q = resp_data;
  end

  always @(posedge core_clk) begin : core_monitor
    bit core_in_reset;
    if (core_edges_after_core < 1000) core_edges_after_core++;
    core_in_reset = !core_rst_n && core_edges_after_core > 3;
    if (!evict_ready) evict_ready_low_at = $realtime;
    if (fill_ready === 1'b1) fill_ready_seen = 1'b1;
    if (fill_valid && fill_ready !== 1'b1) fill_low_run++;
    else fill_low_run = 0;
    if (fill_watch && fill_low_run > fill_low_max) fill_low_max = fill_low_run;
    if (initialized && ($isunknown(fill_ready) || $isunknown(evict_valid))) fail("fill_ready or evict_valid unknown");
    if (evict_valid === 1'b1 && $isunknown({evict_slot, evict_plain, evict_last, evict_data})) fail("evict payload unknown while valid");
    if (core_in_reset && fill_ready !== 1'b0) fail($sformatf("fill_ready high during the core reset asserted at %0.3f ns", core_asserted_at));
    if (core_in_reset && evict_valid !== 1'b0) fail($sformatf("evict_valid high during the core reset asserted at %0.3f ns", core_asserted_at));

    // Presented evict beat held until taken
    if (evict_valid_q && !evict_ready_q && core_rst_n) begin
      checks++;
      if (evict_valid !== 1'b1 || evict_slot !== evict_slot_q || evict_plain !== evict_plain_q
          || evict_last !== evict_last_q || evict_data !== evict_data_q) begin
        fail($sformatf("evict beat of slot %0d changed or was withdrawn before evict_ready", evict_slot_q));
      end
    end

    if (initialized && fill_valid && fill_ready === 1'b1) begin
      fill_accepted = 1'b1;
      fill_beat_count++;
      bank_fill_beats[fill_slot[1:0]]++;
      if (core_in_reset) fail("fill beat accepted during core reset");
      if (fill_plain && !fill_last) fill_head_epoch = core_rst_n ? core_epoch : core_epoch - 1;
      if (fill_last) begin
        if (fill_active && core_rst_n && (!fill_plain || fill_head_epoch == core_epoch)) begin
          apply_fill(fill_slot, fill_plain, fill_plain ? fill_current.data0 : fill_data, fill_data, fill_current.race);
        end else if (int'(fill_slot) == trace_slot) begin
          $display("%0.3f ns: slot %0d fill cut off by a core reset", $realtime, trace_slot);
        end
        fill_done_at[fill_slot] = $realtime;
        fill_busy[fill_slot] = 1'b0;
      end
    end

    // A beat taken once the core reset is asserted belongs to an evict that
    // the reset cuts, which the map manager treats as lost
    if (initialized && evict_valid === 1'b1 && evict_ready && !core_rst_n) begin
      evict_beat_count++;
    end else if (initialized && evict_valid === 1'b1 && evict_ready) begin
      evict_seq_t seq;
      int slot;
      slot = evict_slot;
      seq = '0;
      evict_beat_count++;
      checks++;
      if (evict_half) begin
        if (!evict_plain || !evict_last || evict_slot != evict_half_slot) begin
          fail($sformatf("second beat of the plain evict of slot %0d missing", evict_half_slot));
        end
        seq.beats = 2;
        seq.plain = 1'b1;
        seq.data[0] = evict_half_data;
        seq.data[1] = evict_data;
        evict_half = 1'b0;
        observe_evict(evict_half_slot, seq);
      end else if (evict_plain) begin
        if (evict_last) fail($sformatf("plain evict of slot %0d has one beat", slot));
        evict_half = 1'b1;
        evict_half_slot = evict_slot;
        evict_half_data = evict_data;
      end else begin
        if (!evict_last) fail($sformatf("line evict of slot %0d without evict_last", slot));
        seq.beats = 1;
        seq.plain = 1'b0;
        seq.data[0] = evict_data;
        observe_evict(slot, seq);
      end
    end

    evict_valid_q = (evict_valid === 1'b1);
    evict_ready_q = evict_ready;
    evict_slot_q = evict_slot;
    evict_plain_q = evict_plain;
    evict_last_q = evict_last;
    evict_data_q = evict_data;
  end

  task automatic observe_evict(input int slot, input evict_seq_t seq);
    if (!core_rst_n) return;
    evict_seqs_seen++;
    if (slot == trace_slot) $display("%0.3f ns: slot %0d evict beats %s", $realtime, slot, seq_text(seq));
    if (!evict_observed.exists(slot)) evict_observed[slot] = {};
    evict_observed[slot].push_back(seq);
    match_evicts(slot);
  endtask

  // ---------------------------------------------------------------------
  // Reset effects on the scoreboard

  // Called by the task that asserts the reset, so that the monitors never see the pin ahead of the bookkeeping
  task automatic note_core_reset();
    core_asserted_at = $realtime;
    $display("%0.3f ns: core reset asserted", $realtime);
    if (initialized) begin
      last_reset_at = $realtime;
      core_epoch++;
      fab_edges_after_core = 0;
      core_edges_after_core = 0;
      held_tag = -1;
      old_state.delete();
      foreach (pending[t]) old_state[pending[t].item.slot] = map_state[pending[t].item.slot];
      slot_order.delete();
      wipe_map();
      bank_fill_beats = '{0, 0, 0, 0};
      if (fill_active) fill_abort = 1'b1;
      evict_half = 1'b0;
    end
  endtask

  always @(posedge core_rst_n) begin : core_reset_released
    fork
      begin
        @(posedge fab_clk);
        if (req_valid && fab_rst_n) first_cycle_requests++;
      end
      begin
        @(posedge core_clk);
        if (fill_valid) first_cycle_fills++;
      end
    join_none
    evict_expected.delete();
    evict_observed.delete();
    evict_half = 1'b0;
    fork
      watch_ports_open();
    join_none
  end

  task automatic wipe_map();
    slot_list_t unmapped;
    unmapped = {empty_slot()};
    for (int s = 0; s < SLOTS; s++) map_state[s] = unmapped;
    owned_min = 0;
    owned_max = 0;
    scratch = {32'h0};
    fill_count = 0;
    fill_count_pending = 0;
    fill_status_unknown = 1'b0;
    latch_slots.delete();
    latch_times.delete();
    free_times.delete();
    fill_times.delete();
    evict_expected.delete();
    evict_observed.delete();
    fill_done_at.delete();
    float_lines.delete();
    float_deadlines.delete();
  endtask

  // Ports open again within 1,100 core cycles of the release
  task automatic watch_ports_open();
    int epoch;
    int opened_at = -1;
    realtime released;
    epoch = core_epoch;
    released = $realtime;
    req_ready_seen = 1'b0;
    fill_ready_seen = 1'b0;
    for (int cycle = 1; cycle <= 1100; cycle++) begin
      @(posedge core_clk);
      if (fill_ready_seen && opened_at < 0) opened_at = cycle;
    end
    if (opened_at >= 0) $display("%0.3f ns: fill_ready rose %0d core cycles after the core reset", $realtime, opened_at);
    if (epoch != core_epoch || !core_rst_n || !fab_rst_n || last_reset_at > released) return;
    if (!fill_ready_seen && evict_ready_low_at < released) fail("fill_ready still low 1,100 core cycles after the core reset");
    if (!req_ready_seen && resp_ready_low_at < released && evict_ready_low_at < released) begin
      fail("req_ready still low 1,100 core cycles after the core reset");
    end
  endtask

  task automatic note_fab_reset();
    fab_asserted_at = $realtime;
    $display("%0.3f ns: fabric reset asserted", $realtime);
    if (initialized) begin
      last_reset_at = $realtime;
      fab_resetting = 1'b1;
      fab_edges_after_fab = 0;
    end
  endtask

  always @(posedge fab_rst_n) begin : fab_reset_released
    fab_resetting = 1'b0;
    fork
      begin
        @(posedge fab_clk);
        if (req_valid && core_rst_n) first_cycle_requests++;
      end
    join_none
  end

  // Requests left unanswered by a fabric reset take effect or not, in acceptance order
  task automatic orphan_requests();
    request_t orphans [$];
    slot_list_t frontier [int];
    foreach (pending[t]) orphans.push_back(pending[t]);
    orphans.sort(x) with (x.serial);
    pending.delete();
    slot_order.delete();
    held_tag = -1;
    for (int t = 0; t < 256; t++) tag_busy[t] = 1'b0;
    update_outstanding = 0;
    if (req_valid) tag_busy[req_tag] = 1'b1;
    foreach (orphans[i]) begin
      request_t r;
      r = orphans[i];
      if (r.core_epoch != core_epoch) continue;
      if (is_map_opcode(r.item.opcode)) begin
        slot_list_t reach;
        slot_list_t all;
        evict_expect_t expectation;
        reach = map_state[r.item.slot];
        all = reach;
        expectation.alts = 0;
        expectation.optional = 1'b1;
        expectation.any = 1'b0;
        if (frontier.exists(r.item.slot)) reach = frontier[r.item.slot];
        frontier[r.item.slot] = {};
        foreach (reach[c]) begin
          map_outcomes(reach[c], r.item.opcode, r.item.entry, r.item.addr);
          foreach (outcomes[k]) begin
            all.push_back(outcomes[k].next);
            frontier[r.item.slot].push_back(outcomes[k].next);
            if (outcomes[k].evicts) begin
              if (expectation.alts < 4) begin
                expectation.alt[expectation.alts] = outcomes[k].seq;
                expectation.alts++;
              end else begin
                expectation.any = 1'b1;
              end
            end
          end
        end
        set_slot(r.item.slot, all);
        if (expectation.alts > 0) expect_evict(r.item.slot, expectation);
      end else if (r.item.opcode == CFG_WRITE && r.item.slot[7:0] == REG_SCRATCH) begin
        scratch.push_back(r.item.addr);
      end else if (r.item.opcode == CFG_WRITE && r.item.slot[7:0] == REG_FILL_STATUS) begin
        fill_status_unknown = 1'b1;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Stimulus helpers

  function automatic item_t make_item(input logic [2:0] opcode, input int slot, input int entry, input logic [31:0] addr);
    item_t item;
    item.opcode = opcode;
    item.slot = slot[11:0];
    item.entry = entry[2:0];
    item.addr = addr;
    item.gap = 0;
    item.expect_status = -1;
    item.exact = 1'b0;
    item.race = 1'b0;
    item.race_status = 0;
    item.race_data = 0;
    item.force_tag = -1;
    item.watch = 1'b0;
    item.probe = -1;
    return item;
  endfunction

  task automatic send(input logic [2:0] opcode, input int slot, input int entry = 0, input logic [31:0] addr = 0,
                      input int gap = 0);
    item_t item;
    item = make_item(opcode, slot, entry, addr);
    item.gap = gap;
    send_queue.push_back(item);
  endtask

  task automatic send_expect(input logic [2:0] opcode, input int slot, input int entry, input logic [31:0] addr,
                             input logic [2:0] status);
    item_t item;
    item = make_item(opcode, slot, entry, addr);
    item.expect_status = status;
    send_queue.push_back(item);
  endtask

  task automatic send_exact_read(input logic [7:0] address);
    item_t item;
    item = make_item(CFG_READ, address, 0, 0);
    item.exact = 1'b1;
    send_queue.push_back(item);
  endtask

  task automatic fill_line(input int slot, input logic [127:0] line, input int gap = 0);
    fill_item_t item;
    item.slot = slot[11:0];
    item.plain = 1'b0;
    item.data0 = line;
    item.data1 = line;
    item.gap = gap;
    item.race = 1'b0;
    fill_queue.push_back(item);
  endtask

  // A one-beat fill sent at once, while requests of its slot may still be unanswered
  task automatic fill_line_racing(input int slot, input logic [127:0] line);
    fill_item_t item;
    item.slot = slot[11:0];
    item.plain = 1'b0;
    item.data0 = line;
    item.data1 = line;
    item.gap = 0;
    item.race = 1'b1;
    fill_queue.push_back(item);
  endtask

  task automatic fill_block(input int slot, input block_t pa, input int gap = 0);
    fill_item_t item;
    item.slot = slot[11:0];
    item.plain = 1'b1;
    item.data0 = pa[3:0];
    item.data1 = pa[7:4];
    item.gap = gap;
    item.race = 1'b0;
    fill_queue.push_back(item);
  endtask

  function automatic int slot_of(input int bank, input int line);
    return (line * 4 + bank) % SLOTS;
  endfunction

  function automatic int outstanding_live();
    int count;
    count = 0;
    foreach (pending[t]) count++;
    return count;
  endfunction

  // Everything sent, filled and answered
  task automatic wait_idle(input realtime limit = 50000.0);
    realtime start;
    start = $realtime;
    while (send_queue.size() > 0 || req_valid || fill_queue.size() > 0 || fill_active || outstanding_live() > 0) begin
      @(posedge fab_clk);
      if ($realtime - start > limit) begin
        abort_run($sformatf("no progress: %0d requests queued, %0d outstanding, %0d fills queued", send_queue.size(),
                            outstanding_live(), fill_queue.size()));
      end
    end
  endtask

  function automatic int evicts_waiting();
    int count;
    count = 0;
    foreach (evict_expected[s]) count += evict_match(s).owed;
    return count;
  endfunction

  // Idle for 1 us so that every bank holds its spares again
  task automatic quiesce();
    realtime start;
    wait_idle();
    start = $realtime;
    while (evicts_waiting() > 0 && $realtime - start < 20000.0) @(posedge core_clk);
    #1100.0;
  endtask

  task automatic check_free_blocks();
    quiesce();
    send_exact_read(REG_FREE_BLOCKS);
    wait_idle();
  endtask

  task automatic check_fill_status();
    quiesce();
    send_exact_read(REG_FILL_STATUS);
    wait_idle();
  endtask

  task automatic wait_ready(input realtime limit = 5000.0);
    realtime start;
    start = $realtime;
    while (req_ready !== 1'b1) begin
      @(posedge fab_clk);
      if ($realtime - start > limit) abort_run("req_ready did not rise after reset");
    end
  endtask

  // Ready inputs change between clock edges only
  task automatic set_evict_ready(input logic value);
    @(negedge core_clk);
    evict_ready = value;
  endtask

  task automatic set_resp_ready(input logic value);
    @(negedge fab_clk);
    resp_ready = value;
  endtask

  // Assert off the clock edges so that the simulators agree on the first edge that sees it
  task automatic core_reset(input realtime length = 20.0);
    #0.05;
    core_rst_n = 1'b0;
    note_core_reset();
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset(input realtime length = 20.0);
    #0.05;
    fab_rst_n = 1'b0;
    note_fab_reset();
    #(length);
    fab_rst_n = 1'b1;
  endtask

  task automatic both_reset(input realtime length = 20.0, input realtime skew = 0.0);
    fork
      core_reset(length);
      begin
        #(skew);
        fab_reset(length);
      end
    join
  endtask

  // Reset from power-up at the minimum length, then learn the buffer depth
  task automatic start_run();
    fab_edges_after_fab = 0;
    fab_edges_after_core = 0;
    core_edges_after_core = 0;
    #(20.0 - $realtime);
    initialized = 1'b1;
    wipe_map();
    core_epoch = 1;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    last_reset_at = $realtime;
    wait_ready(2000.0);
    send(CFG_READ, REG_PARAMS);
    send(CFG_READ, REG_ID);
    wait_idle();
    if (!pub_depth_known) fail("PARAMS was not read");
    checks++;
    if (expect_pub_depth > 0 && pub_depth != expect_pub_depth) begin
      fail_shown($sformatf("PARAMS reads PUB_DEPTH %0d, built %0d", pub_depth, expect_pub_depth));
    end
  endtask

  task automatic abort_run(input string message);
    fail(message);
    finished = 1'b1;
    $finish;
  endtask

  task automatic finish_run();
    realtime start;
    set_evict_ready(1'b1);
    set_resp_ready(1'b1);
    wait_idle();
    check_waited_bounds();
    start = $realtime;
    while (evicts_waiting() > 0 && $realtime - start < 20000.0) @(posedge core_clk);
    repeat (50) @(posedge core_clk);
    foreach (evict_expected[s]) begin
      evict_match_t result;
      result = evict_match(s);
      if (result.owed > 0) fail($sformatf("evict of slot %0d answered but its beats never came", s));
      else if (!result.settled) fail($sformatf("evict beats of slot %0d without an evict", s));
    end
    foreach (evict_observed[s]) begin
      if (!evict_expected.exists(s) && evict_observed[s].size() > 0) fail($sformatf("evict beats of slot %0d without an evict", s));
    end
    if (evict_half) fail("plain evict cut after its first beat");
    $display("answers OK %0d, OK_OVERFLOW %0d, UNMAPPED %0d, FULL %0d, RESET %0d, ERROR %0d; evicts %0d; fill beats %0d",
             status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4], status_seen[7],
             evict_seqs_seen, fill_beat_count);
    $display("resident lookups under the rated load %0d, worst %0d core cycles; other resident lookups worst %0d",
             resident_count, resident_max, unbounded_max);
    if (bounded_seen) $display("FIGURE resident_lookup_cycles_max %0d", resident_max);
    if (waited_seen) $display("FIGURE waited_answer_cycles_max %0d", waited_max);
    finished = 1'b1;
    $finish;
  endtask

  // Watchdog, renewed at the start of each segment
  realtime watchdog_limit = 60000.0;
  realtime watchdog_deadline = 60000.0;

  initial begin : watchdog
    #1.0;
    watchdog_limit = test_name inside {"reset_sweep", "spill"} ? 150000.0 : 60000.0;
    watchdog_deadline = watchdog_limit;
    while ($realtime < watchdog_deadline) #(watchdog_deadline - $realtime);
    abort_run($sformatf("watchdog: test %s still running at %0.0f ns, %0.0f ns into its segment", test_name,
                        watchdog_deadline, watchdog_limit));
  end

  // Segment k of a run reseeds the random numbers with its own seed
  int segment_seed = 0;

  task automatic begin_segment(input int index);
    watchdog_deadline = $realtime + watchdog_limit;
    segment_seed = segment_seeds[index];
    void'($urandom(segment_seeds[index]));
    if (segment_seeds.size() > 1) begin
      phase_name = $sformatf("seed %0d", segment_seeds[index]);
      $display("%0.3f ns: segment %0d of %0d, seed %0d", $realtime, index + 1, segment_seeds.size(), segment_seeds[index]);
    end
  endtask

  // ---------------------------------------------------------------------
  // Line makers

  function automatic block_t sequential(input logic [31:0] base);
    block_t pa;
    for (int i = 0; i < 8; i++) pa[i] = base + i;
    return pa;
  endfunction

  // Five 8-bit and two 16-bit deltas, exactly 72 bits, so that one wider entry spills
  function automatic block_t tight(input logic [31:0] base);
    block_t pa;
    pa[0] = base;
    for (int i = 1; i < 6; i++) pa[i] = base + 128 + $urandom_range(0, 127);
    pa[6] = base + 256 + $urandom_range(0, 60000);
    pa[7] = base + 256 + $urandom_range(0, 60000);
    return pa;
  endfunction

  function automatic block_t wide(input logic [31:0] base);
    block_t pa;
    pa = sequential(base);
    pa[1] = base + 32'h8000_0000 + $urandom_range(0, 1000);
    pa[2] = base + 32'h4000_0000 + $urandom_range(0, 1000);
    pa[3] = base + 32'h2000_0000 + $urandom_range(0, 1000);
    return pa;
  endfunction

  function automatic logic [127:0] line_of(input block_t pa);
    logic fits;
    return encode(pa, fits);
  endfunction

  function automatic logic [31:0] random_base();
    return {$urandom_range(0, 32'h3FFF), 16'h0} + $urandom_range(0, 32'hFFFF);
  endfunction

  // Spill and refit values for entry 1 of a tight line
  function automatic logic [31:0] spill_value(input block_t pa);
    return pa[0] + 300 + $urandom_range(0, 60000);
  endfunction

  function automatic logic [31:0] fit_value(input block_t pa);
    return pa[0] + 128 + $urandom_range(0, 127);
  endfunction


  // Shadow of the lines that the stimulus intends, used only to choose requests
  block_t shadow [int];
  bit spilled [int];

  task automatic map_tight(input int slot, input bit plain = 1'b0);
    shadow[slot] = tight(random_base());
    spilled[slot] = 1'b0;
    if (plain) fill_block(slot, shadow[slot]);
    else fill_line(slot, line_of(shadow[slot]));
  endtask

  task automatic map_wide(input int slot);
    shadow[slot] = wide(random_base());
    spilled[slot] = 1'b1;
    fill_block(slot, shadow[slot]);
  endtask

  task automatic settle_fills();
    wait_idle();
    #(FILL_INTERVAL + 5.0);
  endtask

  task automatic wait_answered(input int count, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (send_queue.size() > 0 || req_valid || outstanding_live() > count) begin
      @(posedge fab_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: %0d requests still unanswered", what, outstanding_live()));
        return;
      end
    end
  endtask

  // Random map traffic on a set of slots, spills and refits included
  task automatic traffic(input int count, input int first, input int slots, input bit with_evicts,
                         input bit with_fills, input bit with_config);
    for (int n = 0; n < count; n++) begin
      int slot;
      int choice;
      slot = first + $urandom_range(0, slots - 1);
      choice = $urandom_range(0, 99);
      while (send_queue.size() > 12) @(negedge fab_clk);
      if (!shadow.exists(slot)) begin
        shadow[slot] = tight(random_base());
        spilled[slot] = 1'b0;
      end
      if (with_config && choice < 4) begin
        if (choice < 2) send(CFG_READ, $urandom_range(0, 1) ? REG_SCRATCH : REG_PARAMS);
        else send(CFG_WRITE, REG_SCRATCH, 0, $urandom());
      end else if (with_fills && choice < 8) begin
        if (fill_queue.size() < 4) map_tight(slot, $urandom_range(0, 1));
      end else if (with_evicts && choice < 12) begin
        send(EVICT, slot);
      end else if (choice < 52) begin
        send(LOOKUP, slot, $urandom_range(0, 7), 0, $urandom_range(0, 3) == 0 ? $urandom_range(0, 3) : 0);
      end else if (choice < 64) begin
        logic [31:0] value;
        value = spilled[slot] ? fit_value(shadow[slot]) : spill_value(shadow[slot]);
        shadow[slot][1] = value;
        spilled[slot] = !spilled[slot];
        send(UPDATE, slot, 1, value);
      end else begin
        int entry;
        entry = $urandom_range(2, 5);
        shadow[slot][entry] = fit_value(shadow[slot]);
        send(UPDATE, slot, entry, shadow[slot][entry]);
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Idle calibration of answers after a wait

  // Lines 1008 to 1013 of each bank, one a kind, with lines that need no random numbers
  localparam int CALIBRATION_LINE = 1008;

  bit calibration_wanted [KINDS][4];

  function automatic block_t fixed_tight(input logic [31:0] base);
    block_t pa;
    pa[0] = base;
    for (int i = 1; i < 6; i++) pa[i] = base + 128 + 17 * i;
    pa[6] = base + 1256;
    pa[7] = base + 40256;
    return pa;
  endfunction

  function automatic block_t fixed_wide(input logic [31:0] base);
    block_t pa;
    pa = sequential(base);
    pa[1] = base + 32'h8000_0000;
    pa[2] = base + 32'h4000_0005;
    pa[3] = base + 32'h2000_0009;
    return pa;
  endfunction

  // A request whose answer is followed by its probe number
  function automatic item_t probe_item(input logic [2:0] opcode, input int slot, input int entry, input logic [31:0] addr,
                                       input int gap = 0);
    item_t item;
    item = make_item(opcode, slot, entry, addr);
    item.gap = gap;
    item.probe = probe_next++;
    return item;
  endfunction

  function automatic bit probe_done(input int id);
    return probe_answered.exists(id) && probe_accepted.exists(id) && probe_answered[id] > probe_accepted[id];
  endfunction

  function automatic int probe_cycles(input int id);
    return cycles_between(probe_accepted[id], probe_answered[id]);
  endfunction

  // The request of a kind, on a slot prepared for it
  function automatic item_t kind_item(input int kind, input int slot);
    item_t item;
    case (kind)
      KIND_LOOKUP_BLOCK: item = probe_item(LOOKUP, slot, 3, 0);
      KIND_UPDATE_BLOCK: item = probe_item(UPDATE, slot, 5, shadow[slot][0] + 7);
      KIND_SPILL: item = probe_item(UPDATE, slot, 1, shadow[slot][0] + 300);
      KIND_REFIT: item = probe_item(UPDATE, slot, 1, shadow[slot][0] + 140);
      default: item = probe_item(EVICT, slot, 0, 0);
    endcase
    item.expect_status = (kind == KIND_REFIT || kind == KIND_EVICT_LINE) ? OK : OK_OVERFLOW;
    if (item.opcode == UPDATE) shadow[slot][item.entry] = item.addr;
    return item;
  endfunction

  // Each wanted kind in its bank, one request at a time in an idle engine.
  // Spilling updates go last, after every bank has had 1 us to take its spares.
  task automatic calibrate_kinds();
    wait_idle();
    foreach (calibration_wanted[kind, bank]) begin
      int slot;
      logic [31:0] base;
      if (!calibration_wanted[kind][bank]) continue;
      slot = slot_of(bank, CALIBRATION_LINE + kind);
      base = 32'h0100_0000 * (bank + 1) + 32'h0001_0000 * kind;
      case (kind)
        KIND_LOOKUP_BLOCK, KIND_UPDATE_BLOCK, KIND_EVICT_BLOCK: shadow[slot] = fixed_wide(base);
        KIND_REFIT: begin
          shadow[slot] = fixed_tight(base);
          shadow[slot][1] = base + 300;
        end
        default: shadow[slot] = fixed_tight(base);
      endcase
      spilled[slot] = !(kind inside {KIND_SPILL, KIND_EVICT_LINE});
      if (spilled[slot]) fill_block(slot, shadow[slot]);
      else fill_line(slot, line_of(shadow[slot]));
    end
    settle_fills();
    quiesce();
    for (int pass = 0; pass < 2; pass++) begin
      foreach (calibration_wanted[kind, bank]) begin
        item_t item;
        if (!calibration_wanted[kind][bank] || (kind == KIND_SPILL) != (pass == 1)) continue;
        item = kind_item(kind, slot_of(bank, CALIBRATION_LINE + kind));
        send_queue.push_back(item);
        wait_idle();
        #50.0;
        if (probe_done(item.probe)) idle_cycles[kind][bank] = probe_cycles(item.probe);
        calibration_wanted[kind][bank] = 1'b0;
      end
    end
  endtask

  // Every kind recorded under a bound against its idle calibration
  task automatic check_waited_bounds();
    bit any;
    any = 1'b0;
    foreach (kind_worst[kind, bank]) begin
      calibration_wanted[kind][bank] = (kind_worst[kind][bank] >= 0 || parked_worst[kind][bank] >= 0)
                                       && idle_cycles[kind][bank] < 0;
      any |= calibration_wanted[kind][bank];
    end
    if (any) calibrate_kinds();
    foreach (kind_worst[kind, bank]) begin
      if (kind_worst[kind][bank] < 0) continue;
      checks++;
      $display("waited answers: %s in bank %0d, worst %0d core cycles, idle %0d", kind_name(kind), bank,
               kind_worst[kind][bank], idle_cycles[kind][bank]);
      if (idle_cycles[kind][bank] < 0) begin
        fail_shown($sformatf("no idle calibration of a %s in bank %0d", kind_name(kind), bank));
      end else if (kind_worst[kind][bank] - idle_cycles[kind][bank] > WAIT_BOUND) begin
        fail_shown($sformatf("%s in bank %0d answered %0d core cycles after acceptance, idle %0d, more than %0d later (%s)",
                             kind_name(kind), bank, kind_worst[kind][bank], idle_cycles[kind][bank], WAIT_BOUND,
                             kind_worst_text[kind][bank]));
      end
    end
    foreach (parked_worst[kind, bank]) begin
      int limit;
      if (parked_worst[kind][bank] < 0) continue;
      checks++;
      limit = PARKED_BOUND + (kind == KIND_NONE ? 0 : idle_cycles[kind][bank]);
      $display("waited answers: parked %s in bank %0d, worst %0d core cycles after the slot's previous answer", kind_name(kind),
               bank, parked_worst[kind][bank]);
      if (kind != KIND_NONE && idle_cycles[kind][bank] < 0) begin
        fail_shown($sformatf("no idle calibration of a %s in bank %0d", kind_name(kind), bank));
      end else if (parked_worst[kind][bank] > limit) begin
        fail_shown($sformatf("parked %s in bank %0d answered %0d core cycles after the slot's previous answer, over %0d (%s)",
                             kind_name(kind), bank, parked_worst[kind][bank], limit, parked_worst_text[kind][bank]));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Sustained workload

  // One segment: 1,024 slots mapped by fills, a fifth of them plain, then
  // 4,000 requests offered every fabric cycle, banks in turn, at most one in
  // eight needing the overflow store. Gives the rate accepted.
  task automatic workload_segment(output real shown);
    int overflow;
    int total;
    real rate;

    // Map 1,024 slots, a fifth of them by plain fills
    for (int slot = 0; slot < 1024; slot++) map_tight(slot, (slot % 5) == 0);
    settle_fills();

    // One request every fabric cycle, banks in turn
    total = 4000;
    overflow = 0;
    begin_phase(segment_seeds.size() > 1 ? $sformatf("workload seed %0d", segment_seed) : "workload");
    counting = 1'b1;
    latency_bound = 1'b1;
    waited_bound = 1'b1;
    counted_accepts = 0;
    for (int n = 0; n < total; n++) begin
      int slot;
      int choice;
      bit budget;
      budget = (overflow + 1) * 8 <= n + 1;
      slot = slot_of(n % 4, $urandom_range(0, 255));
      while (spilled[slot] && !budget) slot = slot_of(n % 4, $urandom_range(0, 255));
      choice = $urandom_range(0, 99);
      while (send_queue.size() > 64) @(negedge fab_clk);
      if (spilled[slot]) begin
        shadow[slot][1] = fit_value(shadow[slot]);
        spilled[slot] = 1'b0;
        overflow++;
        send(UPDATE, slot, 1, shadow[slot][1]);
      end else if (choice < 5 && budget) begin
        shadow[slot][1] = spill_value(shadow[slot]);
        spilled[slot] = 1'b1;
        overflow++;
        send(UPDATE, slot, 1, shadow[slot][1]);
      end else if (choice < 55) begin
        send(LOOKUP, slot, $urandom_range(0, 7));
      end else begin
        int entry;
        entry = $urandom_range(2, 5);
        shadow[slot][entry] = fit_value(shadow[slot]);
        send(UPDATE, slot, entry, shadow[slot][entry]);
      end
    end
    while (send_queue.size() > 0 || req_valid) @(posedge fab_clk);
    counting = 1'b0;
    rate = real'(counted_accepts) * 1000.0 / (last_accept - first_accept + FAB_PERIOD);
    shown = $floor(rate * 10.0 + 0.5) / 10.0;
    wait_idle();
    latency_bound = 1'b0;
    waited_bound = 1'b0;
    $display("%s: %0d requests at %0.1f M/s, %0d needing the overflow store, %0d resident lookups, worst %0d core cycles",
             phase_name, counted_accepts, shown, overflow, phase_resident_count, phase_resident_max);
    checks++;
    if (shown < 800.0) fail_shown($sformatf("%s: request rate %0.1f M/s below 800", phase_name, shown));
    if (phase_resident_count < 100) fail_shown($sformatf("%s: only %0d resident lookups measured", phase_name, phase_resident_count));
    end_phase();
  endtask

  // The workload at each seed of the run in turn. The rate figure is the
  // slowest segment's.
  task automatic test_workload();
    real shown;
    real slowest;
    slowest = 0.0;
    foreach (segment_seeds[k]) begin
      begin_segment(k);
      workload_segment(shown);
      if (k == 0 || shown < slowest) slowest = shown;
    end
    $display("FIGURE request_rate_mps %0.1f", slowest);
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // Codec vectors, configuration registers and odd fills

  logic [391:0] vectors [0:511];

  task automatic test_codec();
    int count;
    int slot;

    // Vectors of the reference model against the testbench codec
    for (int i = 0; i < 512; i++) vectors[i] = {4'hF, 388'h0};
    $readmemh("tests/cases/codec_vectors.hex", vectors);
    count = 0;
    while (count < 512 && vectors[count][391:388] != 4'hF) begin
      logic [127:0] line;
      block_t pa;
      logic fits;
      line = vectors[count][383:256];
      pa = vectors[count][255:0];
      checks++;
      if (vectors[count][391:388] == 0) begin
        if (encode(pa, fits) != line && vectors[count][385:384] == COMPRESSED) fail($sformatf("vector %0d encodes differently", count));
        if (fits != (vectors[count][385:384] == COMPRESSED)) fail($sformatf("vector %0d fit differs", count));
      end else begin
        if (classify(line) != vectors[count][385:384]) fail($sformatf("vector %0d classifies differently", count));
        if (classify(line) == COMPRESSED && decode(line) != pa) fail($sformatf("vector %0d decodes differently", count));
      end
      count++;
    end
    if (count < 100) fail($sformatf("only %0d codec vectors read", count));

    // Every vector through the engine: plain fills for encoding, line fills for decoding
    for (int i = 0; i < count; i++) begin
      slot = 16 + i;
      if (vectors[i][391:388] == 0) fill_block(slot, vectors[i][255:0]);
      else fill_line(slot, vectors[i][383:256]);
    end
    settle_fills();
    for (int i = 0; i < count; i++) begin
      for (int entry = 0; entry < 8; entry++) send(LOOKUP, 16 + i, entry);
    end
    wait_idle();
    check_fill_status();
    check_free_blocks();
    for (int i = 0; i < count; i++) send(EVICT, 16 + i);
    check_free_blocks();

    // Update of unmapped slots writes nothing
    send(UPDATE, 20, 3, 32'h1234);
    send(LOOKUP, 20, 3);
    send(EVICT, 20);

    // Registers
    send(CFG_READ, REG_ID);
    send(CFG_READ, REG_PARAMS);
    send(CFG_READ, REG_SCRATCH);
    send(CFG_WRITE, REG_SCRATCH, 0, 32'hDEAD_BEEF);
    send(CFG_READ, REG_SCRATCH);
    send(CFG_READ, 12'h304);
    send(CFG_WRITE, 12'hA04, 0, 32'h0BAD_F00D);
    send(CFG_READ, REG_SCRATCH);
    send(CFG_WRITE, REG_ID, 0, 32'h1);
    send(CFG_WRITE, REG_FREE_BLOCKS, 0, 32'h1);
    send(CFG_WRITE, REG_PARAMS, 0, 32'h1);
    send(CFG_WRITE, 8'h05, 0, 32'h1);
    send(CFG_WRITE, 8'hFF, 0, 32'h1);
    send(CFG_READ, 8'h05);
    send(CFG_READ, 8'h80);
    send(CFG_READ, REG_ID);
    send(3'd3, 7, 1, 32'h5);
    send(3'd6, 8, 2, 32'h6);
    send(3'd7, 9, 3, 32'h7);
    send(CFG_READ, REG_PARAMS);
    wait_idle();
    check_fill_status();
    send(CFG_WRITE, REG_FILL_STATUS, 0, 32'hFFFF_FFFF);
    check_fill_status();

    // Fill over an overflowed slot frees its block; a plain fill reuses it
    slot = 1001;
    map_wide(slot);
    check_free_blocks();
    map_wide(slot);
    check_free_blocks();
    map_tight(slot);
    check_free_blocks();
    map_wide(slot);
    settle_fills();
    send(UPDATE, slot, 2, shadow[slot][0]);
    send(UPDATE, slot, 3, shadow[slot][0] + 1);
    send(UPDATE, slot, 1, shadow[slot][0] + 2);
    send(LOOKUP, slot, 1);
    check_free_blocks();

    // Pointer and malformed fill beats are stored unmapped and counted
    fill_line(1002, {32'h0, 24'hFFFFFF, 63'h0, 9'd3});
    fill_line(1003, {32'h0, 24'hFFFFFF, 63'h0, 9'd3});
    fill_line(1004, {32'h1, 24'hDB6DB5, 72'h55});
    fill_line(1005, {32'h7, 24'hDB6DB6, 72'h1});
    fill_line(1006, {32'h1, 24'hFFFFFE, 72'h0});
    settle_fills();
    for (int s = 1002; s <= 1006; s++) begin
      send(LOOKUP, s, 0);
      send(UPDATE, s, 4, 32'h77);
      send(LOOKUP, s, 4);
    end
    check_fill_status();
    for (int s = 1002; s <= 1006; s++) send(EVICT, s);
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // Same-slot updates that spill and refit, lookups behind them, evict against update

  task automatic test_spill();
    int slots [8];

    // Back-to-back updates of one slot alternate spill and refit
    for (int i = 0; i < 8; i++) begin
      slots[i] = slot_of(i % 4, 40 + i);
      map_tight(slots[i]);
    end
    settle_fills();
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 5; k++) begin
          logic [31:0] value;
          value = spilled[slots[i]] ? fit_value(shadow[slots[i]]) : spill_value(shadow[slots[i]]);
          shadow[slots[i]][1] = value;
          spilled[slots[i]] = !spilled[slots[i]];
          send(UPDATE, slots[i], 1, value);
          if (k == 2) send(LOOKUP, slots[i], 1);
        end
      end
    end
    wait_idle();
    check_free_blocks();
    for (int i = 0; i < 8; i++) send(EVICT, slots[i]);
    check_free_blocks();

    // Update then lookup of one overflowed slot at spacings of 1 to 12 cycles
    for (int spacing = 1; spacing <= 12; spacing++) begin
      int slot;
      slot = slot_of(spacing % 4, 100 + spacing);
      map_wide(slot);
    end
    settle_fills();
    for (int spacing = 1; spacing <= 12; spacing++) begin
      int slot;
      int entry;
      slot = slot_of(spacing % 4, 100 + spacing);
      entry = $urandom_range(4, 7);
      send(UPDATE, slot, entry, $urandom());
      send(LOOKUP, slot, entry, 0, spacing - 1);
      send(LOOKUP, slot, 0);
      wait_idle();
    end

    // The same spacing with an update that refits the line
    for (int spacing = 1; spacing <= 12; spacing++) begin
      int slot;
      slot = slot_of(spacing % 4, 120 + spacing);
      map_tight(slot);
    end
    settle_fills();
    for (int spacing = 1; spacing <= 12; spacing++) begin
      int slot;
      slot = slot_of(spacing % 4, 120 + spacing);
      send(UPDATE, slot, 1, spill_value(shadow[slot]));
      wait_idle();
      send(UPDATE, slot, 1, fit_value(shadow[slot]));
      send(LOOKUP, slot, 1, 0, spacing - 1);
      send(LOOKUP, slot, 7);
      wait_idle();
    end

    // A second update that does not fit either, 1 to 12 cycles behind one
    // that spills, so that it may take the slot's block from the first
    // update's buffer entry; slots held as blocks around it, every entry read
    // back, then the slots refit and others spill into the freed blocks
    for (int i = 0; i < 24; i++) map_wide(slot_of(i % 4, 240 + i));
    for (int spacing = 1; spacing <= 12; spacing++) map_tight(slot_of(spacing % 4, 280 + spacing));
    settle_fills();
    for (int spacing = 1; spacing <= 12; spacing++) begin
      int slot;
      slot = slot_of(spacing % 4, 280 + spacing);
      shadow[slot][1] = spill_value(shadow[slot]);
      send(UPDATE, slot, 1, shadow[slot][1]);
      shadow[slot][2] = spill_value(shadow[slot]);
      send(UPDATE, slot, 2, shadow[slot][2], spacing - 1);
      wait_idle();
    end
    for (int i = 0; i < 24; i++) begin
      for (int entry = 0; entry < 8; entry++) send(LOOKUP, slot_of(i % 4, 240 + i), entry);
    end
    for (int spacing = 1; spacing <= 12; spacing++) begin
      int slot;
      slot = slot_of(spacing % 4, 280 + spacing);
      for (int entry = 0; entry < 8; entry++) send(LOOKUP, slot, entry);
      shadow[slot] = tight(random_base());
      for (int entry = 0; entry < 8; entry++) send(UPDATE, slot, entry, shadow[slot][entry]);
    end
    for (int i = 0; i < 12; i++) begin
      int slot;
      slot = slot_of(i % 4, 300 + i);
      map_tight(slot);
    end
    settle_fills();
    for (int i = 0; i < 12; i++) begin
      int slot;
      slot = slot_of(i % 4, 300 + i);
      send(UPDATE, slot, 1, spill_value(shadow[slot]));
    end
    wait_idle();
    for (int i = 0; i < 24; i++) begin
      for (int entry = 0; entry < 8; entry++) send(LOOKUP, slot_of(i % 4, 240 + i), entry);
    end
    wait_idle();
    check_free_blocks();

    // Lookups behind unresolved updates: more spills in one bank than it has spares
    for (int i = 0; i < 16; i++) map_tight(slot_of(2, 200 + i));
    settle_fills();
    for (int i = 0; i < 16; i++) begin
      int slot;
      slot = slot_of(2, 200 + i);
      send(UPDATE, slot, 1, spill_value(shadow[slot]));
      send(LOOKUP, slot, 1);
      send(LOOKUP, slot, 3);
      send(UPDATE, slot, 3, fit_value(shadow[slot]));
      send(LOOKUP, slot, 3);
    end
    wait_idle();

    // Evict and update of one slot one cycle apart, both orders
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) map_tight(slot_of(i % 4, 300 + i));
      else map_wide(slot_of(i % 4, 300 + i));
    end
    settle_fills();
    for (int i = 0; i < 8; i++) begin
      int slot;
      slot = slot_of(i % 4, 300 + i);
      if (i < 4) begin
        send(EVICT, slot);
        send(UPDATE, slot, 5, $urandom());
      end else begin
        send(UPDATE, slot, 5, $urandom());
        send(EVICT, slot);
      end
      send(LOOKUP, slot, 5);
    end
    wait_idle();
    set_evict_ready(1'b0);
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) map_tight(slot_of(i % 4, 300 + i));
      else map_wide(slot_of(i % 4, 300 + i));
    end
    settle_fills();
    for (int i = 0; i < 8; i++) begin
      int slot;
      slot = slot_of(i % 4, 300 + i);
      send(EVICT, slot);
      send(UPDATE, slot, 6, $urandom(), 1);
    end
    repeat (200) @(posedge core_clk);
    set_evict_ready(1'b1);
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // Counterexamples of the protocol models on slots 0x000 and 0x004 of bank 0

  localparam int MODEL_SLOT0 = 'h000;
  localparam int MODEL_SLOT1 = 'h004;

  int backlog_depth = 0;
  int spare_fillers [$];

  task automatic model_send(input logic [2:0] opcode, input int slot, input int entry, input logic [31:0] addr,
                            input int gap, input int status = -1);
    item_t item;
    item = make_item(opcode, slot, entry, addr);
    item.gap = gap;
    item.expect_status = status;
    send_queue.push_back(item);
  endtask

  task automatic set_spilled(input int slot, input bit want);
    if (spilled[slot] == want) return;
    shadow[slot][1] = want ? spill_value(shadow[slot]) : fit_value(shadow[slot]);
    spilled[slot] = want;
    send(UPDATE, slot, 1, shadow[slot][1]);
  endtask

  // Slot states of a case, then a pause so that bank 0 holds all its spares again
  task automatic model_prepare(input bit spill0, input bit spill1);
    foreach (spare_fillers[i]) set_spilled(spare_fillers[i], 1'b0);
    set_spilled(MODEL_SLOT0, spill0);
    set_spilled(MODEL_SLOT1, spill1);
    wait_idle();
    #100.0;
  endtask

  // Spilling updates of other bank 0 slots, back to back, leave the bank that many spares short
  task automatic take_spares(input int count);
    for (int i = 0; i < count && i < spare_fillers.size(); i++) begin
      int slot;
      slot = spare_fillers[i];
      shadow[slot][1] = spill_value(shadow[slot]);
      spilled[slot] = 1'b1;
      model_send(UPDATE, slot, 1, shadow[slot][1], 0, OK_OVERFLOW);
    end
  endtask

  // With resp_ready low, lookups of bank 1 fill the response path and then the request FIFO.
  // We count what the engine holds before req_ready falls and take 16 off for the FIFO.
  task automatic measure_backlog();
    int accepted_start;
    int low_cycles;
    realtime start;
    accepted_start = accepted_total;
    start = $realtime;
    set_resp_ready(1'b0);
    low_cycles = 0;
    while (low_cycles < 40) begin
      @(negedge fab_clk);
      if (send_queue.size() == 0) send(LOOKUP, slot_of(1, 100 + accepted_total % 64), accepted_total % 8);
      low_cycles = (req_ready === 1'b0) ? low_cycles + 1 : 0;
      if ($realtime - start > 2000.0) abort_run("req_ready never fell with resp_ready held low");
    end
    send_queue.delete();
    backlog_depth = accepted_total - accepted_start - 16;
    if (backlog_depth < 0) backlog_depth = 0;
    $display("%0.3f ns: %0d requests accepted before req_ready fell", $realtime, accepted_total - accepted_start);
    set_resp_ready(1'b1);
    wait_idle();
  endtask

  // The case follows a few bank 1 lookups that are stuck in the request FIFO, so its
  // requests reach bank 0 one core cycle apart once resp_ready rises
  task automatic backlog_begin();
    set_resp_ready(1'b0);
    for (int i = 0; i < backlog_depth + 4; i++) send(LOOKUP, slot_of(1, 100 + i % 64), i % 8);
  endtask

  task automatic backlog_end();
    realtime start;
    start = $realtime;
    while ((send_queue.size() > 0 || req_valid) && $realtime - start < 500.0) @(posedge fab_clk);
    repeat (40) @(posedge fab_clk);
    set_resp_ready(1'b1);
    wait_idle();
  endtask

  // P-4 on an overflowed slot with one spare (kind 0 stays overflowed, kind 1 refits),
  // P-5 on a compressed slot with no spare (kind 2). A negative delay sends no lookup.
  task automatic update_case(input int kind, input int delay, input bit backlog);
    int slot;
    slot = kind < 2 ? MODEL_SLOT1 : MODEL_SLOT0;
    model_prepare(1'b0, kind < 2);
    if (backlog) backlog_begin();
    take_spares(kind < 2 ? pub_depth - 1 : pub_depth + 1);
    case (kind)
      0: begin
        shadow[slot][0] = shadow[slot][0] + 1;
        model_send(UPDATE, slot, 0, shadow[slot][0], 0, OK_OVERFLOW);
      end
      1: begin
        shadow[slot][1] = fit_value(shadow[slot]);
        spilled[slot] = 1'b0;
        model_send(UPDATE, slot, 1, shadow[slot][1], 0, OK);
      end
      default: begin
        shadow[slot][1] = spill_value(shadow[slot]);
        spilled[slot] = 1'b1;
        model_send(UPDATE, slot, 1, shadow[slot][1], 0, OK_OVERFLOW);
      end
    endcase
    if (delay >= 0) model_send(LOOKUP, slot, kind == 0 ? 0 : 1, 0, delay, spilled[slot] ? OK_OVERFLOW : OK);
    if (backlog) backlog_end();
    wait_idle();
  endtask

  // Variants 0 to 4 put that many fabric cycles between requests, variant 5 is the backlog
  task automatic test_models();
    for (int i = 0; i < pub_depth + 2; i++) spare_fillers.push_back(slot_of(0, 16 + i));
    foreach (spare_fillers[i]) map_tight(spare_fillers[i]);
    map_tight(MODEL_SLOT0);
    map_tight(MODEL_SLOT1);
    map_tight(12'h001);
    settle_fills();
    measure_backlog();

    // P-1 three lookups of an overflowed slot
    for (int variant = 0; variant < 6; variant++) begin
      int gap;
      gap = variant % 5;
      model_prepare(1'b0, 1'b1);
      if (variant == 5) backlog_begin();
      for (int i = 0; i < 3; i++) model_send(LOOKUP, MODEL_SLOT1, 0, 0, gap, OK_OVERFLOW);
      if (variant == 5) backlog_end();
      wait_idle();
    end

    // P-2 an unpromised update that does not fit, then lookups behind it
    for (int variant = 0; variant < 6; variant++) begin
      int gap;
      gap = variant % 5;
      model_prepare(1'b0, 1'b0);
      if (variant == 5) backlog_begin();
      take_spares(pub_depth + 1);
      shadow[MODEL_SLOT0][1] = spill_value(shadow[MODEL_SLOT0]);
      spilled[MODEL_SLOT0] = 1'b1;
      model_send(UPDATE, MODEL_SLOT0, 1, shadow[MODEL_SLOT0][1], 0, OK_OVERFLOW);
      model_send(LOOKUP, MODEL_SLOT0, 1, 0, gap, OK_OVERFLOW);
      model_send(LOOKUP, MODEL_SLOT0, 3, 0, gap, OK_OVERFLOW);
      if (variant == 5) backlog_end();
      wait_idle();
    end

    // P-3 update of an overflowed slot, once refitting and once not, then two lookups
    for (int variant = 0; variant < 12; variant++) begin
      int gap;
      bit refit;
      gap = (variant / 2) % 5;
      refit = variant % 2;
      model_prepare(1'b1, 1'b0);
      if (variant >= 10) backlog_begin();
      if (refit) begin
        shadow[MODEL_SLOT0][1] = fit_value(shadow[MODEL_SLOT0]);
        spilled[MODEL_SLOT0] = 1'b0;
        model_send(UPDATE, MODEL_SLOT0, 1, shadow[MODEL_SLOT0][1], 0, OK);
      end else begin
        shadow[MODEL_SLOT0][3] = fit_value(shadow[MODEL_SLOT0]);
        model_send(UPDATE, MODEL_SLOT0, 3, shadow[MODEL_SLOT0][3], 0, OK_OVERFLOW);
      end
      model_send(LOOKUP, MODEL_SLOT0, 1, 0, gap + 1);
      model_send(LOOKUP, MODEL_SLOT0, 3, 0, gap);
      if (variant >= 10) backlog_end();
      wait_idle();
    end

    // P-4 and P-5 a lookup at every delay up to the update's own latency, found by a first case without it
    for (int kind = 0; kind < 3; kind++) begin
      int reach;
      update_case(kind, -1, 1'b0);
      reach = int'($ceil(update_latency / FAB_PERIOD)) + 1;
      $display("%0.3f ns: update of case %0d answered after %0d fabric cycles", $realtime, kind, reach - 1);
      for (int delay = 0; delay <= reach; delay += (delay < reach - 32) ? 4 : 1) update_case(kind, delay, 1'b0);
      update_case(kind, 0, 1'b1);
    end

    // Message model: with evict_ready low the second evict is answered before the lookup behind it
    for (int variant = 0; variant < 6; variant++) begin
      int gap;
      gap = variant % 5;
      model_prepare(1'b0, 1'b0);
      set_evict_ready(1'b0);
      if (variant == 5) backlog_begin();
      model_send(EVICT, MODEL_SLOT0, 0, 0, 0, OK);
      model_send(EVICT, 12'h001, 0, 0, gap, OK);
      model_send(LOOKUP, 12'h001, 2, 0, gap, UNMAPPED);
      if (variant == 5) backlog_end();
      repeat (200) @(posedge core_clk);
      set_evict_ready(1'b1);
      wait_idle();
      map_tight(MODEL_SLOT0);
      map_tight(12'h001);
      settle_fills();
    end
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // Rated update rate with every update spilling, then overflow lookups ahead of resident ones

  task automatic test_rate();
    item_t item;
    test_bank_update_rate(0, 300, 256);
    for (int bank = 0; bank < 4; bank++) begin
      for (int line = 0; line < 64; line++) map_tight(slot_of(bank, line));
    end
    settle_fills();

    // One bank at the full request rate, then all four
    for (int line = 0; line < 64; line++) begin
      int slot;
      slot = slot_of(0, line);
      shadow[slot][1] = spill_value(shadow[slot]);
      send_expect(UPDATE, slot, 1, shadow[slot][1], OK_OVERFLOW);
    end
    for (int line = 0; line < 64; line++) begin
      for (int bank = 1; bank < 4; bank++) begin
        int slot;
        slot = slot_of(bank, line);
        shadow[slot][1] = spill_value(shadow[slot]);
        send_expect(UPDATE, slot, 1, shadow[slot][1], OK_OVERFLOW);
      end
    end
    check_free_blocks();
    for (int line = 0; line < 64; line++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int slot;
        slot = slot_of(bank, line);
        shadow[slot][1] = fit_value(shadow[slot]);
        send_expect(UPDATE, slot, 1, shadow[slot][1], OK);
      end
    end
    check_free_blocks();

    // Six lookups that wait for the overflow store, then resident lookups at full rate
    for (int i = 0; i < 6; i++) begin
      int slot;
      slot = slot_of(2, i);
      shadow[slot][1] = spill_value(shadow[slot]);
      send_expect(UPDATE, slot, 1, shadow[slot][1], OK_OVERFLOW);
    end
    wait_idle();
    #2100.0;
    begin
      int resident_before;
      resident_before = resident_count;
      begin_phase("lookups behind overflow reads");
      latency_bound = 1'b1;
      waited_bound = 1'b1;
      for (int i = 0; i < 6; i++) send(LOOKUP, slot_of(2, i), 1);
      for (int n = 0; n < 240; n++) send(LOOKUP, slot_of(n % 2 == 0 ? 2 : n % 4, 8 + $urandom_range(0, 55)), n % 8);
      wait_idle();
      latency_bound = 1'b0;
      waited_bound = 1'b0;
      checks++;
      if (resident_count - resident_before < 200) fail($sformatf("only %0d resident lookups behind the overflow lookups",
                                                        resident_count - resident_before));
      end_phase();
    end
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // Sustained rate of updates that spill, at the highest rate the banks take

  // The phase is 1 while spilling updates run into bank 0 alone and 2 inside
  // its measured window, 3 and 4 the same with all four banks. The spill-depth
  // harness (tests/spill_depth) reads it.
  int spill_rate_phase = 0;

  // Updates that widen entry 1 of a tight line, so that every one spills,
  // queued at once and offered every fabric cycle, more than the banks take.
  // The slots take the banks in turn. After the warm-up the accepted updates
  // count the banks' own rate, and we give the core cycles of the window.
  task automatic spill_stream(input int banks, input int first_line, input int warmup, input int window, input int tail,
                              input int phase, output int cycles);
    int total;
    int start;
    total = warmup + window + tail;
    for (int n = 0; n < total; n++) map_tight(slot_of(n % banks, first_line + n / banks));
    settle_fills();
    start = accepted_total;
    spill_rate_phase = phase;
    for (int n = 0; n < total; n++) begin
      int slot;
      slot = slot_of(n % banks, first_line + n / banks);
      shadow[slot][1] = spill_value(shadow[slot]);
      spilled[slot] = 1'b1;
      send_expect(UPDATE, slot, 1, shadow[slot][1], OK_OVERFLOW);
    end
    while (accepted_total < start + warmup) @(posedge core_clk);
    spill_rate_phase = phase + 1;
    cycles = 0;
    while (accepted_total < start + warmup + window) begin
      @(posedge core_clk);
      cycles++;
    end
    spill_rate_phase = phase;
    wait_idle();
    spill_rate_phase = 0;
  endtask

  // Refitting updates of the slots of a stream, which free their blocks
  task automatic refit_stream(input int banks, input int first_line, input int total);
    for (int n = 0; n < total; n++) begin
      int slot;
      slot = slot_of(n % banks, first_line + n / banks);
      shadow[slot][1] = fit_value(shadow[slot]);
      spilled[slot] = 1'b0;
      send_expect(UPDATE, slot, 1, shadow[slot][1], OK);
    end
    wait_idle();
  endtask

  // Bank 0 alone on lines 64 to 231, then all four banks on lines 232 to 287,
  // against the rated one update every two core cycles of a bank on its own.
  // +spill_updates=N (at most 460) makes each stream N updates long and
  // counts the core cycles between the first and the last tenth of its
  // acceptances, so that the bank's spare blocks taken at the start count
  // no more: bank 0 alone on lines 556 on, then N updates into all four
  // banks on lines 64 on, each stream's slots refitted after it, so that
  // both fit in the store.
  task automatic test_spill_rate();
    int cycles;
    int total;
    int tenth;
    real alone;
    real shared;
    total = 0;
    void'($value$plusargs("spill_updates=%d", total));
    if (total != 0 && (total < 40 || total > 460)) begin
      fail($sformatf("+spill_updates=%0d: a long stream takes 40 to 460 updates", total));
      return;
    end
    if (total == 0) begin
      spill_stream(1, 64, 32, 128, 8, 1, cycles);
      alone = 128.0 / real'(cycles);
    end else begin
      tenth = total / 10;
      renew_watchdog();
      spill_stream(1, 556, tenth, total - 2 * tenth, tenth, 1, cycles);
      alone = real'(total - 2 * tenth) / real'(cycles);
    end
    $display("FIGURE spill_updates_per_cycle %0.3f", alone);
    if (total == 0)
      $display("spill rate, bank 0 alone: 128 spilling updates accepted in %0d core cycles, %0.3f a cycle, rated 0.500",
               cycles, alone);
    else begin
      $display("spill rate, bank 0 alone, stream of %0d: %0d spilling updates accepted in %0d core cycles, %0.3f a cycle, rated 0.500",
               total, total - 2 * tenth, cycles, alone);
      refit_stream(1, 556, total);
      renew_watchdog();
    end
    if (total == 0) begin
      spill_stream(4, 232, 32, 160, 32, 3, cycles);
      shared = 40.0 / real'(cycles);
    end else begin
      spill_stream(4, 64, tenth, total - 2 * tenth, tenth, 3, cycles);
      shared = real'(total - 2 * tenth) / 4.0 / real'(cycles);
    end
    $display("FIGURE spill_updates_per_cycle_all_banks %0.3f", shared);
    if (total == 0)
      $display("spill rate, all four banks: 160 spilling updates accepted in %0d core cycles, %0.3f a cycle per bank",
               cycles, shared);
    else begin
      $display("spill rate, all four banks, stream of %0d: %0d spilling updates accepted in %0d core cycles, %0.3f a cycle per bank",
               total, total - 2 * tenth, cycles, shared);
      refit_stream(4, 64, total);
      renew_watchdog();
    end
    checks++;
    if (alone > 0.51 || shared > 0.51) fail($sformatf("a bank took %0.3f spilling updates a core cycle, more than one every two",
                                                     alone > shared ? alone : shared));
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // Store exhaustion by plain fills, FULL and the spare rule

  task automatic test_exhaust();
    int counted;
    int bank1 [$];
    for (int i = 0; i < 16; i++) begin
      map_tight(slot_of(0, 900 + i));
      map_tight(slot_of(1, 900 + i));
    end
    settle_fills();

    // 600 plain fills that do not fit: the last ones find no block
    for (int slot = 0; slot < 600; slot++) map_wide(slot);
    settle_fills();
    for (int slot = 0; slot < 600; slot++) send(LOOKUP, slot, 1);
    wait_idle();
    check_fill_status();
    check_free_blocks();

    // With every block held an update that spills is FULL and keeps the slot
    send_expect(UPDATE, slot_of(0, 900), 1, spill_value(shadow[slot_of(0, 900)]), FULL);
    send(LOOKUP, slot_of(0, 900), 1);
    send_expect(UPDATE, slot_of(0, 901), 2, fit_value(shadow[slot_of(0, 901)]), OK);
    wait_idle();

    // Free 4 x PUB_DEPTH + 2 blocks of bank 1: each bank takes its spares, two stay in the allocator
    for (int slot = 1; slot < 600 && bank1.size() < 4 * pub_depth + 2; slot += 4) begin
      if (map_state[slot].size() == 1 && map_state[slot][0].kind == POINTER) bank1.push_back(slot);
    end
    foreach (bank1[i]) send(EVICT, bank1[i]);
    check_free_blocks();

    // Bank 0 spills PUB_DEPTH + 2 times, then is FULL, while bank 1 still has spares
    for (int i = 0; i < pub_depth + 2; i++) begin
      int slot;
      slot = slot_of(0, 902 + i);
      send_expect(UPDATE, slot, 1, spill_value(shadow[slot]), OK_OVERFLOW);
      wait_idle();
    end
    send_expect(UPDATE, slot_of(0, 912), 1, spill_value(shadow[slot_of(0, 912)]), FULL);
    wait_idle();
    send_expect(UPDATE, slot_of(1, 900), 1, spill_value(shadow[slot_of(1, 900)]), OK_OVERFLOW);
    wait_idle();

    // A plain fill over an overflowed slot keeps its own block
    map_wide(2);
    settle_fills();
    send(LOOKUP, 2, 3);
    check_fill_status();
    check_free_blocks();

    // Refit and evict everything: every block is free again
    for (int i = 0; i < 16; i++) begin
      send(EVICT, slot_of(0, 900 + i));
      send(EVICT, slot_of(1, 900 + i));
    end
    for (int slot = 0; slot < 600; slot++) send(EVICT, slot);
    check_free_blocks();

    // Exhaust the store a second time, so that every freed block must be found again
    for (int slot = 0; slot < 600; slot++) map_wide(slot);
    settle_fills();
    for (int slot = 0; slot < 600; slot++) send(LOOKUP, slot, slot % 8);
    wait_idle();
    check_fill_status();
    check_free_blocks();

    // Churn at capacity
    // Every slot that holds a block is evicted, highest slot first, and a new
    // slot takes its place with a plain fill that does not fit. The second
    // pass evicts the new slots newest first. Blocks are handed out roughly in
    // slot order, so each pair of blocks is freed in both orders while the
    // store is full, and a release that frees the wrong block leaves a block
    // with two owners. The fills of a batch wait for the answers of its
    // evicts, because only an answered evict tells the scoreboard that a
    // block may be free.
    begin
      int held [$];
      int refilled [$];
      for (int slot = 599; slot >= 0; slot--) begin
        if (map_state[slot].size() == 1 && map_state[slot][0].kind == POINTER) held.push_back(slot);
      end
      for (int i = 0; i < held.size(); i += 16) begin
        for (int k = i; k < i + 16 && k < held.size(); k++) send(EVICT, held[k]);
        wait_answered(0, 5000.0, "evicts at capacity");
        for (int k = i; k < i + 16 && k < held.size(); k++) begin
          map_wide(1024 + k);
          refilled.push_front(1024 + k);
        end
      end
      settle_fills();
      for (int i = 0; i < refilled.size(); i += 16) begin
        for (int k = i; k < i + 16 && k < refilled.size(); k++) send(EVICT, refilled[k]);
        wait_answered(0, 5000.0, "evicts at capacity");
        for (int k = i; k < i + 16 && k < refilled.size(); k++) map_wide(held[k]);
      end
      settle_fills();
      foreach (held[i]) send(LOOKUP, held[i], i % 8);
      check_fill_status();
      check_free_blocks();
    end

    // Clearing write against a counted fill
    // Stepping the write one core cycle at a time lands it once in the cycle
    // where the fill is counted, and the count must then read 1, not 0 or 2.
    for (int step = 0; step < 48; step++) begin
      fill_line(slot_of(step % 4, 700 + step), {32'h0, 24'hFFFFFF, 72'h3});
      while (fill_queue.size() > 0 || fill_active) @(posedge core_clk);
      repeat (step / 2) @(posedge core_clk);
      send(CFG_WRITE, REG_FILL_STATUS, 0, 32'h0);
      wait_idle();
      send(CFG_READ, REG_FILL_STATUS);
      wait_idle();
    end
    check_fill_status();
  endtask

  // ---------------------------------------------------------------------
  // A stream of updates into one bank at its rated rate

  // Updates that keep their lines compressed, to distinct slots of one bank,
  // queued at once and offered every fabric cycle, more than the bank takes.
  // Once the request FIFO has filled (req_ready fell and rose again), the
  // engine accepts as fast as the bank drains its queue, and a bank on its own
  // takes an update every two core cycles: 533 M/s at the rated core clock.
  // The window ends with the last update accepted, while the bank still holds
  // a full queue.
  task automatic test_bank_update_rate(input int bank, input int first_line, input int count);
    int first;
    int seen;
    int window;
    realtime opened;
    realtime last;
    real rate;
    real rated;
    for (int line = 0; line < count; line++) map_tight(slot_of(bank, first_line + line));
    settle_fills();
    for (int line = 0; line < count; line++) begin
      int slot;
      int entry;
      slot = slot_of(bank, first_line + line);
      entry = 2 + line % 4;
      shadow[slot][entry] = fit_value(shadow[slot]);
      send_expect(UPDATE, slot, entry, shadow[slot][entry], OK);
    end

    // Transfers are counted at the posedge, so we look at the count between the edges
    while (req_ready !== 1'b0) @(negedge fab_clk);
    while (req_ready !== 1'b1) @(negedge fab_clk);
    @(negedge fab_clk);
    first = accepted_total;
    seen = first;
    opened = $realtime - FAB_PERIOD / 2;
    last = opened;
    while (send_queue.size() > 0 || req_valid) begin
      @(negedge fab_clk);
      if (accepted_total != seen) begin
        seen = accepted_total;
        last = $realtime - FAB_PERIOD / 2;
      end
    end
    window = seen - first;
    rate = real'(window) * 1000.0 / (last - opened);
    rated = 1000.0 / (2.0 * core_period);
    $display("update stream into bank %0d: %0d updates accepted at %0.1f M/s, rated %0.1f M/s", bank, window, rate, rated);
    checks++;
    if (window < count / 2) fail($sformatf("update stream into bank %0d: only %0d updates in the window", bank, window));
    if (rate < 0.99 * rated) begin
      fail($sformatf("update stream into bank %0d accepted at %0.1f M/s, below the rated %0.1f M/s", bank, rate, rated));
    end
    wait_idle();
  endtask

  // ---------------------------------------------------------------------
  // Accesses of one slot parked behind updates that find no block, with the
  // park queue full of overflow reads

  // At the end of the exhaust run the slots hold every block, so a spilling
  // update of a compressed slot finds no spare and no free block, is answered
  // FULL and leaves the slot as it was. Two such updates of one slot go one
  // behind the other: the second parks behind the first while that one waits
  // for the allocator, and a lookup of the slot parks behind both. Lookups of
  // overflowed slots of the bank wait for the store around them, so the park
  // queue is full when the lookup parks and its places are reused while it
  // waits. Every access must be answered, in acceptance order and as the
  // model allows (the scoreboard takes FULL or, should a block be free,
  // OK_OVERFLOW). We vary the number of reads ahead and the gap before the
  // lookup, which moves each access to other places of the queue.
  task automatic test_parked_full();
    int lines [$];
    int reads [$];
    int pick;
    for (int i = 0; i < 8; i++) begin
      lines.push_back(slot_of(0, 920 + i));
      map_tight(slot_of(0, 920 + i));
    end
    settle_fills();
    for (int slot = 0; slot < 1024; slot += 4) begin
      if (map_state[slot].size() == 1 && map_state[slot][0].kind == POINTER) reads.push_back(slot);
    end
    checks++;
    if (reads.size() < 32) begin
      fail($sformatf("only %0d overflowed slots in bank 0 for the parked reads", reads.size()));
      return;
    end
    pick = 0;
    for (int ahead = 3; ahead <= 7; ahead++) begin
      for (int gap = 0; gap < 3; gap++) begin
        int slot;
        slot = lines[(ahead * 3 + gap) % 8];
        for (int i = 0; i < ahead; i++) begin
          send(LOOKUP, reads[pick % reads.size()], pick % 8);
          pick += 7;
        end
        send(UPDATE, slot, 1, spill_value(shadow[slot]));
        send(UPDATE, slot, 2, spill_value(shadow[slot]));
        send(LOOKUP, slot, 1, 0, gap);
        for (int i = 0; i < 8; i++) begin
          send(LOOKUP, reads[pick % reads.size()], pick % 8);
          pick += 7;
        end
        wait_idle(5000.0);
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Fills meeting overflow reads, the fill interval and waiting evicts

  task automatic test_fill_race();
    // Plain fills stream into bank 1 while its overflow reads are outstanding
    for (int i = 0; i < 8; i++) map_wide(slot_of(1, i));
    for (int i = 8; i < 16; i++) map_tight(slot_of(1, i));
    settle_fills();
    for (int i = 0; i < 8; i++) begin
      send(LOOKUP, slot_of(1, i), $urandom_range(0, 7));
      send(UPDATE, slot_of(1, i), 6, $urandom());
      send(LOOKUP, slot_of(1, i), 6);
    end
    for (int i = 0; i < 96; i++) begin
      if (i % 3 == 0) map_tight(slot_of(1, 100 + i), 1'b0);
      else if (i % 3 == 1) map_tight(slot_of(1, 100 + i), 1'b1);
      else map_wide(slot_of(1, 100 + i));
    end
    wait_idle();
    for (int i = 0; i < 8; i++) send(LOOKUP, slot_of(1, i), 6);
    settle_fills();
    for (int i = 0; i < 96; i++) send(LOOKUP, slot_of(1, 100 + i), i % 8);
    wait_idle();

    // A lookup within the fill interval sees the slot wholly before or wholly after the fill
    for (int i = 0; i < 12; i++) begin
      int slot;
      block_t old_pa;
      item_t item;
      realtime started;
      slot = slot_of(i % 4, 400 + i);
      map_tight(slot);
      settle_fills();
      old_pa = shadow[slot];
      started = $realtime;
      map_tight(slot, i % 2);
      while (!(fill_busy.exists(slot) && fill_busy[slot])
             && !(fill_done_at.exists(slot) && fill_done_at[slot] > started)) @(negedge fab_clk);
      repeat (i) @(negedge fab_clk);
      item = make_item(LOOKUP, slot, i % 8, 0);
      item.race = 1'b1;
      item.race_status = OK;
      item.race_data = old_pa[i % 8];
      send_queue.push_back(item);
      wait_idle();
      #(FILL_INTERVAL + 5.0);
      send(LOOKUP, slot, i % 8);
      wait_idle();
    end

    // A waiting evict parks and never holds up other slots of its bank
    for (int i = 0; i < 40; i++) map_tight(slot_of(3, 500 + i));
    for (int i = 600; i < 603; i++) map_wide(slot_of(3, i));
    settle_fills();
    set_evict_ready(1'b0);
    for (int i = 601; i < 603; i++) send(EVICT, slot_of(3, i));
    send(EVICT, slot_of(3, 500));
    send(EVICT, slot_of(3, 600));
    wait_answered(4, 2000.0, "evicts");
    for (int i = 1; i < 40; i++) begin
      send(LOOKUP, slot_of(3, 500 + i), i % 8);
      send(UPDATE, slot_of(3, 500 + i), 2, fit_value(shadow[slot_of(3, 500 + i)]));
    end
    send(LOOKUP, slot_of(3, 600), 0);
    send(UPDATE, slot_of(3, 600), 0, 32'h42);
    wait_answered(6, 5000.0, "other slots behind a waiting evict");
    for (int i = 1; i < 8; i++) map_tight(slot_of(3, 700 + i), i % 2);
    repeat (300) @(posedge core_clk);
    set_evict_ready(1'b1);
    settle_fills();
    for (int i = 1; i < 8; i++) send(LOOKUP, slot_of(3, 700 + i), i);
    check_free_blocks();

    // Waiting evicts hold their own slots only
    // Every held line has a neighbour that differs from it in line bit 5
    // alone. Accesses of a held slot follow its evict and find it unmapped,
    // while the neighbours' accesses must not wait.
    begin
      int held;
      for (int i = 0; i < 4; i++) begin
        map_wide(slot_of(3, 640 + 64 * i));
        map_wide(slot_of(3, 672 + 64 * i));
      end
      settle_fills();
      set_evict_ready(1'b0);
      for (int i = 0; i < 4; i++) send(EVICT, slot_of(3, 672 + 64 * i));
      repeat (300) @(posedge core_clk);
      held = outstanding_live();
      for (int i = 0; i < 4; i++) begin
        int slot;
        slot = slot_of(3, 672 + 64 * i);
        send(LOOKUP, slot, 1);
        send(UPDATE, slot, 4, 32'h42);
        send(LOOKUP, slot, 4);
      end
      for (int i = 0; i < 4; i++) begin
        int slot;
        slot = slot_of(3, 640 + 64 * i);
        send(LOOKUP, slot, 1);
        send(UPDATE, slot, 4, spill_value(shadow[slot]));
        send(LOOKUP, slot, 4);
        send(LOOKUP, slot, 6);
      end
      wait_answered(held + 12, 5000.0, "neighbours of lines held by waiting evicts");
      set_evict_ready(1'b1);
      wait_idle();
    end

    // Pipeline-class answers of one bank back up behind a stalled response port
    for (int i = 0; i < 24; i++) map_tight(slot_of(2, 800 + i));
    settle_fills();
    set_resp_ready(1'b0);
    for (int i = 0; i < 64; i++) send(LOOKUP, slot_of(2, 800 + i % 24), i % 8);
    repeat (1500) @(posedge core_clk);
    set_resp_ready(1'b1);
    wait_idle();
    check_free_blocks();

    waited_bound = 1'b1;
    test_parked_behind_update();
    test_lookup_behind_fill_wait();
    test_queued_behind_fill_wait();
    waited_bound = 1'b0;
  endtask

  // A lookup parked behind a refitting update of its slot is answered soon after
  // the update, while an evict of a slot whose line differs in one bit waits for
  // its block. Each bit of the line number is tried set and clear in the slot
  // that waits, in every bank. The lookup follows the update at once, or parks
  // after the update has gone again, which takes the first park entry.
  task automatic test_parked_behind_update();
    int lookups [$];
    int evicts [$];
    bit used [int];
    int worst;
    int measured;
    int evict_delay [4] = '{20, 16, 16, 15};
    int lookup_delay [4] = '{0, 24, 30, 22};
    for (int bank = 0; bank < 4; bank++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        for (int set = 0; set < 2; set++) begin
          int base;
          int set_line;
          int clear_line;
          do begin
            base = $urandom_range(0, 1023);
            set_line = base | (1 << bit_index);
            clear_line = base & ~(1 << bit_index);
          end while (used.exists(slot_of(bank, set_line)) || used.exists(slot_of(bank, clear_line)));
          used[slot_of(bank, set_line)] = 1'b1;
          used[slot_of(bank, clear_line)] = 1'b1;
          lookups.push_back(slot_of(bank, set ? set_line : clear_line));
          evicts.push_back(slot_of(bank, set ? clear_line : set_line));
        end
      end
    end

    worst = 0;
    measured = 0;
    for (int pass = 0; pass < 4; pass++) begin
      foreach (lookups[i]) begin
        if (pass == 0) map_tight(lookups[i]);
        map_wide(evicts[i]);
      end
      settle_fills();
      foreach (lookups[i]) begin
        shadow[lookups[i]][1] = spill_value(shadow[lookups[i]]);
        send(UPDATE, lookups[i], 1, shadow[lookups[i]][1]);
      end
      wait_idle();

      foreach (lookups[i]) begin
        int slot;
        int cycles;
        slot = lookups[i];
        shadow[slot][1] = fit_value(shadow[slot]);
        send(UPDATE, slot, 1, shadow[slot][1]);
        if (pass == 0) begin
          send(LOOKUP, slot, 1);
          send(EVICT, evicts[i], 0, 0, evict_delay[pass]);
        end else begin
          send(EVICT, evicts[i], 0, 0, evict_delay[pass]);
          send(LOOKUP, slot, 1, 0, lookup_delay[pass] - evict_delay[pass]);
        end
        wait_idle();

        // Only a lookup accepted before the update was answered waited for it
        if (map_accept_at[answer_key(slot, LOOKUP)] >= map_answer_at[answer_key(slot, UPDATE)]) continue;
        cycles = int'($ceil((map_answer_at[answer_key(slot, LOOKUP)] - map_answer_at[answer_key(slot, UPDATE)]) / CORE_NOMINAL
                            - 0.001));
        if (cycles > worst) worst = cycles;
        measured++;
        checks++;
        if (cycles > PARKED_LIMIT) begin
          fail($sformatf("lookup of slot %0d answered %0d core cycles after the update it waited for, with an evict of slot %0d running",
                         slot, cycles, evicts[i]));
        end
      end
    end
    $display("%0d lookups behind an update, worst %0d core cycles after it", measured, worst);
    check_free_blocks();
  endtask

  // A lookup behind an update of its slot is answered soon after the update,
  // while a fill of another slot of the bank waits for a spilled update of its
  // own slot. The fill follows that update's answer, so it must wait until the
  // update's block has been sent, which takes long while the other banks keep
  // the overflow store busy with spills. The update and the lookup go in right
  // after the fill, ahead of the other banks' spills still to be sent.
  bit background_spills = 1'b0;

  task automatic spill_elsewhere();
    int slots [$];
    int next;
    for (int bank = 1; bank < 4; bank++) begin
      for (int i = 0; i < 12; i++) begin
        slots.push_back(slot_of(bank, 200 + i));
        map_tight(slot_of(bank, 200 + i));
      end
    end
    settle_fills();
    background_spills = 1'b1;
    next = 0;
    while (background_spills) begin
      if (send_queue.size() < 3) begin
        int slot;
        slot = slots[next % slots.size()];
        next++;
        shadow[slot][1] = spill_value(shadow[slot]);
        send(UPDATE, slot, 1, shadow[slot][1]);
      end
      @(negedge fab_clk);
    end
  endtask

  task automatic test_lookup_behind_fill_wait();
    int spills [$];
    int lookups [$];
    int worst;
    int measured;
    for (int i = 0; i < 64; i++) begin
      spills.push_back(slot_of(0, 200 + i));
      map_tight(spills[i]);
    end
    for (int i = 0; i < 16; i++) begin
      lookups.push_back(slot_of(0, 300 + i));
      map_tight(lookups[i]);
    end
    settle_fills();
    fork
      spill_elsewhere();
    join_none
    wait (background_spills);
    repeat (100) @(negedge fab_clk);

    worst = 0;
    measured = 0;
    for (int round = 0; round < 16; round++) begin
      int slot;
      int filled;
      int cycles;
      item_t item;

      // Spills into bank 0, then a fill of the last one once it is answered
      for (int i = 0; i < 4; i++) begin
        filled = spills[4 * round + i];
        shadow[filled][1] = spill_value(shadow[filled]);
        send(UPDATE, filled, 1, shadow[filled][1]);
      end
      map_tight(filled);
      while (fill_queue.size() > 0 || fill_active) @(negedge fab_clk);

      // An update that keeps its line compressed, and a lookup of its slot
      slot = lookups[round];
      shadow[slot][1] = fit_value(shadow[slot]);
      item = make_item(LOOKUP, slot, 1, 0);
      send_queue.push_front(item);
      item = make_item(UPDATE, slot, 1, shadow[slot][1]);
      send_queue.push_front(item);
      map_accept_at.delete(answer_key(slot, LOOKUP));
      map_answer_at.delete(answer_key(slot, LOOKUP));
      while (!(map_accept_at.exists(answer_key(slot, LOOKUP)) && map_answer_at.exists(answer_key(slot, LOOKUP))
               && map_answer_at[answer_key(slot, LOOKUP)] > map_accept_at[answer_key(slot, LOOKUP)])) @(negedge fab_clk);

      // Only a lookup accepted before the update was answered waited for it
      if (map_accept_at[answer_key(slot, LOOKUP)] >= map_answer_at[answer_key(slot, UPDATE)]) continue;
      cycles = int'($ceil((map_answer_at[answer_key(slot, LOOKUP)] - map_answer_at[answer_key(slot, UPDATE)]) / CORE_NOMINAL
                          - 0.001));
      if (cycles > worst) worst = cycles;
      measured++;
      checks++;
      if (cycles > PARKED_LIMIT) begin
        fail($sformatf("lookup of slot %0d answered %0d core cycles after the update it waited for, with a fill of slot %0d waiting",
                       slot, cycles, filled));
      end
    end
    background_spills = 1'b0;
    wait_idle();
    $display("%0d lookups behind an update with a fill of another slot waiting, worst %0d core cycles after it", measured, worst);
    checks++;
    if (measured < 8) fail($sformatf("only %0d lookups waited for their update behind a waiting fill", measured));
    check_free_blocks();
  endtask

  // As above, but with evicts of other slots of bank 0 between the update and
  // the lookup. Evicts leave stage 0 two cycles apart while they reach the bank
  // faster, so the later ones and the lookup behind them wait in the request
  // queue and not in the park queue. A fill whose slot is not clear must not
  // take their turn at stage 0.
  task automatic test_queued_behind_fill_wait();
    int spills [$];
    int lookups [$];
    int evicts [$];
    int worst;
    int measured;
    for (int i = 0; i < 64; i++) begin
      spills.push_back(slot_of(0, 600 + i));
      map_tight(spills[i]);
      evicts.push_back(slot_of(0, 700 + i));
      map_tight(evicts[i]);
    end
    for (int i = 0; i < 16; i++) begin
      lookups.push_back(slot_of(0, 800 + i));
      map_tight(lookups[i]);
    end
    settle_fills();
    fork
      spill_elsewhere();
    join_none
    wait (background_spills);
    repeat (100) @(negedge fab_clk);

    worst = 0;
    measured = 0;
    for (int round = 0; round < 16; round++) begin
      int slot;
      int filled;
      int cycles;
      int count;
      item_t item;

      // Spills into bank 0, then a fill of the last one
      for (int i = 0; i < 4; i++) begin
        filled = spills[4 * round + i];
        shadow[filled][1] = spill_value(shadow[filled]);
        send(UPDATE, filled, 1, shadow[filled][1]);
      end
      map_tight(filled);
      while (fill_queue.size() > 0 || fill_active) @(negedge fab_clk);

      // Update, three or four evicts of other slots, then a lookup of the updated slot
      slot = lookups[round];
      shadow[slot][1] = fit_value(shadow[slot]);
      count = 3 + round % 2;
      item = make_item(LOOKUP, slot, 1, 0);
      send_queue.push_front(item);
      for (int i = count - 1; i >= 0; i--) begin
        item = make_item(EVICT, evicts[4 * round + i], 0, 0);
        send_queue.push_front(item);
      end
      item = make_item(UPDATE, slot, 1, shadow[slot][1]);
      send_queue.push_front(item);
      map_accept_at.delete(answer_key(slot, LOOKUP));
      map_answer_at.delete(answer_key(slot, LOOKUP));
      while (!(map_accept_at.exists(answer_key(slot, LOOKUP)) && map_answer_at.exists(answer_key(slot, LOOKUP))
               && map_answer_at[answer_key(slot, LOOKUP)] > map_accept_at[answer_key(slot, LOOKUP)])) @(negedge fab_clk);

      if (map_accept_at[answer_key(slot, LOOKUP)] >= map_answer_at[answer_key(slot, UPDATE)]) continue;
      cycles = int'($ceil((map_answer_at[answer_key(slot, LOOKUP)] - map_answer_at[answer_key(slot, UPDATE)]) / CORE_NOMINAL
                          - 0.001));
      if (cycles > worst) worst = cycles;
      measured++;
      checks++;
      if (cycles > PARKED_LIMIT) begin
        fail($sformatf("lookup of slot %0d answered %0d core cycles after the update it waited for, behind %0d evicts and with a fill of slot %0d waiting",
                       slot, cycles, count, filled));
      end
    end
    background_spills = 1'b0;
    wait_idle();
    $display("%0d lookups behind an update and evicts with a fill of another slot waiting, worst %0d core cycles after it",
             measured, worst);
    checks++;
    if (measured < 8) fail($sformatf("only %0d lookups waited for their update behind evicts and a waiting fill", measured));
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // Banks in turn at the full request rate, bank 0's share mostly updates of
  // overflowed slots

  // Bank 0's share: updates that spill or refit entry 1 of a tight line,
  // updates that leave a slot held as a block (the spilled tight lines, and
  // lines with three 32-bit deltas), lookups of those, and a few lookups of
  // compressed slots. The other banks carry lookups and a few updates that
  // fit. The engine may take this traffic more slowly than a request every
  // fabric cycle, so the rate is printed and not judged, but every resident
  // lookup that it accepts is held to the bound.
  task automatic test_overflow_mix();
    int churn [$];
    int held [$];
    int calm [$];
    int others [4][$];
    int total;
    int overflow;
    real rate;
    real shown;
    // Slots are listed first and mapped in loops over the lists, which the
    // simulator does not unroll
    for (int i = 0; i < 48; i++) churn.push_back(slot_of(0, 100 + i));
    for (int i = 0; i < 16; i++) begin
      held.push_back(slot_of(0, 200 + i));
      calm.push_back(slot_of(0, 300 + i));
    end
    for (int i = 0; i < 192; i++) others[1 + i / 64].push_back(slot_of(1 + i / 64, 100 + i % 64));
    foreach (churn[i]) map_tight(churn[i]);
    foreach (held[i]) map_wide(held[i]);
    foreach (calm[i]) map_tight(calm[i], i % 2);
    for (int i = 0; i < 192; i++) map_tight(others[1 + i / 64][i % 64], i % 3 == 0);
    settle_fills();
    for (int i = 0; i < 24; i++) set_spilled(churn[i], 1'b1);
    quiesce();

    total = 2000;
    overflow = 0;
    begin_phase("overflow mix");
    counting = 1'b1;
    latency_bound = 1'b1;
    waited_bound = 1'b1;
    counted_accepts = 0;
    for (int n = 0; n < total; n++) begin
      int slot;
      int choice;
      int entry;
      choice = $urandom_range(0, 99);
      while (send_queue.size() > 16) @(negedge fab_clk);
      if (n % 4 != 0) begin
        slot = others[n % 4][$urandom_range(0, 63)];
        if (choice < 88) begin
          send(LOOKUP, slot, $urandom_range(0, 7));
        end else begin
          entry = $urandom_range(2, 5);
          shadow[slot][entry] = fit_value(shadow[slot]);
          send(UPDATE, slot, entry, shadow[slot][entry]);
        end
      end else if (choice < 40) begin
        // Spill or refit
        slot = churn[$urandom_range(0, churn.size() - 1)];
        shadow[slot][1] = spilled[slot] ? fit_value(shadow[slot]) : spill_value(shadow[slot]);
        spilled[slot] = !spilled[slot];
        send(UPDATE, slot, 1, shadow[slot][1]);
        overflow++;
      end else if (choice < 75) begin
        // An update of a slot held as a block that keeps it so
        bit spilled_churn;
        slot = held[$urandom_range(0, held.size() - 1)];
        spilled_churn = 1'b0;
        for (int k = 0; k < 8 && choice >= 58; k++) begin
          int pick;
          pick = churn[$urandom_range(0, churn.size() - 1)];
          if (spilled[pick]) begin
            slot = pick;
            spilled_churn = 1'b1;
            break;
          end
        end
        if (spilled_churn) begin
          entry = $urandom_range(2, 5);
          shadow[slot][entry] = fit_value(shadow[slot]);
        end else begin
          entry = $urandom_range(4, 7);
          shadow[slot][entry] = shadow[slot][0] + $urandom_range(0, 1000);
        end
        send(UPDATE, slot, entry, shadow[slot][entry]);
        overflow++;
      end else if (choice < 88) begin
        send(LOOKUP, held[$urandom_range(0, held.size() - 1)], $urandom_range(0, 7));
        overflow++;
      end else begin
        send(LOOKUP, calm[$urandom_range(0, calm.size() - 1)], $urandom_range(0, 7));
      end
    end
    while (send_queue.size() > 0 || req_valid) @(posedge fab_clk);
    counting = 1'b0;
    rate = real'(counted_accepts) * 1000.0 / (last_accept - first_accept + FAB_PERIOD);
    shown = $floor(rate * 10.0 + 0.5) / 10.0;
    wait_idle();
    latency_bound = 1'b0;
    waited_bound = 1'b0;
    $display("FIGURE overflow_mix_rate_mps %0.1f", shown);
    $display("overflow mix: %0d requests at %0.1f M/s, %0d of bank 0's needing the overflow store, %0d resident lookups, worst %0d core cycles",
             counted_accepts, shown, overflow, phase_resident_count, phase_resident_max);
    checks++;
    if (phase_resident_count < 500) fail_shown($sformatf("only %0d resident lookups in the overflow mix", phase_resident_count));
    end_phase();
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // A bank whose park queue is full, then a resident lookup of another slot
  // of the bank, banks in turn

  // With evict_ready low, plain evicts of bank 1 go one at a time until one
  // is left unanswered: its slot X waits for its evict. Then traffic with the
  // banks in turn: bank 1's first fourteen requests access X, more than the
  // park queue's 12 entries, with an evict of X among them; its fifteenth is
  // a resident lookup of slot Y; the rest and the other banks' share are
  // resident lookups. evict_ready returns 400 core cycles after the traffic
  // starts. The lookup of Y must be answered within 24 core cycles of its
  // acceptance, whenever the engine accepts it, and every access of X in
  // acceptance order.
  task automatic test_park_full();
    int evicts [$];
    int calm [4][$];
    int x;
    int y;
    int x_sent;
    int cycles;
    realtime released;
    realtime accepted;
    for (int i = 0; i < 12; i++) evicts.push_back(slot_of(1, 400 + i));
    foreach (evicts[i]) map_wide(evicts[i]);
    for (int i = 0; i < 160; i++) begin
      calm[i % 4].push_back(slot_of(i % 4, 500 + i / 4));
      map_tight(slot_of(i % 4, 500 + i / 4), i % 16 < 4);
    end
    settle_fills();
    y = calm[1][0];

    set_evict_ready(1'b0);
    x = -1;
    foreach (evicts[i]) begin
      send(EVICT, evicts[i]);
      while (send_queue.size() > 0 || req_valid) @(posedge fab_clk);
      repeat (100) @(posedge core_clk);
      if (slot_order.exists(evicts[i]) && slot_order[evicts[i]].size() > 0) begin
        x = evicts[i];
        break;
      end
    end
    checks++;
    if (x < 0) begin
      fail_shown("no evict waited with evict_ready low after 12 plain evicts of bank 1");
      set_evict_ready(1'b1);
      wait_idle();
      return;
    end
    $display("%0.3f ns: the evict of slot %0d waits for evict_ready", $realtime, x);

    begin_phase("park queue full");
    latency_bound = 1'b1;
    waited_bound = 1'b1;
    x_sent = 0;
    for (int n = 0; n < 240; n++) begin
      if (n % 4 != 1 || x_sent > 14) begin
        send(LOOKUP, calm[n % 4][1 + $urandom_range(0, 38)], $urandom_range(0, 7));
      end else if (x_sent == 14) begin
        send_expect(LOOKUP, y, 3, 0, OK);
        x_sent++;
      end else begin
        case (x_sent)
          1, 6, 8, 11: send(UPDATE, x, x_sent % 8, $urandom());
          4: send(EVICT, x);
          default: send(LOOKUP, x, x_sent % 8);
        endcase
        x_sent++;
      end
    end
    repeat (400) @(posedge core_clk);
    released = $realtime;
    set_evict_ready(1'b1);
    wait_idle();
    latency_bound = 1'b0;
    waited_bound = 1'b0;

    // The lookup of Y, whatever the evict traffic around it
    checks++;
    if (!map_accept_at.exists(answer_key(y, LOOKUP)) || !map_answer_at.exists(answer_key(y, LOOKUP))) begin
      fail_shown($sformatf("lookup of slot %0d behind the full park queue not seen", y));
    end else begin
      accepted = map_accept_at[answer_key(y, LOOKUP)];
      cycles = int'($ceil((map_answer_at[answer_key(y, LOOKUP)] - accepted) / CORE_NOMINAL - 0.001));
      if (cycles > resident_max) resident_max = cycles;
      if (cycles > phase_resident_max) phase_resident_max = cycles;
      $display("park queue full: lookup of slot %0d accepted %0.1f ns %s evict_ready rose, answered after %0d core cycles",
               y, accepted > released ? accepted - released : released - accepted, accepted > released ? "after" : "before", cycles);
      if (cycles > RESIDENT_LIMIT) begin
        fail_shown($sformatf("lookup of slot %0d behind the full park queue of bank 1 took %0d core cycles", y, cycles));
      end
    end
    $display("park queue full: %0d resident lookups, worst %0d core cycles", phase_resident_count, phase_resident_max);
    end_phase();
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // Ordering behind an update that finds every pending-update buffer entry busy

  // PUB_DEPTH + 2 updates of other slots of one bank go back to back, each
  // needing a block or the overflow store (spills, refits, or updates of
  // slots held as blocks), so that the buffer's entries are all busy when an
  // update U of slot S follows. Straight behind U come requests of S: a
  // lookup, a second update, another lookup and an evict (pattern 0), an
  // evict (1), nothing (2) or the two lookups and the update alone (3). All
  // but pattern 3 end with a one-beat fill of S, sent once every request of S
  // is answered (the requests apply first) or at once (racing: each request
  // wholly before or after the fill, in any consistent order). Kinds of U: 0
  // fits in a compressed line, 1 spills it, 2 refits an overflowed line, 3
  // keeps it overflowed. Where the order is fixed, the statuses of U and of
  // the lookup behind it are given, and the scoreboard checks the data, the
  // evicted line and the order of the answers.
  int order_pool [4][$];

  task automatic ordering_case(input int bank, input int s, input int kind, input int blocker, input int pattern,
                               input bit race, input bit full);
    int e1;
    int e2;
    logic [31:0] value;
    logic [2:0] left;
    logic [2:0] seen;
    bit fixed;
    fixed = !(race && pattern <= 2) && !full;

    // Blockers in the state their updates need, S as the kind needs
    for (int i = 0; i < pub_depth + 2; i++) set_spilled(order_pool[bank][i], blocker != 0);
    if (kind >= 2) set_spilled(s, 1'b1);
    wait_idle();
    #200.0;

    for (int i = 0; i < pub_depth + 2; i++) begin
      int slot;
      int entry;
      slot = order_pool[bank][i];
      case (blocker)
        0: begin
          value = spill_value(shadow[slot]);
          if (!full) begin
            shadow[slot][1] = value;
            spilled[slot] = 1'b1;
          end
          send(UPDATE, slot, 1, value);
        end
        1: begin
          shadow[slot][1] = fit_value(shadow[slot]);
          spilled[slot] = 1'b0;
          send(UPDATE, slot, 1, shadow[slot][1]);
        end
        default: begin
          entry = 2 + i % 4;
          shadow[slot][entry] = fit_value(shadow[slot]);
          send(UPDATE, slot, entry, shadow[slot][entry]);
        end
      endcase
    end

    case (kind)
      0: begin
        e1 = $urandom_range(2, 5);
        value = fit_value(shadow[s]);
        left = OK;
      end
      1: begin
        e1 = 1;
        value = spill_value(shadow[s]);
        left = OK_OVERFLOW;
      end
      2: begin
        e1 = 1;
        value = fit_value(shadow[s]);
        left = OK;
      end
      default: begin
        e1 = $urandom_range(2, 5);
        value = fit_value(shadow[s]);
        left = OK_OVERFLOW;
      end
    endcase
    shadow[s][e1] = value;
    e2 = e1 == 5 ? 2 : (e1 == 1 ? 3 : e1 + 1);
    seen = left == OK_OVERFLOW ? OK_OVERFLOW : OK;
    begin
      item_t item;
      item = make_item(UPDATE, s, e1, value);
      if (fixed) item.expect_status = left;
      item.watch = 1'b1;
      send_queue.push_back(item);
    end
    if (pattern == 0 || pattern == 3) begin
      if (fixed) send_expect(LOOKUP, s, e1, 0, seen);
      else send(LOOKUP, s, e1);
      shadow[s][e2] = fit_value(shadow[s]);
      send(UPDATE, s, e2, shadow[s][e2]);
      if (fixed) send_expect(LOOKUP, s, e2, 0, seen);
      else send(LOOKUP, s, e2);
    end
    if (pattern <= 1) send(EVICT, s);
    if (pattern <= 2) begin
      if (race) begin
        while (send_queue.size() > 0 || req_valid) @(posedge fab_clk);
        fill_line_racing(s, line_of(tight(random_base())));
      end else begin
        fill_line(s, line_of(tight(random_base())));
      end
    end
    wait_idle();
  endtask

  task automatic test_ordering();
    int batch [$];
    int cases [$];
    int full_before;
    int floated_before;
    for (int i = 0; i < 4 * (pub_depth + 2); i++) begin
      order_pool[i % 4].push_back(slot_of(i % 4, i / 4));
      map_tight(slot_of(i % 4, i / 4));
    end
    for (int c = 0; c < 48; c++) cases.push_back(c);
    foreach (cases[c]) map_tight(slot_of((c + c / 4) % 4, 100 + c));
    settle_fills();

    // The latency of an update that fits, alone in an idle engine, for comparison
    begin
      item_t item;
      int slot;
      slot = order_pool[0][0];
      shadow[slot][2] = fit_value(shadow[slot]);
      item = make_item(UPDATE, slot, 2, shadow[slot][2]);
      item.watch = 1'b1;
      send_queue.push_back(item);
      wait_idle();
      $display("ordering: an update alone is answered after %0d core cycles", watched_cycles[0]);
      watched_cycles = {};
    end

    // 48 cases: each kind with each blocker and pattern, in all four banks,
    // racing fills in every other group of four
    floated_before = floated_fills;
    foreach (cases[c]) begin
      int bank;
      bank = (c + c / 4) % 4;
      ordering_case(bank, slot_of(bank, 100 + c), c % 4, (c / 4) % 3, c / 12, (c / 4) % 2, 1'b0);
      batch.push_back(slot_of(bank, 100 + c));
      if (batch.size() == 4) begin
        settle_fills();
        foreach (batch[i]) for (int e = 0; e < 8; e++) send(LOOKUP, batch[i], e);
        wait_idle();
        batch = {};
      end
    end
    $display("ordering: %0d racing fills met unanswered requests of their slot; %0d requests were answered as after the fill",
             floated_fills - floated_before, overtaking_fills);
    watched_cycles.sort();
    $display("ordering: updates behind the busy buffer answered after %0d to %0d core cycles, median %0d",
             watched_cycles[0], watched_cycles[watched_cycles.size() - 1], watched_cycles[watched_cycles.size() / 2]);
    checks++;
    if (floated_fills - floated_before < 6) fail_shown($sformatf("only %0d racing fills met unanswered requests", floated_fills - floated_before));
    check_free_blocks();

    // With every block held, U spills and is answered FULL after the blockers,
    // which are spilling updates that find no block either
    for (int i = 0; i < 600; i++) map_wide(slot_of(i % 4, 700 + i / 4));
    for (int bank = 0; bank < 4; bank++) order_pool[bank] = {};
    for (int i = 0; i < 4 * (pub_depth + 3); i++) begin
      if (i < 4 * (pub_depth + 2)) order_pool[i % 4].push_back(slot_of(i % 4, 20 + i / 4));
      map_tight(i < 4 * (pub_depth + 2) ? slot_of(i % 4, 20 + i / 4) : slot_of(i % 4, 200 + i % 4));
    end
    settle_fills();
    full_before = status_seen[FULL];
    cases = {0, 1, 2, 3};
    foreach (cases[c]) begin
      ordering_case(c, slot_of(c, 200 + c), 1, 0, c % 2, c / 2, 1'b1);
      batch.push_back(slot_of(c, 200 + c));
    end
    settle_fills();
    foreach (batch[i]) for (int e = 0; e < 8; e++) send(LOOKUP, batch[i], e);
    wait_idle();
    $display("ordering with the store full: %0d answers FULL", status_seen[FULL] - full_before);
    checks++;
    if (status_seen[FULL] - full_before < 4) fail_shown($sformatf("only %0d FULL answers with every block held", status_seen[FULL] - full_before));
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // Core reset alone in mid-traffic, and a held response across it

  task automatic test_core_reset();
    for (int slot = 0; slot < 64; slot++) begin
      if (slot % 7 == 3) map_wide(slot);
      else map_tight(slot, slot % 3 == 0);
    end
    settle_fills();

    // Reset while updates and fills are in flight, requests queued across the release
    for (int pass = 0; pass < 2; pass++) begin
      fork
        traffic(600, 0, 64, 1'b1, 1'b1, 1'b1);
        begin
          #(300.0 + $urandom_range(0, 400));
          fork
            core_reset(pass == 0 ? 20.0 : 20.0 + $urandom_range(0, 30));
            begin
              #5.0;
              for (int slot = 64; slot < 72; slot++) begin
                fill_item_t item;
                shadow[slot] = tight(random_base());
                item.slot = slot[11:0];
                item.plain = slot % 2;
                item.data0 = item.plain ? shadow[slot][3:0] : line_of(shadow[slot]);
                item.data1 = item.plain ? shadow[slot][7:4] : line_of(shadow[slot]);
                item.gap = 0;
                item.race = 1'b0;
                fill_queue.push_front(item);
              end
            end
          join
        end
      join
      wait_idle();
      for (int slot = 0; slot < 72; slot++) send(LOOKUP, slot, slot % 8);
      wait_idle();
      for (int slot = 0; slot < 64; slot++) begin
        if (slot % 7 == 3) map_wide(slot);
        else map_tight(slot, slot % 3 == 0);
      end
      settle_fills();
    end

    // A response held by resp_ready across a core reset is delivered once, the rest are RESET
    set_resp_ready(1'b0);
    for (int i = 0; i < 12; i++) send(i % 3 == 0 ? UPDATE : LOOKUP, i, 1, fit_value(shadow[i]));
    while (resp_valid !== 1'b1) @(posedge fab_clk);
    repeat (20) @(posedge fab_clk);
    core_reset(20.0);
    repeat (1500) @(posedge core_clk);
    checks++;
    if (resp_valid !== 1'b1) fail("presented response withdrawn by a core reset");
    set_resp_ready(1'b1);
    wait_idle();
    checks++;
    if (held_delivered != 1) fail($sformatf("%0d held responses delivered after the core reset, expected 1", held_delivered));
    checks++;
    if (first_cycle_requests < 2 || first_cycle_fills < 1) begin
      fail($sformatf("accesses in the first cycle after a reset: %0d requests, %0d fills", first_cycle_requests,
                     first_cycle_fills));
    end

    // Both resets, the fabric pin two edges behind the core pin, the held response taken
    // at each edge around the one where the fabric reset acts
    for (int step = 1; step <= 5; step++) begin
      set_resp_ready(1'b0);
      for (int i = 0; i < 6; i++) send(LOOKUP, i, 2);
      while (resp_valid !== 1'b1) @(posedge fab_clk);
      repeat (4) @(posedge fab_clk);
      fork
        core_reset(20.0);
        begin
          repeat (2) @(posedge fab_clk);
          fab_reset(20.0);
        end
        begin
          repeat (2) @(posedge fab_clk);
          #0.1;
          repeat (step - 1) @(posedge fab_clk);
          set_resp_ready(1'b1);
        end
      join
      wait_idle();
    end

    for (int i = 0; i < 12; i++) send(LOOKUP, i, 1);
    check_free_blocks();
    check_fill_status();
  endtask

  // ---------------------------------------------------------------------
  // Fabric reset alone in mid-traffic, and a waiting evict across two of them

  task automatic test_fab_reset();
    int slot;
    int seen_before;
    for (int s = 0; s < 64; s++) begin
      if (s % 5 == 2) map_wide(s);
      else map_tight(s, s % 2);
    end
    settle_fills();
    for (int pass = 0; pass < 3; pass++) begin
      fork
        traffic(500, 0, 64, 1'b1, 1'b0, 1'b1);
        begin
          #(200.0 + $urandom_range(0, 400));
          fab_reset(pass == 0 ? 20.0 : 20.0 + $urandom_range(0, 40));
        end
      join
      wait_idle();
      for (int s = 0; s < 64; s++) for (int e = 0; e < 8; e += 3) send(LOOKUP, s, e);
      wait_idle();
    end
    send_exact_read(REG_SCRATCH);
    wait_idle();
    checks++;
    if (first_cycle_requests < 3) fail($sformatf("requests in the first cycle after a fabric reset: %0d", first_cycle_requests));

    // Evict held by evict_ready across two fabric resets, its tag reused afterwards
    slot = 64 + 2;
    map_wide(slot);
    settle_fills();
    set_evict_ready(1'b0);
    begin
      item_t item;
      item = make_item(EVICT, slot, 0, 0);
      item.force_tag = 77;
      send_queue.push_back(item);
    end
    while (evict_valid !== 1'b1) @(posedge core_clk);
    repeat (10) @(posedge fab_clk);
    fab_reset(20.0);
    repeat (40) @(posedge fab_clk);
    fab_reset(20.0);
    repeat (40) @(posedge fab_clk);
    seen_before = evict_seqs_seen;
    begin
      item_t item;
      item = make_item(LOOKUP, 5, 2, 0);
      item.force_tag = 77;
      send_queue.push_back(item);
    end
    repeat (100) @(posedge core_clk);
    set_evict_ready(1'b1);
    wait_idle();
    repeat (100) @(posedge core_clk);
    checks++;
    if (evict_seqs_seen == seen_before) fail("evict held across two fabric resets never sent its beats");
    send(LOOKUP, slot, 1);
    send(EVICT, slot);
    wait_idle();

    // Evicts accepted around the edges at which a fabric reset acts, then evicts that settle them
    for (int step = 0; step < 4; step++) map_wide(72 + step);
    settle_fills();
    for (int step = 0; step < 4; step++) begin
      @(posedge fab_clk);
      fork
        fab_reset(20.0);
        begin
          repeat (step) @(posedge fab_clk);
          send(EVICT, 72 + step);
        end
      join
      send(EVICT, 72 + step);
      send(LOOKUP, 72 + step, 1);
      wait_idle();
    end
    for (int step = 0; step < 4; step++) map_tight(72 + step);
    settle_fills();
    for (int step = 0; step < 4; step++) send(EVICT, 72 + step);
    wait_idle();
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // Minimum-length resets swept over the cycles of a request crossing the clocks

  task automatic test_reset_sweep();
    int slots [4];
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 28; step++) begin
        int slot;
        int accepted;
        slot = slot_of(3, 16 * kind + (step % 16));
        if (kind != 1 || step == 0) begin
          for (int i = 0; i < 16; i++) map_tight(slot_of(3, 16 * kind + i));
          map_tight(slot_of(0, 900 + step));
          settle_fills();
        end
        accepted = accepted_total;
        send(UPDATE, slot, 1, step % 2 ? fit_value(shadow[slot]) : spill_value(shadow[slot]));
        send(LOOKUP, slot, 1);
        send(LOOKUP, slot_of(0, 900 + step), step % 8);
        while (accepted_total == accepted) @(posedge core_clk);
        repeat (step) @(posedge core_clk);
        #(0.1 + 0.01 * $urandom_range(0, 80));
        case (kind)
          0: core_reset(20.0);
          1: fab_reset(20.0);
          default: both_reset(20.0, 0.01 * $urandom_range(0, 300));
        endcase
        send(LOOKUP, slot, 1);
        send(LOOKUP, slot, 6);
        wait_idle();
      end
    end
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // Random traffic with backpressure and resets at random times

  task automatic test_random();
    for (int s = 0; s < 96; s++) begin
      if (s % 6 == 1) map_wide(s);
      else map_tight(s, s % 2);
    end
    settle_fills();
    fork
      traffic(3000, 0, 96, 1'b1, 1'b1, 1'b1);
      begin
        repeat (6) begin
          int kind;
          #(400.0 + $urandom_range(0, 800));
          kind = $urandom_range(0, 2);
          case (kind)
            0: core_reset(20.0);
            1: fab_reset(20.0);
            default: both_reset(20.0, 0.01 * $urandom_range(0, 900));
          endcase

          // Map the slots again after a core reset
          if (kind != 1) begin
            for (int s = 0; s < 96; s++) begin
              if (s % 6 == 1) map_wide(s);
              else map_tight(s, s % 2);
            end
          end
        end
      end
      begin
        repeat (400) begin
          @(negedge fab_clk);
          resp_ready = $urandom_range(0, 3) != 0;
          repeat ($urandom_range(0, 12)) @(negedge fab_clk);
        end
        set_resp_ready(1'b1);
      end
      begin
        repeat (300) begin
          @(negedge core_clk);
          evict_ready = $urandom_range(0, 2) != 0;
          repeat ($urandom_range(0, 20)) @(negedge core_clk);
        end
        set_evict_ready(1'b1);
      end
    join
    set_resp_ready(1'b1);
    set_evict_ready(1'b1);
    wait_idle();
    for (int s = 0; s < 96; s++) send(LOOKUP, s, s % 8);
    wait_idle();
    for (int s = 0; s < 96; s++) send(EVICT, s);
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // Answers after a wait behind a stream that the bank pipelines answer

  // Each stream lasts STREAM_CYCLES fabric cycles (3,469 core cycles), so an
  // answer still missing at its end is over WAIT_BOUND.
  localparam int STREAM_CYCLES = 2600;
  localparam int PROBE_REFIT = 0;
  localparam int PROBE_SPILL = 1;
  localparam int PROBE_SPILL_SHORT = 2;
  localparam int PROBE_LOOKUP = 3;
  localparam int PROBE_EVICT_BLOCK = 4;
  localparam int PROBE_EVICT_LINE = 5;
  localparam int PROBES = 6;

  int stream_slots [3][$];
  int probe_slots [PROBES];
  int spare_takers [$];
  bit probe_reported [int];
  realtime stream_end;

  function automatic string probe_name(input int probe);
    case (probe)
      PROBE_REFIT: return "refitting update";
      PROBE_SPILL: return "spilling update";
      PROBE_SPILL_SHORT: return "spilling update with the spares taken";
      PROBE_LOOKUP: return "lookup of an overflowed slot";
      PROBE_EVICT_BLOCK: return "evict of an overflowed slot";
      default: return "evict of a line";
    endcase
  endfunction

  task automatic renew_watchdog();
    watchdog_deadline = $realtime + watchdog_limit;
  endtask

  // Lookups of compressed slots of banks 1 to 3 in turn, at one request a
  // fabric cycle or two in three
  task automatic push_stream(input bit two_in_three, input int cycles = STREAM_CYCLES);
    int requests;
    requests = two_in_three ? cycles * 2 / 3 : cycles;
    for (int n = 0; n < requests; n++) begin
      int bank;
      bank = n % 3;
      send(LOOKUP, stream_slots[bank][$urandom_range(0, stream_slots[bank].size() - 1)], $urandom_range(0, 7), 0,
           (two_in_three && n > 0 && n % 2 == 0) ? 1 : 0);
    end
  endtask

  task automatic wait_stream_sent();
    while (send_queue.size() > 0 || req_valid) @(posedge fab_clk);
    stream_end = $realtime;
  endtask

  // Slot states before each probe, then 1 us idle so that bank 0 holds its spares
  task automatic prepare_probe(input int probe);
    int slot;
    slot = probe_slots[probe];
    case (probe)
      PROBE_REFIT: set_spilled(slot, 1'b1);
      PROBE_SPILL, PROBE_SPILL_SHORT: begin
        set_spilled(slot, 1'b0);
        if (probe == PROBE_SPILL_SHORT) foreach (spare_takers[i]) set_spilled(spare_takers[i], 1'b0);
      end
      PROBE_EVICT_BLOCK: fill_block(slot, shadow[slot]);
      PROBE_EVICT_LINE: fill_line(slot, line_of(shadow[slot]));
      default: ;
    endcase
    settle_fills();
    quiesce();
  endtask

  // The probe's requests, queued; gives the probe number of the one judged
  // and, behind a refitting update, of the lookup parked behind it
  task automatic queue_probe(input int probe, output int judged, output int parked);
    int slot;
    item_t item;
    slot = probe_slots[probe];
    parked = -1;
    if (probe == PROBE_SPILL_SHORT) begin
      foreach (spare_takers[i]) begin
        shadow[spare_takers[i]][1] = spill_value(shadow[spare_takers[i]]);
        spilled[spare_takers[i]] = 1'b1;
        send(UPDATE, spare_takers[i], 1, shadow[spare_takers[i]][1]);
      end
    end
    case (probe)
      PROBE_REFIT: begin
        shadow[slot][1] = fit_value(shadow[slot]);
        spilled[slot] = 1'b0;
        item = probe_item(UPDATE, slot, 1, shadow[slot][1]);
        item.expect_status = OK;
      end
      PROBE_SPILL, PROBE_SPILL_SHORT: begin
        shadow[slot][1] = spill_value(shadow[slot]);
        spilled[slot] = 1'b1;
        item = probe_item(UPDATE, slot, 1, shadow[slot][1]);
      end
      PROBE_LOOKUP: item = probe_item(LOOKUP, slot, $urandom_range(0, 7), 0);
      default: item = probe_item(EVICT, slot, 0, 0);
    endcase
    judged = item.probe;
    send_queue.push_back(item);
    if (probe == PROBE_REFIT) begin
      item = probe_item(LOOKUP, slot, 1, 0);
      parked = item.probe;
      send_queue.push_back(item);
    end
  endtask

  // At the stream's end an answer still missing must already be over the
  // bound, or the stream was too short to tell
  task automatic judge_missing(input int id, input int idle, input string what);
    int elapsed;
    if (probe_done(id)) return;
    checks++;
    probe_reported[id] = 1'b1;
    elapsed = cycles_between(probe_accepted[id], $realtime);
    if (elapsed - idle > WAIT_BOUND) begin
      fail_shown($sformatf("%s: no answer at the stream's end, %0d core cycles after acceptance (idle %0d, bound %0d later)",
                           what, elapsed, idle, WAIT_BOUND));
    end else begin
      fail_shown($sformatf("%s: no answer at the stream's end, only %0d core cycles after acceptance, so the run cannot judge it",
                           what, elapsed));
    end
  endtask

  task automatic judge_wait(input int id, input int idle, input string what);
    int cycles;
    checks++;
    if (!probe_done(id)) begin
      fail_shown($sformatf("%s: never answered", what));
      return;
    end
    cycles = probe_cycles(id);
    note_waited(cycles);
    $display("%s: answered after %0d core cycles, idle %0d", what, cycles, idle);
    if (cycles - idle > WAIT_BOUND && !probe_reported.exists(id)) begin
      fail_shown($sformatf("%s: answered %0d core cycles after acceptance, idle %0d, more than %0d later", what, cycles, idle,
                           WAIT_BOUND));
    end
  endtask

  // A lookup accepted before its update was answered, against PARKED_BOUND
  // after that answer. At the stream's end a missing lookup must already be
  // over the bound.
  task automatic judge_parked(input int update, input int lookup, input string what, input bit at_end);
    int after;
    if (at_end) begin
      if (probe_done(lookup) || !probe_done(update)) return;
      after = cycles_between(probe_answered[update], $realtime);
      if (after > PARKED_BOUND) begin
        checks++;
        probe_reported[lookup] = 1'b1;
        fail_shown($sformatf("%s: parked lookup not answered at the stream's end, %0d core cycles after its update (bound %0d)",
                             what, after, PARKED_BOUND));
      end
      return;
    end
    checks++;
    if (!probe_done(lookup) || !probe_done(update)) begin
      fail_shown($sformatf("%s: update or parked lookup never answered", what));
      return;
    end
    if (probe_accepted[lookup] >= probe_answered[update]) begin
      fail_shown($sformatf("%s: the lookup was accepted after its update's answer, so it did not park", what));
      return;
    end
    after = cycles_between(probe_answered[update], probe_answered[lookup]);
    note_waited(probe_cycles(lookup));
    $display("%s: parked lookup answered %0d core cycles after its update", what, after);
    if (after > PARKED_BOUND && !probe_reported.exists(lookup)) begin
      fail_shown($sformatf("%s: parked lookup answered %0d core cycles after its update, over %0d", what, after,
                           PARKED_BOUND));
    end
  endtask

  // R14: each probe in bank 0, alone in an idle engine, then at the head of a
  // stream at 800 M/s and one at 533 M/s
  task automatic test_waited_stream();
    for (int bank = 1; bank < 4; bank++) begin
      for (int line = 0; line < 64; line++) begin
        stream_slots[bank - 1].push_back(slot_of(bank, line));
        map_tight(slot_of(bank, line), line % 4 == 0);
      end
    end
    for (int probe = 0; probe < PROBES; probe++) begin
      probe_slots[probe] = slot_of(0, 40 + probe);
      if (probe inside {PROBE_LOOKUP, PROBE_EVICT_BLOCK}) map_wide(probe_slots[probe]);
      else map_tight(probe_slots[probe]);
    end
    for (int i = 0; i < pub_depth; i++) begin
      spare_takers.push_back(slot_of(0, 50 + i));
      map_tight(spare_takers[i]);
    end
    settle_fills();

    for (int probe = 0; probe < PROBES; probe++) begin
      int idle;
      int judged;
      int parked;
      renew_watchdog();
      prepare_probe(probe);
      queue_probe(probe, judged, parked);
      wait_idle();
      idle = probe_done(judged) ? probe_cycles(judged) : 0;
      $display("%s in an idle engine: answered after %0d core cycles%s", probe_name(probe), idle,
               parked >= 0 && probe_done(parked) ? $sformatf(", parked lookup %0d after it",
               cycles_between(probe_answered[judged], probe_answered[parked])) : "");
      for (int rate = 0; rate < 2; rate++) begin
        string what;
        what = $sformatf("%s behind a stream at %s M/s", probe_name(probe), rate == 0 ? "800" : "533");
        renew_watchdog();
        prepare_probe(probe);
        begin_phase(what);
        latency_bound = 1'b1;
        waited_bound = 1'b1;
        queue_probe(probe, judged, parked);
        push_stream(rate == 1);
        wait_stream_sent();
        judge_missing(judged, idle, what);
        if (parked >= 0) judge_parked(judged, parked, what, 1'b1);
        wait_idle();
        latency_bound = 1'b0;
        waited_bound = 1'b0;
        judge_wait(judged, idle, what);
        if (parked >= 0) judge_parked(judged, parked, what, 1'b0);
        end_phase();
      end
    end
    check_free_blocks();
  endtask

  // R16: counted fills of bank 0 during a stream at 800 M/s. In an idle
  // engine, FILL_STATUS is read every other fabric cycle around one counted
  // fill to find how soon a read sees it. In the stream, each fill is followed
  // by a single read accepted that long plus WAIT_BOUND after it, so that the
  // reads leave the stream's response slots alone until then.
  localparam logic [127:0] POINTER_LINE = {32'h0, 24'hFFFFFF, 72'h1A5};
  localparam int COUNTED_FILLS = 12;

  int fill_poll [COUNTED_FILLS];

  task automatic poll_deadlines(input int slots [$], input int idle, input realtime start);
    for (int k = 0; k < COUNTED_FILLS; k++) begin
      realtime deadline;
      item_t item;
      while (!fill_done_at.exists(slots[k]) || fill_done_at[slots[k]] < start) @(negedge fab_clk);
      deadline = fill_done_at[slots[k]] + (idle + WAIT_BOUND) * CORE_NOMINAL - 10 * FAB_PERIOD;
      while ($realtime < deadline) @(negedge fab_clk);
      item = probe_item(CFG_READ, REG_FILL_STATUS, 0, 0);
      fill_poll[k] = item.probe;
      send_queue.push_front(item);
    end
  endtask

  task automatic test_counted_fill_stream();
    int slots [$];
    int polls [$];
    int idle;
    int base;
    realtime filled;
    for (int i = 0; i <= COUNTED_FILLS; i++) slots.push_back(slot_of(0, 60 + i));
    quiesce();

    // Idle calibration
    base = fill_count;
    for (int i = 0; i < 150; i++) begin
      item_t item;
      item = probe_item(CFG_READ, REG_FILL_STATUS, 0, 0, 1);
      polls.push_back(item.probe);
      send_queue.push_back(item);
    end
    repeat (20) @(negedge fab_clk);
    fill_line(slots[COUNTED_FILLS], POINTER_LINE);
    wait_idle();
    filled = fill_done_at[slots[COUNTED_FILLS]];
    idle = -1;
    foreach (polls[i]) begin
      if (probe_done(polls[i]) && probe_accepted[polls[i]] > filled && probe_data[polls[i]][31:16] > base) begin
        idle = cycles_between(filled, probe_accepted[polls[i]]);
        break;
      end
    end
    checks++;
    if (idle < 0) begin
      fail_shown("counted fill in an idle engine: no FILL_STATUS read saw it");
      return;
    end
    $display("counted fill in an idle engine: FILL_STATUS read %0d core cycles later sees it", idle);

    // Twelve counted fills 40 core cycles apart, in the stream
    quiesce();
    renew_watchdog();
    base = fill_count;
    begin_phase("counted fills behind a stream at 800 M/s");
    latency_bound = 1'b1;
    fill_watch = 1'b1;
    fill_low_max = 0;
    foreach (fill_poll[k]) fill_poll[k] = -1;
    filled = $realtime;
    push_stream(1'b0);
    for (int k = 0; k < COUNTED_FILLS; k++) fill_line(slots[k], POINTER_LINE, 40);
    fork
      poll_deadlines(slots, idle, filled);
    join_none
    while (fill_queue.size() > 0 || fill_active || fill_poll[COUNTED_FILLS - 1] < 0 || send_queue.size() > 0 || req_valid) begin
      @(posedge fab_clk);
    end
    wait_idle();
    latency_bound = 1'b0;
    fill_watch = 1'b0;
    for (int k = 0; k < COUNTED_FILLS; k++) begin
      int id;
      int after;
      id = fill_poll[k];
      after = cycles_between(fill_done_at[slots[k]], probe_accepted[id]);
      $display("counted fill %0d behind a stream at 800 M/s: FILL_STATUS read %0d core cycles after it shows count %0d, %0d expected",
               k, after, probe_data[id][31:16], base + k + 1);
      checks++;
      if (after > idle + WAIT_BOUND) begin
        fail_shown($sformatf("counted fill %0d: the FILL_STATUS read was accepted %0d core cycles after it, past idle %0d plus %0d",
                             k, after, idle, WAIT_BOUND));
      end else if (probe_data[id][31:16] < base + k + 1) begin
        fail_shown($sformatf("counted fill %0d of slot %0d not in FILL_STATUS (%08h) read %0d core cycles after it (idle %0d, bound %0d later)",
                             k, slots[k], probe_data[id], after, idle, WAIT_BOUND));
      end
    end
    $display("FIGURE fill_ready_low_cycles_max %0d", fill_low_max);
    checks++;
    if (fill_low_max > WAIT_BOUND) begin
      fail_shown($sformatf("fill_ready stayed low for %0d core cycles with a counted fill offered", fill_low_max));
    end
    end_phase();
    check_fill_status();
  endtask

  // ---------------------------------------------------------------------
  // A lookup parked behind a refitting update while other banks load the
  // overflow store and the response merge

  // Bank 0 takes an update that refits slot P, a lookup of P and two or three
  // evicts of other slots of the bank, and nothing else. Two or three other
  // banks take lookups, fitting updates, spills and refits, and updates and
  // lookups of slots held as blocks, as fast as the request port allows.
  task automatic parked_probe_segment();
    int banks [$];
    int tight_slots [4][$];
    int wide_slots [4][$];
    int evicts [$];
    int parked_slot;
    int update;
    int lookup;
    int evict_count;
    string what;

    banks = {1, 2, 3};
    if ($urandom_range(0, 1)) banks.delete($urandom_range(0, 2));
    evict_count = $urandom_range(2, 3);
    what = "parked lookup behind a refit, evicts";
    foreach (evicts[i]) what = {what, $sformatf(" %0d", slot_of(0, 101 + i))};
    what = {what, ", busy banks"};
    foreach (banks[b]) what = {what, $sformatf(" %0d", banks[b])};
    what = {what, phase_suffix()};
    parked_slot = slot_of(0, 100);
    map_tight(parked_slot);
    for (int i = 0; i < evict_count; i++) begin
      evicts.push_back(slot_of(0, 101 + i));
      if ($urandom_range(0, 1)) map_wide(evicts[i]);
      else map_tight(evicts[i]);
    end
    foreach (banks[b]) begin
      for (int i = 0; i < 48; i++) begin
        tight_slots[banks[b]].push_back(slot_of(banks[b], 200 + i));
        map_tight(tight_slots[banks[b]][i], i % 4 == 0);
      end
      for (int i = 0; i < 16; i++) begin
        wide_slots[banks[b]].push_back(slot_of(banks[b], 300 + i));
        map_wide(wide_slots[banks[b]][i]);
      end
    end
    settle_fills();
    set_spilled(parked_slot, 1'b1);
    quiesce();

    for (int n = 0; n < 2400; n++) begin
      int bank;
      int slot;
      int choice;
      while (send_queue.size() > 16) @(negedge fab_clk);
      if (n == 300) begin
        item_t item;
        shadow[parked_slot][1] = fit_value(shadow[parked_slot]);
        spilled[parked_slot] = 1'b0;
        item = probe_item(UPDATE, parked_slot, 1, shadow[parked_slot][1]);
        item.expect_status = OK;
        update = item.probe;
        send_queue.push_back(item);
        item = probe_item(LOOKUP, parked_slot, 1, 0);
        lookup = item.probe;
        send_queue.push_back(item);
        foreach (evicts[i]) send(EVICT, evicts[i]);
      end
      bank = banks[n % banks.size()];
      choice = $urandom_range(0, 99);
      if (choice < 40) begin
        send(LOOKUP, tight_slots[bank][$urandom_range(0, 47)], $urandom_range(0, 7));
      end else if (choice < 55) begin
        int entry;
        slot = tight_slots[bank][$urandom_range(0, 47)];
        entry = $urandom_range(2, 5);
        shadow[slot][entry] = fit_value(shadow[slot]);
        send(UPDATE, slot, entry, shadow[slot][entry]);
      end else if (choice < 70) begin
        slot = tight_slots[bank][$urandom_range(0, 47)];
        shadow[slot][1] = spilled[slot] ? fit_value(shadow[slot]) : spill_value(shadow[slot]);
        spilled[slot] = !spilled[slot];
        send(UPDATE, slot, 1, shadow[slot][1]);
      end else if (choice < 85) begin
        int entry;
        slot = wide_slots[bank][$urandom_range(0, 15)];
        entry = $urandom_range(4, 7);
        shadow[slot][entry] = shadow[slot][0] + $urandom_range(0, 1000);
        send(UPDATE, slot, entry, shadow[slot][entry]);
      end else begin
        send(LOOKUP, wide_slots[bank][$urandom_range(0, 15)], $urandom_range(0, 7));
      end
    end
    wait_stream_sent();
    judge_parked(update, lookup, what, 1'b1);
    wait_idle();
    judge_parked(update, lookup, what, 1'b0);
    if (probe_done(update)) note_waited(probe_cycles(update));
  endtask

  task automatic test_parked_probe();
    foreach (segment_seeds[k]) begin
      begin_segment(k);
      parked_probe_segment();
    end
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // R15: banks in turn at one request in 2, 3, 4 and 5 fabric cycles

  // Bank 0's share mostly waits on the overflow store, so that its answers
  // reach the response merge close to the resident lookups of the other
  // banks that follow. Each rate runs eight times, the fabric clock moved by
  // an eighth of a core cycle each time.
  task automatic test_low_rate();
    int tight_slots [4][$];
    int wide_slots [$];
    for (int bank = 0; bank < 4; bank++) begin
      for (int i = 0; i < 32; i++) begin
        tight_slots[bank].push_back(slot_of(bank, 900 + i));
        map_tight(tight_slots[bank][i], i % 4 == 0);
      end
    end
    for (int i = 0; i < 16; i++) begin
      wide_slots.push_back(slot_of(0, 940 + i));
      map_wide(wide_slots[i]);
    end
    settle_fills();
    quiesce();
    renew_watchdog();

    begin_phase("low rates");
    latency_bound = 1'b1;
    waited_bound = 1'b1;
    for (int rate = 2; rate <= 5; rate++) begin
      int counted;
      int worst;
      counted = phase_resident_count;
      worst = phase_resident_max;
      phase_resident_max = 0;
      for (int step = 0; step < 8; step++) begin
        wait_idle();
        fab_stretch = core_period / 8.0;
        repeat (4) @(negedge fab_clk);
        for (int n = 0; n < 160; n++) begin
          int slot;
          int choice;
          choice = $urandom_range(0, 99);
          if (n % 4 != 0) begin
            send(LOOKUP, tight_slots[n % 4][$urandom_range(0, 31)], $urandom_range(0, 7), 0, rate - 1);
          end else if (choice < 40) begin
            send(LOOKUP, wide_slots[$urandom_range(0, 15)], $urandom_range(0, 7), 0, rate - 1);
          end else if (choice < 70) begin
            slot = tight_slots[0][$urandom_range(0, 31)];
            shadow[slot][1] = spilled[slot] ? fit_value(shadow[slot]) : spill_value(shadow[slot]);
            spilled[slot] = !spilled[slot];
            send(UPDATE, slot, 1, shadow[slot][1], rate - 1);
          end else if (choice < 85) begin
            int entry;
            slot = wide_slots[$urandom_range(0, 15)];
            entry = $urandom_range(4, 7);
            shadow[slot][entry] = shadow[slot][0] + $urandom_range(0, 1000);
            send(UPDATE, slot, entry, shadow[slot][entry], rate - 1);
          end else begin
            send(LOOKUP, tight_slots[0][$urandom_range(0, 31)], $urandom_range(0, 7), 0, rate - 1);
          end
        end
      end
      wait_idle();
      $display("low rates: one request in %0d fabric cycles, %0d resident lookups, worst %0d core cycles", rate,
               phase_resident_count - counted, phase_resident_max);
      if (worst > phase_resident_max) phase_resident_max = worst;
    end
    latency_bound = 1'b0;
    waited_bound = 1'b0;
    checks++;
    if (phase_resident_count < 2000) fail_shown($sformatf("low rates: only %0d resident lookups measured", phase_resident_count));
    end_phase();
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // R17: every request to bank 2, as fast as the request port takes them

  // Lookups and updates of slots held as blocks among lookups of compressed
  // slots. Every answer is checked against the model, and all must be
  // answered within WAIT_BOUND core cycles of the last acceptance.
  task automatic test_one_bank();
    int tight_slots [$];
    int wide_slots [$];
    realtime last;
    real rate;
    int drained;
    for (int i = 0; i < 32; i++) begin
      wide_slots.push_back(slot_of(2, 600 + i));
      map_wide(wide_slots[i]);
      tight_slots.push_back(slot_of(2, 650 + i));
      map_tight(tight_slots[i]);
    end
    settle_fills();
    quiesce();
    renew_watchdog();

    counting = 1'b1;
    counted_accepts = 0;
    for (int n = 0; n < 800; n++) begin
      int choice;
      while (send_queue.size() > 16) @(negedge fab_clk);
      choice = $urandom_range(0, 99);
      if (choice < 35) begin
        send(LOOKUP, wide_slots[$urandom_range(0, 31)], $urandom_range(0, 7));
      end else if (choice < 60) begin
        int slot;
        int entry;
        slot = wide_slots[$urandom_range(0, 31)];
        entry = $urandom_range(4, 7);
        shadow[slot][entry] = shadow[slot][0] + $urandom_range(0, 1000);
        send(UPDATE, slot, entry, shadow[slot][entry]);
      end else begin
        send(LOOKUP, tight_slots[$urandom_range(0, 31)], $urandom_range(0, 7));
      end
    end
    while (send_queue.size() > 0 || req_valid) @(posedge fab_clk);
    counting = 0;
    last = last_accept;
    rate = real'(counted_accepts) * 1000.0 / (last_accept - first_accept + FAB_PERIOD);
    while (outstanding_live() > 0 && cycles_between(last, $realtime) <= WAIT_BOUND) @(posedge fab_clk);
    drained = cycles_between(last, $realtime);
    checks++;
    if (outstanding_live() > 0) begin
      fail_shown($sformatf("one bank: %0d requests still unanswered %0d core cycles after the last acceptance",
                           outstanding_live(), drained));
    end
    wait_idle();
    $display("one bank: %0d requests at %0.1f M/s, the last answered %0d core cycles after the last acceptance",
             counted_accepts, rate, drained);
    check_free_blocks();
  endtask

  // ---------------------------------------------------------------------
  // Fills meeting requests of their slot

  // Every request answered within a bound. A request still unanswered is
  // reported and the engine reset, because a hung bank would stop the rest
  // of the run.
  task automatic expect_answers(input int cycles, input string what);
    realtime start;
    start = $realtime;
    while (send_queue.size() > 0 || req_valid || fill_queue.size() > 0 || fill_active || outstanding_live() > 0) begin
      @(posedge core_clk);
      if ($realtime - start > cycles * core_period) begin
        string tags;
        tags = "";
        foreach (pending[t]) tags = {tags, $sformatf(" %0d (slot %03h opcode %0d)", t, pending[t].item.slot, pending[t].item.opcode)};
        if (tags == "") tags = " none, fills left unsent";
        fail_shown($sformatf("%s: unanswered %0d core cycles on: tags%s", what, cycles, tags));
        core_reset(20.0);
        wait_idle();
        return;
      end
    end
  endtask

  function automatic item_t racing_item(input logic [2:0] opcode, input int slot, input int entry, input logic [31:0] addr,
                                        input int gap, input int tag);
    item_t item;
    item = make_item(opcode, slot, entry, addr);
    item.gap = gap;
    item.force_tag = tag;
    item.race = 1'b1;
    item.race_status = 3'd6;
    return item;
  endfunction

  task automatic fill_block_racing(input int slot, input block_t pa);
    fill_item_t item;
    item.slot = slot[11:0];
    item.plain = 1'b1;
    item.data0 = pa[3:0];
    item.data1 = pa[7:4];
    item.gap = 0;
    item.race = 1'b1;
    fill_queue.push_back(item);
  endtask

  // Fill A of a compressed slot, requests of the slot, then fill B of the
  // slot a few core cycles after A. Both fills race the requests, which may
  // each see the slot before or after each fill, in fill order, and lookups
  // after the fill interval must see B.
  task automatic two_fills_case(input int slot, input logic [127:0] first, input logic [127:0] second,
                                input item_t between [$], input int fill_gap, input string what);
    fill_item_t item;
    realtime started;
    fill_line(slot, line_of(tight(random_base())));
    settle_fills();
    started = $realtime;
    fill_line_racing(slot, first);
    item.slot = slot[11:0];
    item.plain = 1'b0;
    item.data0 = second;
    item.data1 = second;
    item.gap = fill_gap;
    item.race = 1'b1;
    fill_queue.push_back(item);
    while (!(fill_done_at.exists(slot) && fill_done_at[slot] > started)) @(negedge fab_clk);
    foreach (between[i]) send_queue.push_back(between[i]);
    expect_answers(5000, what);
    #(FILL_INTERVAL + 5.0);
    send(LOOKUP, slot, 3);
    send(LOOKUP, slot, 7);
    wait_idle();
  endtask

  // Slot 0x4B7 as reported, then random slots, requests and spacing
  task automatic test_two_fills();
    item_t between [$];
    begin_phase("two fills of one slot");
    renew_watchdog();
    between = {racing_item(UPDATE, 12'h4B7, 6, 32'h4BD4_D04E, 0, 99), racing_item(LOOKUP, 12'h4B7, 7, 0, 3, 49),
               racing_item(LOOKUP, 12'h4B7, 3, 0, 5, 177)};
    two_fills_case(12'h4B7, 128'hE4E8C8D3_918924_000000000006C6EAFC, 128'h614F532F_4228E3_0000000000003DB27E, between, 16,
                   "two fills of slot 4b7");
    for (int n = 0; n < 10; n++) begin
      int slot;
      block_t pa;
      slot = slot_of($urandom_range(0, 3), 850 + n);
      pa = tight(random_base());
      between = {};
      for (int i = $urandom_range(1, 4); i > 0; i--) begin
        int choice;
        choice = $urandom_range(0, 2);
        if (choice == 0) between.push_back(racing_item(UPDATE, slot, $urandom_range(0, 7), pa[0] + $urandom_range(0, 200),
                                                       $urandom_range(0, 6), -1));
        else if (choice == 1) between.push_back(racing_item(UPDATE, slot, $urandom_range(0, 7), $urandom(),
                                                            $urandom_range(0, 6), -1));
        else between.push_back(racing_item(LOOKUP, slot, $urandom_range(0, 7), 0, $urandom_range(0, 6), -1));
      end
      two_fills_case(slot, line_of(pa), line_of(tight(random_base())), between, $urandom_range(4, 30),
                     $sformatf("two fills of slot %03h, random case %0d", slot, n));
    end
    end_phase();
  endtask

  // A plain fill of slot X queued behind a plain fill of another slot that
  // needs a block, so that the bank's fill queue holds both across its wrap,
  // a lookup of X accepted with its first beat and an update of X just after
  // it, while updates of four other slots of the bank run. The bank's fill beats since the core reset are padded
  // with one-beat fills of other slots, so that the one-beat fill of early
  // takes place align of the queue. The lookup is marked as younger than
  // the fill only if it reaches the bank in the cycle of a fill beat, so the
  // fill is sent shift ns from the lookup's spacing, to try both clocks'
  // phases.
  task automatic wrap_case(input int bank, input int pads, input int align, input int early, input int queued,
                           input int target, input int updated [4], input int entries [4], input logic [31:0] addrs [4],
                           input int gaps [6], input int lookup_entry, input int update_entry, input logic [31:0] update_addr,
                           input int tags [6], input realtime shift, input string what);
    int count;
    int probes [6];
    realtime started;
    item_t item;
    send(EVICT, target);
    wait_idle();
    count = 4 + pads + ((align - bank_fill_beats[bank] - 4 - pads) % 4 + 4) % 4;
    for (int i = 0; i < count; i++) fill_line(i < 4 ? updated[i] : slot_of(bank, 36 + i), line_of(tight(random_base())));
    settle_fills();

    // One-beat fill of early, then the updates, the lookup and the update of target
    started = $realtime;
    fill_line_racing(early, line_of(tight(random_base())));
    while (!(fill_done_at.exists(early) && fill_done_at[early] > started)) @(negedge fab_clk);
    for (int i = 0; i < 6; i++) begin
      probes[i] = probe_next++;
      if (i < 4) item = make_item(UPDATE, updated[i], entries[i], addrs[i]);
      else if (i == 4) item = racing_item(LOOKUP, target, lookup_entry, 0, 0, -1);
      else item = racing_item(UPDATE, target, update_entry, update_addr, 0, -1);
      item.gap = gaps[i];
      item.force_tag = tags[i];
      item.probe = probes[i];
      send_queue.push_back(item);
    end

    // Plain fill of queued just after the second update, of target with the lookup
    while (!probe_accepted.exists(probes[1])) @(negedge fab_clk);
    fill_block(queued, wide(random_base()));
    while (!probe_accepted.exists(probes[3])) @(negedge fab_clk);
    #(gaps[4] * FAB_PERIOD + shift);
    fill_block_racing(target, sequential(random_base()));
    expect_answers(5000, what);
    #(FILL_INTERVAL + 5.0);
    send(LOOKUP, target, 1);
    send(LOOKUP, queued, 2);
    wait_idle();
  endtask

  // Bank 1 as reported, then random banks, slots, places and spacing
  task automatic test_fill_queue_wrap();
    begin_phase("fill queue wrap");
    for (int k = 0; k < 16; k++) begin
      renew_watchdog();
      wrap_case(1, 17, 1, 12'h039, 12'h079, 12'h085, '{12'h0FD, 12'h0CD, 12'h15D, 12'h035}, '{3, 4, 1, 0},
                '{32'h3AE2_0133, 32'hDEFB_C21F, 32'h04AE_B28B, 32'h1AA6_73F3}, '{0, 5, 3, 2, 5, 0}, 1, 0, 32'hBCA3_6FD4,
                '{81, 54, 161, 211, 128, 216}, -2.0 + 0.25 * k, $sformatf("fill queue wrap in bank 1, fill shifted %0.2f ns", -2.0 + 0.25 * k));
    end
    for (int n = 0; n < 8; n++) begin
      int bank;
      int lines [$];
      int updated [4];
      int entries [4];
      logic [31:0] addrs [4];
      int gaps [6];
      int tags [6];
      renew_watchdog();
      lines = {};
      bank = $urandom_range(0, 3);
      while (lines.size() < 7) begin
        int line;
        bit seen;
        line = $urandom_range(860, 899);
        seen = 1'b0;
        foreach (lines[i]) if (lines[i] == line) seen = 1'b1;
        if (!seen) lines.push_back(line);
      end
      for (int i = 0; i < 4; i++) begin
        updated[i] = slot_of(bank, lines[3 + i]);
        entries[i] = $urandom_range(0, 7);
        addrs[i] = $urandom();
      end
      for (int i = 0; i < 6; i++) begin
        gaps[i] = $urandom_range(0, 6);
        tags[i] = -1;
      end
      gaps[4] = $urandom_range(2, 6);
      gaps[5] = $urandom_range(0, 1);
      wrap_case(bank, 0, $urandom_range(0, 3), slot_of(bank, lines[0]), slot_of(bank, lines[1]), slot_of(bank, lines[2]),
                updated, entries, addrs, gaps, $urandom_range(0, 7), $urandom_range(0, 7), $urandom(), tags,
                0.25 * $urandom_range(0, 16) - 2.0, $sformatf("fill queue wrap in bank %0d, random case %0d", bank, n));
    end
    end_phase();
  endtask

  // ---------------------------------------------------------------------
  // Update rate into one slot, and request cycles taken for answers after a wait

  // Accepted requests a microsecond while the queued requests go, counted
  // once the request FIFO has filled (req_ready fell and rose again) and up
  // to the last acceptance. Transfers are counted at the posedge, so we look
  // at the count between the edges.
  task automatic stream_rate(output int window, output real rate);
    int first;
    int seen;
    realtime opened;
    realtime last;
    while (req_ready !== 1'b0 && (send_queue.size() > 0 || req_valid)) @(negedge fab_clk);
    while (req_ready !== 1'b1) @(negedge fab_clk);
    @(negedge fab_clk);
    first = accepted_total;
    seen = first;
    opened = $realtime - FAB_PERIOD / 2;
    last = opened;
    while (send_queue.size() > 0 || req_valid) begin
      @(negedge fab_clk);
      if (accepted_total != seen) begin
        seen = accepted_total;
        last = $realtime - FAB_PERIOD / 2;
      end
    end
    window = seen - first;
    rate = last > opened ? real'(window) * 1000.0 / (last - opened) : 0.0;
  endtask

  // Updates of one compressed slot, entries in turn or at random, with PAs of
  // base plus 0 to 3 so that the line stays compressed, queued at once and
  // offered every fabric cycle. A bank takes an update every two core cycles
  // whatever their slots, 533 M/s at the rated core clock.
  task automatic one_slot_stream(input int slot, input int count, input bit random_entries, output real rate);
    int window;
    real rated;
    block_t pa;
    string what;
    what = random_entries ? $sformatf("updates of slot %03h at random entries", slot) : $sformatf("updates of slot %03h", slot);
    pa = sequential(random_base());
    shadow[slot] = pa;
    fill_line(slot, line_of(pa));
    settle_fills();
    for (int n = 0; n < count; n++) begin
      int entry;
      entry = random_entries ? $urandom_range(0, 7) : n % 8;
      send_expect(UPDATE, slot, entry, pa[0] + (random_entries ? $urandom_range(0, 3) : n % 4), OK);
    end
    stream_rate(window, rate);
    rated = 1000.0 / (2.0 * core_period);
    $display("%s: %0d accepted at %0.1f M/s, rated %0.1f M/s", what, window, rate, rated);
    checks++;
    if (window < count / 2) fail_shown($sformatf("%s: only %0d in the window", what, window));
    if (rate < 0.99 * rated) fail_shown($sformatf("%s accepted at %0.1f M/s, below the rated %0.1f M/s", what, rate, rated));
    wait_idle();
  endtask

  task automatic test_one_slot_updates();
    real rate;
    begin_phase("updates of one slot");

    // At the rate of revision 1.3 the stream takes about 52 us
    watchdog_deadline = $realtime + 2.0 * watchdog_limit;
    one_slot_stream(slot_of(2, 950), 3000, 1'b0, rate);
    $display("FIGURE one_slot_update_rate_mps %0.1f", rate);
    renew_watchdog();
    one_slot_stream(slot_of(1, 951), 1000, 1'b1, rate);
    end_phase();
  endtask

  // Request port cycles with a request presented and req_ready low, and the
  // fewest fabric cycles from one such cycle to the next
  bit hold_watch = 1'b0;
  int hold_cycles = 0;
  int hold_long = 0;
  int hold_close = 0;
  int hold_gap_min = 0;
  longint hold_last = -1;
  longint fab_cycle = 0;
  string hold_text = "";

  always @(posedge fab_clk) begin : hold_monitor
    fab_cycle++;
    if (hold_watch && req_valid && req_ready === 1'b0) begin
      if (hold_last >= 0 && fab_cycle - hold_last == 1) hold_long++;
      else if (hold_last >= 0 && fab_cycle - hold_last < 6) hold_close++;
      if (hold_last >= 0 && (hold_gap_min == 0 || fab_cycle - hold_last < hold_gap_min)) hold_gap_min = int'(fab_cycle - hold_last);
      if (hold_cycles < 12) hold_text = {hold_text, $sformatf(" %0.3f", $realtime)};
      hold_cycles++;
      hold_last = fab_cycle;
    end
  end

  task automatic hold_reset();
    hold_cycles = 0;
    hold_long = 0;
    hold_close = 0;
    hold_gap_min = 0;
    hold_last = -1;
    hold_text = "";
  endtask

  // Lookups at 800 M/s with the slots taking the banks in turn, 64 compressed
  // lines a bank, and a lookup of an overflowed slot at every every-th request
  // (or at random spacing around it). Each answer after a wait may take one
  // request port cycle at most.
  task automatic forced_token_stream(input int cycles, input int every, input bit random_spacing, output real per_answer);
    int overflow_before;
    int answers;
    int next_overflow;
    int accepted_before;
    realtime started;
    real rate;
    string what;
    what = random_spacing ? $sformatf("lookups at 800 M/s, one in %0d on average overflowed", every)
                          : $sformatf("lookups at 800 M/s, one in %0d overflowed", every);
    overflow_before = status_seen[OK_OVERFLOW];
    accepted_before = accepted_total;
    next_overflow = every / 2;
    for (int n = 0; n < cycles; n++) begin
      int bank;
      bank = n % 4;
      if (n == next_overflow) begin
        send(LOOKUP, slot_of(bank, 944 + $urandom_range(0, 3)), $urandom_range(0, 7));
        next_overflow += random_spacing ? $urandom_range(every / 2, every * 3 / 2) : every;
      end else begin
        send(LOOKUP, slot_of(bank, 960 + $urandom_range(0, 63)), $urandom_range(0, 7));
      end
    end
    hold_reset();
    while (!req_valid) @(negedge fab_clk);
    started = $realtime;
    hold_watch = 1'b1;
    while (send_queue.size() > 0 || req_valid) @(negedge fab_clk);
    hold_watch = 1'b0;
    rate = real'(accepted_total - accepted_before) * 1000.0 / ($realtime - started);
    wait_idle();
    answers = status_seen[OK_OVERFLOW] - overflow_before;
    per_answer = answers > 0 ? real'(hold_cycles) / real'(answers) : 0.0;
    $display("%s: %0d answers after a wait, req_ready low in %0d cycles (%0.2f an answer, %0d longer than one cycle, %0d closer than six), %0.2f M/s",
             what, answers, hold_cycles, per_answer, hold_long, hold_close, rate);
    checks++;
    if (hold_cycles > answers || hold_long > 0 || hold_close > 0) begin
      fail_shown($sformatf("%s: req_ready low in %0d cycles with a request presented for %0d answers after a wait, %0d longer than one cycle, %0d closer than six, first at%s",
                           what, hold_cycles, answers, hold_long, hold_close, hold_text));
    end
  endtask

  // Twelve overflow lookups among the first twelve requests, three a bank,
  // then lookups of compressed lines at 800 M/s. After 730 fabric cycles one
  // cycle in 70 at random brings no request. req_ready may fall for single
  // cycles at most one in six.
  task automatic forced_token_burst(input int cycles, output int gap_min);
    for (int n = 0; n < cycles; n++) begin
      int bank;
      item_t item;
      bank = n % 4;
      if (n < 12) item = make_item(LOOKUP, slot_of(bank, 944 + n / 4), $urandom_range(0, 7), 0);
      else item = make_item(LOOKUP, slot_of(bank, 960 + $urandom_range(0, 63)), $urandom_range(0, 7), 0);
      if (n >= 730 && $urandom_range(0, 69) == 0) item.gap = 1;
      send_queue.push_back(item);
    end
    hold_reset();
    while (!req_valid) @(negedge fab_clk);
    hold_watch = 1'b1;
    while (send_queue.size() > 0 || req_valid) @(negedge fab_clk);
    hold_watch = 1'b0;
    wait_idle();
    gap_min = hold_gap_min;
    $display("twelve overflow lookups ahead of lookups at 800 M/s: req_ready low in %0d cycles, %0d longer than one cycle, %0d closer than six, fewest %0d cycles apart",
             hold_cycles, hold_long, hold_close, hold_gap_min);
    checks++;
    if (hold_long > 0 || hold_close > 0) begin
      fail_shown($sformatf("twelve overflow lookups ahead of lookups at 800 M/s: req_ready low with a request presented %0d times closer than six fabric cycles and %0d times longer than one, low at%s",
                           hold_close, hold_long, hold_text));
    end
  endtask

  task automatic test_forced_tokens();
    real per_answer;
    int gap_min;
    int fewest;
    begin_phase("forced slot tokens");
    renew_watchdog();
    for (int bank = 0; bank < 4; bank++) begin
      for (int line = 960; line < 1024; line++) map_tight(slot_of(bank, line));
      for (int line = 944; line < 948; line++) map_wide(slot_of(bank, line));
    end
    settle_fills();
    #1100.0;
    forced_token_stream(16000, 1000, 1'b0, per_answer);
    $display("FIGURE forced_token_cycles_per_answer %0.2f", per_answer);
    renew_watchdog();
    #1100.0;
    forced_token_stream(8000, 1000, 1'b1, per_answer);
    fewest = 0;
    for (int pass = 0; pass < 2; pass++) begin
      renew_watchdog();
      #1100.0;
      forced_token_burst(3000, gap_min);
      if (gap_min > 0 && (fewest == 0 || gap_min < fewest)) fewest = gap_min;
    end
    $display("FIGURE forced_token_gap_min_cycles %0d", fewest);
    end_phase();
  endtask

  // ---------------------------------------------------------------------

  // Each test runs in its own process once the engine is up
  bit started = 1'b0;

  function automatic bit known_test(input string name);
    case (name)
      "workload", "codec", "spill", "models", "rate", "exhaust", "fill_race", "core_reset", "fab_reset", "reset_sweep", "random",
      "overflow_mix", "ordering", "waited_stream", "parked_probe", "one_slot_updates":
        return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  initial begin : main
    #0.05;
    start_run();
    $display("test %s, seed %0d, core period %0.3f ns, PUB_DEPTH %0d", test_name, seed, core_period, pub_depth);
    if (!known_test(test_name)) abort_run($sformatf("unknown test %s", test_name));
    started = 1'b1;
  end

  initial begin : run_workload
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_codec
    wait (started);
    if (test_name == "codec") begin
      test_codec();
      test_waited_stream();
      test_counted_fill_stream();
      test_parked_probe();
      finish_run();
    end
  end

  initial begin : run_spill
    wait (started);
    if (test_name == "spill") begin
      test_spill();
      test_models();
      finish_run();
    end
  end

  initial begin : run_models
    wait (started);
    if (test_name == "models") begin
      test_models();
      finish_run();
    end
  end

  initial begin : run_rate
    wait (started);
    if (test_name == "rate") begin
      test_rate();
      test_spill_rate();
      test_low_rate();
      test_one_slot_updates();
      test_forced_tokens();
      finish_run();
    end
  end

  initial begin : run_one_slot_updates
    wait (started);
    if (test_name == "one_slot_updates") begin
      test_one_slot_updates();
      finish_run();
    end
  end

  initial begin : run_exhaust
    wait (started);
    if (test_name == "exhaust") begin
      test_exhaust();
      test_parked_full();
      finish_run();
    end
  end

  initial begin : run_fill_race
    wait (started);
    if (test_name == "fill_race") begin
      test_fill_race();
      test_two_fills();
      test_fill_queue_wrap();
      finish_run();
    end
  end

  initial begin : run_core_reset
    wait (started);
    if (test_name == "core_reset") begin
      foreach (segment_seeds[k]) begin
        begin_segment(k);
        held_delivered = 0;
        first_cycle_requests = 0;
        first_cycle_fills = 0;
        test_core_reset();
      end
      finish_run();
    end
  end

  initial begin : run_fab_reset
    wait (started);
    if (test_name == "fab_reset") begin
      test_fab_reset();
      finish_run();
    end
  end

  initial begin : run_reset_sweep
    wait (started);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_run();
    end
  end

  initial begin : run_overflow_mix
    wait (started);
    if (test_name == "overflow_mix") begin
      test_overflow_mix();
      test_park_full();
      test_one_bank();
      finish_run();
    end
  end

  initial begin : run_waited_stream
    wait (started);
    if (test_name == "waited_stream") begin
      test_waited_stream();
      test_counted_fill_stream();
      finish_run();
    end
  end

  initial begin : run_parked_probe
    wait (started);
    if (test_name == "parked_probe") begin
      test_parked_probe();
      finish_run();
    end
  end

  initial begin : run_ordering
    wait (started);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin : run_random
    wait (started);
    if (test_name == "random") begin
      foreach (segment_seeds[k]) begin
        begin_segment(k);
        test_random();
      end
      finish_run();
    end
  end

endmodule
