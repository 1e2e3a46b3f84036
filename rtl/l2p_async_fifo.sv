// Clock-domain crossing FIFO with Gray pointers, cleared from both sides
module l2p_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int INDEX_BITS = 4,
  parameter bit LATE_WRITE = 1'b0
) (
  input  logic                write_clk,
  input  logic                write_clear,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  output logic [INDEX_BITS:0] write_used,

  input  logic                read_clk,
  input  logic                read_clear,
  input  logic                pop,
  output logic                read_nonempty,
  output logic [WIDTH-1:0]    read_data,

  input  logic                scan_en
);

  localparam int DEPTH = 1 << INDEX_BITS;
  localparam int PTR   = INDEX_BITS + 1;

  function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [PTR-1:0] from_gray(input logic [PTR-1:0] value);
    logic [PTR-1:0] result;
    result[PTR-1] = value[PTR-1];
    for (int i = PTR - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    from_gray = result;
  endfunction

  logic [WIDTH-1:0] entries [DEPTH];
  logic [PTR-1:0]   write_bin;
  logic [PTR-1:0]   write_gray;
  logic [PTR-1:0]   read_bin;
  logic [PTR-1:0]   read_gray;
  logic [PTR-1:0]   read_gray_synced;
  logic [PTR-1:0]   write_gray_synced;
  logic             store;
  logic [INDEX_BITS-1:0] store_index;
  logic [WIDTH-1:0] store_word;

  // With LATE_WRITE the word is stored one write clock after its pointer
  // moves, which takes the storage fan-out off the writer's critical path.
  // The reader cannot use the pointer before two of its own clock edges
  // have passed, so the word is still in place before it is read.
  if (LATE_WRITE) begin : g_late
    logic word_clk;

    l2p_clock_gate u_word_gate (
      .clk       (write_clk),
      .rst_n     (1'b1),
      .enable    (push),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      store_word  <= push_data;
      store_index <= write_bin[INDEX_BITS-1:0];
    end

    always_ff @(posedge write_clk) begin
      store <= push;
    end
  end else begin : g_direct
    assign store       = push;
    assign store_index = write_bin[INDEX_BITS-1:0];
    assign store_word  = push_data;
  end

  // Storage, written on the write clock
  // We never force these gates open at the writer's reset, because the
  // reader may still be taking words until it has seen the reset, and the
  // words have no reset to apply.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    l2p_clock_gate u_gate (
      .clk       (write_clk),
      .rst_n     (1'b1),
      .enable    (store && (store_index == INDEX_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= store_word;
    end

    assign entries[i] = word;
  end

  // Write pointer
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin  <= write_bin + 1'b1;
      write_gray <= to_gray(write_bin + 1'b1);
    end
  end

  l2p_sync #(
    .WIDTH (PTR)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (!write_clear),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign write_used = write_bin - from_gray(read_gray_synced);

  // The check starts after the first clear, because a random start state
  // can look like a full FIFO. The flag feeds nothing, so synthesis drops it.
  logic write_clear_seen = 1'b0;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_clear_seen <= 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_clear && write_clear_seen) begin
      assert (!push || (write_used < (INDEX_BITS+1)'(DEPTH)));
    end
  end

  // Read pointer
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin  <= read_bin + 1'b1;
      read_gray <= to_gray(read_bin + 1'b1);
    end
  end

  l2p_sync #(
    .WIDTH (PTR)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (!read_clear),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_nonempty  = (write_gray_synced != read_gray);

  // The word under the read pointer was written at least two write clocks
  // before its pointer could reach this side, so it is stable when read.
  assign read_data = entries[read_bin[INDEX_BITS-1:0]];

endmodule
