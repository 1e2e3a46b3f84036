// Map bank: four line SRAMs, the access pipeline, the pending-update buffer
// and the park queue. We take one access a cycle at stage 0, read its line
// there and write it back at stage 7, so one update every two cycles never
// meets a read on the single SRAM port. Updates keep their eight PAs and the
// slot's storage state in the pending-update buffer, which forwards them to
// later accesses of the slot. An access that needs the overflow store, or
// whose slot is busy, leaves for the park queue and comes back through stage
// 0 when it can go on, while the other slots keep going.
module l2p_bank
  import l2p_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [1:0]   bank_id,

  // request link
  input  logic         rq_valid,
  input  logic [1:0]   rq_opcode,
  input  logic [9:0]   rq_line,
  input  logic [2:0]   rq_entry,
  input  logic [31:0]  rq_addr,
  input  logic [7:0]   rq_tag,
  output logic         rq_credit,
  output logic         rq_hold,

  // response link
  output logic         rs_valid,
  output logic         rs_class,
  output logic [2:0]   rs_status,
  output logic [7:0]   rs_tag,
  output logic [31:0]  rs_data,
  input  logic [1:0]   rs_credit,

  // inbound link
  input  logic         in_valid,
  input  logic [2:0]   in_kind,
  input  logic [9:0]   in_line,
  input  logic [8:0]   in_block,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         in_credit,

  // outbound link
  output logic         out_valid,
  output logic         out_dest,
  output logic [2:0]   out_kind,
  output logic [9:0]   out_line,
  output logic [8:0]   out_block,
  output logic [2:0]   out_entry,
  output logic         out_last,
  output logic [127:0] out_data,
  input  logic [1:0]   out_credit,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Park places: the deepest commitment of the sustained workload (6), one
  // more before the request port holds, and HOLD_ROOM for the requests that
  // still arrive once it holds (design plan, "Request port hold")
  localparam int PARK_DEPTH   = 9;
  localparam int PARK_BITS    = 4;
  localparam int MSG_DEPTH    = 8;
  localparam int ANSWER_DEPTH = 32;
  localparam int WAITED       = RS_WAITED_CREDITS;

  // Pipeline-class responses that may wait here for a credit of the merge
  localparam int LATE_DEPTH   = 4;

  // Park places kept free for requests already on their way here when the
  // request port stops; below this many the bank holds the port
  localparam int HOLD_ROOM    = 3;

  // Entry and spare numbers travel as 3 bits and index PUB_DEPTH places
  localparam int ENTRY_BITS   = $clog2(PUB_DEPTH);


  localparam logic [127:0] UNMAPPED_LINE = {32'd0, {8{3'd6}}, 72'd0};

  // Pipeline operations
  localparam logic [2:0] OPK_LOOKUP        = 3'd0;
  localparam logic [2:0] OPK_UPDATE        = 3'd1;
  localparam logic [2:0] OPK_EVICT         = 3'd2;
  localparam logic [2:0] OPK_FILL          = 3'd3;
  localparam logic [2:0] OPK_ANSWER        = 3'd4;
  localparam logic [2:0] OPK_UPDATE_FINISH = 3'd5;
  localparam logic [2:0] OPK_EVICT_FINISH  = 3'd6;
  localparam logic [2:0] OPK_FILL_FINISH   = 3'd7;

  // Stage 0 sources
  localparam logic [1:0] SRC_REQUEST     = 2'd0;
  localparam logic [1:0] SRC_PARK        = 2'd1;
  localparam logic [1:0] SRC_FILL        = 2'd2;
  localparam logic [1:0] SRC_FILL_FINISH = 2'd3;

  // Buffer entry states
  localparam logic [2:0] BE_PENDING    = 3'd0;
  localparam logic [2:0] BE_READY      = 3'd1;
  localparam logic [2:0] BE_WAIT_BLOCK = 3'd2;
  localparam logic [2:0] BE_WAIT_ALLOC = 3'd3;
  localparam logic [2:0] BE_SENDING    = 3'd4;
  localparam logic [2:0] BE_DONE       = 3'd5;

  // Park entry states
  localparam logic [1:0] PQ_BEHIND   = 2'd0;
  localparam logic [1:0] PQ_WAIT     = 2'd1;
  localparam logic [1:0] PQ_ANSWERED = 2'd2;

  // Answer destinations
  localparam logic [1:0] ANS_PARK  = 2'd0;
  localparam logic [1:0] ANS_SPARE = 2'd1;
  localparam logic [1:0] ANS_FILL  = 2'd2;

  // Line written at stage 7
  localparam logic [1:0] WR_REENCODED = 2'd0;
  localparam logic [1:0] WR_POINTER   = 2'd1;
  localparam logic [1:0] WR_UNMAPPED  = 2'd2;
  localparam logic [1:0] WR_FILL      = 2'd3;

  // Fill states
  localparam logic [1:0] FS_IDLE     = 2'd0;
  localparam logic [1:0] FS_RUN      = 2'd1;
  localparam logic [1:0] FS_WAIT     = 2'd2;
  localparam logic [1:0] FS_ANSWERED = 2'd3;

  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [9:0]  line;
    logic [2:0]  entry;
    logic [31:0] addr;
    logic [7:0]  tag;
    logic        waited;
    logic [1:0]  waited_index;
    logic        park_hold;
    logic        msg_hold;
    logic        park_mark;
    logic        has_entry;
    logic [2:0]  entry_index;
    logic        forward;
    logic        provisional;
    logic        source_hold;
    logic [2:0]  source_index;
    logic        promised;
    logic [2:0]  spare_slot;
    logic        plain;
    logic        full;
    logic        overflow;
    logic [8:0]  block;
    logic [1:0]  line_kind;
    logic [2:0]  status;
    logic        fresh;
    logic        after_fill;
  } op_t;

  typedef struct packed {
    logic        write;
    logic [1:0]  write_source;
    logic [8:0]  write_block;
    logic        respond;
    logic [2:0]  status;
    logic        report;
    logic        message;
    logic [2:0]  message_kind;
    logic [8:0]  message_block;
    logic        message_fill;
    logic        park;
    logic        entry_release;
    logic        entry_sending;
    logic        entry_free;
    logic        fill_done;
    logic        fill_wait;
    logic        evict_done;
  } decision_t;

  typedef struct packed {
    logic        waited;
    logic [2:0]  status;
    logic [7:0]  tag;
    logic [31:0] data;
    logic        table_valid;
    logic [1:0]  table_index;
  } response_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [9:0]  line;
    logic [8:0]  block;
    logic [2:0]  entry;
    logic        from_fill;
    logic [2:0]  source;
  } message_t;

  function automatic logic [127:0] pointer_line(input logic [8:0] block);
    pointer_line = {32'd0, {8{3'd7}}, 63'd0, block};
  endfunction

  function automatic logic [1:0] line_class(input logic [127:0] line);
    logic [8:0] sum;
    sum = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      sum = sum + {3'd0, code_width(line[PAYLOAD_BITS + 3*i +: 3])};
    end
    if (line[95:72] == {8{3'd7}}) begin
      line_class = LINE_POINTER;
    end else if (line[95:72] == {8{3'd6}}) begin
      line_class = LINE_UNMAPPED;
    end else if (sum > 9'(PAYLOAD_BITS)) begin
      line_class = LINE_MALFORMED;
    end else begin
      line_class = LINE_COMPRESSED;
    end
  endfunction

  function automatic logic [2:0] class_status(input logic [1:0] kind);
    case (kind)
      LINE_COMPRESSED: class_status = ST_OK;
      LINE_POINTER:    class_status = ST_OK_OVERFLOW;
      LINE_UNMAPPED:   class_status = ST_UNMAPPED;
      default:         class_status = ST_ERROR;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Input registers

  logic         rq_valid_q;
  logic [1:0]   rq_opcode_q;
  logic [9:0]   rq_line_q;
  logic [2:0]   rq_entry_q;
  logic [31:0]  rq_addr_q;
  logic [7:0]   rq_tag_q;
  logic         in_valid_q;
  logic [2:0]   in_kind_q;
  logic [9:0]   in_line_q;
  logic [8:0]   in_block_q;
  logic         in_last_q;
  logic [127:0] in_data_q;
  logic [1:0]   rs_credit_q;
  logic [1:0]   out_credit_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rq_valid_q <= 1'b0;
      in_valid_q <= 1'b0;
      rs_credit_q <= '0;
      out_credit_q <= '0;
    end else begin
      rq_valid_q <= rq_valid;
      in_valid_q <= in_valid;
      rs_credit_q <= rs_credit;
      out_credit_q <= out_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    rq_opcode_q <= rq_opcode;
    rq_line_q <= rq_line;
    rq_entry_q <= rq_entry;
    rq_addr_q <= rq_addr;
    rq_tag_q <= rq_tag;
    in_kind_q <= in_kind;
    in_line_q <= in_line;
    in_block_q <= in_block;
    in_last_q <= in_last;
    in_data_q <= in_data;
  end

  // ------------------------------------------------------------------
  // Line initialization and credit grants

  logic       init_active;
  logic [7:0] init_count;
  logic       init_end;

  assign init_end = init_active && init_count == 8'hFF;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_active <= 1'b1;
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 1'b1;
      if (init_count == 8'hFF) begin
        init_active <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Declarations shared by the stages

  op_t        s0;
  logic [1:0] s0_source;
  logic [PARK_BITS-1:0] s0_park_index;
  logic       s0_behind;
  op_t        s1;
  op_t        s2;
  op_t        s3;
  op_t        s4;
  op_t        s5;
  op_t        s6;
  op_t        s7;
  decision_t  d7;
  logic       s0_proceed;
  logic       write_now;

  // pending-update buffer state
  logic [PUB_DEPTH-1:0] be_valid;
  logic [2:0]           be_state [PUB_DEPTH];
  logic [9:0]           be_line [PUB_DEPTH];
  logic [PUB_DEPTH-1:0] be_young;
  logic [PUB_DEPTH-1:0] be_unresolved;
  logic [PUB_DEPTH-1:0] be_overflow;
  logic [8:0]           be_block [PUB_DEPTH];
  logic [1:0]           hold_overflow;
  logic [8:0]           hold_block [2];
  logic                 hold_next;

  // park queue
  logic [PARK_DEPTH-1:0] pq_valid;
  logic [1:0]            pq_state [PARK_DEPTH];
  logic [2:0]            pq_kind [PARK_DEPTH];
  logic [PARK_DEPTH-1:0] pq_alloc;
  logic [9:0]            pq_line [PARK_DEPTH];
  logic [2:0]            pq_entry [PARK_DEPTH];
  logic [31:0]           pq_addr [PARK_DEPTH];
  logic [7:0]            pq_tag [PARK_DEPTH];
  logic [PARK_DEPTH-1:0] pq_has_entry;
  logic [2:0]            pq_entry_index [PARK_DEPTH];
  logic [8:0]            pq_block [PARK_DEPTH];
  logic [PARK_DEPTH-1:0] pq_full;
  logic [PARK_DEPTH-1:0] pq_older [PARK_DEPTH];

  // waited responses of a slot not yet credited back
  logic [WAITED-1:0] wt_valid;
  logic [9:0]        wt_line [WAITED];
  logic              wt_free_ok;
  logic [1:0]        wt_free_index;

  // reservations and credits
  logic [3:0] park_committed;
  logic [3:0] msg_committed;
  logic [3:0] rs0_credits;
  logic [3:0] pipe_owed;
  logic [2:0] rs1_credits;
  logic [2:0] evict_credits;
  logic [3:0] spill_credits;

  // fill and evict units
  logic [1:0]   fill_state;
  logic [9:0]   fill_line;
  logic         fill_busy;
  logic [8:0]   fill_answer_block;
  logic         fill_answer_full;
  logic         evict_busy;
  logic [9:0]   evict_line;

  // ------------------------------------------------------------------
  // Request queue

  logic [55:0] request_in;
  logic [55:0] request_head;
  logic [55:0] request_next;
  logic        request_after_fill;
  logic [3:0]  request_count;
  logic        request_pop;
  logic [3:0]  rq_credit_count;
  logic [7:0]  request_occupied;
  logic [447:0] request_contents;
  logic [RQ_CREDITS-1:0] request_mark_clear;

  assign request_in = {rq_opcode_q, rq_line_q, rq_entry_q, rq_addr_q, rq_tag_q, request_after_fill};

  l2p_bank_fifo #(
    .WIDTH     (56),
    .DEPTH     (RQ_CREDITS),
    .GATED     (1'b1),
    .CLEAR_LOW (1'b1)
  ) u_request_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push_first  (rq_valid_q),
    .data_first  (request_in),
    .push_second (1'b0),
    .data_second ('0),
    .pop_count   ({1'b0, request_pop}),
    .clear_low_bit (request_mark_clear),
    .head        (request_head),
    .next        (request_next),
    .count       (request_count),
    .occupied    (request_occupied),
    .contents    (request_contents)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rq_credit_count <= '0;
      rq_credit <= 1'b0;
    end else begin
      rq_credit_count <= rq_credit_count + (init_end ? 4'(RQ_CREDITS) : 4'd0) + {3'd0, request_pop} - {3'd0, rq_credit_count != '0};
      rq_credit <= rq_credit_count != '0;
    end
  end

  // ------------------------------------------------------------------
  // Fill queue

  logic         fill_beat;
  logic [140:0] fill_head;
  logic [140:0] fill_next;
  logic [2:0]   fill_count;
  logic [1:0]   fill_pop;
  logic [3:0]   in_credit_count;
  logic         fill_head_plain;
  logic [9:0]   fill_head_line;
  logic [1:0]   fill_head_class;
  logic [127:0] fill_head_data;
  logic [127:0] fill_next_data;
  logic         fill_head_ready;
  logic [3:0]   fill_occupied;
  logic [563:0] fill_contents;
  logic [9:0]   fill_queued_line [4];

  assign fill_beat = in_valid_q && (in_kind_q == IN_FILL_LINE || in_kind_q == IN_FILL_PLAIN);
  assign fill_head_plain = fill_head[140];
  assign fill_head_line = fill_head[139:130];
  assign fill_head_class = fill_head[129:128];
  assign fill_head_data = fill_head[127:0];
  assign fill_next_data = fill_next[127:0];
  assign fill_head_ready = fill_head_plain ? fill_count >= 3'd2 : fill_count >= 3'd1;

  l2p_bank_fifo #(
    .WIDTH (141),
    .DEPTH (FILL_CREDITS),
    .GATED (1'b1)
  ) u_fill_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push_first  (fill_beat),
    .data_first  ({in_kind_q == IN_FILL_PLAIN, in_line_q, line_class(in_data_q), in_data_q}),
    .push_second (1'b0),
    .data_second ('0),
    .pop_count   (fill_pop),
    .clear_low_bit ('0),
    .head        (fill_head),
    .next        (fill_next),
    .count       (fill_count),
    .occupied    (fill_occupied),
    .contents    (fill_contents)
  );

  logic [FILL_CREDITS-1:0][9:0] fill_lines;

  for (genvar k = 0; k < FILL_CREDITS; k++) begin : g_fill_line
    assign fill_queued_line[k] = fill_contents[141*k + 130 +: 10];
    assign fill_lines[k] = fill_queued_line[k];
  end

  // A fill stays in the queue until it is finished
  function automatic logic fill_of_line(input logic [9:0] line, input logic [FILL_CREDITS-1:0] occupied,
                                        input logic [FILL_CREDITS-1:0][9:0] lines);
    fill_of_line = 1'b0;
    for (int k = 0; k < FILL_CREDITS; k++) begin
      if (occupied[k] && lines[k] == line) begin
        fill_of_line = 1'b1;
      end
    end
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_credit_count <= '0;
      in_credit <= 1'b0;
    end else begin
      in_credit_count <= in_credit_count + (init_end ? 4'(FILL_CREDITS) : 4'd0) + {2'd0, fill_pop} - {3'd0, in_credit_count != '0};
      in_credit <= in_credit_count != '0;
    end
  end

  // ------------------------------------------------------------------
  // Fills waiting in the fill queue

  // A request that arrives while a fill of its slot is in the fill queue is
  // marked as younger and parks behind the fill. The fill waits only for the
  // queued, parked and buffered accesses of its slot that are older, and the
  // younger ones stay parked until it is done, so neither can starve the
  // other. A fill beat arriving in the same cycle counts as the older.
  // Every copy of the mark is cleared once no fill of its line is queued,
  // in the request queue, stage 0 to 3 and the park queue, so that a
  // request marked by one fill never counts as younger than a later fill of
  // its slot while unmarked requests behind it count as older.
  logic                  fill_waits;
  logic [PARK_DEPTH-1:0] fill_on_park;
  logic                  fill_clear;
  logic                  fill_clear_q;
  logic [PARK_DEPTH-1:0] pq_after_fill;

  always_comb begin
    request_after_fill = (fill_busy && fill_line == rq_line_q) || (fill_beat && in_line_q == rq_line_q);
    for (int k = 0; k < FILL_CREDITS; k++) begin
      if (fill_occupied[k] && fill_queued_line[k] == rq_line_q) begin
        request_after_fill = 1'b1;
      end
    end
  end

  // A new request marked younger than a fill parks while any fill waits,
  // which saves stage 0 a search of the fill queue. Parked accesses are
  // released by the exact search below.
  assign fill_waits = fill_count != '0;

  for (genvar i = 0; i < RQ_CREDITS; i++) begin : g_request_mark
    assign request_mark_clear[i] = !fill_of_line(request_contents[56*i + 44 +: 10], fill_occupied, fill_lines);
  end

  always_comb begin
    for (int i = 0; i < PARK_DEPTH; i++) begin
      fill_on_park[i] = fill_busy && fill_line == pq_line[i];
    end
    for (int k = 0; k < FILL_CREDITS; k++) begin
      for (int i = 0; i < PARK_DEPTH; i++) begin
        if (fill_occupied[k] && fill_queued_line[k] == pq_line[i]) begin
          fill_on_park[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    fill_clear = !(evict_busy && evict_line == fill_head_line);
    for (int i = 0; i < PUB_DEPTH; i++) begin
      if (be_valid[i] && be_line[i] == fill_head_line) begin
        fill_clear = 1'b0;
      end
    end
    for (int i = 0; i < PARK_DEPTH; i++) begin
      if (pq_valid[i] && !pq_after_fill[i] && pq_line[i] == fill_head_line) begin
        fill_clear = 1'b0;
      end
    end
    for (int i = 0; i < RQ_CREDITS; i++) begin
      if (request_occupied[i] && !request_contents[56*i] && request_contents[56*i + 44 +: 10] == fill_head_line) begin
        fill_clear = 1'b0;
      end
    end

    // A parked access is out of the queue for a few cycles while it is
    // re-issued, and may come back to it
    if (s0.valid && s0_source == SRC_PARK && s0.line == fill_head_line) begin
      fill_clear = 1'b0;
    end
    if ((s1.valid && (s1.park_mark || s1.waited) && s1.line == fill_head_line) || (s2.valid && (s2.park_mark || s2.waited) && s2.line == fill_head_line) || (s3.valid && (s3.park_mark || s3.waited) && s3.line == fill_head_line)) begin
      fill_clear = 1'b0;
    end
  end

  // The flag is a cycle old, so it only counts for a head that has not moved
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_clear_q <= 1'b0;
    end else begin
      fill_clear_q <= fill_clear && fill_head_ready && fill_pop == '0;
    end
  end

  // ------------------------------------------------------------------
  // Stage 0: slot match and checks

  logic [PUB_DEPTH-1:0] slot_any;
  logic [PUB_DEPTH-1:0] slot_hit;
  logic [PUB_DEPTH-1:0] entry_parks;
  logic [PUB_DEPTH-1:0] entry_pending;
  logic                 hit;
  logic [2:0]           hit_index;
  logic                 hit_parks;
  logic                 hit_pending;
  logic                 free_entry_ok;
  logic [2:0]           free_entry_index;
  logic                 park_same;
  logic                 flight_park;
  logic                 waited_same;
  logic                 lock_same;
  logic                 s0_after_fill;
  logic                 normal_access;
  logic                 s0_blocked;
  logic                 s0_bounce;
  logic                 s0_wait;
  logic                 s0_needs_msg;
  logic                 msg_ok;
  logic                 s0_take_msg;
  logic                 s0_short;
  logic                 evict_start;
  logic                 update_start;
  logic                 promise_ok;
  logic [2:0]           promise_slot;

  always_comb begin
    hit_index = '0;
    free_entry_ok = 1'b0;
    free_entry_index = '0;
    for (int i = PUB_DEPTH - 1; i >= 0; i--) begin
      slot_any[i] = be_valid[i] && be_line[i] == s0.line;
      slot_hit[i] = slot_any[i] && be_young[i];
      entry_parks[i] = be_state[i] == BE_WAIT_BLOCK || be_state[i] == BE_WAIT_ALLOC || be_unresolved[i];
      entry_pending[i] = be_state[i] == BE_PENDING;
      if (slot_hit[i]) begin
        hit_index = 3'(i);
      end
      if (!be_valid[i]) begin
        free_entry_ok = 1'b1;
        free_entry_index = 3'(i);
      end
    end
  end

  assign hit = |slot_hit;
  assign hit_parks = |(slot_hit & entry_parks);
  assign hit_pending = |(slot_hit & entry_pending);

  // The update of an unclassified entry is at stage 1 or 2. One at stage 2
  // has written the entry by the time its forwarder reads it at stage 3.
  logic hit_just_started;

  assign hit_just_started = s1.valid && s1.kind == OPK_UPDATE && s1.has_entry && s1.entry_index == hit_index;

  // A re-issued access waits only for parked accesses of its slot that are
  // older than itself. An older one still on its way back into the queue
  // holds a waited-table entry, so waited_same covers it.
  always_comb begin
    park_same = 1'b0;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      if (pq_valid[i] && pq_line[i] == s0.line) begin
        if (s0_source != SRC_PARK) begin
          park_same = 1'b1;
        end else if (s0_park_index != PARK_BITS'(i) && pq_older[i][s0_park_index]) begin
          park_same = 1'b1;
        end
      end
    end
    waited_same = 1'b0;
    for (int i = 0; i < WAITED; i++) begin
      if (wt_valid[i] && wt_line[i] == s0.line) begin
        waited_same = 1'b1;
      end
    end
  end

  // A lookup that went on without a message place parks at stage 3 if its
  // line is a pointer, so later accesses of its slot park behind it too.
  function automatic logic parks_ahead(input op_t op, input logic [9:0] line);
    parks_ahead = op.valid && op.line == line && (op.park_mark || (op.kind == OPK_LOOKUP && !op.msg_hold));
  endfunction

  assign flight_park = s0_source != SRC_PARK && (parks_ahead(s1, s0.line) || parks_ahead(s2, s0.line) || parks_ahead(s3, s0.line));
  assign s0_after_fill = s0.after_fill && fill_of_line(s0.line, fill_occupied, fill_lines);
  assign lock_same = (evict_busy && evict_line == s0.line) || (fill_busy && fill_line == s0.line) || (s0_source == SRC_REQUEST && s0_after_fill && fill_waits);
  assign normal_access = s0.kind == OPK_LOOKUP || s0.kind == OPK_EVICT || (s0.kind == OPK_UPDATE && !s0.has_entry);

  // A request never waits at stage 0 for a buffer entry, a message place or
  // an unclassified entry of its slot. An update or evict that finds no
  // entry or place parks, and a lookup goes on without a message place. A
  // request two cycles behind the update of an unclassified entry forwards
  // from it provisionally and learns at stage 1 whether it must park after
  // all. One a cycle behind parks.
  assign msg_ok = 32'(msg_committed) < MSG_DEPTH;
  assign s0_short = s0_source == SRC_REQUEST && (s0.kind == OPK_UPDATE || s0.kind == OPK_EVICT) && (!msg_ok || (s0.kind == OPK_UPDATE && !free_entry_ok));

  always_comb begin
    s0_blocked = 1'b0;
    s0_bounce = 1'b0;
    if (normal_access) begin
      s0_blocked = park_same || flight_park || waited_same || lock_same || hit_parks || s0_short ||
                   (s0_source == SRC_REQUEST && hit_pending && hit_just_started);
      if (s0.kind == OPK_EVICT && ((|slot_any) || evict_busy || evict_credits < 3'd2)) begin
        s0_blocked = 1'b1;
      end
    end
    if (s0.kind == OPK_FILL && ((|slot_any) || (evict_busy && evict_line == s0.line))) begin
      s0_bounce = 1'b1;
    end
  end

  // The waits do not look at the park checks, so that the long compare
  // tree behind s0_blocked only reaches stage 1 and not the select. A blocked
  // access may therefore wait a cycle or two before it parks, and it holds a
  // message place that it gives back at stage 3.
  assign s0_needs_msg = s0.kind != OPK_ANSWER;
  assign s0_take_msg = s0_needs_msg && msg_ok;

  // Accesses that write at stage 7 leave stage 0 at least two cycles apart,
  // so their writes fall into every other cycle and the reads in between.
  logic s0_writer;
  logic writer_last;

  assign s0_writer = s0.kind != OPK_LOOKUP && s0.kind != OPK_ANSWER;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      writer_last <= 1'b0;
    end else begin
      writer_last <= s0_proceed && s0_writer;
    end
  end

  // A request that has just arrived at an empty queue is due at stage 0
  // next cycle. Anything else that writes holds back for it, because its
  // write-cycle spacing would otherwise push a due update past the one spare
  // cycle of its fixed latency.
  logic request_due_writer;

  assign request_due_writer = rq_valid_q && request_count == '0 && rq_opcode_q != BANK_LOOKUP;

  always_comb begin
    s0_wait = write_now || init_active || (writer_last && s0_writer);
    if (s0_source != SRC_REQUEST && s0_writer && request_due_writer) begin
      s0_wait = 1'b1;
    end
    if (normal_access && hit_pending && s0_source != SRC_REQUEST) begin
      s0_wait = 1'b1;
    end
    if (normal_access && s0.kind == OPK_UPDATE && !free_entry_ok && s0_source != SRC_REQUEST) begin
      s0_wait = 1'b1;
    end
    if (s0_source == SRC_REQUEST && (32'(park_committed) >= PARK_DEPTH || 32'(pipe_owed) >= 32'(rs0_credits) + LATE_DEPTH)) begin
      s0_wait = 1'b1;
    end
    if ((s0_source == SRC_PARK || s0_source == SRC_FILL) && rs1_credits == '0) begin
      s0_wait = 1'b1;
    end
    if (s0_source == SRC_PARK && !wt_free_ok) begin
      s0_wait = 1'b1;
    end
    if (s0_needs_msg && !msg_ok && s0_source != SRC_REQUEST) begin
      s0_wait = 1'b1;
    end
  end

  assign s0_proceed = s0.valid && !s0_wait && !s0_bounce;
  assign request_pop = s0_proceed && s0_source == SRC_REQUEST;
  assign evict_start = s0_proceed && s0.kind == OPK_EVICT && !s0_blocked;
  assign update_start = s0_proceed && normal_access && s0.kind == OPK_UPDATE && !s0_blocked;

  // ------------------------------------------------------------------
  // Holding registers and reader redirection

  logic [1:0]  hold_referenced;
  logic        hold_ok;
  logic        hold_slot;
  logic        release_grant;
  logic [2:0]  release_index;

  always_comb begin
    hold_referenced = '0;
    if (s1.valid && s1.forward && s1.source_hold) begin
      hold_referenced[s1.source_index[0]] = 1'b1;
    end
    if (s2.valid && s2.forward && s2.source_hold) begin
      hold_referenced[s2.source_index[0]] = 1'b1;
    end
    if (s3.valid && s3.forward && s3.source_hold) begin
      hold_referenced[s3.source_index[0]] = 1'b1;
    end
  end

  assign hold_ok = !hold_referenced[hold_next] || !hold_referenced[!hold_next];
  assign hold_slot = hold_referenced[hold_next] ? !hold_next : hold_next;

  function automatic op_t redirect(input op_t op, input logic moved, input logic [2:0] moved_index, input logic moved_slot);
    redirect = op;
    if (moved && op.forward && !op.source_hold && op.source_index == moved_index) begin
      redirect.source_hold = 1'b1;
      redirect.source_index = {2'd0, moved_slot};
    end
  endfunction

  // ------------------------------------------------------------------
  // Stage 0 result

  op_t s1_next;

  always_comb begin
    s1_next = s0;
    s1_next.valid = s0_proceed;
    s1_next.park_mark = s0_blocked;
    s1_next.after_fill = s0_after_fill;
    s1_next.park_hold = s0_source == SRC_REQUEST || (s0_source == SRC_PARK && s0_behind);
    s1_next.msg_hold = s0_take_msg;
    if (s0_source == SRC_PARK) begin
      s1_next.waited = 1'b1;
      s1_next.waited_index = wt_free_index;
    end
    if (normal_access && !s0_blocked && (s0.kind == OPK_LOOKUP || s0.kind == OPK_UPDATE)) begin
      s1_next.forward = hit;
      s1_next.provisional = hit_pending;
      s1_next.source_hold = 1'b0;
      s1_next.source_index = hit_index;
    end
    if (normal_access && !s0_blocked && s0.kind == OPK_UPDATE) begin
      s1_next.has_entry = 1'b1;
      s1_next.entry_index = free_entry_index;
      s1_next.promised = promise_ok;
      s1_next.spare_slot = promise_slot;
    end
    s1_next = redirect(s1_next, release_grant, release_index, hold_slot);
  end

  // ------------------------------------------------------------------
  // Park queue eligibility and the stage 0 select

  logic [PARK_DEPTH-1:0] park_eligible;
  logic [PARK_DEPTH-1:0] older_same;
  logic [PARK_DEPTH-1:0] entry_on_line;
  logic [PARK_DEPTH-1:0] waited_on_line;
  logic [PARK_DEPTH-1:0] lock_on_line;

  always_comb begin
    for (int i = 0; i < PARK_DEPTH; i++) begin
      older_same[i] = 1'b0;
      for (int j = 0; j < PARK_DEPTH; j++) begin
        if (j != i && pq_valid[j] && pq_older[j][i] && pq_line[j] == pq_line[i]) begin
          older_same[i] = 1'b1;
        end
      end
      entry_on_line[i] = 1'b0;
      for (int j = 0; j < PUB_DEPTH; j++) begin
        if (be_valid[j] && be_line[j] == pq_line[i]) begin
          entry_on_line[i] = 1'b1;
        end
      end
      waited_on_line[i] = 1'b0;
      for (int j = 0; j < WAITED; j++) begin
        if (wt_valid[j] && wt_line[j] == pq_line[i]) begin
          waited_on_line[i] = 1'b1;
        end
      end
      lock_on_line[i] = (evict_busy && evict_line == pq_line[i]) || (fill_busy && fill_line == pq_line[i]) || (pq_after_fill[i] && fill_on_park[i]);
      park_eligible[i] = 1'b0;
      if (pq_valid[i] && !older_same[i] && !waited_on_line[i] && rs1_credits != '0 && wt_free_ok) begin
        if (pq_state[i] == PQ_ANSWERED) begin
          park_eligible[i] = 1'b1;
        end else if (pq_state[i] == PQ_BEHIND && !entry_on_line[i] && !lock_on_line[i]) begin
          park_eligible[i] = 1'b1;
          if (pq_kind[i] == OPK_EVICT && (evict_busy || evict_credits < 3'd2)) begin
            park_eligible[i] = 1'b0;
          end
          if (pq_kind[i] == OPK_UPDATE && !free_entry_ok) begin
            park_eligible[i] = 1'b0;
          end
        end
        // Every re-issue but a lookup's answer needs a message place
        if (!msg_ok && !(pq_state[i] == PQ_ANSWERED && pq_kind[i] == OPK_LOOKUP)) begin
          park_eligible[i] = 1'b0;
        end
      end
    end
  end

  // Eligibility is registered to keep the queue compares out of the select
  // path. It is a cycle old, so stage 0 checks a re-issued access again, and
  // whatever stage 0 takes now is masked out of the choice for the next cycle.
  logic [PARK_DEPTH-1:0] park_eligible_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      park_eligible_q <= '0;
    end else begin
      park_eligible_q <= park_eligible;
    end
  end

  // We build the next stage 0 access twice, once for the case that the
  // access in stage 0 now goes on and once for the case that it stays, so
  // that the stage 0 checks only drive the final choice between the two. A
  // request that arrives at an empty queue goes to stage 0 straight from the
  // input register, and is written into the queue at the same time.
  function automatic op_t request_op(input logic [55:0] request, input logic fresh);
    request_op = '0;
    request_op.valid = 1'b1;
    request_op.kind = request[55:54] == BANK_UPDATE ? OPK_UPDATE : request[55:54] == BANK_EVICT ? OPK_EVICT : OPK_LOOKUP;
    request_op.line = request[53:44];
    request_op.entry = request[43:41];
    request_op.addr = request[40:9];
    request_op.tag = request[8:1];
    request_op.after_fill = request[0];
    request_op.fresh = fresh;
  endfunction

  typedef struct packed {
    op_t        op;
    logic [1:0] source;
    logic [PARK_BITS-1:0] park_index;
    logic       behind;
  } pick_t;

  pick_t pick [2];
  pick_t s0_next;

  // A request is on time while it can still leave stage 0 within one cycle
  // of its arrival. On-time requests go ahead of parked accesses and fills,
  // which keeps pipeline-class responses at their fixed latency. A request
  // that has waited longer loses that priority again, so a request that
  // cannot leave stage 0 never keeps a re-issued access out.
  logic request_recent;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_recent <= 1'b0;
    end else begin
      request_recent <= rq_valid_q;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_pick
    logic                  taken;
    logic [PARK_DEPTH-1:0] choices;
    logic                  park_found;
    logic [PARK_BITS-1:0]  park_pick;
    logic                  finish_ok;
    logic                  fill_ok;
    logic                  leaving;
    logic                  queued;
    logic                  on_time;
    logic [55:0]           request;
    pick_t                 choice;

    assign taken = g == 1;
    assign finish_ok = fill_state == FS_ANSWERED && !(taken && s0_source == SRC_FILL_FINISH);
    assign fill_ok = fill_state == FS_IDLE && fill_head_ready && fill_clear_q && !(taken && s0_source == SRC_FILL);
    assign leaving = taken && s0_source == SRC_REQUEST;
    assign queued = request_count > {3'd0, leaving};
    assign on_time = queued ? request_count == {3'd0, leaving} + 4'd1 && request_recent : rq_valid_q;

    always_comb begin
      choices = park_eligible_q & pq_valid;
      if (taken && s0_source == SRC_PARK) begin
        choices[s0_park_index] = 1'b0;
      end
      park_found = 1'b0;
      park_pick = '0;
      for (int i = PARK_DEPTH - 1; i >= 0; i--) begin
        if (choices[i]) begin
          park_found = 1'b1;
          park_pick = PARK_BITS'(i);
        end
      end
    end

    always_comb begin
      if (!queued) begin
        request = request_in;
      end else if (leaving) begin
        request = request_next;
      end else begin
        request = request_head;
      end
    end

    always_comb begin
      choice = '0;
      choice.source = SRC_REQUEST;
      choice.park_index = park_pick;
      if (init_active) begin
        choice.op.valid = 1'b0;
      end else if (on_time) begin
        choice.op = request_op(request, !queued);
      end else if (finish_ok) begin
        choice.op.valid = 1'b1;
        choice.op.kind = OPK_FILL_FINISH;
        choice.op.line = fill_line;
        choice.op.plain = 1'b1;
        choice.op.full = fill_answer_full;
        choice.op.block = fill_answer_block;
        choice.source = SRC_FILL_FINISH;
      end else if (park_found) begin
        choice.op.valid = 1'b1;
        choice.op.line = pq_line[park_pick];
        choice.op.entry = pq_entry[park_pick];
        choice.op.addr = pq_addr[park_pick];
        choice.op.tag = pq_tag[park_pick];
        choice.op.has_entry = pq_has_entry[park_pick];
        choice.op.entry_index = pq_entry_index[park_pick];
        choice.op.block = pq_block[park_pick];
        choice.op.full = pq_full[park_pick];
        choice.op.after_fill = pq_after_fill[park_pick];
        choice.source = SRC_PARK;
        if (pq_state[park_pick] == PQ_BEHIND) begin
          choice.op.kind = pq_kind[park_pick];
          choice.behind = 1'b1;
        end else if (pq_kind[park_pick] == OPK_LOOKUP) begin
          choice.op.kind = OPK_ANSWER;
        end else if (pq_kind[park_pick] == OPK_EVICT) begin
          choice.op.kind = OPK_EVICT_FINISH;
        end else if (pq_alloc[park_pick]) begin
          choice.op.kind = OPK_UPDATE_FINISH;
        end else begin
          // The block has arrived in the update's own entry, which it forwards from
          choice.op.kind = OPK_UPDATE;
          choice.op.forward = 1'b1;
          choice.op.source_index = pq_entry_index[park_pick];
        end
      end else if (fill_ok) begin
        choice.op.valid = 1'b1;
        choice.op.kind = OPK_FILL;
        choice.op.line = fill_head_line;
        choice.op.plain = fill_head_plain;
        choice.source = SRC_FILL;
      end else if (queued || rq_valid_q) begin
        choice.op = request_op(request, !queued);
      end
    end

    assign pick[g] = choice;
  end

  assign s0_next = s0_proceed ? pick[1] : pick[0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s0 <= '0;
      s0_source <= SRC_REQUEST;
      s0_park_index <= '0;
      s0_behind <= 1'b0;
    end else begin
      s0 <= s0_next.op;
      s0_source <= s0_next.source;
      s0_park_index <= s0_next.park_index;
      s0_behind <= s0_next.behind;
    end
  end

  // ------------------------------------------------------------------
  // Spare pool

  logic [PUB_DEPTH-1:0] spare_release;
  logic [PUB_DEPTH-1:0] spare_take;
  logic [8:0]           promised_block;
  logic                 spare_free_ok;
  logic [2:0]           spare_free_slot;
  logic [8:0]           spare_free_block;
  logic                 spare_ask;
  logic                 spare_asked;
  logic                 spare_granted;
  logic                 spare_refused;
  logic                 keep_last;

  assign keep_last = s6.valid && ((s6.kind == OPK_UPDATE && !s6.promised) || s6.kind == OPK_UPDATE_FINISH || (s6.kind == OPK_FILL && s6.plain) || s6.kind == OPK_FILL_FINISH);

  l2p_spare_pool #(
    .SLOTS (PUB_DEPTH)
  ) u_spare_pool (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .promise        (update_start),
    .keep_last      (keep_last),
    .promise_ok     (promise_ok),
    .promise_slot   (promise_slot),
    .release_mask   (spare_release),
    .take_mask      (spare_take),
    .promised_slot  (s6.spare_slot),
    .promised_block (promised_block),
    .free_ok        (spare_free_ok),
    .free_slot      (spare_free_slot),
    .free_block     (spare_free_block),
    .ask            (spare_ask),
    .asked          (spare_asked),
    .granted        (spare_granted),
    .granted_block  (in_block_q),
    .refused        (spare_refused)
  );

  // ------------------------------------------------------------------
  // SRAMs

  logic         read_now;
  logic [127:0] write_line;
  logic [127:0] sram_read [4];

  assign read_now = s0.valid && !write_now && !init_active;

  for (genvar b = 0; b < 4; b++) begin : g_sram
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign write = init_active || (write_now && s7.line[9:8] == 2'(b));
    assign enable = write || (read_now && s0.line[9:8] == 2'(b));
    assign address = init_active ? init_count : write_now ? s7.line[7:0] : s0.line[7:0];

    l2p_sram_256x128 u_sram (
      .clk        (core_clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (init_active ? UNMAPPED_LINE : write_line),
      .read_data  (sram_read[b])
    );
  end

  // ------------------------------------------------------------------
  // Stage 1: line register

  logic         line_clk;
  logic [127:0] line_s2;

  l2p_clock_gate u_gate_line (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .enable    (s1.valid),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_s2 <= sram_read[s1.line[9:8]];
  end

  // ------------------------------------------------------------------
  // Provisional forwards

  // An entry's class comes out at stage 2 of its update and reaches the
  // provisional forwarders of the entry a cycle later, at their stage 1.
  // Where the update parks (a pointer line, or a provisional update whose own
  // source parks), they park too. Where the entry was freed, the line that
  // they read at stage 0 is still current, so they use it instead.
  logic [PUB_DEPTH-1:0] entry_parked;
  logic [PUB_DEPTH-1:0] entry_gone;
  logic                 s1_source_parked;
  logic                 s1_source_gone;
  op_t                  s2_next;

  assign s1_source_parked = s1.valid && s1.provisional && entry_parked[ENTRY_BITS'(s1.source_index)];
  assign s1_source_gone = s1.valid && s1.provisional && entry_gone[ENTRY_BITS'(s1.source_index)];

  always_comb begin
    s2_next = s1;
    s2_next.after_fill = s1.after_fill && fill_of_line(s1.line, fill_occupied, fill_lines);
    if (s1_source_parked) begin
      s2_next.park_mark = 1'b1;
      s2_next.provisional = 1'b0;
    end
    if (s1_source_gone) begin
      s2_next.forward = 1'b0;
      s2_next.provisional = 1'b0;
    end
    s2_next = redirect(s2_next, release_grant, release_index, hold_slot);
  end

  // ------------------------------------------------------------------
  // Stage 2: line class

  logic [1:0]   kind_s2;
  logic [8:0]   block_s2;
  logic [255:0] unpacked_s4;
  logic         s2_source_parked;
  logic         s2_source_gone;
  logic         s2_parks;
  logic         s2_forward;
  logic         s2_entry_drop;
  logic         s2_reads;
  logic         s2_pointer;
  logic         s2_entry_free;
  logic         s2_evict_op;
  logic         s2_evict_beat;
  op_t          s3_next;

  l2p_line_unpack u_unpack (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .valid_s2 (s2.valid && !s2.park_mark),
    .line_s2  (line_s2),
    .kind_s2  (kind_s2),
    .block_s2 (block_s2),
    .pas_s4   (unpacked_s4)
  );

  // The class only reaches the buffer entry and the evict beat here. All
  // that it decides for the park queue and the messages is done at stage 3
  // from registers, because the class is known late in the cycle.
  assign s2_source_parked = s2.valid && s2.provisional && entry_parked[ENTRY_BITS'(s2.source_index)];
  assign s2_source_gone = s2.valid && s2.provisional && entry_gone[ENTRY_BITS'(s2.source_index)];
  assign s2_parks = s2.valid && (s2.park_mark || s2_source_parked);
  assign s2_forward = s2.forward && !s2_source_gone;
  assign s2_reads = s2.valid && !s2_parks && !s2_forward && (s2.kind == OPK_LOOKUP || s2.kind == OPK_UPDATE || s2.kind == OPK_EVICT || s2.kind == OPK_FILL);
  assign s2_pointer = s2_reads && kind_s2 == LINE_POINTER;
  assign s2_entry_free = s2_reads && s2.kind == OPK_UPDATE && (kind_s2 == LINE_UNMAPPED || kind_s2 == LINE_MALFORMED);
  assign s2_evict_op = s2.valid && !s2.park_mark && s2.kind == OPK_EVICT;
  assign s2_evict_beat = s2_evict_op && kind_s2 != LINE_POINTER;

  // A provisional update that parks gives up its entry here
  assign s2_entry_drop = s2_parks && s2.kind == OPK_UPDATE && s2.has_entry;

  always_comb begin
    s3_next = s2;
    s3_next.after_fill = s2.after_fill && fill_of_line(s2.line, fill_occupied, fill_lines);
    if (s2_source_parked) begin
      s3_next.park_mark = 1'b1;
      s3_next.provisional = 1'b0;
    end
    if (s2_source_gone) begin
      s3_next.forward = 1'b0;
      s3_next.provisional = 1'b0;
    end
    if (s2_reads) begin
      s3_next.line_kind = kind_s2;
      s3_next.block = block_s2;
    end else if (s2_forward) begin
      s3_next.line_kind = LINE_COMPRESSED;
    end
    if (s2_entry_free || s2_entry_drop) begin
      s3_next.has_entry = 1'b0;
    end
    s3_next = redirect(s3_next, release_grant, release_index, hold_slot);
  end

  // ------------------------------------------------------------------
  // Stage 3: parking on the line class

  logic s3_reads;
  logic s3_pointer;
  logic s3_park_wait;
  logic s3_park_again;
  logic s3_park;
  logic s3_keep_park;
  logic s3_keep_msg;
  logic s3_release_park;
  logic s3_release_msg;
  op_t  s4_next;

  assign s3_reads = s3.valid && !s3.park_mark && !s3.forward && (s3.kind == OPK_LOOKUP || s3.kind == OPK_UPDATE || s3.kind == OPK_EVICT || s3.kind == OPK_FILL);
  assign s3_pointer = s3_reads && s3.line_kind == LINE_POINTER;
  assign s3_park_wait = s3_pointer && s3.kind != OPK_FILL && s3.msg_hold;
  assign s3_park_again = s3_pointer && s3.kind == OPK_LOOKUP && !s3.msg_hold;
  assign s3_park = (s3.valid && s3.park_mark) || s3_park_wait || s3_park_again;

  // Only an unpromised update can still park at stage 7, so only it keeps
  // its park queue place beyond stage 3.
  assign s3_keep_park = s3.kind == OPK_UPDATE && !s3.promised && s3.line_kind != LINE_UNMAPPED && s3.line_kind != LINE_MALFORMED;
  assign s3_keep_msg = s3.kind == OPK_UPDATE || s3.kind == OPK_FILL || s3.kind == OPK_UPDATE_FINISH || s3.kind == OPK_EVICT_FINISH || s3.kind == OPK_FILL_FINISH;
  assign s3_release_park = s3.valid && s3.park_hold && !s3_park && !s3_keep_park;
  assign s3_release_msg = s3.valid && s3.msg_hold && !s3_park_wait && (s3.park_mark || !s3_keep_msg);

  always_comb begin
    s4_next = s3;
    s4_next.valid = s3.valid && !s3_park;
    if (s3_release_park) begin
      s4_next.park_hold = 1'b0;
    end
    if (s3_release_msg) begin
      s4_next.msg_hold = 1'b0;
    end
    s4_next = redirect(s4_next, release_grant, release_index, hold_slot);
  end

  // ------------------------------------------------------------------
  // Stage 3: forward read

  logic [255:0] forward_pas;
  logic [255:0] forward_s4;
  logic         forward_clk;
  logic         forward_load;
  logic [2:0]   send_index;
  logic         send_high;
  logic [127:0] send_data;
  logic         beat_write;
  logic [2:0]   beat_index;
  logic         entry_write;
  logic [255:0] entry_write_pas;
  logic [255:0] new_pas4;

  assign forward_load = s3.valid && (s3.forward || (s3.kind == OPK_FILL && s3.plain));

  l2p_clock_gate u_gate_forward (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .enable    (forward_load),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    if (s3.kind == OPK_FILL) begin
      forward_s4 <= {fill_next_data, fill_head_data};
    end else begin
      forward_s4 <= forward_pas;
    end
  end

  l2p_pending_buffer #(
    .DEPTH (PUB_DEPTH)
  ) u_buffer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write       (entry_write),
    .write_index (s4.entry_index),
    .write_pas   (entry_write_pas),
    .beat_write  (beat_write),
    .beat_index  (beat_index),
    .beat_high   (in_last_q),
    .beat_data   (in_data_q),
    .hold        (release_grant),
    .hold_entry  (release_index),
    .hold_index  (hold_slot),
    .read_hold   (s3.source_hold),
    .read_index  (s3.source_index),
    .read_pas    (forward_pas),
    .send_index  (send_index),
    .send_high   (send_high),
    .send_data   (send_data)
  );

  // ------------------------------------------------------------------
  // Provisional forwards settled

  // A provisional forwarder is two cycles behind its update, so it reads the
  // entry's storage state at stage 4 before the update has set it. It takes
  // the state instead from the update's outcome at stage 6.
  logic       entry_settled;
  logic       entry_settled_overflow;
  logic [8:0] entry_settled_block;

  function automatic op_t settle(input op_t op);
    settle = op;
    if (op.valid && op.provisional && entry_settled && op.source_index == s6.entry_index) begin
      settle.provisional = 1'b0;
      if (op.kind == OPK_UPDATE) begin
        settle.overflow = entry_settled_overflow;
        settle.block = entry_settled_block;
      end else begin
        settle.status = entry_settled_overflow ? ST_OK_OVERFLOW : ST_OK;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Stage 4: merge, replace and select

  logic [255:0] pas4;
  logic         source_overflow;
  logic [8:0]   source_block;
  logic [2:0]   s4_status;
  logic [31:0]  s4_data;
  logic         reencode_valid;
  logic         fits_s6;
  logic         fits_s7;
  logic [127:0] line_s7;
  op_t          s5_next;

  // The selects of the merge and of the replaced entry come straight from
  // registers, because this path runs on into the minimum search.
  logic       forward_select_s4;
  logic [7:0] replace_s4;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      forward_select_s4 <= 1'b0;
      replace_s4 <= '0;
    end else begin
      forward_select_s4 <= forward_load;
      for (int e = 0; e < ENTRIES; e++) begin
        replace_s4[e] <= s3.kind == OPK_UPDATE && s3.entry == 3'(e);
      end
    end
  end

  assign pas4 = forward_select_s4 ? forward_s4 : unpacked_s4;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      new_pas4[32*e +: 32] = replace_s4[e] ? s4.addr : pas4[32*e +: 32];
    end
  end

  assign entry_write = s4.valid && s4.kind == OPK_UPDATE && s4.has_entry;
  assign entry_write_pas = new_pas4;
  assign reencode_valid = s4.valid && (s4.kind == OPK_UPDATE || (s4.kind == OPK_FILL && s4.plain));

  l2p_reencode u_reencode (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .valid_s4 (reencode_valid),
    .pas_s4   (new_pas4),
    .fits_s6  (fits_s6),
    .fits_s7  (fits_s7),
    .line_s7  (line_s7)
  );

  always_comb begin
    if (s4.forward) begin
      source_overflow = s4.source_hold ? hold_overflow[s4.source_index[0]] : be_overflow[ENTRY_BITS'(s4.source_index)];
      source_block = s4.source_hold ? hold_block[s4.source_index[0]] : be_block[ENTRY_BITS'(s4.source_index)];
    end else begin
      source_overflow = s4.line_kind == LINE_POINTER;
      source_block = s4.block;
    end
  end

  // Lookup result, carried to stage 7 in the address field
  always_comb begin
    s4_data = '0;
    if (s4.kind == OPK_ANSWER) begin
      s4_status = ST_OK_OVERFLOW;
      s4_data = s4.addr;
    end else if (s4.forward) begin
      s4_status = source_overflow ? ST_OK_OVERFLOW : ST_OK;
      s4_data = pas4[32*s4.entry +: 32];
    end else begin
      s4_status = class_status(s4.line_kind);
      if (s4.line_kind == LINE_COMPRESSED) begin
        s4_data = pas4[32*s4.entry +: 32];
      end
    end
  end

  always_comb begin
    s5_next = s4;
    if (s4.kind == OPK_UPDATE || s4.kind == OPK_FILL) begin
      s5_next.overflow = source_overflow;
      s5_next.block = source_block;
    end
    if (s4.kind == OPK_LOOKUP || s4.kind == OPK_ANSWER) begin
      s5_next.status = s4_status;
      s5_next.addr = s4_data;
    end
    s5_next = settle(s5_next);
  end

  // ------------------------------------------------------------------
  // Stage 6: outcome

  decision_t            d6;
  logic                 d6_entry;
  logic                 d6_entry_overflow;
  logic [8:0]           d6_entry_block;
  logic                 d6_entry_wait;
  logic [PUB_DEPTH-1:0] s6_release;
  logic [PUB_DEPTH-1:0] s6_take;

  always_comb begin
    d6 = '0;
    d6_entry = 1'b0;
    d6_entry_overflow = 1'b0;
    d6_entry_block = s6.block;
    d6_entry_wait = 1'b0;
    s6_release = '0;
    s6_take = '0;
    if (s6.valid) begin
      case (s6.kind)
        OPK_UPDATE: begin
          d6.respond = 1'b1;
          d6_entry = s6.has_entry;
          if (s6.promised) begin
            s6_release[ENTRY_BITS'(s6.spare_slot)] = 1'b1;
          end
          if (s6.line_kind == LINE_UNMAPPED || s6.line_kind == LINE_MALFORMED) begin
            d6.status = class_status(s6.line_kind);
          end else if (fits_s6) begin
            d6.write = 1'b1;
            d6.write_source = WR_REENCODED;
            d6.status = ST_OK;
            d6.message = s6.overflow;
            d6.message_kind = MSG_FREE;
            d6.message_block = s6.block;
            d6.entry_release = 1'b1;
          end else if (s6.overflow) begin
            d6.write = 1'b1;
            d6.write_source = WR_POINTER;
            d6.write_block = s6.block;
            d6.status = ST_OK_OVERFLOW;
            d6.message = 1'b1;
            d6.message_kind = MSG_WRITE;
            d6.message_block = s6.block;
            d6.entry_sending = 1'b1;
            d6_entry_overflow = 1'b1;
          end else if (s6.promised || spare_free_ok) begin
            d6.write = 1'b1;
            d6.write_source = WR_POINTER;
            d6.write_block = s6.promised ? promised_block : spare_free_block;
            d6.status = ST_OK_OVERFLOW;
            d6.message = 1'b1;
            d6.message_kind = MSG_WRITE;
            d6.message_block = d6.write_block;
            d6.entry_sending = 1'b1;
            d6_entry_overflow = 1'b1;
            d6_entry_block = d6.write_block;
            s6_release = '0;
            s6_take[ENTRY_BITS'(s6.promised ? s6.spare_slot : spare_free_slot)] = 1'b1;
          end else begin
            d6.respond = 1'b0;
            d6.message = 1'b1;
            d6.message_kind = MSG_ALLOC_WRITE;
            d6.park = 1'b1;
            d6_entry_wait = 1'b1;
          end
        end
        OPK_UPDATE_FINISH: begin
          d6.respond = 1'b1;
          d6_entry = 1'b1;
          if (!s6.full) begin
            d6.write = 1'b1;
            d6.write_source = WR_POINTER;
            d6.write_block = s6.block;
            d6.status = ST_OK_OVERFLOW;
            d6.entry_release = 1'b1;
            d6_entry_overflow = 1'b1;
          end else if (spare_free_ok) begin
            d6.write = 1'b1;
            d6.write_source = WR_POINTER;
            d6.write_block = spare_free_block;
            d6.status = ST_OK_OVERFLOW;
            d6.message = 1'b1;
            d6.message_kind = MSG_WRITE;
            d6.message_block = spare_free_block;
            d6.entry_sending = 1'b1;
            d6_entry_overflow = 1'b1;
            d6_entry_block = spare_free_block;
            s6_take[ENTRY_BITS'(spare_free_slot)] = 1'b1;
          end else begin
            d6.status = ST_FULL;
            d6.entry_free = 1'b1;
            d6_entry = 1'b0;
          end
        end
        OPK_LOOKUP, OPK_ANSWER: begin
          d6.respond = 1'b1;
          d6.status = s6.status;
        end
        OPK_EVICT: begin
          d6.write = 1'b1;
          d6.write_source = WR_UNMAPPED;
          d6.respond = 1'b1;
          d6.status = class_status(s6.line_kind);
          d6.evict_done = 1'b1;
        end
        OPK_EVICT_FINISH: begin
          d6.write = 1'b1;
          d6.write_source = WR_UNMAPPED;
          d6.respond = 1'b1;
          d6.status = ST_OK_OVERFLOW;
          d6.message = 1'b1;
          d6.message_kind = MSG_FREE;
          d6.message_block = s6.block;
          d6.evict_done = 1'b1;
        end
        OPK_FILL: begin
          d6.write = 1'b1;
          d6.message = s6.overflow;
          d6.message_kind = MSG_FREE;
          d6.message_block = s6.block;
          d6.fill_done = 1'b1;
          if (!s6.plain) begin
            d6.write_source = fill_head_class == LINE_COMPRESSED ? WR_FILL : WR_UNMAPPED;
            d6.report = fill_head_class == LINE_POINTER || fill_head_class == LINE_MALFORMED;
          end else if (fits_s6) begin
            d6.write_source = WR_REENCODED;
          end else if (s6.overflow) begin
            d6.write_source = WR_POINTER;
            d6.write_block = s6.block;
            d6.message_kind = MSG_WRITE;
            d6.message_fill = 1'b1;
            d6.fill_done = 1'b0;
          end else if (spare_free_ok) begin
            d6.write_source = WR_POINTER;
            d6.write_block = spare_free_block;
            d6.message = 1'b1;
            d6.message_kind = MSG_WRITE;
            d6.message_block = spare_free_block;
            d6.message_fill = 1'b1;
            d6.fill_done = 1'b0;
            s6_take[ENTRY_BITS'(spare_free_slot)] = 1'b1;
          end else begin
            d6.write = 1'b0;
            d6.message = 1'b1;
            d6.message_kind = MSG_ALLOC_WRITE;
            d6.message_fill = 1'b1;
            d6.fill_done = 1'b0;
            d6.fill_wait = 1'b1;
          end
        end
        OPK_FILL_FINISH: begin
          d6.write = 1'b1;
          d6.fill_done = 1'b1;
          if (!s6.full) begin
            d6.write_source = WR_POINTER;
            d6.write_block = s6.block;
          end else if (spare_free_ok) begin
            d6.write_source = WR_POINTER;
            d6.write_block = spare_free_block;
            d6.message = 1'b1;
            d6.message_kind = MSG_WRITE;
            d6.message_block = spare_free_block;
            d6.message_fill = 1'b1;
            d6.fill_done = 1'b0;
            s6_take[ENTRY_BITS'(spare_free_slot)] = 1'b1;
          end else begin
            d6.write_source = WR_UNMAPPED;
            d6.report = 1'b1;
          end
        end
        default: begin
          d6 = '0;
        end
      endcase
    end
  end

  assign entry_settled = d6_entry && !d6_entry_wait;
  assign entry_settled_overflow = d6_entry_overflow;
  assign entry_settled_block = d6_entry_block;

  // ------------------------------------------------------------------
  // Pipeline registers

  // Class of each entry for its provisional forwarders
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_parked <= '0;
      entry_gone <= '0;
    end else begin
      for (int i = 0; i < PUB_DEPTH; i++) begin
        entry_parked[i] <= s2.kind == OPK_UPDATE && s2.has_entry && s2.entry_index == 3'(i) && (s2_entry_drop || s2_pointer);
        entry_gone[i] <= s2.has_entry && s2.entry_index == 3'(i) && s2_entry_free;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
      s4 <= '0;
      s5 <= '0;
      s6 <= '0;
      s7 <= '0;
      d7 <= '0;
    end else begin
      s1 <= s1_next;
      s2 <= s2_next;
      s3 <= s3_next;
      s4 <= s4_next;
      s5 <= s5_next;
      s6 <= s5;
      s7 <= s6;
      d7 <= d6;
    end
  end

  // ------------------------------------------------------------------
  // Stage 7: write back

  logic      s7_respond;
  response_t s7_response;

  assign write_now = s7.valid && d7.write;

  always_comb begin
    case (d7.write_source)
      WR_REENCODED: write_line = line_s7;
      WR_POINTER:   write_line = pointer_line(d7.write_block);
      WR_UNMAPPED:  write_line = UNMAPPED_LINE;
      default:      write_line = fill_head_data;
    endcase
  end

  assign s7_respond = s7.valid && (d7.respond || d7.report);

  always_comb begin
    s7_response.waited = s7.waited || d7.report;
    s7_response.status = d7.report ? ST_RESET : d7.status;
    s7_response.tag = d7.report ? 8'd0 : s7.tag;
    s7_response.data = '0;
    if (d7.report) begin
      s7_response.data = {22'd0, s7.line};
    end else if (s7.kind == OPK_LOOKUP || s7.kind == OPK_ANSWER) begin
      s7_response.data = s7.addr;
    end
    s7_response.table_valid = s7.waited && !d7.report;
    s7_response.table_index = s7.waited_index;
  end

  // ------------------------------------------------------------------
  // Park queue inserts

  logic                  insert_late;
  logic                  insert_early;
  logic [PARK_BITS-1:0]  late_index;
  logic [PARK_BITS-1:0]  early_index;
  logic                  late_found;
  logic                  early_found;
  logic [PARK_DEPTH-1:0] older_next [PARK_DEPTH];
  logic [PARK_DEPTH-1:0] valid_after_late;

  assign insert_late = s7.valid && d7.park;
  assign insert_early = s3_park;

  always_comb begin
    late_found = 1'b0;
    late_index = '0;
    early_found = 1'b0;
    early_index = '0;
    for (int i = PARK_DEPTH - 1; i >= 0; i--) begin
      if (!pq_valid[i]) begin
        late_found = 1'b1;
        late_index = PARK_BITS'(i);
      end
    end
    for (int i = PARK_DEPTH - 1; i >= 0; i--) begin
      if (!pq_valid[i] && !(insert_late && late_index == PARK_BITS'(i))) begin
        early_found = 1'b1;
        early_index = PARK_BITS'(i);
      end
    end
  end

  // A parked update coming back from stage 7, and an access that parks again
  // after a re-issue, go ahead of the slot's other parked accesses, because
  // they were accepted before every one of them.
  always_comb begin
    for (int i = 0; i < PARK_DEPTH; i++) begin
      older_next[i] = pq_older[i];
    end
    valid_after_late = pq_valid;
    if (insert_late) begin
      for (int j = 0; j < PARK_DEPTH; j++) begin
        older_next[late_index][j] = pq_valid[j] && pq_line[j] == s7.line;
        older_next[j][late_index] = pq_valid[j] && pq_line[j] != s7.line;
      end
      valid_after_late[late_index] = 1'b1;
    end
    if (insert_early) begin
      for (int j = 0; j < PARK_DEPTH; j++) begin
        if (s3.waited) begin
          older_next[early_index][j] = pq_valid[j] && pq_line[j] == s3.line;
          older_next[j][early_index] = pq_valid[j] && pq_line[j] != s3.line;
        end else begin
          older_next[early_index][j] = 1'b0;
          older_next[j][early_index] = valid_after_late[j];
        end
      end
      older_next[early_index][early_index] = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Outbound messages

  logic        msg_push_late;
  logic        msg_push_early;
  logic        msg_push_spare;
  message_t    msg_late;
  message_t    msg_early;
  message_t    msg_spare;
  logic [28:0] msg_head_bits;
  logic [28:0] msg_next_bits;
  message_t    msg_head;
  logic [3:0]  msg_count;
  logic [7:0]  msg_occupied;
  logic [231:0] msg_contents;
  logic        msg_send;
  logic        msg_beat;
  logic        msg_two_beats;
  logic        msg_last;
  logic        msg_pop;

  assign msg_push_late = s7.valid && d7.message;
  assign msg_push_early = s3_park_wait;
  assign msg_push_spare = spare_ask && !msg_push_late && !msg_push_early && 32'(msg_committed) + 2 <= MSG_DEPTH && !init_active;
  assign spare_asked = msg_push_spare;

  always_comb begin
    msg_late.kind = d7.message_kind;
    msg_late.line = s7.line;
    msg_late.block = d7.message_block;
    msg_late.entry = '0;
    msg_late.from_fill = d7.message_fill;
    msg_late.source = s7.entry_index;
    msg_early.kind = s3.kind == OPK_LOOKUP ? MSG_READ_ENTRY : MSG_READ_BLOCK;
    msg_early.line = s3.line;
    msg_early.block = s3.block;
    msg_early.entry = s3.entry;
    msg_early.from_fill = 1'b0;
    msg_early.source = '0;
    msg_spare = '0;
    msg_spare.kind = MSG_SPARE;
  end

  l2p_bank_fifo #(
    .WIDTH (29),
    .DEPTH (MSG_DEPTH)
  ) u_message_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push_first  (msg_push_late || msg_push_spare),
    .data_first  (msg_push_late ? msg_late : msg_spare),
    .push_second (msg_push_early),
    .data_second (msg_early),
    .pop_count   ({1'b0, msg_pop}),
    .clear_low_bit ('0),
    .head        (msg_head_bits),
    .next        (msg_next_bits),
    .count       (msg_count),
    .occupied    (msg_occupied),
    .contents    (msg_contents)
  );

  assign msg_head = msg_head_bits;
  assign msg_two_beats = msg_head.kind == MSG_WRITE || msg_head.kind == MSG_ALLOC_WRITE;
  assign msg_last = !msg_two_beats || msg_beat;
  assign send_index = msg_head.source;
  assign send_high = msg_beat;

  // Answers expected, in the order the messages were queued
  logic       answer_push_late;
  logic       answer_push_early;
  logic [PARK_BITS+1:0] answer_late;
  logic [PARK_BITS+1:0] answer_early;
  logic [PARK_BITS+1:0] answer_head;
  logic [PARK_BITS+1:0] answer_next;
  logic [5:0] answer_count;
  logic [31:0] answer_occupied;
  logic [ANSWER_DEPTH*(PARK_BITS+2)-1:0] answer_contents;
  logic       answer_in;
  logic       answer_pop;

  assign answer_push_late = (msg_push_late && d7.message_kind == MSG_ALLOC_WRITE) || msg_push_spare;
  assign answer_push_early = msg_push_early;
  assign answer_late = msg_push_spare ? {ANS_SPARE, PARK_BITS'(0)} : d7.message_fill ? {ANS_FILL, PARK_BITS'(0)} : {ANS_PARK, late_index};
  assign answer_early = {ANS_PARK, early_index};

  l2p_bank_fifo #(
    .WIDTH (PARK_BITS + 2),
    .DEPTH (ANSWER_DEPTH)
  ) u_answer_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push_first  (answer_push_late),
    .data_first  (answer_late),
    .push_second (answer_push_early),
    .data_second (answer_early),
    .pop_count   ({1'b0, answer_pop}),
    .clear_low_bit ('0),
    .head        (answer_head),
    .next        (answer_next),
    .count       (answer_count),
    .occupied    (answer_occupied),
    .contents    (answer_contents)
  );

  assign answer_in = in_valid_q && !fill_beat;
  assign answer_pop = answer_in && (in_kind_q != IN_BLOCK_DATA || in_last_q);

  // ------------------------------------------------------------------
  // Answers from the overflow store

  logic [PARK_BITS-1:0] answer_park;
  logic       answer_to_park;
  logic       relay_beat;

  assign answer_park = answer_head[PARK_BITS-1:0];
  assign answer_to_park = answer_in && answer_head[PARK_BITS+1:PARK_BITS] == ANS_PARK;
  assign relay_beat = answer_to_park && in_kind_q == IN_BLOCK_DATA && pq_kind[answer_park] == OPK_EVICT;
  assign beat_write = answer_to_park && in_kind_q == IN_BLOCK_DATA && pq_kind[answer_park] == OPK_UPDATE;
  assign beat_index = pq_entry_index[answer_park];
  assign spare_granted = answer_in && answer_head[PARK_BITS+1:PARK_BITS] == ANS_SPARE && in_kind_q == IN_SPARE;
  assign spare_refused = answer_in && answer_head[PARK_BITS+1:PARK_BITS] == ANS_SPARE && in_kind_q == IN_SPARE_NONE;

  // ------------------------------------------------------------------
  // Outbound link

  logic out_clk;
  logic out_load;

  // Evict beats take the link first. A message waits on any block answer or
  // evict at stage 2, not only on those that send a beat, which keeps the
  // answer queue and the line class out of the sender's timing.
  logic evict_beat_possible;

  assign evict_beat_possible = (in_valid_q && in_kind_q == IN_BLOCK_DATA) || s2_evict_op;
  assign msg_send = msg_count != '0 && spill_credits != '0 && !evict_beat_possible;
  assign msg_pop = msg_send && msg_last;
  assign out_load = relay_beat || s2_evict_op || msg_send;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      msg_beat <= 1'b0;
    end else begin
      out_valid <= relay_beat || s2_evict_beat || msg_send;
      if (msg_send) begin
        msg_beat <= !msg_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (relay_beat) begin
      out_dest <= DEST_HUB;
      out_kind <= MSG_EVICT_PLAIN;
      out_line <= pq_line[answer_park];
      out_block <= '0;
      out_entry <= '0;
      out_last <= in_last_q;
    end else if (s2_evict_op) begin
      out_dest <= DEST_HUB;
      out_kind <= MSG_EVICT_LINE;
      out_line <= s2.line;
      out_block <= '0;
      out_entry <= '0;
      out_last <= 1'b1;
    end else if (msg_send) begin
      out_dest <= DEST_OVERFLOW;
      out_kind <= msg_head.kind;
      out_line <= msg_head.line;
      out_block <= msg_head.block;
      out_entry <= msg_head.entry;
      out_last <= msg_last;
    end
  end

  l2p_clock_gate u_gate_out (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (relay_beat) begin
      out_data <= in_data_q;
    end else if (s2_evict_op) begin
      // An unmapped line in the store is always the canonical one
      out_data <= line_s2;
    end else if (!msg_two_beats) begin
      out_data <= '0;
    end else if (msg_head.from_fill) begin
      out_data <= msg_beat ? fill_next_data : fill_head_data;
    end else begin
      out_data <= send_data;
    end
  end

  // ------------------------------------------------------------------
  // Response link

  // A pipeline-class response is on the response link ten cycles after its
  // request was in the input register (eleven after rq_valid), so that the
  // merge sees every bank answer lookups and updates alike. A request that
  // went through stage 0 without a wait spends one cycle in the pad register,
  // one that waited once (for a write cycle) goes straight out. Requests
  // leave stage 0 in their order of arrival, so two of them never fall due in
  // one cycle. Waited-class responses and fill reports take the cycles left.
  logic        pipe_due;
  logic        pipe_early;
  logic        pad_valid;
  response_t   pad_response;
  logic        pipe_ready;
  response_t   pipe_response;
  logic        pipe_emit;
  logic        late_push;
  logic        late_pop;
  logic [46:0] late_head_bits;
  logic [46:0] late_next_bits;
  logic [2:0]  late_count;
  logic [3:0]  late_occupied;
  logic [187:0] late_contents;
  logic        waited_in;
  logic [46:0] waited_head_bits;
  logic [46:0] waited_next_bits;
  response_t   waited_head;
  logic [2:0]  waited_count;
  logic        waited_pop;
  logic        waited_push;
  response_t   resp_out;
  logic        resp_out_valid;
  logic [3:0]  waited_occupied;
  logic [187:0] waited_contents;

  assign pipe_due = s7_respond && !s7_response.waited && !s7.fresh;
  assign pipe_early = s7_respond && !s7_response.waited && s7.fresh;
  assign waited_in = s7_respond && s7_response.waited;
  assign waited_head = waited_head_bits;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pad_valid <= 1'b0;
    end else begin
      pad_valid <= pipe_early;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pipe_early) begin
      pad_response <= s7_response;
    end
  end

  // The credit of a pipeline-class response is taken as it leaves. Stage 0
  // lets in up to LATE_DEPTH more of them than there are credits, and those
  // wait here in order. Waited-class responses go only when none waits, so
  // a slot's answers stay in order.
  assign pipe_ready = pad_valid || pipe_due;
  assign pipe_response = pad_valid ? pad_response : s7_response;

  always_comb begin
    late_push = 1'b0;
    late_pop = 1'b0;
    pipe_emit = 1'b0;
    waited_pop = 1'b0;
    waited_push = waited_in;
    resp_out_valid = 1'b1;
    resp_out = waited_head;
    if (late_count != '0) begin
      late_push = pipe_ready;
      if (rs0_credits != '0) begin
        late_pop = 1'b1;
        pipe_emit = 1'b1;
        resp_out = late_head_bits;
      end else begin
        resp_out_valid = 1'b0;
      end
    end else if (pipe_ready) begin
      if (rs0_credits != '0) begin
        pipe_emit = 1'b1;
        resp_out = pipe_response;
      end else begin
        late_push = 1'b1;
        resp_out_valid = 1'b0;
      end
    end else if (waited_count != '0) begin
      waited_pop = 1'b1;
    end else if (waited_in) begin
      resp_out = s7_response;
      waited_push = 1'b0;
    end else begin
      resp_out_valid = 1'b0;
    end
  end

  l2p_bank_fifo #(
    .WIDTH (47),
    .DEPTH (LATE_DEPTH)
  ) u_late_responses (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push_first  (late_push),
    .data_first  (pipe_response),
    .push_second (1'b0),
    .data_second ('0),
    .pop_count   ({1'b0, late_pop}),
    .clear_low_bit ('0),
    .head        (late_head_bits),
    .next        (late_next_bits),
    .count       (late_count),
    .occupied    (late_occupied),
    .contents    (late_contents)
  );

  // Every waited response holds a waited-class credit, so four places do
  l2p_bank_fifo #(
    .WIDTH (47),
    .DEPTH (RS_WAITED_CREDITS)
  ) u_waited_responses (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push_first  (waited_push),
    .data_first  (s7_response),
    .push_second (1'b0),
    .data_second ('0),
    .pop_count   ({1'b0, waited_pop}),
    .clear_low_bit ('0),
    .head        (waited_head_bits),
    .next        (waited_next_bits),
    .count       (waited_count),
    .occupied    (waited_occupied),
    .contents    (waited_contents)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= resp_out_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (resp_out_valid) begin
      rs_class <= resp_out.waited;
      rs_status <= resp_out.status;
      rs_tag <= resp_out.tag;
      rs_data <= resp_out.data;
    end
  end

  // Waited responses in send order, freed as rs_credit[1] comes back. The
  // first RS_WAITED_CREDITS pulses after reset are the top's grants and free
  // nothing, since the top merges grants and returns into one pulse stream.
  logic [2:0] waited_grants;
  logic       waited_return;

  assign waited_return = rs_credit_q[1] && 32'(waited_grants) == RS_WAITED_CREDITS;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      waited_grants <= '0;
    end else if (rs_credit_q[1] && 32'(waited_grants) < RS_WAITED_CREDITS) begin
      waited_grants <= waited_grants + 1'b1;
    end
  end

  logic [2:0] credit_order_head;
  logic [2:0] credit_order_next;
  logic [2:0] credit_order_count;
  logic [3:0] credit_order_occupied;
  logic [11:0] credit_order_contents;
  logic       credit_order_push;

  assign credit_order_push = resp_out_valid && resp_out.waited;

  l2p_bank_fifo #(
    .WIDTH (3),
    .DEPTH (WAITED)
  ) u_credit_order (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push_first  (credit_order_push),
    .data_first  ({resp_out.table_valid, resp_out.table_index}),
    .push_second (1'b0),
    .data_second ('0),
    .pop_count   ({1'b0, waited_return}),
    .clear_low_bit ('0),
    .head        (credit_order_head),
    .next        (credit_order_next),
    .count       (credit_order_count),
    .occupied    (credit_order_occupied),
    .contents    (credit_order_contents)
  );

  // ------------------------------------------------------------------
  // Waited table

  logic wt_take;
  logic wt_drop_early;
  logic wt_drop_late;
  logic wt_credit_free;

  assign wt_take = s0_proceed && s0_source == SRC_PARK;
  assign wt_drop_early = s3_park && s3.waited;
  assign wt_drop_late = insert_late && s7.waited;
  assign wt_credit_free = waited_return && credit_order_head[2];

  always_comb begin
    wt_free_ok = 1'b0;
    wt_free_index = '0;
    for (int i = WAITED - 1; i >= 0; i--) begin
      if (!wt_valid[i]) begin
        wt_free_ok = 1'b1;
        wt_free_index = 2'(i);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wt_valid <= '0;
    end else begin
      for (int i = 0; i < WAITED; i++) begin
        if (wt_take && wt_free_index == 2'(i)) begin
          wt_valid[i] <= 1'b1;
        end
        if (wt_drop_early && s3.waited_index == 2'(i)) begin
          wt_valid[i] <= 1'b0;
        end
        if (wt_drop_late && s7.waited_index == 2'(i)) begin
          wt_valid[i] <= 1'b0;
        end
        if (wt_credit_free && credit_order_head[1:0] == 2'(i)) begin
          wt_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (wt_take) begin
      wt_line[wt_free_index] <= s0.line;
    end
  end

  // ------------------------------------------------------------------
  // Entry release

  logic       release_late;
  logic       release_sent;
  logic       release_done;
  logic [2:0] done_index;
  logic       msg_sent_write;

  assign msg_sent_write = msg_pop && msg_head.kind == MSG_WRITE && !msg_head.from_fill;
  assign release_late = s7.valid && d7.entry_release;
  assign release_sent = msg_sent_write;

  always_comb begin
    release_done = 1'b0;
    done_index = '0;
    for (int i = PUB_DEPTH - 1; i >= 0; i--) begin
      if (be_valid[i] && be_state[i] == BE_DONE) begin
        release_done = 1'b1;
        done_index = 3'(i);
      end
    end
  end

  // One entry a cycle moves into a holding register. An entry that cannot
  // move yet stays matchable in the DONE state, since its data is final.
  always_comb begin
    release_grant = 1'b0;
    release_index = done_index;
    if (hold_ok) begin
      if (release_late) begin
        release_grant = 1'b1;
        release_index = s7.entry_index;
      end else if (release_sent) begin
        release_grant = 1'b1;
        release_index = msg_head.source;
      end else if (release_done) begin
        release_grant = 1'b1;
        release_index = done_index;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_next <= 1'b0;
      hold_overflow <= '0;
    end else if (release_grant) begin
      hold_next <= !hold_slot;
      hold_overflow[hold_slot] <= be_overflow[ENTRY_BITS'(release_index)];
    end
  end

  always_ff @(posedge core_clk) begin
    if (release_grant) begin
      hold_block[hold_slot] <= be_block[ENTRY_BITS'(release_index)];
    end
  end

  // ------------------------------------------------------------------
  // Buffer entry state

  logic own_restart;

  assign own_restart = s0_proceed && s0.kind == OPK_UPDATE && s0.has_entry;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      be_valid <= '0;
      be_young <= '0;
      be_unresolved <= '0;
      be_overflow <= '0;
      for (int i = 0; i < PUB_DEPTH; i++) begin
        be_state[i] <= BE_PENDING;
      end
    end else begin
      for (int i = 0; i < PUB_DEPTH; i++) begin
        // allocation at stage 0
        if (update_start && free_entry_index == 3'(i)) begin
          be_valid[i] <= 1'b1;
          be_state[i] <= BE_PENDING;
          be_young[i] <= 1'b1;
          be_unresolved[i] <= !promise_ok;
          be_overflow[i] <= 1'b0;
        end
        if (update_start && hit && hit_index == 3'(i)) begin
          be_young[i] <= 1'b0;
        end
        if (own_restart && s0.entry_index == 3'(i)) begin
          be_state[i] <= BE_PENDING;
        end

        // stage 2 class
        if (!s2_parks && s2.valid && s2.kind == OPK_UPDATE && s2.has_entry && s2.entry_index == 3'(i)) begin
          if (s2_entry_free) begin
            be_valid[i] <= 1'b0;
          end else if (s2_pointer) begin
            be_state[i] <= BE_WAIT_BLOCK;
            be_overflow[i] <= 1'b1;
            be_unresolved[i] <= 1'b0;
          end else begin
            be_state[i] <= BE_READY;
          end
        end
        if (s2_entry_drop && s2.entry_index == 3'(i)) begin
          be_valid[i] <= 1'b0;
        end

        // A provisional update that parks hands the youngest mark back to
        // the entry that it forwarded from
        if (s2_entry_drop && s2.forward && !s2.source_hold && s2.source_index == 3'(i) && be_valid[i]) begin
          be_young[i] <= 1'b1;
        end

        // stage 6 outcome
        if (d6_entry && s6.entry_index == 3'(i)) begin
          if (d6_entry_wait) begin
            be_state[i] <= BE_WAIT_ALLOC;
          end else begin
            be_overflow[i] <= d6_entry_overflow;
            be_unresolved[i] <= 1'b0;
          end
        end

        // stage 7 and the message sender
        if (s7.valid && d7.entry_sending && s7.entry_index == 3'(i)) begin
          be_state[i] <= BE_SENDING;
        end
        if (release_late && !release_grant && s7.entry_index == 3'(i)) begin
          be_state[i] <= BE_DONE;
        end
        if (release_sent && !(release_grant && !release_late) && msg_head.source == 3'(i)) begin
          be_state[i] <= BE_DONE;
        end
        if (s7.valid && d7.entry_free && s7.entry_index == 3'(i)) begin
          be_valid[i] <= 1'b0;
        end
        if (release_grant && release_index == 3'(i)) begin
          be_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < PUB_DEPTH; i++) begin
      if (update_start && free_entry_index == 3'(i)) begin
        be_line[i] <= s0.line;
      end
      if (s2_pointer && s2.kind == OPK_UPDATE && s2.has_entry && s2.entry_index == 3'(i)) begin
        be_block[i] <= block_s2;
      end
      if (d6_entry && !d6_entry_wait && s6.entry_index == 3'(i)) begin
        be_block[i] <= d6_entry_block;
      end
    end
  end

  // ------------------------------------------------------------------
  // Park queue state

  logic park_remove;

  assign park_remove = s0_proceed && s0_source == SRC_PARK;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pq_valid <= '0;
      pq_after_fill <= '0;
      for (int i = 0; i < PARK_DEPTH; i++) begin
        pq_state[i] <= PQ_BEHIND;
        pq_older[i] <= '0;
      end
    end else begin
      for (int i = 0; i < PARK_DEPTH; i++) begin
        pq_older[i] <= older_next[i];
        if (!fill_on_park[i]) begin
          pq_after_fill[i] <= 1'b0;
        end
      end
      if (park_remove) begin
        pq_valid[s0_park_index] <= 1'b0;
      end
      if (insert_late) begin
        pq_valid[late_index] <= 1'b1;
        pq_state[late_index] <= PQ_WAIT;
        pq_after_fill[late_index] <= 1'b0;
      end
      if (insert_early) begin
        pq_valid[early_index] <= 1'b1;
        pq_after_fill[early_index] <= s3.after_fill && fill_of_line(s3.line, fill_occupied, fill_lines);
        pq_state[early_index] <= s3.park_mark || s3_park_again ? PQ_BEHIND : PQ_WAIT;
      end
      if (answer_to_park && (in_kind_q != IN_BLOCK_DATA || in_last_q)) begin
        pq_state[answer_park] <= PQ_ANSWERED;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (insert_late) begin
      pq_kind[late_index] <= OPK_UPDATE;
      pq_alloc[late_index] <= 1'b1;
      pq_line[late_index] <= s7.line;
      pq_entry[late_index] <= s7.entry;
      pq_addr[late_index] <= s7.addr;
      pq_tag[late_index] <= s7.tag;
      pq_has_entry[late_index] <= 1'b1;
      pq_entry_index[late_index] <= s7.entry_index;
      pq_block[late_index] <= '0;
      pq_full[late_index] <= 1'b0;
    end
    if (insert_early) begin
      pq_kind[early_index] <= s3.kind;
      pq_alloc[early_index] <= 1'b0;
      pq_line[early_index] <= s3.line;
      pq_entry[early_index] <= s3.entry;
      pq_addr[early_index] <= s3.addr;
      pq_tag[early_index] <= s3.tag;
      pq_has_entry[early_index] <= s3_park_wait && s3.kind == OPK_UPDATE;
      pq_entry_index[early_index] <= s3.entry_index;
      pq_block[early_index] <= s3.block;
      pq_full[early_index] <= 1'b0;
    end
    if (answer_to_park) begin
      if (in_kind_q == IN_ENTRY_DATA) begin
        pq_addr[answer_park] <= in_data_q[31:0];
      end
      if (in_kind_q == IN_BLOCK_NUM) begin
        pq_block[answer_park] <= in_block_q;
      end
      if (in_kind_q == IN_FULL) begin
        pq_full[answer_park] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Fill and evict units

  logic fill_message_sent;
  logic fill_finished;
  logic fill_answer;
  logic fill_reported;

  assign fill_busy = fill_state != FS_IDLE;
  assign fill_message_sent = msg_pop && msg_head.kind == MSG_WRITE && msg_head.from_fill;
  assign fill_finished = (s7.valid && d7.fill_done) || fill_message_sent;
  assign fill_answer = answer_in && answer_head[PARK_BITS+1:PARK_BITS] == ANS_FILL;
  assign fill_reported = s7.valid && d7.report;
  assign fill_pop = fill_finished ? (fill_head_plain ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_state <= FS_IDLE;
    end else begin
      if (s0_proceed && (s0_source == SRC_FILL || s0_source == SRC_FILL_FINISH)) begin
        fill_state <= FS_RUN;
      end
      if (s7.valid && d7.fill_wait) begin
        fill_state <= FS_WAIT;
      end
      if (fill_answer) begin
        fill_state <= FS_ANSWERED;
      end
      if (fill_finished) begin
        fill_state <= FS_IDLE;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (s0_proceed && s0_source == SRC_FILL) begin
      fill_line <= s0.line;
    end
    if (fill_answer) begin
      fill_answer_block <= in_block_q;
      fill_answer_full <= in_kind_q == IN_FULL;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evict_busy <= 1'b0;
    end else if (evict_start) begin
      evict_busy <= 1'b1;
    end else if (s7.valid && d7.evict_done) begin
      evict_busy <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (evict_start) begin
      evict_line <= s0.line;
    end
  end

  // ------------------------------------------------------------------
  // Spare promises released when an update parks at stage 3

  always_comb begin
    spare_release = s6_release;
    if ((s3_park_wait || (s3.valid && s3.park_mark)) && s3.kind == OPK_UPDATE && s3.promised) begin
      spare_release[ENTRY_BITS'(s3.spare_slot)] = 1'b1;
    end
    spare_take = s6_take;
  end

  // ------------------------------------------------------------------
  // Reservations and credits

  logic park_reserve;
  logic park_leave;
  logic park_release_late;
  logic msg_reserve;
  logic msg_release_late;
  logic refund0_early;
  logic refund1_early;
  logic refund0_late;
  logic refund1_late;
  logic fill_refund;
  logic [3:0] park_next;

  assign park_reserve = s0_proceed && s0_source == SRC_REQUEST;
  assign park_leave = park_remove && !s0_behind;
  assign park_release_late = s7.valid && s7.park_hold && !d7.park;
  assign msg_reserve = s0_proceed && s0_take_msg;
  assign msg_release_late = s7.valid && s7.msg_hold && !d7.message;
  assign refund0_early = s3_park && !s3.waited;
  assign refund1_early = s3_park && s3.waited;
  assign refund0_late = insert_late && !s7.waited;
  assign refund1_late = insert_late && s7.waited;

  // A fill holds one waited-class credit for its report until it is done
  assign fill_refund = fill_finished && !fill_reported;

  assign park_next = park_committed + {3'd0, park_reserve} - {3'd0, park_leave} - {3'd0, s3_release_park} - {3'd0, park_release_late};

  // Park room
  // The request port stops while fewer than HOLD_ROOM places are free, so
  // that every request still on its way here can park.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rq_hold <= 1'b0;
    end else begin
      rq_hold <= 32'(park_next) > PARK_DEPTH - HOLD_ROOM;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      park_committed <= '0;
      msg_committed <= '0;
      rs0_credits <= '0;
      pipe_owed <= '0;
      rs1_credits <= '0;
      evict_credits <= '0;
      spill_credits <= '0;
    end else begin
      park_committed <= park_next;
      msg_committed <= msg_committed + {3'd0, msg_reserve} + {3'd0, msg_push_spare} - {3'd0, s3_release_msg} - {3'd0, msg_release_late} - {3'd0, msg_pop};
      rs0_credits <= rs0_credits + {3'd0, rs_credit_q[0]} - {3'd0, pipe_emit};
      pipe_owed <= pipe_owed + {3'd0, request_pop} - {3'd0, pipe_emit} - {3'd0, refund0_early} - {3'd0, refund0_late};
      rs1_credits <= rs1_credits + {2'd0, rs_credit_q[1]} - {2'd0, s0_proceed && (s0_source == SRC_PARK || s0_source == SRC_FILL)} + {2'd0, refund1_early} + {2'd0, refund1_late} + {2'd0, fill_refund};
      evict_credits <= evict_credits + {2'd0, out_credit_q[0]} - (evict_start ? 3'd2 : 3'd0) + {2'd0, s2_evict_beat};
      spill_credits <= spill_credits + {3'd0, out_credit_q[1]} - {3'd0, msg_send};
    end
  end

  // ------------------------------------------------------------------
  // Scan chains are stitched in the layout flow

  assign scan_out = '0;

  logic unused_inputs;

  // Inputs and submodule outputs that the bank does not read
  assign unused_inputs = ^{bank_id, scan_in, fits_s7, fill_contents, msg_next_bits, answer_next, answer_count, waited_next_bits, credit_order_next, credit_order_count, fill_next[140:128], s7, msg_occupied, msg_contents, answer_occupied, answer_contents, credit_order_occupied, credit_order_contents, waited_occupied, waited_contents, late_next_bits, late_occupied, late_contents};

  // ------------------------------------------------------------------
  // Checks
  // The checks start after a reset held for 16 cycles, because a random start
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

  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!(read_now && write_now));
      assert (!(s0_proceed && write_now));
      assert (32'(park_committed) <= PARK_DEPTH);
      assert (32'(msg_committed) <= MSG_DEPTH);
      assert (32'(rs0_credits) <= RS_PIPE_CREDITS);
      assert (32'(pipe_owed) <= RS_PIPE_CREDITS + LATE_DEPTH);
      assert (!(pipe_emit && rs0_credits == '0));
      assert (32'(rs1_credits) <= RS_WAITED_CREDITS);
      assert (32'(evict_credits) <= EVICT_CREDITS);
      assert (32'(spill_credits) <= SPILL_CREDITS);
      assert (!msg_send || spill_credits != '0);
      assert (!insert_late || late_found);
      assert (!insert_early || early_found);
      assert (!(relay_beat && s2_evict_beat));
      assert (!(pad_valid && pipe_due));
      assert (!answer_in || answer_count != '0);
      assert (!(waited_return && credit_order_count == '0));
      assert (!(update_start && !free_entry_ok));
      assert (!(s3_pointer && s3.kind != OPK_FILL && s3.kind != OPK_LOOKUP && !s3.msg_hold));

      // A provisional forward that stays finds its entry classified and
      // resolved at stage 3, and has settled before stage 5
      assert (!(s3.valid && s3.provisional && !s3.park_mark) || (be_valid[ENTRY_BITS'(s3.source_index)] && be_state[ENTRY_BITS'(s3.source_index)] == BE_READY && !be_unresolved[ENTRY_BITS'(s3.source_index)]));
      assert (!(s3.valid && s3.provisional && s3.source_hold));
      assert (!(s5.valid && s5.provisional));
      assert (!(s6.valid && s6.provisional));
      assert (!(s1.valid && s1.provisional && s1.kind != OPK_LOOKUP && s1.kind != OPK_UPDATE));
    end
  end

  // At most one entry of a slot holds the youngest mark
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      for (int i = 0; i < PUB_DEPTH; i++) begin
        for (int j = i + 1; j < PUB_DEPTH; j++) begin
          assert (!(be_valid[i] && be_valid[j] && be_young[i] && be_young[j] && be_line[i] == be_line[j]));
        end
      end
    end
  end

endmodule
