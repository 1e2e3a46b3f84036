// Configuration registers and the answers to configuration packets
module l2p_cfg_regs
  import l2p_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // packets from steering
  input  logic         config_valid,
  input  logic [2:0]   config_opcode,
  input  logic [7:0]   config_address,
  input  logic [31:0]  config_data,
  input  logic [7:0]   config_tag,
  output logic         config_busy,

  // answer to the response merge
  output logic         answer_valid,
  output logic [2:0]   answer_status,
  output logic [7:0]   answer_tag,
  output logic [31:0]  answer_data,
  input  logic         answer_taken,

  // status sources
  input  logic         counted_fill,
  input  logic [11:0]  counted_slot,
  input  logic [9:0]   free_blocks
);

  logic        is_read;
  logic        is_write;
  logic        write_scratch;
  logic        write_fill_status;
  logic        read_known;
  logic [31:0] read_value;
  logic [2:0]  status;
  logic [31:0] data;
  logic        scratch_clk;
  logic        answer_clk;
  logic        packet_clk;
  logic        packet_valid;
  logic [2:0]  packet_opcode;
  logic [7:0]  packet_address;
  logic [31:0] packet_data;
  logic [7:0]  packet_tag;
  logic [31:0] scratch;
  logic [15:0] fill_count;
  logic [11:0] fill_slot;

  // Packet register
  // A packet is registered before it is decoded, because the request FIFO's
  // read multiplexer and steering already take most of the cycle it is sent in.
  l2p_clock_gate u_packet_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (config_valid),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_opcode  <= config_opcode;
    packet_address <= config_address;
    packet_data    <= config_data;
    packet_tag     <= config_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= config_valid;
    end
  end

  assign is_read  = packet_valid && (packet_opcode == OP_CFG_READ);
  assign is_write = packet_valid && (packet_opcode == OP_CFG_WRITE);

  assign write_scratch     = is_write && (packet_address == CFG_SCRATCH);
  assign write_fill_status = is_write && (packet_address == CFG_FILL_STATUS);

  // Read multiplexer
  always_comb begin
    read_known = 1'b1;
    case (packet_address)
      CFG_ID:          read_value = ENGINE_ID;
      CFG_FILL_STATUS: read_value = {fill_count, 4'd0, fill_slot};
      CFG_FREE_BLOCKS: read_value = {22'd0, free_blocks};
      CFG_PARAMS:      read_value = {28'd0, 4'(PUB_DEPTH)};
      CFG_SCRATCH:     read_value = scratch;
      default: begin
        read_value = '0;
        read_known = 1'b0;
      end
    endcase
  end

  // Answer
  always_comb begin
    status = ST_ERROR;
    data   = '0;
    if (is_read && read_known) begin
      status = ST_OK;
      data   = read_value;
    end else if (write_scratch || write_fill_status) begin
      status = ST_OK;
    end
  end

  l2p_clock_gate u_answer_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (packet_valid),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_status <= status;
    answer_tag    <= packet_tag;
    answer_data   <= data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else if (packet_valid) begin
      answer_valid <= 1'b1;
    end else if (answer_taken) begin
      answer_valid <= 1'b0;
    end
  end

  assign config_busy = packet_valid || answer_valid;

  // SCRATCH
  l2p_clock_gate u_scratch_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_scratch),
    .scan_en   (scan_en),
    .gated_clk (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= packet_data;
    end
  end

  // FILL_STATUS
  // When a write and a counted fill meet in one cycle, the write clears
  // first and the fill is counted after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      fill_slot  <= '0;
    end else if (counted_fill) begin
      fill_slot <= counted_slot;
      if (write_fill_status) begin
        fill_count <= 16'd1;
      end else if (fill_count != 16'hFFFF) begin
        fill_count <= fill_count + 1'b1;
      end
    end else if (write_fill_status) begin
      fill_count <= '0;
      fill_slot  <= '0;
    end
  end

endmodule
