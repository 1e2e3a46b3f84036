module l2p_engine
  import l2p_pkg::*;
#(
  parameter int PUB_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,

  // request port, fabric clock
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [2:0]   req_opcode,
  input  logic [11:0]  req_slot,
  input  logic [2:0]   req_entry,
  input  logic [31:0]  req_addr,
  input  logic [7:0]   req_tag,

  // response port, fabric clock
  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [2:0]   resp_status,
  output logic [7:0]   resp_tag,
  output logic [31:0]  resp_data,

  // fill port, core clock
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [11:0]  fill_slot,
  input  logic         fill_plain,
  input  logic         fill_last,
  input  logic [127:0] fill_data,

  // evict port, core clock
  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [11:0]  evict_slot,
  output logic         evict_plain,
  output logic         evict_last,
  output logic [127:0] evict_data,

  // scan
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

endmodule
