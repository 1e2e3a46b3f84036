module l2p_engine
  import l2p_pkg::*;
(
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

  localparam int INDEX_BITS = 4;

  // Cycles from a request leaving steering to its pipeline-class response at
  // the merge: link register, boundary register, bank input register, the
  // bank's fixed nine cycles, and the boundary register back (or the two
  // delay registers of banks 0 and 1).
  localparam int PIPE_LATENCY = 14;

  // Resets and the FIFO handshake
  logic core_reset_n;
  logic core_fab_reset;
  logic core_run;
  logic core_clear;
  logic fab_reset_n;
  logic fab_core_reset;
  logic fab_run;
  logic fab_clear;
  logic fab_stopped;

  l2p_reset_ctrl u_reset_ctrl (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .core_rst_pin_n (core_rst_n),
    .fab_rst_pin_n  (fab_rst_n),
    .core_rst_n     (core_reset_n),
    .core_fab_reset (core_fab_reset),
    .core_run       (core_run),
    .core_clear     (core_clear),
    .fab_rst_n      (fab_reset_n),
    .fab_core_reset (fab_core_reset),
    .fab_run        (fab_run),
    .fab_clear      (fab_clear),
    .fab_stopped    (fab_stopped)
  );

  // Crossing FIFOs
  logic                request_push;
  logic [58:0]         request_push_word;
  logic [INDEX_BITS:0] request_used;
  logic                request_pop;
  logic [58:0]         request_word;
  logic                request_nonempty;
  logic                response_push;
  logic [42:0]         response_push_word;
  logic [INDEX_BITS:0] response_used;
  logic                response_pop;
  logic [42:0]         response_word;
  logic                response_nonempty;

  l2p_async_fifo #(
    .WIDTH      (59),
    .INDEX_BITS (INDEX_BITS)
  ) u_request_fifo (
    .write_clk      (fab_clk),
    .write_clear    (fab_clear),
    .push           (request_push),
    .push_data      (request_push_word),
    .write_used     (request_used),
    .read_clk       (core_clk),
    .read_clear     (core_clear),
    .pop            (request_pop),
    .read_nonempty  (request_nonempty),
    .read_data      (request_word),
    .scan_en        (scan_en)
  );

  l2p_async_fifo #(
    .WIDTH      (43),
    .INDEX_BITS (INDEX_BITS),
    .LATE_WRITE (1'b1)
  ) u_response_fifo (
    .write_clk      (core_clk),
    .write_clear    (core_clear),
    .push           (response_push),
    .push_data      (response_push_word),
    .write_used     (response_used),
    .read_clk       (fab_clk),
    .read_clear     (fab_clear),
    .pop            (response_pop),
    .read_nonempty  (response_nonempty),
    .read_data      (response_word),
    .scan_en        (scan_en)
  );

  // Fabric side
  logic core_open;
  logic core_hold;
  logic slot_request;
  logic slot_soft;

  l2p_fabric_side #(
    .INDEX_BITS (INDEX_BITS)
  ) u_fabric_side (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_reset_n),
    .scan_en            (scan_en),
    .fab_run            (fab_run),
    .fab_stopped        (fab_stopped),
    .fab_core_reset     (fab_core_reset),
    .core_open          (core_open),
    .core_hold          (core_hold),
    .slot_soft          (slot_soft),
    .slot_request       (slot_request),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_opcode         (req_opcode),
    .req_slot           (req_slot),
    .req_entry          (req_entry),
    .req_addr           (req_addr),
    .req_tag            (req_tag),
    .resp_valid         (resp_valid),
    .resp_ready         (resp_ready),
    .resp_status        (resp_status),
    .resp_tag           (resp_tag),
    .resp_data          (resp_data),
    .request_push       (request_push),
    .request_word       (request_push_word),
    .request_used       (request_used),
    .response_pop       (response_pop),
    .response_word      (response_word),
    .response_nonempty  (response_nonempty)
  );

  // Steering and configuration
  logic [3:0]  rq_valid;
  logic [1:0]  rq_opcode;
  logic [9:0]  rq_line;
  logic [2:0]  rq_entry;
  logic [31:0] rq_addr;
  logic [7:0]  rq_tag;
  logic [3:0]  rq_credit;
  logic [3:0]  rq_hold;
  logic        rq_granted;
  logic        request_sent;
  logic        slot_token;
  logic        slot_answer;
  logic        config_valid;
  logic [2:0]  config_opcode;
  logic [7:0]  config_address;
  logic [31:0] config_data;
  logic [7:0]  config_tag;
  logic        config_busy;
  logic        answer_valid;
  logic [2:0]  answer_status;
  logic [7:0]  answer_tag;
  logic [31:0] answer_data;
  logic        answer_taken;
  logic        counted_fill;
  logic [11:0] counted_slot;
  logic [9:0]  free_blocks;

  l2p_steer u_steer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .core_run          (core_run),
    .request_nonempty  (request_nonempty),
    .request_word      (request_word),
    .request_pop       (request_pop),
    .request_sent      (request_sent),
    .slot_token        (slot_token),
    .slot_answer       (slot_answer),
    .rq_valid          (rq_valid),
    .rq_opcode         (rq_opcode),
    .rq_line           (rq_line),
    .rq_entry          (rq_entry),
    .rq_addr           (rq_addr),
    .rq_tag            (rq_tag),
    .rq_credit         (rq_credit),
    .rq_hold           (rq_hold),
    .rq_granted        (rq_granted),
    .hold              (core_hold),
    .config_valid      (config_valid),
    .config_opcode     (config_opcode),
    .config_address    (config_address),
    .config_data       (config_data),
    .config_tag        (config_tag),
    .config_busy       (config_busy)
  );

  l2p_cfg_regs u_cfg_regs (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .config_valid   (config_valid),
    .config_opcode  (config_opcode),
    .config_address (config_address),
    .config_data    (config_data),
    .config_tag     (config_tag),
    .config_busy    (config_busy),
    .answer_valid   (answer_valid),
    .answer_status  (answer_status),
    .answer_tag     (answer_tag),
    .answer_data    (answer_data),
    .answer_taken   (answer_taken),
    .counted_fill   (counted_fill),
    .counted_slot   (counted_slot),
    .free_blocks    (free_blocks)
  );

  // Response merge
  logic              link_up;
  logic [3:0]        bank_up;
  logic              fill_granted;
  logic              initialized;
  logic [3:0]        rs_valid;
  logic [3:0]        rs_class;
  logic [3:0][2:0]   rs_status;
  logic [3:0][7:0]   rs_tag;
  logic [3:0][31:0]  rs_data;
  logic [3:0][1:0]   rs_credit;

  assign initialized = rq_granted && fill_granted;

  l2p_resp_merge #(
    .INDEX_BITS   (INDEX_BITS),
    .PIPE_LATENCY (PIPE_LATENCY)
  ) u_resp_merge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .bank_up        (bank_up),
    .core_run       (core_run),
    .core_fab_reset (core_fab_reset),
    .initialized    (initialized),
    .core_open      (core_open),
    .rs_valid       (rs_valid),
    .rs_class       (rs_class),
    .rs_status      (rs_status),
    .rs_tag         (rs_tag),
    .rs_data        (rs_data),
    .rs_credit      (rs_credit),
    .answer_valid   (answer_valid),
    .answer_status  (answer_status),
    .answer_tag     (answer_tag),
    .answer_data    (answer_data),
    .answer_taken   (answer_taken),
    .issued         (request_sent),
    .token          (slot_token),
    .token_answer   (slot_answer),
    .slot_soft      (slot_soft),
    .slot_request   (slot_request),
    .counted_fill   (counted_fill),
    .counted_slot   (counted_slot),
    .response_push  (response_push),
    .response_word  (response_push_word),
    .response_used  (response_used)
  );

  // Hub
  logic [3:0]   fill_credit;
  logic         fill_starving;
  logic [3:0]   evict_credit;
  logic         east_valid;
  logic         east_overflow;
  logic [1:0]   east_bank;
  logic [2:0]   east_kind;
  logic [9:0]   east_line;
  logic [8:0]   east_block;
  logic [2:0]   east_entry;
  logic         east_last;
  logic [127:0] east_data;
  logic         west_valid;
  logic         west_answer;
  logic         west_dest;
  logic [1:0]   west_bank;
  logic [2:0]   west_kind;
  logic [9:0]   west_line;
  logic [8:0]   west_block;
  logic [2:0]   west_entry;
  logic         west_last;
  logic [127:0] west_data;

  l2p_hub u_hub (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .link_up       (link_up),
    .initialized   (initialized),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_slot     (fill_slot),
    .fill_plain    (fill_plain),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .evict_valid   (evict_valid),
    .evict_ready   (evict_ready),
    .evict_slot    (evict_slot),
    .evict_plain   (evict_plain),
    .evict_last    (evict_last),
    .evict_data    (evict_data),
    .fill_credit   (fill_credit),
    .fill_granted  (fill_granted),
    .fill_starving (fill_starving),
    .evict_credit  (evict_credit),
    .chain_valid   (west_valid),
    .chain_answer  (west_answer),
    .chain_dest    (west_dest),
    .chain_bank    (west_bank),
    .chain_kind    (west_kind),
    .chain_line    (west_line),
    .chain_block   (west_block),
    .chain_entry   (west_entry),
    .chain_last    (west_last),
    .chain_data    (west_data),
    .east_valid    (east_valid),
    .east_overflow (east_overflow),
    .east_bank     (east_bank),
    .east_kind     (east_kind),
    .east_line     (east_line),
    .east_block    (east_block),
    .east_entry    (east_entry),
    .east_last     (east_last),
    .east_data     (east_data)
  );

  // Spine
  logic [3:0]        bank_rst_n;
  logic              overflow_rst_n;
  logic [3:0]        bank_rq_valid;
  logic [3:0][1:0]   bank_rq_opcode;
  logic [3:0][9:0]   bank_rq_line;
  logic [3:0][2:0]   bank_rq_entry;
  logic [3:0][31:0]  bank_rq_addr;
  logic [3:0][7:0]   bank_rq_tag;
  logic [3:0]        bank_rq_credit;
  logic [3:0]        bank_rq_hold;
  logic [3:0]        bank_rs_valid;
  logic [3:0]        bank_rs_class;
  logic [3:0][2:0]   bank_rs_status;
  logic [3:0][7:0]   bank_rs_tag;
  logic [3:0][31:0]  bank_rs_data;
  logic [3:0][1:0]   bank_rs_credit;
  logic [3:0]        bank_in_valid;
  logic [3:0][2:0]   bank_in_kind;
  logic [3:0][9:0]   bank_in_line;
  logic [3:0][8:0]   bank_in_block;
  logic [3:0]        bank_in_last;
  logic [3:0][127:0] bank_in_data;
  logic [3:0]        bank_in_credit;
  logic [3:0]        bank_out_valid;
  logic [3:0]        bank_out_dest;
  logic [3:0][2:0]   bank_out_kind;
  logic [3:0][9:0]   bank_out_line;
  logic [3:0][8:0]   bank_out_block;
  logic [3:0][2:0]   bank_out_entry;
  logic [3:0]        bank_out_last;
  logic [3:0][127:0] bank_out_data;
  logic [3:0][1:0]   bank_out_credit;
  logic              overflow_in_valid;
  logic [1:0]        overflow_in_bank;
  logic [2:0]        overflow_in_kind;
  logic [9:0]        overflow_in_line;
  logic [8:0]        overflow_in_block;
  logic [2:0]        overflow_in_entry;
  logic              overflow_in_last;
  logic [127:0]      overflow_in_data;
  logic [3:0]        overflow_in_credit;
  logic              overflow_out_valid;
  logic [1:0]        overflow_out_bank;
  logic [2:0]        overflow_out_kind;
  logic [9:0]        overflow_out_line;
  logic [8:0]        overflow_out_block;
  logic              overflow_out_last;
  logic [127:0]      overflow_out_data;
  logic [9:0]        overflow_free_blocks;

  l2p_spine u_spine (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .bank_rst_n           (bank_rst_n),
    .overflow_rst_n       (overflow_rst_n),
    .link_up              (link_up),
    .bank_up              (bank_up),
    .rq_valid             (rq_valid),
    .rq_opcode            (rq_opcode),
    .rq_line              (rq_line),
    .rq_entry             (rq_entry),
    .rq_addr              (rq_addr),
    .rq_tag               (rq_tag),
    .rq_credit            (rq_credit),
    .rq_hold              (rq_hold),
    .bank_rq_valid        (bank_rq_valid),
    .bank_rq_opcode       (bank_rq_opcode),
    .bank_rq_line         (bank_rq_line),
    .bank_rq_entry        (bank_rq_entry),
    .bank_rq_addr         (bank_rq_addr),
    .bank_rq_tag          (bank_rq_tag),
    .bank_rq_credit       (bank_rq_credit),
    .bank_rq_hold         (bank_rq_hold),
    .bank_rs_valid        (bank_rs_valid),
    .bank_rs_class        (bank_rs_class),
    .bank_rs_status       (bank_rs_status),
    .bank_rs_tag          (bank_rs_tag),
    .bank_rs_data         (bank_rs_data),
    .bank_rs_credit       (bank_rs_credit),
    .rs_valid             (rs_valid),
    .rs_class             (rs_class),
    .rs_status            (rs_status),
    .rs_tag               (rs_tag),
    .rs_data              (rs_data),
    .rs_credit            (rs_credit),
    .bank_in_valid        (bank_in_valid),
    .bank_in_kind         (bank_in_kind),
    .bank_in_line         (bank_in_line),
    .bank_in_block        (bank_in_block),
    .bank_in_last         (bank_in_last),
    .bank_in_data         (bank_in_data),
    .bank_in_credit       (bank_in_credit),
    .bank_out_valid       (bank_out_valid),
    .bank_out_dest        (bank_out_dest),
    .bank_out_kind        (bank_out_kind),
    .bank_out_line        (bank_out_line),
    .bank_out_block       (bank_out_block),
    .bank_out_entry       (bank_out_entry),
    .bank_out_last        (bank_out_last),
    .bank_out_data        (bank_out_data),
    .bank_out_credit      (bank_out_credit),
    .overflow_in_valid    (overflow_in_valid),
    .overflow_in_bank     (overflow_in_bank),
    .overflow_in_kind     (overflow_in_kind),
    .overflow_in_line     (overflow_in_line),
    .overflow_in_block    (overflow_in_block),
    .overflow_in_entry    (overflow_in_entry),
    .overflow_in_last     (overflow_in_last),
    .overflow_in_data     (overflow_in_data),
    .overflow_in_credit   (overflow_in_credit),
    .overflow_out_valid   (overflow_out_valid),
    .overflow_out_bank    (overflow_out_bank),
    .overflow_out_kind    (overflow_out_kind),
    .overflow_out_line    (overflow_out_line),
    .overflow_out_block   (overflow_out_block),
    .overflow_out_last    (overflow_out_last),
    .overflow_out_data    (overflow_out_data),
    .overflow_free_blocks (overflow_free_blocks),
    .free_blocks          (free_blocks),
    .fill_credit          (fill_credit),
    .fill_starving        (fill_starving),
    .evict_credit         (evict_credit),
    .east_valid           (east_valid),
    .east_overflow        (east_overflow),
    .east_bank            (east_bank),
    .east_kind            (east_kind),
    .east_line            (east_line),
    .east_block           (east_block),
    .east_entry           (east_entry),
    .east_last            (east_last),
    .east_data            (east_data),
    .west_valid           (west_valid),
    .west_answer          (west_answer),
    .west_dest            (west_dest),
    .west_bank            (west_bank),
    .west_kind            (west_kind),
    .west_line            (west_line),
    .west_block           (west_block),
    .west_entry           (west_entry),
    .west_last            (west_last),
    .west_data            (west_data)
  );

  // Partitions
  // Chains 0 to 7 run through bank 0 to bank 3 and then the overflow store.
  // The flow stitches the overflow store's outputs through the top's own
  // core segment, and chain 8 through the fabric domain, so the RTL ties
  // the top's scan outputs low.
  logic [4:0][7:0] chain;

  assign chain[0] = scan_in[7:0];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    l2p_bank u_bank (
      .core_clk   (core_clk),
      .core_rst_n (bank_rst_n[b]),
      .bank_id    (2'(b)),
      .rq_valid   (bank_rq_valid[b]),
      .rq_opcode  (bank_rq_opcode[b]),
      .rq_line    (bank_rq_line[b]),
      .rq_entry   (bank_rq_entry[b]),
      .rq_addr    (bank_rq_addr[b]),
      .rq_tag     (bank_rq_tag[b]),
      .rq_credit  (bank_rq_credit[b]),
      .rq_hold    (bank_rq_hold[b]),
      .rs_valid   (bank_rs_valid[b]),
      .rs_class   (bank_rs_class[b]),
      .rs_status  (bank_rs_status[b]),
      .rs_tag     (bank_rs_tag[b]),
      .rs_data    (bank_rs_data[b]),
      .rs_credit  (bank_rs_credit[b]),
      .in_valid   (bank_in_valid[b]),
      .in_kind    (bank_in_kind[b]),
      .in_line    (bank_in_line[b]),
      .in_block   (bank_in_block[b]),
      .in_last    (bank_in_last[b]),
      .in_data    (bank_in_data[b]),
      .in_credit  (bank_in_credit[b]),
      .out_valid  (bank_out_valid[b]),
      .out_dest   (bank_out_dest[b]),
      .out_kind   (bank_out_kind[b]),
      .out_line   (bank_out_line[b]),
      .out_block  (bank_out_block[b]),
      .out_entry  (bank_out_entry[b]),
      .out_last   (bank_out_last[b]),
      .out_data   (bank_out_data[b]),
      .out_credit (bank_out_credit[b]),
      .scan_en    (scan_en),
      .scan_in    (chain[b]),
      .scan_out   (chain[b+1])
    );
  end

  /* verilator lint_off UNUSEDSIGNAL */
  // The overflow store's scan outputs and scan_in[8] are joined by the flow.
  logic [7:0] overflow_scan_out;
  logic       fabric_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fabric_scan_in = scan_in[8];

  l2p_overflow u_overflow (
    .core_clk    (core_clk),
    .core_rst_n  (overflow_rst_n),
    .in_valid    (overflow_in_valid),
    .in_bank     (overflow_in_bank),
    .in_kind     (overflow_in_kind),
    .in_line     (overflow_in_line),
    .in_block    (overflow_in_block),
    .in_entry    (overflow_in_entry),
    .in_last     (overflow_in_last),
    .in_data     (overflow_in_data),
    .in_credit   (overflow_in_credit),
    .out_valid   (overflow_out_valid),
    .out_bank    (overflow_out_bank),
    .out_kind    (overflow_out_kind),
    .out_line    (overflow_out_line),
    .out_block   (overflow_out_block),
    .out_last    (overflow_out_last),
    .out_data    (overflow_out_data),
    .free_blocks (overflow_free_blocks),
    .scan_en     (scan_en),
    .scan_in     (chain[4]),
    .scan_out    (overflow_scan_out)
  );

  assign scan_out = '0;

endmodule
