// Shared constants of the map engine and its partition links
package l2p_pkg;

  // Request opcodes at the fabric port
  localparam logic [2:0] OP_LOOKUP    = 3'd0;
  localparam logic [2:0] OP_UPDATE    = 3'd1;
  localparam logic [2:0] OP_EVICT     = 3'd2;
  localparam logic [2:0] OP_CFG_READ  = 3'd4;
  localparam logic [2:0] OP_CFG_WRITE = 3'd5;

  // Response status codes
  localparam logic [2:0] ST_OK          = 3'd0;
  localparam logic [2:0] ST_OK_OVERFLOW = 3'd1;
  localparam logic [2:0] ST_UNMAPPED    = 3'd2;
  localparam logic [2:0] ST_FULL        = 3'd3;
  localparam logic [2:0] ST_RESET       = 3'd4;
  localparam logic [2:0] ST_ERROR       = 3'd7;

  // Line format
  localparam int LINE_BITS    = 128;
  localparam int PAYLOAD_BITS = 72;
  localparam int BLOCK_BITS   = 256;
  localparam int ENTRIES      = 8;

  // Line classes
  localparam logic [1:0] LINE_COMPRESSED = 2'd0;
  localparam logic [1:0] LINE_POINTER    = 2'd1;
  localparam logic [1:0] LINE_UNMAPPED   = 2'd2;
  localparam logic [1:0] LINE_MALFORMED  = 2'd3;

  // Pending-update buffer depth of every bank
  localparam int PUB_DEPTH = 4;

  // Geometry
  localparam int BANKS       = 4;
  localparam int BANK_LINES  = 1024;
  localparam int BLOCKS      = 512;
  localparam int LINE_INDEX_BITS  = 10;
  localparam int BLOCK_INDEX_BITS = 9;

  // Bank operations on the request link
  localparam logic [1:0] BANK_LOOKUP = 2'd0;
  localparam logic [1:0] BANK_UPDATE = 2'd1;
  localparam logic [1:0] BANK_EVICT  = 2'd2;

  // Response link classes
  localparam logic RS_PIPELINE = 1'b0;
  localparam logic RS_WAITED   = 1'b1;

  // Buffer entries that each receiver grants after reset
  localparam int RQ_CREDITS        = 8;
  localparam int RS_PIPE_CREDITS   = 8;
  localparam int RS_WAITED_CREDITS = 4;
  localparam int FILL_CREDITS      = 4;
  localparam int EVICT_CREDITS     = 4;
  localparam int SPILL_CREDITS     = 8;

  // Message kinds, bank to overflow store (out link, out_dest = DEST_OVERFLOW)
  localparam logic [2:0] MSG_WRITE       = 3'd0;
  localparam logic [2:0] MSG_ALLOC_WRITE = 3'd1;
  localparam logic [2:0] MSG_READ_ENTRY  = 3'd2;
  localparam logic [2:0] MSG_READ_BLOCK  = 3'd3;
  localparam logic [2:0] MSG_FREE        = 3'd4;
  localparam logic [2:0] MSG_SPARE       = 3'd5;

  // Message kinds, bank to hub (out link, out_dest = DEST_HUB)
  localparam logic [2:0] MSG_EVICT_LINE  = 3'd6;
  localparam logic [2:0] MSG_EVICT_PLAIN = 3'd7;

  localparam logic DEST_HUB      = 1'b0;
  localparam logic DEST_OVERFLOW = 1'b1;

  // Message kinds into a bank (in link)
  localparam logic [2:0] IN_FILL_LINE   = 3'd0;
  localparam logic [2:0] IN_FILL_PLAIN  = 3'd1;
  localparam logic [2:0] IN_BLOCK_NUM   = 3'd2;
  localparam logic [2:0] IN_FULL        = 3'd3;
  localparam logic [2:0] IN_ENTRY_DATA  = 3'd4;
  localparam logic [2:0] IN_BLOCK_DATA  = 3'd5;
  localparam logic [2:0] IN_SPARE       = 3'd6;
  localparam logic [2:0] IN_SPARE_NONE  = 3'd7;

  // Configuration registers
  localparam logic [7:0] CFG_ID          = 8'h00;
  localparam logic [7:0] CFG_FILL_STATUS = 8'h01;
  localparam logic [7:0] CFG_FREE_BLOCKS = 8'h02;
  localparam logic [7:0] CFG_PARAMS      = 8'h03;
  localparam logic [7:0] CFG_SCRATCH     = 8'h04;
  localparam logic [31:0] ENGINE_ID      = 32'h4C32_5001;

  // Width code to bit count: 0, 1, 2, 3, 4, 8, 16, 32
  function automatic logic [5:0] code_width(input logic [2:0] code);
    case (code)
      3'd0: code_width = 6'd0;
      3'd1: code_width = 6'd1;
      3'd2: code_width = 6'd2;
      3'd3: code_width = 6'd3;
      3'd4: code_width = 6'd4;
      3'd5: code_width = 6'd8;
      3'd6: code_width = 6'd16;
      default: code_width = 6'd32;
    endcase
  endfunction

endpackage
