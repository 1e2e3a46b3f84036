// Spill-depth harness: probes bound into the engine under its bench, outside
// the bench of record. They only watch and print what they saw when the run
// ends, after the bench's verdict. The rate run's spill phase is read from the
// bench's spill_rate_phase: 1 and 2 with bank 0 spilling alone (2 inside the
// measured window), 3 and 4 with all four banks.
`timescale 1ns/1ps

// Occupancy of one spill queue, the beats in its FIFO and its head register,
// at every clock edge: the most over the run and in each spill phase, the
// core cycles spent at each occupancy, and the most beats written in any six
// consecutive cycles.
module spill_depth_queue_probe #(
  parameter int DEPTH        = 8,
  parameter int POINTER_BITS = 3
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic [POINTER_BITS-1:0] stored,
  input logic                    head_valid,
  input logic                    write
);

  localparam int PHASES = 5;
  localparam int SPAN = 6;

  bit      reset_seen = 1'b0;
  int      occupancy;
  int      phase;
  int      deepest [PHASES + 1];
  realtime deepest_at [PHASES + 1];
  longint  beats [PHASES + 1];
  longint  cycles [PHASES + 1];
  longint  cycles_at [DEPTH + 1];
  int      most_in_span = 0;
  logic [SPAN-1:0] recent = '0;
  string   spread;
  string   where;

  initial where = $sformatf("%m");

  // Entry PHASES is the whole run
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      recent = '0;
    end else if (reset_seen) begin
      occupancy = int'(stored) + int'(head_valid);
      phase = l2p_tb.spill_rate_phase;
      if (phase < 0 || phase >= PHASES) phase = 0;
      if (occupancy <= DEPTH) cycles_at[occupancy]++;
      recent = {recent[SPAN-2:0], write};
      if ($countones(recent) > most_in_span) most_in_span = $countones(recent);
      foreach (deepest[i]) begin
        if (i == phase || i == PHASES) begin
          cycles[i]++;
          if (write) beats[i]++;
          if (occupancy > deepest[i]) begin
            deepest[i] = occupancy;
            deepest_at[i] = $realtime;
          end
        end
      end
    end
  end

  final begin
    spread = "";
    for (int i = 0; i <= DEPTH; i++) spread = {spread, $sformatf(" %0d", cycles_at[i])};
    $display("SPILL_DEPTH %s: deepest %0d of %0d beats at %0.3f ns, %0d beats written, at most %0d in %0d cycles; core cycles at 0 to %0d beats:%s",
             where, deepest[PHASES], DEPTH, deepest_at[PHASES], beats[PHASES], most_in_span, SPAN, DEPTH, spread);
    for (int i = 1; i < PHASES; i++) begin
      if (cycles[i] > 0) begin
        $display("SPILL_DEPTH %s: phase %0d deepest %0d beats at %0.3f ns, %0d beats written in %0d core cycles",
                 where, i, deepest[i], deepest_at[i], beats[i], cycles[i]);
      end
    end
  end

endmodule

// Spill credits of one outbox over the run and inside the measured windows
// (phases 2 and 4): the beats it owes (credits passed on to the bank and
// beats waiting), the credits it holds back in its pool, and the cycles in
// which it held one back only because two beats were owed.
module spill_depth_outbox_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] spill_pool,
  input logic [1:0] spill_owed,
  input logic [2:0] count,
  input logic       pop,
  input logic       insert_dest
);

  bit     reset_seen = 1'b0;
  int     phase;
  int     most_owed = 0;
  int     most_waiting = 0;
  int     pool_least [5];
  int     pool_most [5];
  longint cycles [5];
  longint capped [5];
  longint spill_beats [5];
  string  where;

  initial begin
    where = $sformatf("%m");
    foreach (pool_least[i]) pool_least[i] = 99;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      if (int'(spill_owed) > most_owed) most_owed = spill_owed;
      if (int'(count) > most_waiting) most_waiting = count;
      phase = l2p_tb.spill_rate_phase;
      if (phase == 2 || phase == 4) begin
        cycles[phase]++;
        if (int'(spill_pool) < pool_least[phase]) pool_least[phase] = spill_pool;
        if (int'(spill_pool) > pool_most[phase]) pool_most[phase] = spill_pool;
        if (spill_owed == 2'd2 && spill_pool != '0) capped[phase]++;
        if (pop && insert_dest) spill_beats[phase]++;
      end
    end
  end

  final begin
    $display("SPILL_DEPTH %s: at most %0d spill beats owed and %0d beats waiting over the run", where, most_owed, most_waiting);
    for (int i = 2; i <= 4; i += 2) begin
      if (cycles[i] > 0 && spill_beats[i] > 0) begin
        $display("SPILL_DEPTH %s: phase %0d, %0d spill beats sent in %0d core cycles, %0d to %0d credits in the pool, one held back by the cap in %0d cycles",
                 where, i, spill_beats[i], cycles[i], pool_least[i], pool_most[i], capped[i]);
      end
    end
  end

endmodule

// Outbound messages of one bank inside the measured windows: the beats it
// sent by kind, the cycles in which a message waited for a spill credit or
// none was queued, and those in which an update waited at stage 0 for a free
// buffer entry.
module spill_depth_bank_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       msg_send,
  input logic [2:0] msg_kind,
  input logic [3:0] msg_count,
  input logic [3:0] spill_credits,
  input logic       update_waits_entry
);

  bit     reset_seen = 1'b0;
  int     phase;
  longint cycles [5];
  longint sent_write [5];
  longint sent_alloc [5];
  longint sent_spare [5];
  longint sent_other [5];
  longint no_credit [5];
  longint no_message [5];
  longint entry_wait [5];
  string  where;

  initial where = $sformatf("%m");

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      phase = l2p_tb.spill_rate_phase;
      if (phase == 2 || phase == 4) begin
        cycles[phase]++;
        if (msg_send) begin
          case (msg_kind)
            3'd0: sent_write[phase]++;
            3'd1: sent_alloc[phase]++;
            3'd5: sent_spare[phase]++;
            default: sent_other[phase]++;
          endcase
        end
        if (msg_count != '0 && spill_credits == '0) no_credit[phase]++;
        if (msg_count == '0) no_message[phase]++;
        if (update_waits_entry) entry_wait[phase]++;
      end
    end
  end

  final begin
    for (int i = 2; i <= 4; i += 2) begin
      if (cycles[i] > 0 && sent_write[i] + sent_alloc[i] + sent_spare[i] + sent_other[i] > 0) begin
        $display("SPILL_DEPTH %s: phase %0d, %0d core cycles, beats sent WRITE %0d ALLOC_WRITE %0d SPARE %0d other %0d; a message waited for a credit in %0d cycles, none was queued in %0d, an update waited for a buffer entry in %0d",
                 where, i, cycles[i], sent_write[i], sent_alloc[i], sent_spare[i], sent_other[i], no_credit[i],
                 no_message[i], entry_wait[i]);
      end
    end
  end

endmodule

bind l2p_spill_queue spill_depth_queue_probe #(
  .DEPTH        (DEPTH),
  .POINTER_BITS (POINTER_BITS)
) u_spill_depth (
  .clk        (clk),
  .rst_n      (rst_n),
  .stored     (stored),
  .head_valid (head_valid),
  .write      (write)
);

bind l2p_outbox spill_depth_outbox_probe u_spill_depth (
  .clk         (clk),
  .rst_n       (rst_n),
  .spill_pool  (spill_pool),
  .spill_owed  (spill_owed),
  .count       (count),
  .pop         (pop),
  .insert_dest (insert_dest)
);

bind l2p_bank spill_depth_bank_probe u_spill_depth (
  .clk                (core_clk),
  .rst_n              (core_rst_n),
  .msg_send           (msg_send),
  .msg_kind           (msg_head.kind),
  .msg_count          (msg_count),
  .spill_credits      (spill_credits),
  .update_waits_entry (s0.valid && s0.kind == OPK_UPDATE && normal_access && !free_entry_ok)
);
