// Bank FIFO with two ordered push ports and its first two entries in view
module l2p_bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0,
  parameter bit CLEAR_LOW = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       push_first,
  input  logic [WIDTH-1:0]           data_first,
  input  logic                       push_second,
  input  logic [WIDTH-1:0]           data_second,

  input  logic [1:0]                 pop_count,
  input  logic [DEPTH-1:0]           clear_low_bit,
  output logic [WIDTH-1:0]           head,
  output logic [WIDTH-1:0]           next,
  output logic [$clog2(DEPTH+1)-1:0] count,

  // every entry, for searches
  output logic [DEPTH-1:0]           occupied,
  output logic [DEPTH*WIDTH-1:0]     contents
);

  // DEPTH is a power of two, so the pointers wrap by themselves
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [1:0]              push_count;

  assign push_count = {1'b0, push_first} + {1'b0, push_second};
  assign second_pointer = push_first ? write_pointer + 1'b1 : write_pointer;
  assign next_pointer = read_pointer + 1'b1;
  assign head = storage[read_pointer];
  assign next = storage[next_pointer];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(pop_count);
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      count <= count + COUNT_BITS'(push_count) - COUNT_BITS'(pop_count);
    end
  end

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             take_first;
    logic             take_second;
    logic [WIDTH-1:0] data;

    assign take_first = push_first && write_pointer == POINTER_BITS'(i);
    assign take_second = push_second && second_pointer == POINTER_BITS'(i);

    if (GATED) begin : g_gated
      logic entry_clk;

      l2p_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (take_first || take_second),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= take_first ? data_first : data_second;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (take_first || take_second) begin
          data <= take_first ? data_first : data_second;
        end
      end
    end

    // The distance from the read pointer wraps only in a variable of its own
    // width. A size cast would take the difference at the cast's width.
    logic [POINTER_BITS-1:0] distance;

    assign distance = POINTER_BITS'(i) - read_pointer;
    // Bit 0 of an entry can be cleared while it is held, so it lives in a
    // flop of its own outside the gated storage
    if (CLEAR_LOW) begin : g_clear_low
      logic low_bit;

      always_ff @(posedge clk) begin
        if (take_first || take_second) begin
          low_bit <= take_first ? data_first[0] : data_second[0];
        end else if (clear_low_bit[i]) begin
          low_bit <= 1'b0;
        end
      end

      assign storage[i] = {data[WIDTH-1:1], low_bit};
    end else begin : g_whole
      assign storage[i] = data;
    end

    assign contents[WIDTH*i +: WIDTH] = storage[i];
    assign occupied[i] = {1'b0, distance} < count;
  end

  if (!CLEAR_LOW) begin : g_no_clear
    logic [DEPTH-1:0] unused_clear;

    assign unused_clear = clear_low_bit;
  end

  if (!GATED) begin : g_no_gate
    logic unused_scan_en;

    assign unused_scan_en = scan_en;
  end

  // Checks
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
      assert (32'(count) + 32'(push_count) >= 32'(pop_count));
      assert (32'(count) + 32'(push_count) - 32'(pop_count) <= DEPTH);
    end
  end

endmodule
