// Fill and evict interface at the west end of the south spine. The
// westbound chain ends here. Evict beats go into their bank's evict buffer,
// and overflow answers and spill messages turn around into the eastbound
// chain, which starts in our head register and takes fill beats in the other
// cycles. The evict port sends one bank's message whole.
module l2p_hub
  import l2p_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_up,
  input  logic         initialized,

  // fill port
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [11:0]  fill_slot,
  input  logic         fill_plain,
  input  logic         fill_last,
  input  logic [127:0] fill_data,

  // evict port
  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [11:0]  evict_slot,
  output logic         evict_plain,
  output logic         evict_last,
  output logic [127:0] evict_data,

  // fill credits from the banks, evict credits to the outboxes
  input  logic [3:0]   fill_credit,
  output logic         fill_granted,
  output logic         fill_starving,
  output logic [3:0]   evict_credit,

  // westbound chain, arriving
  input  logic         chain_valid,
  input  logic         chain_answer,
  input  logic         chain_dest,
  input  logic [1:0]   chain_bank,
  input  logic [2:0]   chain_kind,
  input  logic [9:0]   chain_line,
  input  logic [8:0]   chain_block,
  input  logic [2:0]   chain_entry,
  input  logic         chain_last,
  input  logic [127:0] chain_data,

  // eastbound chain, head register
  output logic         east_valid,
  output logic         east_overflow,
  output logic [1:0]   east_bank,
  output logic [2:0]   east_kind,
  output logic [9:0]   east_line,
  output logic [8:0]   east_block,
  output logic [2:0]   east_entry,
  output logic         east_last,
  output logic [127:0] east_data
);

  localparam int FILL_BITS  = 12 + 1 + 1 + 128;
  localparam int EVICT_BITS = 1 + 10 + 1 + 128;

  logic                  west_valid;
  logic                  west_answer;
  logic                  west_dest;
  logic [1:0]            west_bank;
  logic [2:0]            west_kind;
  logic [9:0]            west_line;
  logic [8:0]            west_block;
  logic [2:0]            west_entry;
  logic                  west_last;
  logic [127:0]          west_data;
  logic                  arrival_clk;
  logic                  turn_answer;
  logic                  west_spill;
  logic                  west_evict;
  logic                  turn_around;
  logic                  fill_accept;
  logic                  fill_orphan;
  logic                  fill_in_plain;
  logic                  fill_head_valid;
  logic [11:0]           fill_head_slot;
  logic                  fill_head_plain;
  logic                  fill_head_last;
  logic [127:0]          fill_head_data;
  logic                  fill_send;
  logic [1:0]            fill_count;
  logic [3:0][2:0]       fill_credits;
  logic [3:0]            fill_credit_seen;
  logic [3:0]            fill_credit_left;
  logic [3:0][2:0]       fill_credits_next;
  logic                  fill_pop;
  logic [1:0]            fill_unpaid;
  logic [4:0]            fill_wait;
  logic                  east_clk;

  /* verilator lint_off UNUSEDSIGNAL */
  // Only the message counts decide, so the occupancy is not read
  logic [3:0]            evict_head_valid;
  logic [3:0][2:0]       evict_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][EVICT_BITS-1:0] evict_head;
  logic [3:0]            evict_pop;
  logic [3:0]            message_ready;
  logic [3:0][2:0]       evict_owed;
  logic [1:0]            evict_pointer;
  logic [1:0]            evict_source;
  logic [1:0]            current_bank;
  logic                  in_message;
  logic                  refill;
  logic                  start;
  logic                  pick_valid;
  logic [1:0]            pick_bank;
  logic [1:0]            pick_next;
  logic [EVICT_BITS+1:0] refill_word;
  logic                  take;
  logic                  load_port;
  logic                  load_spare;
  logic                  port_clk;
  logic                  spare_clk;
  logic                  spare_valid;
  logic [EVICT_BITS+1:0] spare_word;

  // Westbound arrivals
  // The chain ends in a register here, so the combinational run through
  // banks 1 and 0 stops short of the fill and evict logic.
  l2p_clock_gate u_arrival_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (chain_valid),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    west_answer <= chain_answer;
    west_dest   <= chain_dest;
    west_bank   <= chain_bank;
    west_kind   <= chain_kind;
    west_line   <= chain_line;
    west_block  <= chain_block;
    west_entry  <= chain_entry;
    west_last   <= chain_last;
    west_data   <= chain_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= chain_valid;
    end
  end

  assign west_evict  = west_valid && !west_answer && (west_dest == DEST_HUB);
  assign west_spill  = west_valid && !west_answer && (west_dest == DEST_OVERFLOW);
  assign turn_answer = west_valid && west_answer;
  assign turn_around = turn_answer || west_spill;

  // Fill beats
  // The port writes straight into this queue, and a beat takes its bank's
  // credit as it leaves for the head register. fill_ready promises a queue
  // entry and a credit in every bank to each beat that is queued, may have
  // been taken in this cycle, or may be taken in the next, so an accepted
  // beat never waits for its bank.
  assign fill_accept = fill_valid && fill_ready;

  l2p_queue #(
    .WIDTH      (FILL_BITS),
    .INDEX_BITS (1),
    .BYPASS     (1'b0)
  ) u_fill_beats (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (fill_accept),
    .push_data  ({fill_slot, fill_plain, fill_last, fill_data}),
    .head_valid (fill_head_valid),
    .head_data  ({fill_head_slot, fill_head_plain, fill_head_last, fill_head_data}),
    .pop        (fill_pop),
    .count      (fill_count)
  );

  // A core reset drops a plain fill whose first beat it cut off, so the
  // second beat, if it still comes, is dropped here.
  assign fill_orphan = fill_head_plain && fill_head_last && !fill_in_plain;
  assign fill_send   = fill_head_valid && !fill_orphan && !turn_around;
  assign fill_pop    = fill_send || (fill_head_valid && fill_orphan);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_in_plain <= 1'b0;
    end else if (fill_send) begin
      fill_in_plain <= fill_head_plain && !fill_head_last;
    end
  end

  assign fill_unpaid = fill_count + 2'(fill_ready) - 2'(fill_pop);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fill_credits_next[b] = fill_credits[b] + 3'(fill_credit[b]) -
                             3'(fill_send && (fill_head_slot[1:0] == 2'(b)));
      fill_credit_left[b]  = (fill_credits_next[b] > 3'(fill_unpaid));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= initialized && (&fill_credit_left) && (fill_unpaid < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credits     <= '0;
      fill_credit_seen <= '0;
    end else begin
      fill_credits <= fill_credits_next;
      for (int b = 0; b < 4; b++) begin
        if (fill_credits[b] == 3'(FILL_CREDITS)) begin
          fill_credit_seen[b] <= 1'b1;
        end
      end
    end
  end

  // A beat that has waited 16 cycles for a free cycle raises fill_starving,
  // and the outboxes hold back until it has gone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_wait     <= '0;
      fill_starving <= 1'b0;
    end else begin
      if (!fill_head_valid || fill_send) begin
        fill_wait <= '0;
      end else if (!fill_wait[4]) begin
        fill_wait <= fill_wait + 1'b1;
      end
      fill_starving <= fill_head_valid && !fill_send && fill_wait[4];
    end
  end

  assign fill_granted = &fill_credit_seen;

  // Eastbound head register
  l2p_clock_gate u_east_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (turn_around || fill_send),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk) begin
    if (turn_around) begin
      east_overflow <= west_spill;
      east_bank     <= west_bank;
      east_kind     <= west_kind;
      east_line     <= west_line;
      east_block    <= west_block;
      east_entry    <= west_entry;
      east_last     <= west_last;
      east_data     <= west_data;
    end else begin
      east_overflow <= 1'b0;
      east_bank     <= fill_head_slot[1:0];
      east_kind     <= fill_head_plain ? IN_FILL_PLAIN : IN_FILL_LINE;
      east_line     <= fill_head_slot[11:2];
      east_block    <= '0;
      east_entry    <= '0;
      east_last     <= fill_head_last;
      east_data     <= fill_head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= turn_around || fill_send;
    end
  end

  // Evict buffers, one per bank
  for (genvar b = 0; b < 4; b++) begin : g_evict
    l2p_queue #(
      .WIDTH      (EVICT_BITS),
      .INDEX_BITS (2),
      .BYPASS     (1'b0)
    ) u_evict_beats (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (west_evict && (west_bank == 2'(b))),
      .push_data  ({west_kind == MSG_EVICT_PLAIN, west_line, west_last, west_data}),
      .head_valid (evict_head_valid[b]),
      .head_data  (evict_head[b]),
      .pop        (evict_pop[b]),
      .count      (evict_count[b])
    );

    // Whole messages not yet started, counted in by their last beats and out
    // as they start
    logic [2:0] messages;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        messages <= '0;
      end else begin
        messages <= messages + 3'(west_evict && (west_bank == 2'(b)) && west_last) -
                    3'(start && (pick_bank == 2'(b)));
      end
    end

    assign message_ready[b] = (messages != '0);

    // Evict credits to the outbox, the whole buffer first, then one a pop
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        evict_owed[b]   <= 3'(EVICT_CREDITS);
        evict_credit[b] <= 1'b0;
      end else begin
        evict_credit[b] <= link_up && (evict_owed[b] != '0);
        evict_owed[b]   <= evict_owed[b] + 3'(evict_pop[b]) - 3'(link_up && (evict_owed[b] != '0));
      end
    end
  end

  // Evict output stage
  // The next bank is picked a cycle ahead from the registered message
  // counts, and not in a cycle that starts a message, so a pick is never
  // stale. Two beats wait at the port, one on it and a spare behind it. A
  // refill needs only the spare to be free, so evict_ready steers no more
  // than the loads of these two registers.
  always_comb begin
    pick_next = evict_pointer;
    for (int step = 3; step >= 0; step--) begin
      if (message_ready[2'(evict_pointer + 2'(step))]) begin
        pick_next = evict_pointer + 2'(step);
      end
    end
  end

  assign evict_source = in_message ? current_bank : pick_bank;
  assign refill       = !spare_valid && (in_message || pick_valid);
  assign start        = refill && !in_message;
  assign refill_word  = {evict_source, evict_head[evict_source]};
  assign take         = evict_valid && evict_ready;
  assign load_port    = (take && (spare_valid || refill)) || (!evict_valid && refill);
  assign load_spare   = evict_valid && refill && !take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_bank  <= '0;
    end else if (start) begin
      pick_valid <= 1'b0;
    end else if (!pick_valid) begin
      pick_valid <= |message_ready;
      pick_bank  <= pick_next;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      evict_pop[b] = refill && (evict_source == 2'(b));
    end
  end

  l2p_clock_gate u_port_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load_port),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    {evict_slot[1:0], evict_plain, evict_slot[11:2], evict_last, evict_data} <=
      spare_valid ? spare_word : refill_word;
  end

  l2p_clock_gate u_spare_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load_spare),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_word <= refill_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid   <= 1'b0;
      spare_valid   <= 1'b0;
      in_message    <= 1'b0;
      current_bank  <= '0;
      evict_pointer <= '0;
    end else begin
      if (load_port) begin
        evict_valid <= 1'b1;
      end else if (take) begin
        evict_valid <= 1'b0;
      end
      if (load_spare) begin
        spare_valid <= 1'b1;
      end else if (take) begin
        spare_valid <= 1'b0;
      end
      if (refill) begin
        current_bank <= evict_source;
        in_message   <= !evict_head[evict_source][128];
      end
      if (start) begin
        evict_pointer <= pick_bank + 1'b1;
      end
    end
  end

endmodule
