// Partition testbench of the overflow store, checking its links message by message
`timescale 1ns/1ps

module l2p_overflow_tb;
  import l2p_pkg::*;

  localparam realtime NOMINAL_PERIOD = 0.937;
  localparam int OWNED_LIMIT = 48;
  localparam int GRANT_CYCLES = 24;

  int seed = 1;
  string test_name;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  // The clock runs at +period_ns (sign-off adds the design's period to every
  // run), split into whole picoseconds so that the period is kept exactly
  realtime core_period = NOMINAL_PERIOD;
  realtime core_high;

  initial begin
    real period;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    void'($urandom(seed));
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

  // Ports
  logic         in_valid = 1'b0;
  logic [1:0]   in_bank = '0;
  logic [2:0]   in_kind = '0;
  logic [9:0]   in_line = '0;
  logic [8:0]   in_block = '0;
  logic [2:0]   in_entry = '0;
  logic         in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic [3:0]   in_credit;
  logic         out_valid;
  logic [1:0]   out_bank;
  logic [2:0]   out_kind;
  logic [9:0]   out_line;
  logic [8:0]   out_block;
  logic         out_last;
  logic [127:0] out_data;
  logic [9:0]   free_blocks;
  logic [7:0]   scan_out;

  l2p_overflow dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (in_valid),
    .in_bank     (in_bank),
    .in_kind     (in_kind),
    .in_line     (in_line),
    .in_block    (in_block),
    .in_entry    (in_entry),
    .in_last     (in_last),
    .in_data     (in_data),
    .in_credit   (in_credit),
    .out_valid   (out_valid),
    .out_bank    (out_bank),
    .out_kind    (out_kind),
    .out_line    (out_line),
    .out_block   (out_block),
    .out_last    (out_last),
    .out_data    (out_data),
    .free_blocks (free_blocks),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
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
  // Model of the banks' side

  typedef logic [7:0][31:0] block_t;

  typedef struct packed {
    logic [2:0]   kind;
    logic [9:0]   line;
    logic [8:0]   block;
    logic [2:0]   entry;
    logic         last;
    logic [127:0] data;
  } beat_t;

  // One answered message: what the answer must carry
  typedef struct {
    logic [2:0] kind;
    logic [9:0] line;
    logic [8:0] block;
    logic [2:0] entry;
    bit         known;
    block_t     content;
    int         beats_seen;
  } expect_t;

  beat_t   beats [4][$];
  expect_t expected [4][$];
  int      credits [4];
  int      granted [4];
  int      held_full [4];
  bit      owner_known [int];
  int      owner [int];
  block_t  content [int];
  int      owned_total = 0;
  int      answers = 0;
  int      full_answers = 0;
  int      messages = 0;

  function automatic int owned_by(input int bank);
    int count;
    count = 0;
    foreach (owner[b]) if (owner[b] == bank) count++;
    return count;
  endfunction

  function automatic int pick_owned(input int bank, input bit want_known);
    int list [$];
    foreach (owner[b]) if (owner[b] == bank && (!want_known || owner_known[b])) list.push_back(b);
    if (list.size() == 0) return -1;
    return list[$urandom_range(0, list.size() - 1)];
  endfunction

  function automatic block_t random_block();
    block_t pa;
    for (int i = 0; i < 8; i++) pa[i] = $urandom();
    return pa;
  endfunction

  function automatic beat_t make_beat(input logic [2:0] kind, input logic [9:0] line, input logic [8:0] block,
                                      input logic [2:0] entry, input logic last, input logic [127:0] data);
    beat_t beat;
    beat.kind = kind;
    beat.line = line;
    beat.block = block;
    beat.entry = entry;
    beat.last = last;
    beat.data = data;
    return beat;
  endfunction

  // Queue one message of a bank, with the answer it must get
  task automatic send_message(input int bank, input logic [2:0] kind, input int block, input int entry = 0,
                              input block_t pa = '0);
    expect_t answer;
    logic [9:0] line;
    logic [8:0] field;
    if (block < 0 && kind != MSG_ALLOC_WRITE && kind != MSG_SPARE) return;
    line = $urandom_range(0, 1023);
    field = (block < 0) ? 9'($urandom_range(0, 511)) : 9'(block);
    answer.kind = kind;
    answer.line = line;
    answer.block = field;
    answer.entry = entry[2:0];
    answer.known = 1'b0;
    answer.content = '0;
    answer.beats_seen = 0;
    messages++;
    case (kind)
      MSG_WRITE, MSG_ALLOC_WRITE: begin
        beats[bank].push_back(make_beat(kind, line, field, 3'($urandom()), 1'b0, pa[3:0]));
        beats[bank].push_back(make_beat(kind, line, field, 3'($urandom()), 1'b1, pa[7:4]));
      end
      default: beats[bank].push_back(make_beat(kind, line, field, entry[2:0], 1'b1, {$urandom(), $urandom(), $urandom(), $urandom()}));
    endcase
    case (kind)
      MSG_WRITE: begin
        content[block] = pa;
        owner_known[block] = 1'b1;
      end
      MSG_ALLOC_WRITE: begin
        answer.known = 1'b1;
        answer.content = pa;
        expected[bank].push_back(answer);
      end
      MSG_READ_ENTRY, MSG_READ_BLOCK: begin
        answer.known = owner_known[block];
        answer.content = content[block];
        expected[bank].push_back(answer);
      end
      MSG_FREE: begin
        owner.delete(block);
        owner_known.delete(block);
        owned_total--;
      end
      MSG_SPARE: expected[bank].push_back(answer);
      default: ;
    endcase
  endtask

  // ---------------------------------------------------------------------
  // Inbound link: one beat a cycle, only against a credit

  bit sending = 1'b1;
  int idle_percent = 10;
  bit quiet_idle = 1'b0;

  initial begin : driver
    forever begin
      @(negedge core_clk);

      // Fields between beats carry noise, which the store must ignore. The
      // workload holds them at zero, so that its activity, which gives the
      // store's power, comes from the beats
      in_valid = 1'b0;
      if (quiet_idle) begin
        {in_bank, in_kind, in_line, in_block, in_entry, in_last} = '0;
        in_data = '0;
      end else begin
        {in_bank, in_kind, in_line, in_block, in_entry, in_last} = 28'($urandom());
        in_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      if (core_rst_n && sending && $urandom_range(0, 99) >= idle_percent) begin
        int ready [$];
        ready.delete();
        for (int b = 0; b < 4; b++) if (beats[b].size() > 0 && credits[b] > 0) ready.push_back(b);
        if (ready.size() > 0) begin
          int bank;
          beat_t beat;
          bank = ready[$urandom_range(0, ready.size() - 1)];
          beat = beats[bank].pop_front();
          credits[bank]--;
          in_valid = 1'b1;
          in_bank = 2'(bank);
          {in_kind, in_line, in_block, in_entry, in_last, in_data} = beat;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Link monitor

  task automatic check_answer();
    int bank;
    expect_t want;
    string what;
    bank = out_bank;
    checks++;
    if (expected[bank].size() == 0) begin
      fail($sformatf("answer kind %0d to bank %0d, which waits for none", out_kind, bank));
      return;
    end
    want = expected[bank][0];
    what = $sformatf("answer to bank %0d message kind %0d line %0d block %0d", bank, want.kind, want.line, want.block);
    answers++;

    // Every answer echoes the line of its message
    if (out_line !== want.line) fail($sformatf("%s echoes line %0d", what, out_line));

    case (want.kind)
      MSG_ALLOC_WRITE, MSG_SPARE: begin
        logic [2:0] granted_kind;
        logic [2:0] refused_kind;
        granted_kind = want.kind == MSG_SPARE ? IN_SPARE : IN_BLOCK_NUM;
        refused_kind = want.kind == MSG_SPARE ? IN_SPARE_NONE : IN_FULL;
        if (out_last !== 1'b1 || out_data !== '0) fail($sformatf("%s has last %b data %032h", what, out_last, out_data));
        if (out_kind === granted_kind) begin
          if (owner.exists(int'(out_block))) begin
            fail($sformatf("%s grants block %0d, held by bank %0d", what, out_block, owner[int'(out_block)]));
          end else begin
            owner[int'(out_block)] = bank;
            owner_known[int'(out_block)] = want.known;
            content[int'(out_block)] = want.content;
            owned_total++;
          end
        end else if (out_kind === refused_kind) begin
          full_answers++;
          if (out_block !== '0) fail($sformatf("%s refused with block %0d", what, out_block));
          if (owned_total < BLOCKS) fail($sformatf("%s refused with %0d blocks held", what, owned_total));
        end else begin
          fail($sformatf("%s has kind %0d", what, out_kind));
        end
        void'(expected[bank].pop_front());
      end
      MSG_READ_ENTRY: begin
        if (out_kind !== IN_ENTRY_DATA || out_block !== want.block || out_last !== 1'b1) begin
          fail($sformatf("%s is kind %0d block %0d last %b", what, out_kind, out_block, out_last));
        end
        if (out_data[127:32] !== '0 || (want.known && out_data[31:0] !== want.content[want.entry])) begin
          fail($sformatf("%s reads %032h for entry %0d, expected %08h", what, out_data, want.entry, want.content[want.entry]));
        end
        void'(expected[bank].pop_front());
      end
      default: begin
        int half;
        half = want.beats_seen;
        if (out_kind !== IN_BLOCK_DATA || out_block !== want.block || out_last !== (half == 1)) begin
          fail($sformatf("%s beat %0d is kind %0d block %0d last %b", what, half, out_kind, out_block, out_last));
        end
        if (want.known && out_data !== (half == 0 ? want.content[3:0] : want.content[7:4])) begin
          fail($sformatf("%s beat %0d reads %032h", what, half, out_data));
        end
        if (half == 0) expected[bank][0].beats_seen = 1;
        else void'(expected[bank].pop_front());
      end
    endcase
  endtask

  // Handshakes on the links by kind in every cycle out of reset, counted as
  // the harness of tests/link_rates counts them
  longint link_cycles = 0;
  longint sent_beats [8];
  longint sent_messages [8];
  longint answer_beats [8];
  longint answer_count [8];
  longint credit_pulses = 0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      sent_beats[k] = 0;
      sent_messages[k] = 0;
      answer_beats[k] = 0;
      answer_count[k] = 0;
    end
  end

  always @(posedge core_clk) begin : counter
    if (core_rst_n === 1'b1) begin
      link_cycles++;
      if (in_valid === 1'b1) begin
        sent_beats[in_kind]++;
        if (in_last === 1'b1) sent_messages[in_kind]++;
      end
      credit_pulses += $countones(in_credit);
      if (out_valid === 1'b1) begin
        answer_beats[out_kind]++;
        if (out_last === 1'b1) answer_count[out_kind]++;
      end
    end
  end

  always @(posedge core_clk) begin : monitor
    if (core_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (beats[b].size() > 0 && credits[b] == 0) held_full[b]++;
        if (in_credit[b] === 1'b1) begin
          credits[b]++;
          granted[b]++;
        end

        // A bank never holds more credits than the grant
        if (credits[b] > SPILL_CREDITS) begin
          fail($sformatf("bank %0d holds %0d spill credits", b, credits[b]));
          credits[b] = SPILL_CREDITS;
        end
      end
      if ($isunknown({in_credit, out_valid})) fail("credit or answer strobe unknown");
      if (out_valid === 1'b1) check_answer();
    end
  end

  // ---------------------------------------------------------------------
  // Steps

  task automatic reset_store(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int b = 0; b < 4; b++) begin
      beats[b].delete();
      expected[b].delete();
      credits[b] = 0;
      granted[b] = 0;
    end
    owner.delete();
    owner_known.delete();
    owned_total = 0;
    repeat (cycles) @(negedge core_clk);
    sending = 1'b0;
    core_rst_n = 1'b1;

    // The whole grant arrives once the reset has ended, one pulse a cycle
    repeat (GRANT_CYCLES) @(negedge core_clk);
    for (int b = 0; b < 4; b++) begin
      checks++;
      if (granted[b] != SPILL_CREDITS) fail($sformatf("bank %0d granted %0d spill credits after reset", b, granted[b]));
    end
    sending = 1'b1;
  endtask

  // Everything answered, every credit back, the free count settled
  task automatic drain(input int limit = 4000);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = 1'b0;
      for (int b = 0; b < 4; b++) busy |= beats[b].size() > 0 || expected[b].size() > 0 || credits[b] != SPILL_CREDITS;
      if (!busy) break;
      @(posedge core_clk);
      waited++;
    end
    repeat (12) @(posedge core_clk);
    for (int b = 0; b < 4; b++) begin
      checks++;
      if (beats[b].size() > 0 || expected[b].size() > 0) begin
        fail($sformatf("bank %0d still has %0d beats to send and %0d answers due", b, beats[b].size(), expected[b].size()));
      end
      if (credits[b] != SPILL_CREDITS) fail($sformatf("bank %0d holds %0d of %0d spill credits when idle", b, credits[b], SPILL_CREDITS));
    end
    checks++;
    if (int'(free_blocks) != BLOCKS - owned_total) fail($sformatf("free_blocks %0d with %0d blocks held", free_blocks, owned_total));
  endtask

  // One random message of a bank from what it holds
  task automatic random_message(input int bank, input bit allocate);
    int choice;
    int any_block;
    int known_block;
    choice = $urandom_range(0, 99);
    any_block = pick_owned(bank, 1'b0);
    known_block = pick_owned(bank, 1'b1);
    if (allocate && choice < 25 && owned_by(bank) < OWNED_LIMIT) begin
      send_message(bank, MSG_ALLOC_WRITE, -1, 0, random_block());
    end else if (allocate && choice < 33 && owned_by(bank) < OWNED_LIMIT) begin
      send_message(bank, MSG_SPARE, -1);
    end else if (choice < 50 && any_block >= 0) begin
      send_message(bank, MSG_WRITE, any_block, 0, random_block());
    end else if (choice < 72 && known_block >= 0) begin
      send_message(bank, MSG_READ_ENTRY, known_block, $urandom_range(0, 7));
    end else if (choice < 90 && known_block >= 0) begin
      send_message(bank, MSG_READ_BLOCK, known_block);
    end else if (any_block >= 0 && owned_by(bank) > 2) begin
      send_message(bank, MSG_FREE, any_block);
    end else if (allocate) begin
      send_message(bank, MSG_ALLOC_WRITE, -1, 0, random_block());
    end
  endtask

  // Random messages of the given banks, each bank keeping a few beats queued
  task automatic traffic(input int count, input bit [3:0] banks);
    int bank;
    for (int n = 0; n < count; n++) begin
      do bank = $urandom_range(0, 3); while (!banks[bank]);
      while (beats[bank].size() > 6) @(negedge core_clk);
      random_message(bank, 1'b1);
      if ($urandom_range(0, 3) == 0) @(negedge core_clk);
    end
  endtask

  // One bank's spill queue held at its full credit count: the other banks keep
  // the server busy with block reads, two server cycles a beat, while the bank
  // streams writes of its own blocks
  task automatic hold_full(input int bank);
    int start;
    start = held_full[bank];
    fork
      begin
        for (int n = 0; n < 160; n++) begin
          while (beats[bank].size() > 8) @(negedge core_clk);
          send_message(bank, MSG_WRITE, pick_owned(bank, 1'b0), 0, random_block());
          if (n % 8 == 7) send_message(bank, MSG_READ_BLOCK, pick_owned(bank, 1'b1));
        end
      end
      begin
        for (int n = 0; n < 480; n++) begin
          int other;
          other = (bank + 1 + n % 3) % 4;
          while (beats[other].size() > 4) @(negedge core_clk);
          send_message(other, MSG_READ_BLOCK, pick_owned(other, 1'b1));
        end
      end
    join
    drain();
    checks++;
    if (held_full[bank] - start < 200) begin
      fail($sformatf("bank %0d waited for a spill credit only %0d cycles", bank, held_full[bank] - start));
    end
  endtask

  // Every block taken by one bank, then refusals, then all given back
  task automatic exhaust(input int bank);
    while (owned_total < BLOCKS) begin
      while (beats[bank].size() > 6) @(negedge core_clk);
      if ($urandom_range(0, 3) == 0) send_message(bank, MSG_SPARE, -1);
      else send_message(bank, MSG_ALLOC_WRITE, -1, 0, random_block());
      while (expected[bank].size() > 8) @(negedge core_clk);
      if (messages % 64 == 0) drain();
    end
    drain();
    for (int i = 0; i < 4; i++) begin
      send_message(bank, i % 2 ? MSG_SPARE : MSG_ALLOC_WRITE, -1, 0, random_block());
      if (pick_owned(bank, 1'b1) >= 0) send_message(bank, MSG_READ_ENTRY, pick_owned(bank, 1'b1), i);
    end
    drain();
    checks++;
    if (full_answers < 4) fail($sformatf("only %0d refusals with every block held", full_answers));
    begin
      int held [$];
      foreach (owner[b]) held.push_back(b);
      foreach (held[i]) begin
        while (beats[owner[held[i]]].size() > 6) @(negedge core_clk);
        send_message(owner[held[i]], MSG_FREE, held[i]);
      end
    end
    drain();
  endtask

  // Every block taken one at a time with the store idle between takes, so
  // that each block in turn is the one the allocator holds ready while it
  // waits; the refusals once all are held; then each block in turn freed and
  // taken again while every other block is held, so that each must come back
  // from its own release, and read back once rewritten
  task automatic alloc_sweep();
    int held [$];
    int bank;
    while (owned_total < BLOCKS) begin
      bank = $urandom_range(0, 3);
      send_message(bank, $urandom_range(0, 3) == 0 ? MSG_SPARE : MSG_ALLOC_WRITE, -1, 0, random_block());
      drain(400);
      if (errors != 0) return;
    end
    for (int i = 0; i < 4; i++) send_message($urandom_range(0, 3), i % 2 ? MSG_SPARE : MSG_ALLOC_WRITE, -1, 0, random_block());
    drain(400);
    checks++;
    if (full_answers != 4) fail($sformatf("%0d refusals of 4 with every block held", full_answers));
    foreach (owner[b]) held.push_back(b);
    held.shuffle();
    foreach (held[i]) begin
      int back;

      // The take follows the release in the bank's own order, or in another
      // bank's once the release has been served
      bank = owner[held[i]];
      send_message(bank, MSG_FREE, held[i]);
      if ($urandom_range(0, 1)) begin
        drain(400);
        bank = $urandom_range(0, 3);
      end
      send_message(bank, $urandom_range(0, 3) == 0 ? MSG_SPARE : MSG_ALLOC_WRITE, -1, 0, random_block());
      drain(400);
      if (errors != 0) return;
      checks++;
      if (owned_total != BLOCKS || !owner.exists(held[i])) begin
        fail($sformatf("block %0d not given again after its release (%0d blocks held)", held[i], owned_total));
        return;
      end
      back = held[i];
      if (owner_known[back]) begin
        if (i % 2) send_message(owner[back], MSG_READ_BLOCK, back);
        else send_message(owner[back], MSG_READ_ENTRY, back, $urandom_range(0, 7));
      end else begin
        send_message(owner[back], MSG_WRITE, back, 0, random_block());
      end
    end
    drain(400);
  endtask

  // Link rates of the engine's workload (tb/l2p_tb.sv, +test=workload +seed=1)
  // at the store's links, per core cycle out of reset, as the harness of
  // tests/link_rates measured them (make link-rates): beats and messages by
  // MSG_* kind, answer beats and answers by IN_* kind, and credit pulses. That
  // run sends no ALLOC_WRITE or READ_ENTRY and gets no refusal. The
  // workload run must put at least these rates on the links.
  real engine_beats [8]    = '{0.04047, 0.0, 0.0, 0.01580, 0.01590, 0.02189, 0.0, 0.0};
  real engine_messages [8] = '{0.02024, 0.0, 0.0, 0.01580, 0.01590, 0.02189, 0.0, 0.0};
  real engine_answer_beats [8] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.03160, 0.02189, 0.0};
  real engine_answers [8]      = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.01580, 0.02189, 0.0};
  real engine_credits = 0.09737;
  localparam int WORKLOAD_SET = 24;
  localparam int WORKLOAD_ROUNDS = 36;
  localparam int WORKLOAD_PERMILLE = 176;

  function automatic real per_cycle(input longint count);
    return link_cycles > 0 ? real'(count) / real'(link_cycles) : 0.0;
  endfunction

  // Steady traffic of every message kind at rates above the engine's. Each
  // bank first writes a working set of blocks; then in each round every bank
  // sends two WRITEs, an ALLOC_WRITE, two SPAREs, a READ_ENTRY, two
  // READ_BLOCKs and three FREEs, so it frees as many blocks as it takes. A
  // round's 44 messages go out in a random order, a message in a cycle with
  // probability WORKLOAD_PERMILLE / 1000, about a round every 250 cycles.
  task automatic workload();
    logic [2:0] round_kinds [11] = '{MSG_WRITE, MSG_WRITE, MSG_ALLOC_WRITE, MSG_SPARE, MSG_SPARE, MSG_READ_ENTRY,
                                     MSG_READ_BLOCK, MSG_READ_BLOCK, MSG_FREE, MSG_FREE, MSG_FREE};
    int order [$];
    for (int i = 0; i < WORKLOAD_SET; i++) begin
      for (int bank = 0; bank < 4; bank++) send_message(bank, MSG_ALLOC_WRITE, -1, 0, random_block());
    end
    drain();
    for (int round = 0; round < WORKLOAD_ROUNDS; round++) begin
      order.delete();
      for (int bank = 0; bank < 4; bank++) for (int k = 0; k < 11; k++) order.push_back(bank * 16 + k);
      order.shuffle();
      foreach (order[i]) begin
        int bank;
        logic [2:0] kind;
        bank = order[i] / 16;
        kind = round_kinds[order[i] % 16];
        while ($urandom_range(0, 999) >= WORKLOAD_PERMILLE) @(negedge core_clk);
        @(negedge core_clk);
        case (kind)
          MSG_WRITE:      send_message(bank, kind, pick_owned(bank, 1'b0), 0, random_block());
          MSG_READ_ENTRY: send_message(bank, kind, pick_owned(bank, 1'b1), $urandom_range(0, 7));
          MSG_READ_BLOCK: send_message(bank, kind, pick_owned(bank, 1'b1));
          MSG_FREE:       if (owned_by(bank) > 4) send_message(bank, kind, pick_owned(bank, 1'b0));
          default:        send_message(bank, kind, -1, 0, random_block());
        endcase
      end
    end
    drain();

    // The rates against the engine's
    $display("workload rates per core cycle over %0d cycles out of reset (engine's workload in brackets):", link_cycles);
    for (int k = 0; k < 6; k++) begin
      $display("  in  kind %0d: %0.5f beats (%0.5f), %0.5f messages (%0.5f)", k, per_cycle(sent_beats[k]), engine_beats[k],
               per_cycle(sent_messages[k]), engine_messages[k]);
      checks++;
      if (per_cycle(sent_beats[k]) < engine_beats[k] || per_cycle(sent_messages[k]) < engine_messages[k]) begin
        fail($sformatf("workload sends message kind %0d below the engine's rate", k));
      end
    end
    for (int k = 2; k < 8; k++) begin
      $display("  out kind %0d: %0.5f beats (%0.5f), %0.5f answers (%0.5f)", k, per_cycle(answer_beats[k]), engine_answer_beats[k],
               per_cycle(answer_count[k]), engine_answers[k]);
      checks++;
      if (per_cycle(answer_beats[k]) < engine_answer_beats[k] || per_cycle(answer_count[k]) < engine_answers[k]) begin
        fail($sformatf("workload gets answer kind %0d below the engine's rate", k));
      end
    end
    $display("  credits: %0.5f pulses (%0.5f)", per_cycle(credit_pulses), engine_credits);
    checks++;
    if (per_cycle(credit_pulses) < engine_credits) fail("workload returns spill credits below the engine's rate");
    $display("FIGURE cycles %0d", link_cycles);
  endtask

  initial begin : main
    #0.05;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    reset_store(24);
    case (test_name)
      "workload": begin
        quiet_idle = 1'b1;
        workload();
      end
      "alloc_sweep": begin
        alloc_sweep();
      end
      "traffic": begin
        traffic(3000, 4'b1111);
        drain();
        idle_percent = 60;
        traffic(1000, 4'b1100);
        drain();
      end
      "exhaust": begin
        traffic(400, 4'b1111);
        drain();
        exhaust($urandom_range(0, 3));
        traffic(400, 4'b1111);
        drain();
      end
      "spill_full": begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int i = 0; i < 8; i++) send_message(bank, MSG_ALLOC_WRITE, -1, 0, random_block());
        end
        drain();
        idle_percent = 0;
        for (int bank = 0; bank < 4; bank++) hold_full(bank);
        $display("cycles at the full credit count: %0d %0d %0d %0d", held_full[0], held_full[1], held_full[2], held_full[3]);
      end
      "reset": begin
        for (int pass = 0; pass < 3; pass++) begin
          fork
            traffic(800, 4'b1111);
            begin
              repeat ($urandom_range(200, 1200)) @(negedge core_clk);
              reset_store(21 + pass);
            end
          join
          drain();
        end
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("messages %0d, answers %0d, refusals %0d", messages, answers, full_answers);
    finished = 1'b1;
    $finish;
  end

  // The longest run, alloc_sweep, takes about 28,000 core cycles
  initial begin : watchdog
    #0.1;
    #(core_period * 100000.0);
    fail("watchdog: still running after 100,000 core cycles");
    finished = 1'b1;
    $finish;
  end

endmodule
