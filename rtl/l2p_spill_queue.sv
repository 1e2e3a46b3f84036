// Spill queue of one bank, with the bank's spill credits. The oldest beat
// sits in a head register, so the server's issue decision and its data path
// start at flops. Behind it a FIFO of DEPTH - 1 entries refills the head, and
// a beat that arrives at an empty queue goes straight to the head.
module l2p_spill_queue
  import l2p_pkg::*;
#(
  parameter int DEPTH        = SPILL_CREDITS,
  parameter int POINTER_BITS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beats from the link register
  input  logic         write,
  input  logic [2:0]   write_kind,
  input  logic [9:0]   write_line,
  input  logic [8:0]   write_block,
  input  logic [2:0]   write_entry,
  input  logic         write_last,
  input  logic [127:0] write_data,

  // oldest beat
  output logic         message_ready,
  output logic [2:0]   head_kind,
  output logic [9:0]   head_line,
  output logic [8:0]   head_block,
  output logic [2:0]   head_entry,
  output logic         head_last,
  output logic [127:0] head_data,
  input  logic         pop,

  output logic         credit
);

  localparam int BEAT_BITS       = 3 + 10 + 9 + 3 + 1 + 128;
  localparam int STORAGE_ENTRIES = DEPTH - 1;

  logic [BEAT_BITS-1:0]    beats [STORAGE_ENTRIES];
  logic [BEAT_BITS-1:0]    write_beat;
  logic [BEAT_BITS-1:0]    stored_beat;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] stored;
  logic                    head_valid;
  logic                    head_load;
  logic                    head_clk;
  logic [POINTER_BITS-1:0] stored_written;
  logic [POINTER_BITS:0]   messages;
  logic [POINTER_BITS:0]   messages_written;
  logic [POINTER_BITS:0]   credits_owed;

  assign write_beat = {write_kind, write_line, write_block, write_entry, write_last, write_data};

  // FIFO storage. Every beat is written here, also one that bypasses to the
  // head, and the read pointer then skips it.
  for (genvar i = 0; i < STORAGE_ENTRIES; i++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] beat;

    l2p_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write && write_pointer == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= write_beat;
    end

    assign beats[i] = beat;
  end

  assign head_load = (!head_valid || pop) && (stored != '0 || write);

  // Counts are prepared before the late pop selects them
  assign stored_written   = stored + POINTER_BITS'(write);
  assign messages_written = messages + (POINTER_BITS + 1)'(write && write_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORAGE_ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_load) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORAGE_ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored     <= head_load ? stored_written - 1'b1 : stored_written;
      head_valid <= head_load || (head_valid && !pop);
    end
  end

  // Head register
  l2p_clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_comb begin
    stored_beat = beats[0];
    for (int i = 1; i < STORAGE_ENTRIES; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        stored_beat = beats[i];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    if (stored != '0) begin
      {head_kind, head_line, head_block, head_entry, head_last, head_data} <= stored_beat;
    end else begin
      {head_kind, head_line, head_block, head_entry, head_last, head_data} <= write_beat;
    end
  end

  // Whole messages held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      messages      <= '0;
      message_ready <= 1'b0;
    end else if (pop && head_last) begin
      messages      <= messages_written - 1'b1;
      message_ready <= messages_written > (POINTER_BITS + 1)'(1);
    end else begin
      messages      <= messages_written;
      message_ready <= messages_written != '0;
    end
  end

  // Credits, granted after reset and returned per freed beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= (POINTER_BITS + 1)'(DEPTH);
      credit       <= 1'b0;
    end else begin
      credits_owed <= credits_owed + (POINTER_BITS + 1)'(pop) - (POINTER_BITS + 1)'(credits_owed != '0);
      credit       <= credits_owed != '0;
    end
  end

  // Assertions start after a reset held for 16 cycles, because a random start
  // state can break them, and at power-up the spine's reset registers can give
  // a short pulse while the logic around still holds its random state. The
  // specification's shortest reset is 21 cycles. The flags feed nothing, so
  // synthesis drops them.
  logic       reset_seen = 1'b0;
  logic [3:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 4'(reset_cycles != '1);
      reset_seen   <= reset_seen || (reset_cycles == '1);
    end else begin
      reset_cycles <= '0;
    end
  end

  // A bank sent a beat without a credit
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1) !write || !head_valid || stored != POINTER_BITS'(STORAGE_ENTRIES));

  // The server took a beat that is not there
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1) !pop || head_valid);

endmodule
