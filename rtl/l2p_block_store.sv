// Block storage in two SRAM pairs. Block n is kept in pair n[8] at word
// n[7:0], with half 0 (PAs 0 to 3) in the first SRAM of the pair and half 1
// in the second. A request is registered into the SRAM pins, and its read
// data is selected in the cycle after the SRAM access, two cycles after the
// request.
module l2p_block_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         request_valid,
  input  logic         request_write,
  input  logic [8:0]   request_block,
  input  logic         request_half,
  input  logic [127:0] request_data,

  output logic [127:0] read_data
);

  logic         address_clk;
  logic         data_clk;
  logic [3:0]   sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_data;
  logic [1:0]   access_select;
  logic [1:0]   read_select;
  logic [127:0] sram_read_data [4];

  // SRAM input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write  <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        sram_enable[i] <= request_valid && {request_block[8], request_half} == 2'(i);
      end
      sram_write <= request_valid && request_write;
    end
  end

  l2p_clock_gate u_address_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (request_valid),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    sram_address  <= request_block[7:0];
    access_select <= {request_block[8], request_half};
  end

  l2p_clock_gate u_data_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (request_valid && request_write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sram_data <= request_data;
  end

  // SRAMs, west to east
  l2p_sram_256x128 u_sram_0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_data),
    .read_data  (sram_read_data[0])
  );

  l2p_sram_256x128 u_sram_1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_data),
    .read_data  (sram_read_data[1])
  );

  l2p_sram_256x128 u_sram_2 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_data),
    .read_data  (sram_read_data[2])
  );

  l2p_sram_256x128 u_sram_3 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_data),
    .read_data  (sram_read_data[3])
  );

  // Read select
  always_ff @(posedge clk) begin
    read_select <= access_select;
  end

  assign read_data = sram_read_data[read_select];

endmodule
