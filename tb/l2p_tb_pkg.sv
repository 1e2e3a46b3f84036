// Line codec and slot state of the map engine testbench
package l2p_tb_pkg;

  // Opcodes
  localparam logic [2:0] LOOKUP    = 3'd0;
  localparam logic [2:0] UPDATE    = 3'd1;
  localparam logic [2:0] EVICT     = 3'd2;
  localparam logic [2:0] CFG_READ  = 3'd4;
  localparam logic [2:0] CFG_WRITE = 3'd5;

  // Status codes
  localparam logic [2:0] OK          = 3'd0;
  localparam logic [2:0] OK_OVERFLOW = 3'd1;
  localparam logic [2:0] UNMAPPED    = 3'd2;
  localparam logic [2:0] FULL        = 3'd3;
  localparam logic [2:0] RESET       = 3'd4;
  localparam logic [2:0] ERROR       = 3'd7;

  // Line classes
  localparam logic [1:0] COMPRESSED = 2'd0;
  localparam logic [1:0] POINTER    = 2'd1;
  localparam logic [1:0] EMPTY      = 2'd2;
  localparam logic [1:0] MALFORMED  = 2'd3;

  // Registers
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_FILL_STATUS = 8'h01;
  localparam logic [7:0] REG_FREE_BLOCKS = 8'h02;
  localparam logic [7:0] REG_PARAMS      = 8'h03;
  localparam logic [7:0] REG_SCRATCH     = 8'h04;
  localparam logic [31:0] ID_VALUE       = 32'h4C32_5001;

  localparam int SLOTS  = 4096;
  localparam int BLOCKS = 512;
  localparam logic [127:0] UNMAPPED_LINE = {32'h0, 24'hDB6DB6, 72'h0};

  typedef logic [7:0][31:0] block_t;

  // One possible state of a slot. pending_count marks a counted fill that
  // is only known once the candidates of the slot agree. floated counts the
  // fills racing the slot's outstanding requests that a state has not yet
  // reached (request, then fill: free order unless answered first).
  typedef struct packed {
    logic [1:0]   kind;
    logic [127:0] line;
    block_t       pa;
    logic         pending_count;
    logic [1:0]   floated;
  } slot_t;

  function automatic int width_of(input logic [2:0] code);
    case (code)
      3'd0: return 0;
      3'd1: return 1;
      3'd2: return 2;
      3'd3: return 3;
      3'd4: return 4;
      3'd5: return 8;
      3'd6: return 16;
      default: return 32;
    endcase
  endfunction

  function automatic logic [2:0] code_for(input logic [31:0] delta);
    if (delta == 0) return 3'd0;
    if (delta < 32'd2) return 3'd1;
    if (delta < 32'd4) return 3'd2;
    if (delta < 32'd8) return 3'd3;
    if (delta < 32'd16) return 3'd4;
    if (delta < 32'd256) return 3'd5;
    if (delta < 32'd65536) return 3'd6;
    return 3'd7;
  endfunction

  function automatic logic [1:0] classify(input logic [127:0] line);
    logic all_seven;
    logic all_six;
    int sum;
    all_seven = 1'b1;
    all_six = 1'b1;
    sum = 0;
    for (int i = 0; i < 8; i++) begin
      logic [2:0] code;
      code = line[72 + 3 * i +: 3];
      all_seven &= (code == 3'd7);
      all_six &= (code == 3'd6);
      sum += width_of(code);
    end
    if (all_seven) return POINTER;
    if (all_six) return EMPTY;
    if (sum <= 72) return COMPRESSED;
    return MALFORMED;
  endfunction

  function automatic block_t decode(input logic [127:0] line);
    block_t pa;
    int offset;
    offset = 0;
    for (int i = 0; i < 8; i++) begin
      int width;
      logic [31:0] delta;
      width = width_of(line[72 + 3 * i +: 3]);
      delta = '0;
      for (int b = 0; b < width; b++) begin
        delta[b] = line[offset + b];
      end
      pa[i] = line[127:96] + delta;
      offset += width;
    end
    return pa;
  endfunction

  // Canonical line of eight PAs; fits is low when the deltas need more than 72 bits
  function automatic logic [127:0] encode(input block_t pa, output logic fits);
    logic [31:0] base;
    logic [127:0] line;
    int offset;
    base = pa[0];
    for (int i = 1; i < 8; i++) begin
      if (pa[i] < base) base = pa[i];
    end
    line = '0;
    line[127:96] = base;
    offset = 0;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] delta;
      logic [2:0] code;
      int width;
      delta = pa[i] - base;
      code = code_for(delta);
      width = width_of(code);
      line[72 + 3 * i +: 3] = code;
      for (int b = 0; b < width; b++) begin
        if (offset + b < 72) line[offset + b] = delta[b];
      end
      offset += width;
    end
    fits = (offset <= 72);
    return line;
  endfunction

  function automatic slot_t empty_slot();
    slot_t s;
    s.kind = EMPTY;
    s.line = UNMAPPED_LINE;
    s.pa = '0;
    s.pending_count = 1'b0;
    s.floated = 2'd0;
    return s;
  endfunction

  // Slot state after storing eight PAs, with or without a block
  function automatic slot_t stored_slot(input block_t pa, input logic fits);
    slot_t s;
    logic f;
    s.line = encode(pa, f);
    s.pa = pa;
    s.kind = fits ? COMPRESSED : POINTER;
    s.pending_count = 1'b0;
    s.floated = 2'd0;
    return s;
  endfunction

  function automatic logic same_slot(input slot_t a, input slot_t b);
    if (a.kind != b.kind || a.pending_count != b.pending_count || a.floated != b.floated) return 1'b0;
    if (a.kind == COMPRESSED || a.kind == MALFORMED) return a.line == b.line;
    if (a.kind == POINTER) return a.pa == b.pa;
    return 1'b1;
  endfunction

  function automatic string status_name(input logic [2:0] status);
    case (status)
      OK: return "OK";
      OK_OVERFLOW: return "OK_OVERFLOW";
      UNMAPPED: return "UNMAPPED";
      FULL: return "FULL";
      RESET: return "RESET";
      ERROR: return "ERROR";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

endpackage
