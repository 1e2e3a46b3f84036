// Response merge from the four bank response links into the response FIFO.
// Each bank has a pipeline-class and a waited-class queue, and a
// pipeline-class response passes straight through an empty one. Each cycle
// we move one response, pipeline class first, while the FIFO holds fewer
// than THRESHOLD entries as this side sees it. Configuration answers and
// waited-class responses only fill response slots that the pipeline leaves
// empty. A slot token is a request port cycle in which the fabric side took
// no request, marked in the request FIFO, so its slot is free here. While
// responses wait, the fabric side writes tokens into cycles without a
// request (slot_soft); once they have waited long (SLOT_FORCE, below) it
// keeps the request port free for a cycle for each token that we ask for,
// one at a time, until none waits. The token that answers our request comes
// marked, and we ask for the next only once its response slot has passed
// here and a response still waits. Counted-fill beats need no slot and pop in
// any cycle in which no waited-class response is written. We also count
// requests in flight and drop their responses after a fabric reset.
module l2p_resp_merge
  import l2p_pkg::*;
#(
  parameter int INDEX_BITS     = 4,
  parameter int THRESHOLD      = 12,
  parameter int IDLE_THRESHOLD = 2,
  parameter int PIPE_LATENCY   = 14,
  parameter int SLOT_SOFT      = 8,
  parameter int SLOT_FORCE     = 1024,
  parameter int SLOT_CREDIT    = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   bank_up,
  input  logic         core_run,
  input  logic         core_fab_reset,
  input  logic         initialized,
  output logic         core_open,

  // bank response links
  input  logic [3:0]        rs_valid,
  input  logic [3:0]        rs_class,
  input  logic [3:0][2:0]   rs_status,
  input  logic [3:0][7:0]   rs_tag,
  input  logic [3:0][31:0]  rs_data,
  output logic [3:0][1:0]   rs_credit,

  // configuration answers
  input  logic         answer_valid,
  input  logic [2:0]   answer_status,
  input  logic [7:0]   answer_tag,
  input  logic [31:0]  answer_data,
  output logic         answer_taken,

  // requests sent on by steering, and slot tokens
  input  logic         issued,
  input  logic         token,
  input  logic         token_answer,

  // to the fabric side: tokens wanted in free cycles, and a toggle for each
  // token for which the request port is kept free
  output logic         slot_soft,
  output logic         slot_request,

  // counted fills
  output logic         counted_fill,
  output logic [11:0]  counted_slot,

  // response FIFO, write side
  output logic         response_push,
  output logic [42:0]  response_word,
  input  logic [INDEX_BITS:0] response_used
);

  logic [3:0]        pipe_valid;
  logic [3:0][42:0]  pipe_head;
  logic [3:0]        pipe_pop;
  logic [3:0]        waited_valid;
  logic [3:0][42:0]  waited_head;
  logic [3:0]        waited_pop;
  logic [3:0]        waited_fill;
  logic [1:0]        pipe_pointer;
  logic [1:0]        waited_pointer;
  logic [1:0]        pipe_pick;
  logic [1:0]        waited_pick;
  logic              pipe_any;
  logic              waited_any;
  logic              write_allowed;
  logic              port_idle;
  logic [PIPE_LATENCY-1:0] due;
  logic              slot_free;
  logic              real_go;
  logic              other_go;
  logic              take_answer;
  logic              take_pipe;
  logic              take_waited;
  logic              real_popped;
  logic [42:0]       chosen;
  logic              discard;
  logic [8:0]        in_flight;
  logic [8:0]        in_flight_next;
  logic [3:0][3:0]   pipe_owed;
  logic [3:0][2:0]   waited_owed;
  logic [3:0]        pipe_popped;
  logic [3:0]        waited_popped;
  logic              issued_seen;
  logic              answered;
  logic [3:0]        answer_heads;
  logic [3:0]        fill_heads;
  logic [1:0]        fill_pick;
  logic [1:0]        fill_pointer;
  logic              take_fill;
  logic              waiting;
  logic [$clog2(SLOT_FORCE+1)-1:0] wait_count;
  logic              starved;
  logic              token_pending;
  logic [$clog2(PIPE_LATENCY+1)-1:0] answer_due;

  // Lowest set bit. Bit 3 is the choice when bits 2 to 0 are clear, so it is
  // not read.
  function automatic logic [1:0] lowest(input logic [2:0] request);
    if (request[0]) begin
      lowest = 2'd0;
    end else if (request[1]) begin
      lowest = 2'd1;
    end else if (request[2]) begin
      lowest = 2'd2;
    end else begin
      lowest = 2'd3;
    end
  endfunction

  // First set bit at or after the pointer, wrapping
  function automatic logic [1:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] upper;
    upper = request & (4'b1111 << pointer);
    round_robin = (upper != '0) ? lowest(upper[2:0]) : lowest(request[2:0]);
  endfunction

  // Queues per bank and class
  for (genvar b = 0; b < 4; b++) begin : g_bank
    /* verilator lint_off UNUSEDSIGNAL */
    // Occupancy is kept by the credits, not read here
    logic [3:0] pipe_count;
    logic [2:0] waited_count;
    /* verilator lint_on UNUSEDSIGNAL */

    l2p_queue #(
      .WIDTH      (43),
      .INDEX_BITS (3),
      .BYPASS     (1'b1)
    ) u_pipe (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (rs_valid[b] && (rs_class[b] == RS_PIPELINE)),
      .push_data  ({rs_status[b], rs_tag[b], rs_data[b]}),
      .head_valid (pipe_valid[b]),
      .head_data  (pipe_head[b]),
      .pop        (pipe_pop[b]),
      .count      (pipe_count)
    );

    l2p_queue #(
      .WIDTH      (43),
      .INDEX_BITS (2),
      .BYPASS     (1'b0)
    ) u_waited (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (rs_valid[b] && (rs_class[b] == RS_WAITED)),
      .push_data  ({rs_status[b], rs_tag[b], rs_data[b]}),
      .head_valid (waited_valid[b]),
      .head_data  (waited_head[b]),
      .pop        (waited_pop[b]),
      .count      (waited_count)
    );

    // A waited-class beat with status RESET reports a counted fill
    assign waited_fill[b]  = (waited_head[b][42:40] == ST_RESET);
    assign answer_heads[b] = waited_valid[b] && !waited_fill[b];
    assign fill_heads[b]   = waited_valid[b] && waited_fill[b];

    // Credits to the bank, the whole queue first, then one a pop
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pipe_owed[b]     <= 4'(RS_PIPE_CREDITS);
        waited_owed[b]   <= 3'(RS_WAITED_CREDITS);
        pipe_popped[b]   <= 1'b0;
        waited_popped[b] <= 1'b0;
        rs_credit[b]     <= '0;
      end else begin
        pipe_popped[b]   <= pipe_pop[b];
        waited_popped[b] <= waited_pop[b];
        rs_credit[b][0]  <= bank_up[b] && (pipe_owed[b] != '0);
        rs_credit[b][1]  <= bank_up[b] && (waited_owed[b] != '0);
        pipe_owed[b]     <= pipe_owed[b] + 4'(pipe_popped[b]) - 4'(bank_up[b] && (pipe_owed[b] != '0));
        waited_owed[b]   <= waited_owed[b] + 3'(waited_popped[b]) - 3'(bank_up[b] && (waited_owed[b] != '0));
      end
    end
  end

  // Response slots
  // Every request that steering sends on owns one cycle of the response
  // port. A pipeline-class response arrives here exactly PIPE_LATENCY cycles
  // after its request left, so a request answered otherwise (after a wait,
  // or by the configuration unit) leaves its slot empty at that time. Other
  // responses are written only into such a free slot, or while the port is
  // about to run dry. Written any earlier, each would push every later
  // pipeline-class response back by one fabric cycle for as long as the
  // request stream runs at the full rate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due <= '0;
    end else begin
      due <= {due[PIPE_LATENCY-2:0], issued || token};
    end
  end

  assign slot_free = due[PIPE_LATENCY-1] && !(|pipe_valid);

  // Selection
  // The FIFO write is qualified only by registers. write_allowed falls a
  // cycle after core_run, and a response written in that cycle is flushed
  // with the FIFO pair before the fabric side can read it.
  // A write while the port is about to run dry takes a cycle that is free
  // only if no request is due in the next two cycles: two responses written
  // just ahead of a pipeline-class one could otherwise reach the fabric
  // side at its fabric edge and push it back a cycle.
  assign real_go  = discard || write_allowed;
  assign other_go = discard || (write_allowed && (slot_free ||
                    (port_idle && !due[PIPE_LATENCY-2] && !due[PIPE_LATENCY-3])));

  assign pipe_any    = real_go && (|pipe_valid);
  assign waited_any  = other_go && (|answer_heads);
  assign pipe_pick   = round_robin(pipe_valid, pipe_pointer);
  assign waited_pick = round_robin(answer_heads, waited_pointer);
  assign fill_pick   = round_robin(fill_heads, fill_pointer);

  assign take_pipe   = pipe_any;
  assign take_answer = !pipe_any && other_go && answer_valid;
  assign take_waited = !pipe_any && !take_answer && waited_any;
  assign take_fill   = (discard || core_run) && !take_waited && (|fill_heads);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pipe_pop[b]   = take_pipe && (pipe_pick == 2'(b));
      waited_pop[b] = (take_waited && (waited_pick == 2'(b))) || (take_fill && (fill_pick == 2'(b)));
    end
  end

  always_comb begin
    if (take_answer) begin
      chosen = {answer_status, answer_tag, answer_data};
    end else if (take_pipe) begin
      chosen = pipe_head[pipe_pick];
    end else begin
      chosen = waited_head[waited_pick];
    end
  end

  assign answer_taken = take_answer;
  assign real_popped  = take_answer || take_pipe || take_waited;

  // Counted fills reach the register a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_fill <= 1'b0;
    end else begin
      counted_fill <= take_fill;
    end
  end

  always_ff @(posedge clk) begin
    counted_slot <= {waited_head[fill_pick][9:0], fill_pick};
  end

  assign response_push = real_popped && !discard;
  assign response_word = chosen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_pointer   <= '0;
      waited_pointer <= '0;
      fill_pointer   <= '0;
    end else begin
      if (take_pipe) begin
        pipe_pointer <= pipe_pick + 1'b1;
      end
      if (take_waited) begin
        waited_pointer <= waited_pick + 1'b1;
      end
      if (take_fill) begin
        fill_pointer <= fill_pick + 1'b1;
      end
    end
  end

  // Slot tokens
  // wait_count rises in each cycle in which a response waits, the FIFO takes
  // writes and none is written, and falls by SLOT_CREDIT with each
  // waited-class response written. From SLOT_SOFT on, the fabric side
  // fills its free request cycles with tokens. From SLOT_FORCE on we are
  // starved until none waits, and ask for one forced token at a time.
  // Only the token that the fabric side marks as the answer ends a request,
  // in the cycle in which its response slot reaches slot_free (answer_due
  // at 1), so the next toggle sees whether a response still waits after that
  // slot was used. A token lost to a reset of the FIFO pair ends the wait
  // for it at the discard or at the core reset.
  assign waiting = answer_valid || (|answer_heads);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count    <= '0;
      starved       <= 1'b0;
      token_pending <= 1'b0;
      slot_request  <= 1'b0;
      slot_soft     <= 1'b0;
    end else begin
      if (!waiting || discard) begin
        wait_count <= '0;
      end else if (take_waited) begin
        wait_count <= (wait_count > ($bits(wait_count))'(SLOT_CREDIT)) ?
                      wait_count - ($bits(wait_count))'(SLOT_CREDIT) : '0;
      end else if (write_allowed && !take_answer && (wait_count != ($bits(wait_count))'(SLOT_FORCE))) begin
        wait_count <= wait_count + 1'b1;
      end
      slot_soft <= waiting && !discard && (wait_count >= ($bits(wait_count))'(SLOT_SOFT));
      starved   <= waiting && !discard && (starved || (wait_count == ($bits(wait_count))'(SLOT_FORCE)));
      if (starved && waiting && !token_pending && core_run && !discard) begin
        slot_request  <= !slot_request;
        token_pending <= 1'b1;
      end else if (discard || (answer_due == ($bits(answer_due))'(1))) begin
        token_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_due <= '0;
    end else if (discard) begin
      answer_due <= '0;
    end else if (token_answer && token_pending) begin
      answer_due <= ($bits(answer_due))'(PIPE_LATENCY);
    end else if (answer_due != '0) begin
      answer_due <= answer_due - 1'b1;
    end
  end

  // Pacing against the response FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_allowed <= 1'b0;
      port_idle     <= 1'b0;
    end else begin
      write_allowed <= core_run && ({1'b0, response_used} + (INDEX_BITS+2)'(response_push) <
                                    (INDEX_BITS+2)'(THRESHOLD));
      port_idle     <= core_run && ({1'b0, response_used} + (INDEX_BITS+2)'(response_push) <
                                    (INDEX_BITS+2)'(IDLE_THRESHOLD));
    end
  end

  // Requests in flight and the discard after a fabric reset
  // Both events are counted a cycle late, which is harmless because only a
  // count of zero matters.
  assign in_flight_next = in_flight + 9'(issued_seen) - 9'(answered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_seen <= 1'b0;
      answered    <= 1'b0;
      in_flight   <= '0;
      discard     <= 1'b0;
      core_open   <= 1'b0;
    end else begin
      issued_seen <= issued;
      answered    <= real_popped;
      in_flight   <= in_flight_next;
      if (core_fab_reset) begin
        discard <= 1'b1;
      end else if (in_flight_next == '0) begin
        discard <= 1'b0;
      end
      core_open <= core_run && !discard && !core_fab_reset && initialized;
    end
  end

endmodule
