// Update re-encoder of the bank datapath.
// Stage 4 picks the smallest of the eight PAs as the new base. Stage 5 takes
// every delta to the base, gives it the smallest width code that holds it and
// prefix-sums the widths into field offsets and the fit check. Stage 6 shifts
// the deltas into place and merges them, so the canonical line in stage 7 is
// only register outputs and can drive the SRAM write data directly.
module l2p_reencode
  import l2p_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_s4,
  input  logic [255:0] pas_s4,
  output logic         fits_s6,
  output logic         fits_s7,
  output logic [127:0] line_s7
);

  // Pairwise compares
  // Every PA is compared with every other in parallel, because a tree of
  // compare and select would take three compares in series. On equal values
  // the lower entry wins, so exactly one entry is selected.
  logic [ENTRIES-1:0][31:0] pa_s4;
  logic [ENTRIES-1:0][ENTRIES-1:0] wins_s4;
  logic [ENTRIES-1:0] smallest_s4;
  logic [31:0] base_s4;

  assign pa_s4 = pas_s4;

  always_comb begin
    wins_s4 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        wins_s4[i][j] = (pa_s4[i] <= pa_s4[j]);
        wins_s4[j][i] = ~wins_s4[i][j];
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      smallest_s4[i] = 1'b1;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          smallest_s4[i] = smallest_s4[i] & wins_s4[i][j];
        end
      end
    end
  end

  // Base select
  always_comb begin
    base_s4 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      base_s4 = base_s4 | ({32{smallest_s4[i]}} & pa_s4[i]);
    end
  end

  // Stage 5 registers
  logic clk_s5;
  logic valid_s5;
  logic [31:0] base_s5;
  logic [ENTRIES-1:0][31:0] pa_s5;

  l2p_clock_gate u_gate_s5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid_s4),
    .scan_en   (scan_en),
    .gated_clk (clk_s5)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s5 <= 1'b0;
    end else begin
      valid_s5 <= valid_s4;
    end
  end

  always_ff @(posedge clk_s5) begin
    base_s5 <= base_s4;
    pa_s5 <= pa_s4;
  end

  // Deltas and width codes
  logic [ENTRIES-1:0][31:0] delta_s5;
  logic [ENTRIES-1:0][2:0] code_s5;
  logic [ENTRIES-1:0][8:0] width_s5;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      delta_s5[i] = pa_s5[i] - base_s5;
      code_s5[i] = smallest_code(delta_s5[i]);
      width_s5[i] = {3'd0, code_width(code_s5[i])};
    end
  end

  // Prefix sums and fit check
  logic [8:0] total_s5;
  // Offsets are summed in 7 bits, which holds every offset of a line that fits.
  logic [ENTRIES-1:1][6:0] offset_s5;

  assign total_s5 = width_s5[0] + width_s5[1] + width_s5[2] + width_s5[3] + width_s5[4] + width_s5[5] + width_s5[6] + width_s5[7];

  always_comb begin
    for (int i = 1; i < ENTRIES; i++) begin
      offset_s5[i] = '0;
      for (int j = 0; j < i; j++) begin
        offset_s5[i] = offset_s5[i] + width_s5[j][6:0];
      end
    end
  end

  // Stage 6 registers
  logic clk_s6;
  logic valid_s6;
  logic [31:0] base_s6;
  logic [ENTRIES-1:0][31:0] delta_s6;
  logic [ENTRIES-1:0][2:0] code_s6;
  logic [ENTRIES-1:1][6:0] offset_s6;

  l2p_clock_gate u_gate_s6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid_s5),
    .scan_en   (scan_en),
    .gated_clk (clk_s6)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s6 <= 1'b0;
    end else begin
      valid_s6 <= valid_s5;
    end
  end

  always_ff @(posedge clk_s6) begin
    base_s6 <= base_s5;
    delta_s6 <= delta_s5;
    code_s6 <= code_s5;
    fits_s6 <= (total_s5 <= 9'(PAYLOAD_BITS));
    for (int i = 1; i < ENTRIES; i++) begin
      offset_s6[i] <= offset_s5[i];
    end
  end

  // Field shift and merge
  // A delta is never wider than its code, so the fields need no mask.
  logic [PAYLOAD_BITS-1:0] payload_s6;

  always_comb begin
    payload_s6 = PAYLOAD_BITS'(delta_s6[0]);
    for (int i = 1; i < ENTRIES; i++) begin
      payload_s6 = payload_s6 | (PAYLOAD_BITS'(delta_s6[i]) << offset_s6[i]);
    end
  end

  // Stage 7 registers
  logic clk_s7;
  logic [31:0] base_s7;
  logic [ENTRIES-1:0][2:0] code_s7;
  logic [PAYLOAD_BITS-1:0] payload_s7;

  l2p_clock_gate u_gate_s7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid_s6),
    .scan_en   (scan_en),
    .gated_clk (clk_s7)
  );

  always_ff @(posedge clk_s7) begin
    base_s7 <= base_s6;
    code_s7 <= code_s6;
    payload_s7 <= payload_s6;
    fits_s7 <= fits_s6;
  end

  assign line_s7 = {base_s7, code_s7, payload_s7};

  function automatic logic [2:0] smallest_code(input logic [31:0] delta);
    if (delta[31:16] != '0) begin
      smallest_code = 3'd7;
    end else if (delta[15:8] != '0) begin
      smallest_code = 3'd6;
    end else if (delta[7:4] != '0) begin
      smallest_code = 3'd5;
    end else if (delta[3]) begin
      smallest_code = 3'd4;
    end else if (delta[2]) begin
      smallest_code = 3'd3;
    end else if (delta[1]) begin
      smallest_code = 3'd2;
    end else if (delta[0]) begin
      smallest_code = 3'd1;
    end else begin
      smallest_code = 3'd0;
    end
  endfunction

endmodule
