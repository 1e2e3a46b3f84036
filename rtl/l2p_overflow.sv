// Overflow store. Message beats from the banks are registered and queued per
// bank, and a server takes whole messages from the queues in round robin,
// one 128-bit half a cycle, so a two-beat message or a READ_BLOCK takes two
// server cycles. Each half goes to the block store, and its answer beat is
// in the answer register three cycles after issue, in issue order.
module l2p_overflow
  import l2p_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // inbound link, messages from the banks
  input  logic         in_valid,
  input  logic [1:0]   in_bank,
  input  logic [2:0]   in_kind,
  input  logic [9:0]   in_line,
  input  logic [8:0]   in_block,
  input  logic [2:0]   in_entry,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic [3:0]   in_credit,

  // outbound link, answers to the banks
  output logic         out_valid,
  output logic [1:0]   out_bank,
  output logic [2:0]   out_kind,
  output logic [9:0]   out_line,
  output logic [8:0]   out_block,
  output logic         out_last,
  output logic [127:0] out_data,

  output logic [9:0]   free_blocks,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Link register
  logic             link_valid;
  logic [1:0]       link_bank;
  logic [2:0]       link_kind;
  logic [9:0]       link_line;
  logic [8:0]       link_block;
  logic [2:0]       link_entry;
  logic             link_last;
  logic [127:0]     link_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    link_bank  <= in_bank;
    link_kind  <= in_kind;
    link_line  <= in_line;
    link_block <= in_block;
    link_entry <= in_entry;
    link_last  <= in_last;
    link_data  <= in_data;
  end

  // Spill queues
  logic [BANKS-1:0] message_ready;
  logic [BANKS-1:0] pop;
  logic [2:0]       head_kind  [BANKS];
  logic [9:0]       head_line  [BANKS];
  logic [8:0]       head_block [BANKS];
  logic [2:0]       head_entry [BANKS];
  logic             head_last  [BANKS];
  logic [127:0]     head_data  [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    l2p_spill_queue u_queue (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .write         (link_valid && link_bank == 2'(b)),
      .write_kind    (link_kind),
      .write_line    (link_line),
      .write_block   (link_block),
      .write_entry   (link_entry),
      .write_last    (link_last),
      .write_data    (link_data),
      .message_ready (message_ready[b]),
      .head_kind     (head_kind[b]),
      .head_line     (head_line[b]),
      .head_block    (head_block[b]),
      .head_entry    (head_entry[b]),
      .head_last     (head_last[b]),
      .head_data     (head_data[b]),
      .pop           (pop[b]),
      .credit        (in_credit[b])
    );
  end

  // Allocator
  logic             take;
  logic             block_available;
  logic             none_free;
  logic [8:0]       pool_block;
  logic             release_valid;
  logic             check_valid;

  // Server state
  logic             second_slot;
  logic [1:0]       last_bank;
  logic [1:0]       held_bank;
  logic [2:0]       held_kind;
  logic [9:0]       held_line;
  logic [8:0]       held_block;
  logic             held_full;

  // Issue
  logic [BANKS-1:0] head_needs_block;
  logic [BANKS-1:0] eligible;
  logic [1:0]       next_bank;
  logic [1:0]       bank;
  logic [2:0]       kind;
  logic [9:0]       line;
  logic [8:0]       block;
  logic             full;
  logic             needs_block;
  logic             issue;
  logic             pop_beat;
  logic             more_slots;
  logic             request_valid;
  logic             request_write;
  logic             request_half;
  logic             answer;
  logic [2:0]       answer_kind;
  logic [8:0]       answer_block;
  logic             answer_last;
  logic             answer_read;
  logic             answer_entry;

  // A bank whose message needs a block waits while the pool refills, unless
  // none is free at all. The other banks go on meanwhile.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_needs_block[b] = head_kind[b] == MSG_ALLOC_WRITE || head_kind[b] == MSG_SPARE;
      eligible[b]         = message_ready[b] && (!head_needs_block[b] || block_available || none_free);
    end
  end

  // Round robin
  always_comb begin
    next_bank = last_bank;
    for (int step = BANKS; step >= 1; step--) begin
      if (eligible[last_bank + 2'(step)]) begin
        next_bank = last_bank + 2'(step);
      end
    end
  end

  always_comb begin
    bank        = second_slot ? held_bank : next_bank;
    needs_block = !second_slot && head_needs_block[bank];
    issue       = second_slot || eligible != '0;

    if (second_slot) begin
      kind  = held_kind;
      line  = held_line;
      block = held_block;
      full  = held_full;
    end else begin
      kind  = head_kind[bank];
      line  = head_line[bank];
      block = needs_block ? pool_block : head_block[bank];
      full  = needs_block && none_free;
    end

    pop_beat      = 1'b1;
    more_slots    = 1'b0;
    request_valid = 1'b0;
    request_write = 1'b0;
    request_half  = second_slot;
    take          = 1'b0;
    release_valid = 1'b0;
    check_valid   = 1'b0;
    answer        = 1'b0;
    answer_kind   = IN_BLOCK_NUM;
    answer_block  = block;
    answer_last   = 1'b1;
    answer_read   = 1'b0;
    answer_entry  = 1'b0;

    case (kind)
      MSG_WRITE: begin
        more_slots    = !second_slot;
        request_valid = 1'b1;
        request_write = 1'b1;
        check_valid   = 1'b1;
      end
      MSG_ALLOC_WRITE: begin
        more_slots    = !second_slot;
        request_valid = !full;
        request_write = 1'b1;
        take          = !second_slot && !full;
        answer        = second_slot;
        answer_kind   = full ? IN_FULL : IN_BLOCK_NUM;
        answer_block  = full ? '0 : block;
      end
      MSG_READ_ENTRY: begin
        request_valid = 1'b1;
        request_half  = head_entry[bank][2];
        answer        = 1'b1;
        answer_kind   = IN_ENTRY_DATA;
        answer_read   = 1'b1;
        answer_entry  = 1'b1;
      end
      MSG_READ_BLOCK: begin
        pop_beat      = second_slot;
        more_slots    = !second_slot;
        request_valid = 1'b1;
        answer        = 1'b1;
        answer_kind   = IN_BLOCK_DATA;
        answer_last   = second_slot;
        answer_read   = 1'b1;
      end
      MSG_FREE: begin
        release_valid = 1'b1;
      end
      MSG_SPARE: begin
        take          = !full;
        answer        = 1'b1;
        answer_kind   = full ? IN_SPARE_NONE : IN_SPARE;
        answer_block  = full ? '0 : block;
      end
      default: begin
      end
    endcase

    if (!issue) begin
      pop_beat      = 1'b0;
      more_slots    = 1'b0;
      request_valid = 1'b0;
      take          = 1'b0;
      release_valid = 1'b0;
      check_valid   = 1'b0;
      answer        = 1'b0;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pop
    assign pop[b] = pop_beat && bank == 2'(b);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      second_slot <= 1'b0;
      last_bank   <= '0;
    end else begin
      if (issue) begin
        second_slot <= more_slots;
        last_bank   <= bank;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue && !second_slot) begin
      held_bank  <= bank;
      held_kind  <= kind;
      held_line  <= line;
      held_block <= block;
      held_full  <= full;
    end
  end

  l2p_allocator u_allocator (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .take          (take),
    .available     (block_available),
    .none_free     (none_free),
    .block         (pool_block),
    .release_valid (release_valid),
    .release_block (block),
    .check_valid   (check_valid),
    .check_block   (block),
    .free_count    (free_blocks)
  );

  // Block store
  logic [127:0]     read_data;

  l2p_block_store u_block_store (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_block (block),
    .request_half  (request_half),
    .request_data  (head_data[bank]),
    .read_data     (read_data)
  );

  // Answer pipeline, aligned with the SRAM access
  logic             access_clk;
  logic             access_answer;
  logic [1:0]       access_bank;
  logic [2:0]       access_kind;
  logic [9:0]       access_line;
  logic [8:0]       access_block;
  logic             access_last;
  logic             access_read;
  logic             access_entry;
  logic [1:0]       access_lane;
  logic             result_clk;
  logic             result_answer;
  logic [1:0]       result_bank;
  logic [2:0]       result_kind;
  logic [9:0]       result_line;
  logic [8:0]       result_block;
  logic             result_last;
  logic             result_read;
  logic             result_entry;
  logic [1:0]       result_lane;
  logic             out_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_answer <= 1'b0;
      result_answer <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      access_answer <= answer;
      result_answer <= access_answer;
      out_valid     <= result_answer;
    end
  end

  l2p_clock_gate u_access_gate (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .enable    (answer),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_bank  <= bank;
    access_kind  <= answer_kind;
    access_line  <= line;
    access_block <= answer_block;
    access_last  <= answer_last;
    access_read  <= answer_read;
    access_entry <= answer_entry;
    access_lane  <= head_entry[bank][1:0];
  end

  l2p_clock_gate u_result_gate (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .enable    (access_answer),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_bank  <= access_bank;
    result_kind  <= access_kind;
    result_line  <= access_line;
    result_block <= access_block;
    result_last  <= access_last;
    result_read  <= access_read;
    result_entry <= access_entry;
    result_lane  <= access_lane;
  end

  // Answer register
  l2p_clock_gate u_out_gate (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .enable    (result_answer),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_bank  <= result_bank;
    out_kind  <= result_kind;
    out_line  <= result_line;
    out_block <= result_block;
    out_last  <= result_last;
    if (!result_read) begin
      out_data <= '0;
    end else if (result_entry) begin
      out_data <= {96'd0, read_data[32 * result_lane +: 32]};
    end else begin
      out_data <= read_data;
    end
  end

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Assertions start after a reset held for 16 cycles, because a random start
  // state can break them, and at power-up the spine's reset registers can give
  // a short pulse while the logic around still holds its random state. The
  // specification's shortest reset is 21 cycles. The flags feed nothing, so
  // synthesis drops them.
  logic       reset_seen = 1'b0;
  logic [3:0] reset_cycles = '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_cycles <= reset_cycles + 4'(reset_cycles != '1);
      reset_seen   <= reset_seen || (reset_cycles == '1);
    end else begin
      reset_cycles <= '0;
    end
  end

  // Two beats for WRITE and ALLOC_WRITE, one for the rest
  assert property (@(posedge core_clk) disable iff (!core_rst_n || reset_seen !== 1'b1)
    !issue || second_slot || head_last[bank] == !(kind == MSG_WRITE || kind == MSG_ALLOC_WRITE));
  assert property (@(posedge core_clk) disable iff (!core_rst_n || reset_seen !== 1'b1)
    !(issue && second_slot && pop_beat) || (head_last[bank] && head_kind[bank] == held_kind));

  // Evict kinds belong to the hub
  assert property (@(posedge core_clk) disable iff (!core_rst_n || reset_seen !== 1'b1)
    !issue || (kind != MSG_EVICT_LINE && kind != MSG_EVICT_PLAIN));

endmodule
