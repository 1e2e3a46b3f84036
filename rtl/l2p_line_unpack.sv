// Line unpacker of the bank datapath.
// Stage 2 decodes the eight width codes, prefix-sums them into field offsets
// and classifies the line. Stage 3 extracts every delta, masks it to its
// width and adds the base, so all eight PAs leave a register in stage 4.
// Lines that are not compressed still produce PAs, but they mean nothing.
module l2p_line_unpack
  import l2p_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_s2,
  input  logic [127:0] line_s2,
  output logic [1:0]   kind_s2,
  output logic [8:0]   block_s2,
  output logic [255:0] pas_s4
);

  // Width decode
  logic [ENTRIES-1:0][2:0] code_s2;
  logic [ENTRIES-1:0][8:0] width_s2;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      code_s2[i] = line_s2[PAYLOAD_BITS + 3*i +: 3];
      width_s2[i] = {3'd0, code_width(code_s2[i])};
    end
  end

  // Prefix sums
  logic [8:0] total_s2;
  // Offsets are summed in 7 bits, which holds every offset of a line that fits.
  logic [ENTRIES-1:1][6:0] offset_s2;

  assign total_s2 = width_s2[0] + width_s2[1] + width_s2[2] + width_s2[3] + width_s2[4] + width_s2[5] + width_s2[6] + width_s2[7];

  always_comb begin
    for (int i = 1; i < ENTRIES; i++) begin
      offset_s2[i] = '0;
      for (int j = 0; j < i; j++) begin
        offset_s2[i] = offset_s2[i] + width_s2[j][6:0];
      end
    end
  end

  // Line class
  logic all_pointer;
  logic all_unmapped;

  assign all_pointer = (line_s2[95:72] == {ENTRIES{3'd7}});
  assign all_unmapped = (line_s2[95:72] == {ENTRIES{3'd6}});

  always_comb begin
    if (all_pointer) begin
      kind_s2 = LINE_POINTER;
    end else if (all_unmapped) begin
      kind_s2 = LINE_UNMAPPED;
    end else if (total_s2 > 9'(PAYLOAD_BITS)) begin
      kind_s2 = LINE_MALFORMED;
    end else begin
      kind_s2 = LINE_COMPRESSED;
    end
  end

  assign block_s2 = line_s2[8:0];

  // Stage 3 registers
  logic clk_s3;
  logic valid_s3;
  logic [31:0] base_s3;
  logic [PAYLOAD_BITS-1:0] payload_s3;
  logic [ENTRIES-1:0][2:0] code_s3;
  logic [ENTRIES-1:1][6:0] offset_s3;

  l2p_clock_gate u_gate_s3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid_s2),
    .scan_en   (scan_en),
    .gated_clk (clk_s3)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge clk_s3) begin
    base_s3 <= line_s2[127:96];
    payload_s3 <= line_s2[PAYLOAD_BITS-1:0];
    code_s3 <= code_s2;
    offset_s3 <= offset_s2;
  end

  // Extract, mask and add base
  logic [ENTRIES-1:0][31:0] field_s3;
  logic [ENTRIES-1:0][31:0] delta_s3;
  logic [ENTRIES-1:0][31:0] pa_s3;

  always_comb begin
    field_s3[0] = payload_s3[31:0];
    for (int i = 1; i < ENTRIES; i++) begin
      field_s3[i] = 32'(payload_s3 >> offset_s3[i]);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      delta_s3[i] = field_s3[i] & width_mask(code_s3[i]);
      pa_s3[i] = base_s3 + delta_s3[i];
    end
  end

  // Stage 4 registers
  logic clk_s4;

  l2p_clock_gate u_gate_s4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid_s3),
    .scan_en   (scan_en),
    .gated_clk (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    pas_s4 <= pa_s3;
  end

  function automatic logic [31:0] width_mask(input logic [2:0] code);
    case (code)
      3'd0: width_mask = 32'h0000_0000;
      3'd1: width_mask = 32'h0000_0001;
      3'd2: width_mask = 32'h0000_0003;
      3'd3: width_mask = 32'h0000_0007;
      3'd4: width_mask = 32'h0000_000F;
      3'd5: width_mask = 32'h0000_00FF;
      3'd6: width_mask = 32'h0000_FFFF;
      default: width_mask = 32'hFFFF_FFFF;
    endcase
  endfunction

endmodule
