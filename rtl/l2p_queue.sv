// Small FIFO with clock-gated entries
module l2p_queue #(
  parameter int WIDTH      = 8,
  parameter int INDEX_BITS = 2,
  parameter bit BYPASS     = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,

  output logic [INDEX_BITS:0] count
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic                  empty;
  logic                  pass;
  logic                  store;
  logic [INDEX_BITS:0]   count_next;

  // With BYPASS an empty queue shows the pushed word at once and a pop
  // in the same cycle takes it without storing it.
  assign pass  = BYPASS && empty && push;
  assign store = push && !(pass && pop);

  assign head_valid = !empty || pass;
  assign head_data  = (BYPASS && empty) ? push_data : entries[read_index];

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    l2p_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (store && (write_index == INDEX_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entries[i] = word;
  end

  // Pointers
  assign count_next = count + (INDEX_BITS+1)'(store) - (INDEX_BITS+1)'(pop && !empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      empty       <= 1'b1;
    end else begin
      if (store) begin
        write_index <= write_index + 1'b1;
      end
      if (pop && !empty) begin
        read_index <= read_index + 1'b1;
      end
      count <= count_next;
      empty <= (count_next == '0);
    end
  end

  // Senders hold credits for every entry, so a full queue is never pushed.
  // The checks start after a reset held for 16 cycles, because a random start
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(store && !pop && (count == (INDEX_BITS+1)'(DEPTH))));
    end
  end

endmodule
