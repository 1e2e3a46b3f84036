// Fabric side of the engine: the request port, the response output register,
// the table of outstanding tags and the RESET answers that follow a core
// reset. An accepted request is written into the request FIFO in its own
// cycle, and only its tag is registered, on its way into the tag table. After
// a core reset the FIFO pair is flushed and we walk the tag table once,
// answering RESET for every tag still set, while req_ready stays low. While
// the response merge has responses waiting for a response port cycle, we
// write a slot token into the request FIFO in each cycle that takes no
// request, and for each token that it asks for by a toggle, we keep the
// request port free for one cycle and write a token in it. The token that
// answers a toggle is marked, so the merge counts the same tokens as we do.
module l2p_fabric_side
  import l2p_pkg::*;
#(
  parameter int INDEX_BITS = 4
) (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         scan_en,
  input  logic         fab_run,
  input  logic         fab_stopped,
  input  logic         fab_core_reset,
  input  logic         core_open,
  input  logic         core_hold,
  input  logic         slot_soft,
  input  logic         slot_request,

  // request port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [2:0]   req_opcode,
  input  logic [11:0]  req_slot,
  input  logic [2:0]   req_entry,
  input  logic [31:0]  req_addr,
  input  logic [7:0]   req_tag,

  // response port
  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [2:0]   resp_status,
  output logic [7:0]   resp_tag,
  output logic [31:0]  resp_data,

  // request FIFO, write side
  output logic         request_push,
  output logic [58:0]  request_word,
  input  logic [INDEX_BITS:0] request_used,

  // response FIFO, read side
  output logic         response_pop,
  input  logic [42:0]  response_word,
  input  logic         response_nonempty
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic         open_synced;
  logic         hold_synced;
  logic         accept;
  logic         pin_valid;
  logic [7:0]   pin_tag;
  logic         pin_clk;
  logic [255:0] outstanding;
  logic         take;
  logic         taken;
  logic [7:0]   taken_tag;
  logic         output_free;
  logic         fifo_load;
  logic         answers_pending;
  logic         scan_done;
  logic [7:0]   scan_index;
  logic [7:0]   scan_following;
  logic         scan_tag_set;
  logic         here_set;
  logic         after_set;
  logic         first_set;
  logic         scanning;
  logic         scan_load;
  logic         scan_blocked;
  logic         scan_advance;
  logic         output_clk;
  logic [INDEX_BITS+1:0] reserved;
  logic         slot_synced;
  logic         slot_seen;
  logic         soft_synced;
  logic         token_next;
  logic         token_push;
  logic         token_free;
  logic         token_write;
  logic         slot_owed;
  logic         port_open;

  l2p_sync u_open_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (core_open),
    .q     (open_synced)
  );

  // A bank short of park room stops the port before acceptance
  l2p_sync u_hold_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (core_hold),
    .q     (hold_synced)
  );

  // A toggle of the merge's slot request asks for one slot token, and its
  // soft level for tokens in free cycles
  l2p_sync u_slot_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (slot_request),
    .q     (slot_synced)
  );

  l2p_sync u_soft_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (slot_soft),
    .q     (soft_synced)
  );

  // Tag register
  assign accept = req_valid && req_ready;

  l2p_clock_gate u_pin_gate (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_tag <= req_tag;
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= accept;
    end
  end

  // The FIFO entries take the request straight from the pins, which saves a
  // fabric cycle of lookup latency. A request accepted in the cycle the FIFO
  // pair stops is dropped, and since its tag is in the table, a core reset
  // answers it with RESET. A slot token is written only in a cycle that
  // accepts no request. Its bit 58 is set, bit 57 marks the token that
  // answers an owed toggle, and the rest of its word is not read.
  assign token_free   = soft_synced && !accept && !token_push && fab_run && open_synced && !answers_pending &&
                        (request_used < (INDEX_BITS+1)'(DEPTH));
  assign token_write  = token_push || token_free;
  assign slot_owed    = slot_synced != slot_seen;
  assign request_push = (accept || token_write) && fab_run;
  assign request_word = {token_write, token_write ? slot_owed : req_opcode[2], req_opcode[1:0], req_slot, req_entry,
                         req_addr, req_tag};

  // Ready for the next cycle. A forced token is due once the synchronized
  // request differs from the last one served, and a token written in a free
  // cycle serves it too. It takes the next cycle, with req_ready low, even
  // while the park-room hold stops the port.
  assign reserved   = {1'b0, request_used} + (INDEX_BITS+2)'(request_push);
  assign port_open  = fab_run && open_synced && !answers_pending && (reserved < (INDEX_BITS+2)'(DEPTH));
  assign token_next = port_open && slot_owed && !token_push && !token_free;

  // While the FIFO pair is stopped we follow the request without a token.
  // Every stop comes with a reset of the merge or its discard, which drops
  // the request on that side too, and the merge toggles again only once the
  // pair runs.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      req_ready  <= 1'b0;
      token_push <= 1'b0;
      slot_seen  <= 1'b0;
    end else begin
      req_ready  <= port_open && !hold_synced && !token_next;
      token_push <= token_next;
      if (!fab_run) begin
        slot_seen <= slot_synced;
      end else if (token_write && slot_owed) begin
        slot_seen <= !slot_seen;
      end
    end
  end

  // Outstanding tags
  // A taken tag is cleared a cycle late to keep resp_ready off the table.
  // The same tag can be accepted again at the earliest in that cycle, and
  // is set from the pin register a cycle later still.
  assign take = resp_valid && resp_ready;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= take;
    end
  end

  always_ff @(posedge fab_clk) begin
    taken_tag <= resp_tag;
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      outstanding <= '0;
    end else begin
      if (pin_valid) begin
        outstanding[pin_tag] <= 1'b1;
      end
      if (taken) begin
        outstanding[taken_tag] <= 1'b0;
      end
    end
  end

  // RESET answers
  // The walk starts once this side has cleared its FIFO pointers, and loads
  // only into an empty output register. A response held there through the
  // reset keeps its tag set until it is taken, and is then skipped. The walk
  // also waits on a tag whose clear is still a cycle away.
  assign scanning     = answers_pending && !scan_done && !fab_core_reset && !fab_stopped;
  assign scan_blocked = taken && (taken_tag == scan_index);
  assign scan_load    = scanning && !resp_valid && !scan_blocked && scan_tag_set;
  assign scan_advance = scanning && !scan_blocked && (scan_load || !scan_tag_set);

  // The table bit under the walk is read a cycle ahead, both for the current
  // index and for the one after it, so the 256-way reads start from
  // registers and only the final choice waits for scan_advance.
  assign here_set  = (outstanding[scan_index] || (pin_valid && (pin_tag == scan_index))) &&
                     !(taken && (taken_tag == scan_index));
  assign after_set = (outstanding[scan_following] || (pin_valid && (pin_tag == scan_following))) &&
                     !(taken && (taken_tag == scan_following));
  assign first_set = (outstanding[0] || (pin_valid && (pin_tag == 8'd0))) &&
                     !(taken && (taken_tag == 8'd0));

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      scan_tag_set   <= 1'b0;
      scan_following <= 8'd1;
    end else if (fab_core_reset) begin
      scan_tag_set   <= first_set;
      scan_following <= 8'd1;
    end else if (scan_advance) begin
      scan_tag_set   <= after_set;
      scan_following <= scan_following + 1'b1;
    end else begin
      scan_tag_set   <= here_set;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      answers_pending <= 1'b0;
      scan_done       <= 1'b0;
      scan_index      <= '0;
    end else if (fab_core_reset) begin
      answers_pending <= 1'b1;
      scan_done       <= 1'b0;
      scan_index      <= '0;
    end else begin
      if (scan_advance) begin
        scan_index <= scan_index + 1'b1;
        if (scan_index == 8'hFF) begin
          scan_done <= 1'b1;
        end
      end
      if (scan_done && !resp_valid) begin
        answers_pending <= 1'b0;
      end
    end
  end

  // Response output register
  assign output_free  = !resp_valid || resp_ready;
  assign fifo_load    = output_free && fab_run && !answers_pending && response_nonempty;
  assign response_pop = fifo_load;

  l2p_clock_gate u_output_gate (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .enable    (fifo_load || scan_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (scan_load) begin
      resp_status <= ST_RESET;
      resp_tag    <= scan_index;
      resp_data   <= '0;
    end else begin
      {resp_status, resp_tag, resp_data} <= response_word;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      resp_valid <= 1'b0;
    end else if (fifo_load || scan_load) begin
      resp_valid <= 1'b1;
    end else if (take) begin
      resp_valid <= 1'b0;
    end
  end

endmodule
