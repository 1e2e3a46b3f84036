// Outbound beats of one bank, waiting for a free slot in the westbound chain.
// The bank sends without a ready, so we pass its credits of each destination
// on only while fewer than two beats of that destination are owed here, as
// credits held by the bank or as beats waiting. A beat enters the chain only
// where the slot coming from the east is empty, and an outbox that has
// waited 16 cycles makes the outboxes further east hold back.
module l2p_outbox
  import l2p_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bank_up,

  // bank outbound link
  input  logic         out_valid,
  input  logic         out_dest,
  input  logic [2:0]   out_kind,
  input  logic [9:0]   out_line,
  input  logic [8:0]   out_block,
  input  logic [2:0]   out_entry,
  input  logic         out_last,
  input  logic [127:0] out_data,
  output logic [1:0]   out_credit,

  // credits granted by the destinations
  input  logic         evict_credit,
  input  logic         spill_credit,

  // chain slot from the east is taken, or must be left empty
  input  logic         slot_busy,
  input  logic         hold,
  output logic         starving,

  // beat entering the chain
  output logic         insert_valid,
  output logic         insert_dest,
  output logic [2:0]   insert_kind,
  output logic [9:0]   insert_line,
  output logic [8:0]   insert_block,
  output logic [2:0]   insert_entry,
  output logic         insert_last,
  output logic [127:0] insert_data
);

  localparam int LIMIT = 2;

  logic [2:0] evict_pool;
  logic [3:0] spill_pool;
  logic [1:0] evict_owed;
  logic [1:0] spill_owed;
  logic       forward_evict;
  logic       forward_spill;
  logic       head_valid;
  logic       pop;
  logic [4:0] wait_count;

  /* verilator lint_off UNUSEDSIGNAL */
  // Occupancy is bounded by the owed counts, not read here
  logic [2:0] count;
  /* verilator lint_on UNUSEDSIGNAL */

  // Beat buffer, one entry per credit that can be owed
  l2p_queue #(
    .WIDTH      (1 + 3 + 10 + 9 + 3 + 1 + 128),
    .INDEX_BITS (2),
    .BYPASS     (1'b0)
  ) u_beats (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (out_valid),
    .push_data  ({out_dest, out_kind, out_line, out_block, out_entry, out_last, out_data}),
    .head_valid (head_valid),
    .head_data  ({insert_dest, insert_kind, insert_line, insert_block, insert_entry, insert_last, insert_data}),
    .pop        (pop),
    .count      (count)
  );

  assign insert_valid = head_valid && !slot_busy && !hold;
  assign pop          = insert_valid;

  // Starvation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      starving   <= 1'b0;
    end else begin
      if (!head_valid || pop) begin
        wait_count <= '0;
      end else if (!wait_count[4]) begin
        wait_count <= wait_count + 1'b1;
      end
      starving <= head_valid && !pop && wait_count[4];
    end
  end

  // Credit forwarding
  assign forward_evict = bank_up && (evict_pool != '0) && (evict_owed != 2'(LIMIT));
  assign forward_spill = bank_up && (spill_pool != '0) && (spill_owed != 2'(LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_pool <= '0;
      spill_pool <= '0;
      evict_owed <= '0;
      spill_owed <= '0;
      out_credit <= '0;
    end else begin
      evict_pool <= evict_pool + 3'(evict_credit) - 3'(forward_evict);
      spill_pool <= spill_pool + 4'(spill_credit) - 4'(forward_spill);
      evict_owed <= evict_owed + 2'(forward_evict) - 2'(pop && (insert_dest == DEST_HUB));
      spill_owed <= spill_owed + 2'(forward_spill) - 2'(pop && (insert_dest == DEST_OVERFLOW));
      out_credit <= {forward_spill, forward_evict};
    end
  end

endmodule
