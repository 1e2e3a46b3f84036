// North and south spines between the hub and the partitions. The north spine
// carries the request broadcast and the four response links, with one
// register on every bus at the boundary of bank 1 and bank 2. The south spine
// carries the two beat chains, with a register at the boundary of bank 0 and
// bank 1 (stage A) and one at the boundary of bank 2 and bank 3 (stage B), so
// that no chain segment crosses more than two bank widths and none that ends
// in the hub or the overflow store crosses more than one. The eastbound chain
// starts in the hub and drops each beat at its bank or at the overflow store,
// and the westbound chain starts at the overflow store and collects the
// banks' outbound beats on its way to the hub. The core reset travels along
// the spine with one register per stage. Credits, the outboxes' hold signals
// and the free block count cross with one register at the boundary of bank 1
// and bank 2.
module l2p_spine
  import l2p_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // reset along the spine
  output logic [3:0]   bank_rst_n,
  output logic         overflow_rst_n,
  output logic         link_up,
  output logic [3:0]   bank_up,

  // request link from steering
  input  logic [3:0]   rq_valid,
  input  logic [1:0]   rq_opcode,
  input  logic [9:0]   rq_line,
  input  logic [2:0]   rq_entry,
  input  logic [31:0]  rq_addr,
  input  logic [7:0]   rq_tag,
  output logic [3:0]   rq_credit,
  output logic [3:0]   rq_hold,

  // request links at the banks
  output logic [3:0]        bank_rq_valid,
  output logic [3:0][1:0]   bank_rq_opcode,
  output logic [3:0][9:0]   bank_rq_line,
  output logic [3:0][2:0]   bank_rq_entry,
  output logic [3:0][31:0]  bank_rq_addr,
  output logic [3:0][7:0]   bank_rq_tag,
  input  logic [3:0]        bank_rq_credit,
  input  logic [3:0]        bank_rq_hold,

  // response links at the banks
  input  logic [3:0]        bank_rs_valid,
  input  logic [3:0]        bank_rs_class,
  input  logic [3:0][2:0]   bank_rs_status,
  input  logic [3:0][7:0]   bank_rs_tag,
  input  logic [3:0][31:0]  bank_rs_data,
  output logic [3:0][1:0]   bank_rs_credit,

  // response links at the merge
  output logic [3:0]        rs_valid,
  output logic [3:0]        rs_class,
  output logic [3:0][2:0]   rs_status,
  output logic [3:0][7:0]   rs_tag,
  output logic [3:0][31:0]  rs_data,
  input  logic [3:0][1:0]   rs_credit,

  // inbound links at the banks
  output logic [3:0]        bank_in_valid,
  output logic [3:0][2:0]   bank_in_kind,
  output logic [3:0][9:0]   bank_in_line,
  output logic [3:0][8:0]   bank_in_block,
  output logic [3:0]        bank_in_last,
  output logic [3:0][127:0] bank_in_data,
  input  logic [3:0]        bank_in_credit,

  // outbound links at the banks
  input  logic [3:0]        bank_out_valid,
  input  logic [3:0]        bank_out_dest,
  input  logic [3:0][2:0]   bank_out_kind,
  input  logic [3:0][9:0]   bank_out_line,
  input  logic [3:0][8:0]   bank_out_block,
  input  logic [3:0][2:0]   bank_out_entry,
  input  logic [3:0]        bank_out_last,
  input  logic [3:0][127:0] bank_out_data,
  output logic [3:0][1:0]   bank_out_credit,

  // overflow store
  output logic         overflow_in_valid,
  output logic [1:0]   overflow_in_bank,
  output logic [2:0]   overflow_in_kind,
  output logic [9:0]   overflow_in_line,
  output logic [8:0]   overflow_in_block,
  output logic [2:0]   overflow_in_entry,
  output logic         overflow_in_last,
  output logic [127:0] overflow_in_data,
  input  logic [3:0]   overflow_in_credit,
  input  logic         overflow_out_valid,
  input  logic [1:0]   overflow_out_bank,
  input  logic [2:0]   overflow_out_kind,
  input  logic [9:0]   overflow_out_line,
  input  logic [8:0]   overflow_out_block,
  input  logic         overflow_out_last,
  input  logic [127:0] overflow_out_data,
  input  logic [9:0]   overflow_free_blocks,
  output logic [9:0]   free_blocks,

  // hub
  output logic [3:0]   fill_credit,
  input  logic         fill_starving,
  input  logic [3:0]   evict_credit,
  input  logic         east_valid,
  input  logic         east_overflow,
  input  logic [1:0]   east_bank,
  input  logic [2:0]   east_kind,
  input  logic [9:0]   east_line,
  input  logic [8:0]   east_block,
  input  logic [2:0]   east_entry,
  input  logic         east_last,
  input  logic [127:0] east_data,
  output logic         west_valid,
  output logic         west_answer,
  output logic         west_dest,
  output logic [1:0]   west_bank,
  output logic [2:0]   west_kind,
  output logic [9:0]   west_line,
  output logic [8:0]   west_block,
  output logic [2:0]   west_entry,
  output logic         west_last,
  output logic [127:0] west_data
);

  // Beat fields on both chains: answer or destination flag, bank, kind,
  // line, block, entry, last, data
  localparam int BEAT_BITS = 1 + 1 + 2 + 3 + 10 + 9 + 3 + 1 + 128;

  logic             west_rst_n;
  logic             mid_rst_n;
  logic [3:0]       segment_rst_n;
  logic [4:0]       link_count;
  logic [3:0]       bank_up_local;

  logic             rq_mid_valid_2;
  logic             rq_mid_valid_3;
  logic [1:0]       rq_mid_opcode;
  logic [9:0]       rq_mid_line;
  logic [2:0]       rq_mid_entry;
  logic [31:0]      rq_mid_addr;
  logic [7:0]       rq_mid_tag;
  logic             rq_mid_clk;

  logic [3:2]       rq_credit_mid;
  logic [3:2]       rq_hold_mid;
  logic [3:2]       in_credit_mid;
  logic [3:2][1:0]  rs_credit_mid;
  logic [3:2]       evict_credit_mid;
  logic [1:0]       spill_credit_mid;
  logic [3:0]       outbox_evict_credit;
  logic [3:0]       outbox_spill_credit;

  logic [BEAT_BITS-2:0] east_head_beat;
  logic                 east_a_valid;
  logic [BEAT_BITS-2:0] east_a_beat;
  logic                 east_a_clk;
  logic                 east_b_valid;
  logic [BEAT_BITS-2:0] east_b_beat;
  logic                 east_b_clk;

  logic [3:0]           insert_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bank 3's outbox is passed only by answers, which no outbox can hold back
  logic [3:0]           starving;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]           hold;
  logic                 west_starving_mid;
  logic [3:0][BEAT_BITS-1:0] insert_beat;
  logic [3:0]           slot_busy;
  logic [4:0]           chain_valid;
  logic [4:0][BEAT_BITS-1:0] chain_beat;
  logic                 west_a_valid;
  logic [BEAT_BITS-1:0] west_a_beat;
  logic                 west_a_clk;
  logic                 west_b_valid;
  logic [BEAT_BITS-1:0] west_b_beat;
  logic                 west_b_clk;

  // Reset along the spine
  // Each partition's core_rst_n has a register of its own, placed beside its
  // pin, because the partition gives the wire only about 150 ps. The spine's
  // own registers beside bank b take the same stage from segment_rst_n.
  always_ff @(posedge clk) begin
    west_rst_n     <= rst_n;
    mid_rst_n      <= west_rst_n;
    bank_rst_n[0]  <= rst_n;
    bank_rst_n[1]  <= rst_n;
    bank_rst_n[2]  <= west_rst_n;
    bank_rst_n[3]  <= west_rst_n;
    overflow_rst_n <= mid_rst_n;
  end

  assign segment_rst_n = {mid_rst_n, mid_rst_n, west_rst_n, west_rst_n};

  // The hub starts its evict credits a fixed time after the reset, once the
  // outboxes, whose reset comes later along the spine, have left theirs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_count <= '0;
      link_up    <= 1'b0;
    end else begin
      if (!link_up) begin
        link_count <= link_count + 1'b1;
      end
      link_up <= link_up || (link_count == 5'd31);
    end
  end

  // A bank is up once it grants its first request credit. We send it credits
  // of our own only from then on, since a bank still initializing may not
  // count them.
  for (genvar b = 0; b < 4; b++) begin : g_up
    always_ff @(posedge clk) begin
      if (!segment_rst_n[b]) begin
        bank_up_local[b] <= 1'b0;
      end else if (bank_rq_credit[b]) begin
        bank_up_local[b] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_up[b] <= 1'b0;
      end else if (rq_credit[b]) begin
        bank_up[b] <= 1'b1;
      end
    end
  end

  // North spine, request broadcast
  l2p_clock_gate u_rq_mid_gate (
    .clk       (clk),
    .rst_n     (mid_rst_n),
    .enable    (rq_valid[2] || rq_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (rq_mid_clk)
  );

  always_ff @(posedge rq_mid_clk) begin
    rq_mid_opcode <= rq_opcode;
    rq_mid_line   <= rq_line;
    rq_mid_entry  <= rq_entry;
    rq_mid_addr   <= rq_addr;
    rq_mid_tag    <= rq_tag;
  end

  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      rq_mid_valid_2 <= 1'b0;
      rq_mid_valid_3 <= 1'b0;
    end else begin
      rq_mid_valid_2 <= rq_valid[2];
      rq_mid_valid_3 <= rq_valid[3];
    end
  end

  assign bank_rq_valid = {rq_mid_valid_3, rq_mid_valid_2, rq_valid[1:0]};

  for (genvar b = 0; b < 4; b++) begin : g_rq
    if (b < 2) begin : g_west
      assign bank_rq_opcode[b] = rq_opcode;
      assign bank_rq_line[b]   = rq_line;
      assign bank_rq_entry[b]  = rq_entry;
      assign bank_rq_addr[b]   = rq_addr;
      assign bank_rq_tag[b]    = rq_tag;
    end else begin : g_east
      assign bank_rq_opcode[b] = rq_mid_opcode;
      assign bank_rq_line[b]   = rq_mid_line;
      assign bank_rq_entry[b]  = rq_mid_entry;
      assign bank_rq_addr[b]   = rq_mid_addr;
      assign bank_rq_tag[b]    = rq_mid_tag;
    end
  end

  // North spine, response links
  // Banks 2 and 3 pass the boundary register. Banks 0 and 1 are delayed by
  // two registers, the cycles that the boundary adds to the far banks' round
  // trip, so that responses answered from the bank pipelines reach the merge
  // in the order and spacing in which their requests left steering.
  for (genvar b = 0; b < 4; b++) begin : g_rs
    localparam int STAGES = (b < 2) ? 2 : 1;

    logic [STAGES:0]       stage_valid;
    logic [STAGES:0][43:0] stage_word;

    assign stage_valid[0] = bank_rs_valid[b];
    assign stage_word[0]  = {bank_rs_class[b], bank_rs_status[b], bank_rs_tag[b], bank_rs_data[b]};

    for (genvar k = 1; k <= STAGES; k++) begin : g_stage
      logic        stage_clk;
      logic        valid;
      logic [43:0] word;

      l2p_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (segment_rst_n[b]),
        .enable    (stage_valid[k-1]),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        word <= stage_word[k-1];
      end

      always_ff @(posedge clk) begin
        if (!segment_rst_n[b]) begin
          valid <= 1'b0;
        end else begin
          valid <= stage_valid[k-1];
        end
      end

      assign stage_valid[k] = valid;
      assign stage_word[k]  = word;
    end

    assign rs_valid[b] = stage_valid[STAGES];
    assign {rs_class[b], rs_status[b], rs_tag[b], rs_data[b]} = stage_word[STAGES];
  end

  // Credit pulses across the boundary
  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      rq_credit_mid    <= '0;
      rq_hold_mid      <= '0;
      in_credit_mid    <= '0;
      rs_credit_mid    <= '0;
      evict_credit_mid <= '0;
      spill_credit_mid <= '0;
    end else begin
      rq_credit_mid    <= bank_rq_credit[3:2];
      rq_hold_mid      <= bank_rq_hold[3:2];
      in_credit_mid    <= bank_in_credit[3:2];
      rs_credit_mid    <= rs_credit[3:2];
      evict_credit_mid <= evict_credit[3:2];
      spill_credit_mid <= overflow_in_credit[1:0];
    end
  end

  assign rq_credit      = {rq_credit_mid, bank_rq_credit[1:0]};
  assign rq_hold        = {rq_hold_mid, bank_rq_hold[1:0]};
  assign fill_credit    = {in_credit_mid, bank_in_credit[1:0]};
  assign bank_rs_credit = {rs_credit_mid, rs_credit[1:0]};

  assign outbox_evict_credit = {evict_credit_mid, evict_credit[1:0]};
  assign outbox_spill_credit = {overflow_in_credit[3:2], spill_credit_mid};

  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      free_blocks <= '0;
    end else begin
      free_blocks <= overflow_free_blocks;
    end
  end

  // Eastbound chain
  // Bank 0 takes its beats from the hub, banks 1 and 2 from stage A, and
  // bank 3 and the overflow store from stage B. A stage passes on only the
  // beats for destinations further east.
  assign east_head_beat = {east_overflow, east_bank, east_kind, east_line, east_block,
                           east_entry, east_last, east_data};

  l2p_clock_gate u_east_a_gate (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .enable    (east_valid),
    .scan_en   (scan_en),
    .gated_clk (east_a_clk)
  );

  always_ff @(posedge east_a_clk) begin
    east_a_beat <= east_head_beat;
  end

  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      east_a_valid <= 1'b0;
    end else begin
      east_a_valid <= east_valid && (east_overflow || (east_bank != 2'd0));
    end
  end

  l2p_clock_gate u_east_b_gate (
    .clk       (clk),
    .rst_n     (mid_rst_n),
    .enable    (east_a_valid),
    .scan_en   (scan_en),
    .gated_clk (east_b_clk)
  );

  always_ff @(posedge east_b_clk) begin
    east_b_beat <= east_a_beat;
  end

  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      east_b_valid <= 1'b0;
    end else begin
      east_b_valid <= east_a_valid && (east_a_beat[156] || (east_a_beat[155:154] == 2'd3));
    end
  end

  assign bank_in_valid[0] = east_valid && !east_overflow && (east_bank == 2'd0);
  assign bank_in_kind[0]  = east_kind;
  assign bank_in_line[0]  = east_line;
  assign bank_in_block[0] = east_block;
  assign bank_in_last[0]  = east_last;
  assign bank_in_data[0]  = east_data;

  for (genvar b = 1; b < 3; b++) begin : g_in
    assign bank_in_valid[b] = east_a_valid && !east_a_beat[156] && (east_a_beat[155:154] == 2'(b));
    assign bank_in_kind[b]  = east_a_beat[153:151];
    assign bank_in_line[b]  = east_a_beat[150:141];
    assign bank_in_block[b] = east_a_beat[140:132];
    assign bank_in_last[b]  = east_a_beat[128];
    assign bank_in_data[b]  = east_a_beat[127:0];
  end

  assign bank_in_valid[3] = east_b_valid && !east_b_beat[156];
  assign bank_in_kind[3]  = east_b_beat[153:151];
  assign bank_in_line[3]  = east_b_beat[150:141];
  assign bank_in_block[3] = east_b_beat[140:132];
  assign bank_in_last[3]  = east_b_beat[128];
  assign bank_in_data[3]  = east_b_beat[127:0];

  assign overflow_in_valid = east_b_valid && east_b_beat[156];
  assign overflow_in_bank  = east_b_beat[155:154];
  assign overflow_in_kind  = east_b_beat[153:151];
  assign overflow_in_line  = east_b_beat[150:141];
  assign overflow_in_block = east_b_beat[140:132];
  assign overflow_in_entry = east_b_beat[131:129];
  assign overflow_in_last  = east_b_beat[128];
  assign overflow_in_data  = east_b_beat[127:0];

  // Westbound chain
  // Slot 4 leaves the overflow store and slot 3 passes bank 3. Stage B
  // follows, then slots 2 and 1 pass banks 2 and 1, stage A follows, and
  // slot 0 passes bank 0.
  assign chain_valid[4] = overflow_out_valid;
  assign chain_beat[4]  = {1'b1, 1'b0, overflow_out_bank, overflow_out_kind, overflow_out_line,
                           overflow_out_block, 3'd0, overflow_out_last, overflow_out_data};

  for (genvar b = 0; b < 4; b++) begin : g_outbox
    logic         insert_dest;
    logic [2:0]   insert_kind;
    logic [9:0]   insert_line;
    logic [8:0]   insert_block;
    logic [2:0]   insert_entry;
    logic         insert_last;
    logic [127:0] insert_data;
    logic         upstream_valid;
    logic [BEAT_BITS-1:0] upstream_beat;

    if (b == 2) begin : g_after_b
      assign upstream_valid = west_b_valid;
      assign upstream_beat  = west_b_beat;
    end else if (b == 0) begin : g_after_a
      assign upstream_valid = west_a_valid;
      assign upstream_beat  = west_a_beat;
    end else begin : g_before
      assign upstream_valid = chain_valid[b+1];
      assign upstream_beat  = chain_beat[b+1];
    end

    assign slot_busy[b] = upstream_valid;

    l2p_outbox u_outbox (
      .clk          (clk),
      .rst_n        (segment_rst_n[b]),
      .scan_en      (scan_en),
      .bank_up      (bank_up_local[b]),
      .out_valid    (bank_out_valid[b]),
      .out_dest     (bank_out_dest[b]),
      .out_kind     (bank_out_kind[b]),
      .out_line     (bank_out_line[b]),
      .out_block    (bank_out_block[b]),
      .out_entry    (bank_out_entry[b]),
      .out_last     (bank_out_last[b]),
      .out_data     (bank_out_data[b]),
      .out_credit   (bank_out_credit[b]),
      .evict_credit (outbox_evict_credit[b]),
      .spill_credit (outbox_spill_credit[b]),
      .slot_busy    (slot_busy[b]),
      .hold         (hold[b]),
      .starving     (starving[b]),
      .insert_valid (insert_valid[b]),
      .insert_dest  (insert_dest),
      .insert_kind  (insert_kind),
      .insert_line  (insert_line),
      .insert_block (insert_block),
      .insert_entry (insert_entry),
      .insert_last  (insert_last),
      .insert_data  (insert_data)
    );

    assign insert_beat[b] = {1'b0, insert_dest, 2'(b), insert_kind, insert_line, insert_block,
                             insert_entry, insert_last, insert_data};

    assign chain_valid[b] = upstream_valid || insert_valid[b];
    assign chain_beat[b]  = upstream_valid ? upstream_beat : insert_beat[b];
  end

  // Leaving a stage empty for a starving outbox or fill
  // Every outbox holds back while one further down the chain starves, or
  // while a fill waits in the hub. Only the overflow store's answers keep
  // flowing, and they are limited by the banks' outstanding messages.
  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      west_starving_mid <= 1'b0;
    end else begin
      west_starving_mid <= starving[1] || starving[0] || fill_starving;
    end
  end

  assign hold[0] = fill_starving;
  assign hold[1] = starving[0] || fill_starving;
  assign hold[2] = west_starving_mid;
  assign hold[3] = west_starving_mid || starving[2];

  l2p_clock_gate u_west_b_gate (
    .clk       (clk),
    .rst_n     (mid_rst_n),
    .enable    (chain_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (west_b_clk)
  );

  always_ff @(posedge west_b_clk) begin
    west_b_beat <= chain_beat[3];
  end

  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      west_b_valid <= 1'b0;
    end else begin
      west_b_valid <= chain_valid[3];
    end
  end

  l2p_clock_gate u_west_a_gate (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .enable    (chain_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (west_a_clk)
  );

  always_ff @(posedge west_a_clk) begin
    west_a_beat <= chain_beat[1];
  end

  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      west_a_valid <= 1'b0;
    end else begin
      west_a_valid <= chain_valid[1];
    end
  end

  assign west_valid = chain_valid[0];
  assign {west_answer, west_dest, west_bank, west_kind, west_line, west_block,
          west_entry, west_last, west_data} = chain_beat[0];

endmodule
