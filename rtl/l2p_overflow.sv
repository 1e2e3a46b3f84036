module l2p_overflow
  import l2p_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // inbound link, messages from the banks
  input  logic         in_valid,
  input  logic [1:0]   in_bank,
  input  logic [2:0]   in_kind,
  input  logic [9:0]   in_line,
  input  logic [8:0]   in_block,
  input  logic [2:0]   in_entry,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic [3:0]   in_credit,

  // outbound link, answers to the banks
  output logic         out_valid,
  output logic [1:0]   out_bank,
  output logic [2:0]   out_kind,
  output logic [9:0]   out_line,
  output logic [8:0]   out_block,
  output logic         out_last,
  output logic [127:0] out_data,

  output logic [9:0]   free_blocks,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
