// Request steering from the request FIFO to the bank request links
module l2p_steer
  import l2p_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_run,

  // request FIFO, read side
  input  logic         request_nonempty,
  input  logic [58:0]  request_word,
  output logic         request_pop,
  output logic         request_sent,
  output logic         slot_token,
  output logic         slot_answer,

  // bank request links
  output logic [3:0]   rq_valid,
  output logic [1:0]   rq_opcode,
  output logic [9:0]   rq_line,
  output logic [2:0]   rq_entry,
  output logic [31:0]  rq_addr,
  output logic [7:0]   rq_tag,
  input  logic [3:0]   rq_credit,
  input  logic [3:0]   rq_hold,
  output logic         rq_granted,
  output logic         hold,

  // configuration packets
  output logic         config_valid,
  output logic [2:0]   config_opcode,
  output logic [7:0]   config_address,
  output logic [31:0]  config_data,
  output logic [7:0]   config_tag,
  input  logic         config_busy
);

  logic        token;
  logic [2:0]  opcode;
  logic [11:0] slot;
  logic [2:0]  entry;
  logic [31:0] addr;
  logic [7:0]  tag;
  logic        bank_request;
  logic [1:0]  bank;
  logic        send;
  logic        link_clk;
  logic [3:0]  credit_granted;
  logic [3:0]  credit_ok;
  logic [3:0][3:0] credits;

  assign {token, opcode, slot, entry, addr, tag} = request_word;
  assign bank         = slot[1:0];
  assign bank_request = !token && ((opcode == OP_LOOKUP) || (opcode == OP_UPDATE) || (opcode == OP_EVICT));

  // Head of line waits for its bank's credit or the configuration unit.
  // A request sent last cycle is taken from the count a cycle late, so the
  // count's adder stays off the FIFO read path. A slot token, which the
  // fabric side writes in a cycle that it kept free of requests, goes on at
  // once: it only marks that cycle for the response merge. A token that
  // answers the merge's slot request carries bit 57 (the opcode's top bit).
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit_ok[b] = rq_valid[b] ? (credits[b] > 4'd1) : (credits[b] != 4'd0);
    end
  end

  assign send = core_run && request_nonempty &&
                (token || (bank_request ? credit_ok[bank] : !config_busy));

  assign request_pop  = send;
  assign request_sent = send && !token;
  assign slot_token   = send && token;
  assign slot_answer  = send && token && opcode[2];

  // Request link register
  l2p_clock_gate u_link_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (send && bank_request),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  always_ff @(posedge link_clk) begin
    rq_opcode <= opcode[1:0];
    rq_line   <= slot[11:2];
    rq_entry  <= entry;
    rq_addr   <= addr;
    rq_tag    <= tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        rq_valid[b] <= send && bank_request && (bank == 2'(b));
      end
    end
  end

  // Credits per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits        <= '0;
      credit_granted <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        credits[b] <= credits[b] + 4'(rq_credit[b]) - 4'(rq_valid[b]);
        if (credits[b] == 4'(RQ_CREDITS)) begin
          credit_granted[b] <= 1'b1;
        end
      end
    end
  end

  assign rq_granted = &credit_granted;

  // Park room of the banks, to the request port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= |rq_hold;
    end
  end

  // Configuration packets and reserved opcodes
  assign config_valid   = send && !token && !bank_request;
  assign config_opcode  = opcode;
  assign config_address = slot[7:0];
  assign config_data    = addr;
  assign config_tag     = tag;

endmodule
