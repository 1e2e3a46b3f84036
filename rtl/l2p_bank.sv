module l2p_bank
  import l2p_pkg::*;
#(
  parameter int PUB_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [1:0]   bank_id,

  // request link
  input  logic         rq_valid,
  input  logic [1:0]   rq_opcode,
  input  logic [9:0]   rq_line,
  input  logic [2:0]   rq_entry,
  input  logic [31:0]  rq_addr,
  input  logic [7:0]   rq_tag,
  output logic         rq_credit,

  // response link
  output logic         rs_valid,
  output logic         rs_class,
  output logic [2:0]   rs_status,
  output logic [7:0]   rs_tag,
  output logic [31:0]  rs_data,
  input  logic [1:0]   rs_credit,

  // inbound link
  input  logic         in_valid,
  input  logic [2:0]   in_kind,
  input  logic [9:0]   in_line,
  input  logic [8:0]   in_block,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         in_credit,

  // outbound link
  output logic         out_valid,
  output logic         out_dest,
  output logic [2:0]   out_kind,
  output logic [9:0]   out_line,
  output logic [8:0]   out_block,
  output logic [2:0]   out_entry,
  output logic         out_last,
  output logic [127:0] out_data,
  input  logic [1:0]   out_credit,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
