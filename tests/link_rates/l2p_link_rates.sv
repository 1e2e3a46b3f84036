// Link rates of the overflow store. The link-rates make target binds this
// module into every l2p_overflow of a bench (the engine's, or the store's
// own) for a measuring build only: it is part of no bench of record. It counts
// the handshakes on the store's links in every core cycle out of reset, by
// kind, and prints them with their rates per core cycle when the run ends:
//
//   inbound   beats and messages (beats with in_last) of each MSG_* kind
//   credits   in_credit pulses, one per spill queue entry granted or freed
//   outbound  answer beats and answers (beats with out_last) of each IN_* kind
//   toggles   bits of in_data and out_data that changed, per cycle
//
// The rates are over every cycle out of reset (the power check's whole run),
// and again over the span from the first to the last inbound beat.
module l2p_link_rates
  import l2p_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         in_valid,
  input logic [1:0]   in_bank,
  input logic [2:0]   in_kind,
  input logic         in_last,
  input logic [127:0] in_data,
  input logic [3:0]   in_credit,
  input logic         out_valid,
  input logic [2:0]   out_kind,
  input logic         out_last,
  input logic [127:0] out_data
);

  longint cycles = 0;
  longint first_beat = -1;
  longint last_beat = -1;
  longint in_beats [8];
  longint in_messages [8];
  longint bank_beats [4];
  longint credits = 0;
  longint out_beats [8];
  longint out_answers [8];
  longint in_toggles = 0;
  longint out_toggles = 0;
  logic [127:0] in_data_before = '0;
  logic [127:0] out_data_before = '0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      in_beats[k] = 0;
      in_messages[k] = 0;
      out_beats[k] = 0;
      out_answers[k] = 0;
    end
    for (int b = 0; b < 4; b++) bank_beats[b] = 0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      cycles++;
      if (in_valid === 1'b1) begin
        in_beats[in_kind]++;
        bank_beats[in_bank]++;
        if (in_last === 1'b1) in_messages[in_kind]++;
        if (first_beat < 0) first_beat = cycles;
        last_beat = cycles;
      end
      credits += $countones(in_credit);
      if (out_valid === 1'b1) begin
        out_beats[out_kind]++;
        if (out_last === 1'b1) out_answers[out_kind]++;
      end
      in_toggles += $countones(in_data ^ in_data_before);
      out_toggles += $countones(out_data ^ out_data_before);
    end
    in_data_before = in_data;
    out_data_before = out_data;
  end

  function automatic string in_name(input int kind);
    case (kind)
      MSG_WRITE:       return "WRITE";
      MSG_ALLOC_WRITE: return "ALLOC_WRITE";
      MSG_READ_ENTRY:  return "READ_ENTRY";
      MSG_READ_BLOCK:  return "READ_BLOCK";
      MSG_FREE:        return "FREE";
      MSG_SPARE:       return "SPARE";
      MSG_EVICT_LINE:  return "EVICT_LINE";
      default:         return "EVICT_PLAIN";
    endcase
  endfunction

  function automatic string out_name(input int kind);
    case (kind)
      IN_FILL_LINE:  return "FILL_LINE";
      IN_FILL_PLAIN: return "FILL_PLAIN";
      IN_BLOCK_NUM:  return "BLOCK_NUM";
      IN_FULL:       return "FULL";
      IN_ENTRY_DATA: return "ENTRY_DATA";
      IN_BLOCK_DATA: return "BLOCK_DATA";
      IN_SPARE:      return "SPARE";
      default:       return "SPARE_NONE";
    endcase
  endfunction

  function automatic real rate(input longint count, input longint over);
    return over > 0 ? real'(count) / real'(over) : 0.0;
  endfunction

  // One line per count: LINK_RATES <link> <kind> <what> <count> <per cycle> <per cycle of the span>
  task automatic show(input string link, input string kind, input string what, input longint count, input longint span);
    $display("LINK_RATES %-8s %-12s %-8s %8d %9.5f %9.5f", link, kind, what, count, rate(count, cycles), rate(count, span));
  endtask

  final begin : report
    longint span;
    longint all_beats;
    longint all_messages;
    longint all_answer_beats;
    longint all_answers;
    span = first_beat < 0 ? 0 : last_beat - first_beat + 1;
    all_beats = 0;
    all_messages = 0;
    all_answer_beats = 0;
    all_answers = 0;
    $display("LINK_RATES instance %m");
    $display("LINK_RATES cycles %0d out of reset, span %0d from the first inbound beat (cycle %0d) to the last (cycle %0d)",
             cycles, span, first_beat, last_beat);
    $display("LINK_RATES link     kind         what        count per cycle  per span");
    for (int k = 0; k < 8; k++) begin
      all_beats += in_beats[k];
      all_messages += in_messages[k];
      if (in_beats[k] != 0 || k < 6) begin
        show("in", in_name(k), "beats", in_beats[k], span);
        show("in", in_name(k), "messages", in_messages[k], span);
      end
    end
    show("in", "all", "beats", all_beats, span);
    show("in", "all", "messages", all_messages, span);
    for (int b = 0; b < 4; b++) show("in", $sformatf("bank%0d", b), "beats", bank_beats[b], span);
    show("credit", "all", "pulses", credits, span);
    for (int k = 0; k < 8; k++) begin
      all_answer_beats += out_beats[k];
      all_answers += out_answers[k];
      if (out_beats[k] != 0 || k >= 2) begin
        show("out", out_name(k), "beats", out_beats[k], span);
        show("out", out_name(k), "answers", out_answers[k], span);
      end
    end
    show("out", "all", "beats", all_answer_beats, span);
    show("out", "all", "answers", all_answers, span);
    show("in", "data", "toggles", in_toggles, span);
    show("out", "data", "toggles", out_toggles, span);
  end

endmodule

bind l2p_overflow l2p_link_rates u_link_rates (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .in_valid   (in_valid),
  .in_bank    (in_bank),
  .in_kind    (in_kind),
  .in_last    (in_last),
  .in_data    (in_data),
  .in_credit  (in_credit),
  .out_valid  (out_valid),
  .out_kind   (out_kind),
  .out_last   (out_last),
  .out_data   (out_data)
);
