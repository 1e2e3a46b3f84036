// Address storage of the pending-update buffer and its two holding registers
module l2p_pending_buffer #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // stage 4 write of a whole entry
  input  logic         write,
  input  logic [2:0]   write_index,
  input  logic [255:0] write_pas,

  // half-block write from the overflow store
  input  logic         beat_write,
  input  logic [2:0]   beat_index,
  input  logic         beat_high,
  input  logic [127:0] beat_data,

  // copy of a freed entry into a holding register
  input  logic         hold,
  input  logic [2:0]   hold_entry,
  input  logic         hold_index,

  // forward read at stage 3
  input  logic         read_hold,
  input  logic [2:0]   read_index,
  output logic [255:0] read_pas,

  // half-block read for outbound messages
  input  logic [2:0]   send_index,
  input  logic         send_high,
  output logic [127:0] send_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [127:0] low_half  [DEPTH];
  logic [127:0] high_half [DEPTH];
  logic [255:0] held_pas  [2];
  logic [255:0] hold_source;

  assign hold_source = {high_half[INDEX_BITS'(hold_entry)], low_half[INDEX_BITS'(hold_entry)]};

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic low_enable;
    logic high_enable;
    logic low_clk;
    logic high_clk;
    logic [127:0] low;
    logic [127:0] high;

    assign low_enable = (write && write_index == 3'(i)) || (beat_write && !beat_high && beat_index == 3'(i));
    assign high_enable = (write && write_index == 3'(i)) || (beat_write && beat_high && beat_index == 3'(i));

    l2p_clock_gate u_gate_low (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (low_enable),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    l2p_clock_gate u_gate_high (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (high_enable),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= (write && write_index == 3'(i)) ? write_pas[127:0] : beat_data;
    end

    always_ff @(posedge high_clk) begin
      high <= (write && write_index == 3'(i)) ? write_pas[255:128] : beat_data;
    end

    assign low_half[i] = low;
    assign high_half[i] = high;
  end

  // Holding registers
  for (genvar h = 0; h < 2; h++) begin : g_hold
    logic hold_clk;
    logic [255:0] pas;

    l2p_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (hold && hold_index == 1'(h)),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      pas <= hold_source;
    end

    assign held_pas[h] = pas;
  end

  // Reads
  assign read_pas = read_hold ? held_pas[read_index[0]] : {high_half[INDEX_BITS'(read_index)], low_half[INDEX_BITS'(read_index)]};
  assign send_data = send_high ? high_half[INDEX_BITS'(send_index)] : low_half[INDEX_BITS'(send_index)];

  // Entry numbers are 3 bits wide for every depth
  logic unused_index_bits;

  assign unused_index_bits = ^{hold_entry, read_index, send_index};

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
      assert (!(write && beat_write && write_index == beat_index));
    end
  end

endmodule
