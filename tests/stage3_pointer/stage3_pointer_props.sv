// Stage 3 of the bank sees a pointer line only on a read
module l2p_stage3_pointer_props (
  input logic       core_rst_n,
  input logic [1:0] s0_line_kind,
  input logic [1:0] s1_line_kind,
  input logic [1:0] s2_line_kind,
  input logic [1:0] s3_line_kind,
  input logic       s3_valid,
  input logic       s3_park_mark,
  input logic       s3_forward,
  input logic       s3_reads,
  input logic       s3_pointer
);

  import l2p_pkg::*;

  always_comb begin
    if (core_rst_n) begin
`ifdef NEGATIVE
      // False on purpose: pointer lines do reach stage 3
      assert (s3_line_kind != LINE_POINTER);
`else
      // Strengthening for the induction
      assert (s0_line_kind == LINE_COMPRESSED && s1_line_kind == LINE_COMPRESSED && s2_line_kind == LINE_COMPRESSED);
      assert (s3_line_kind != LINE_POINTER || s3_reads);

      // The kind test of s3_reads adds nothing to s3_pointer
      assert (s3_pointer == (s3_valid && !s3_park_mark && !s3_forward && s3_line_kind == LINE_POINTER));
`endif
    end
  end

endmodule

bind l2p_bank l2p_stage3_pointer_props u_stage3_pointer_props (
  .core_rst_n   (core_rst_n),
  .s0_line_kind (s0.line_kind),
  .s1_line_kind (s1.line_kind),
  .s2_line_kind (s2.line_kind),
  .s3_line_kind (s3.line_kind),
  .s3_valid     (s3.valid),
  .s3_park_mark (s3.park_mark),
  .s3_forward   (s3.forward),
  .s3_reads     (s3_reads),
  .s3_pointer   (s3_pointer)
);
