// Block allocator. The free map holds one bit per block, set while the block
// is free, and a summary bit for each group of 16 blocks. A search takes the
// first group from the summary, then the first free block of that group, and
// moves it from the map into a pool of up to four blocks, so we can hand out
// a block every cycle. The free count covers the map and the pool, and FULL
// is decided by the count alone.
module l2p_allocator
  import l2p_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // oldest pool block
  input  logic       take,
  output logic       available,
  output logic       none_free,
  output logic [8:0] block,

  // block given back
  input  logic       release_valid,
  input  logic [8:0] release_block,

  // block written by its owner, seen by the checks only
  input  logic       check_valid,
  input  logic [8:0] check_block,

  output logic [9:0] free_count
);

  localparam int GROUPS     = 32;
  localparam int GROUP_BITS = 16;
  localparam int POOL_DEPTH = 4;

  logic [BLOCKS-1:0]          free_map;
  logic [GROUPS-1:0]          group_free;
  logic                       release_pending;
  logic [8:0]                 release_pending_block;
  logic                       search_start;
  logic                       search_valid;
  logic [GROUPS-1:0]          search_select;
  logic [4:0]                 search_group;
  logic [GROUP_BITS-1:0]      group_bits;
  logic                       found_valid;
  logic [8:0]                 found_block;
  logic [POOL_DEPTH-1:0][8:0] pool;
  logic [1:0]                 pool_head;
  logic [1:0]                 pool_tail;
  logic [2:0]                 pool_count;
  logic [2:0]                 pool_filled;
  logic [9:0]                 count_less;
  logic [9:0]                 count_more;

  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < GROUPS; i++) begin
      lowest_group[i] = bits[i] && !seen;
      seen            = seen || bits[i];
    end
  endfunction

  function automatic logic [4:0] first_group(input logic [GROUPS-1:0] bits);
    first_group = '0;
    for (int i = GROUPS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        first_group = 5'(i);
      end
    end
  endfunction

  function automatic logic [3:0] first_bit(input logic [GROUP_BITS-1:0] bits);
    first_bit = '0;
    for (int i = GROUP_BITS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        first_bit = 4'(i);
      end
    end
  endfunction

  // Search, group stage
  assign search_start = group_free != '0 && pool_count + 3'(search_valid) + 3'(found_valid) < 3'(POOL_DEPTH);

  // Search, block stage, with the group as a one-hot select
  always_comb begin
    group_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (search_select[g]) begin
        group_bits = group_bits | free_map[g * GROUP_BITS +: GROUP_BITS];
      end
    end

    // The block found last cycle is still set in the map
    if (found_valid && found_block[8:4] == search_group) begin
      group_bits[found_block[3:0]] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
      found_valid  <= 1'b0;
    end else begin
      search_valid <= search_start;
      found_valid  <= search_valid && group_bits != '0;
    end
  end

  always_ff @(posedge clk) begin
    search_select <= lowest_group(group_free);
    search_group  <= first_group(group_free);
    found_block   <= {search_group, first_bit(group_bits)};
  end

  // Returned blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_pending_block <= release_block;
  end

  // Free map and group summary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map   <= '1;
      group_free <= '1;
    end else begin
      for (int i = 0; i < BLOCKS; i++) begin
        if (found_valid && found_block == 9'(i)) begin
          free_map[i] <= 1'b0;
        end
        if (release_pending && release_pending_block == 9'(i)) begin
          free_map[i] <= 1'b1;
        end
      end

      // One cycle behind the map, so a search may pick a group just emptied
      for (int g = 0; g < GROUPS; g++) begin
        group_free[g] <= free_map[g * GROUP_BITS +: GROUP_BITS] != '0;
      end
    end
  end

  // Pool. The count and the flags are prepared for both outcomes of the
  // late take and then selected by it.
  assign pool_filled = pool_count + 3'(found_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_head  <= '0;
      pool_tail  <= '0;
      pool_count <= '0;
      available  <= 1'b0;
    end else begin
      if (found_valid) begin
        pool_tail <= pool_tail + 1'b1;
      end
      if (take) begin
        pool_head  <= pool_head + 1'b1;
        pool_count <= pool_filled - 1'b1;
        available  <= pool_filled > 3'd1;
      end else begin
        pool_count <= pool_filled;
        available  <= pool_filled != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found_valid) begin
      pool[pool_tail] <= found_block;
    end
  end

  assign block = pool[pool_head];

  // Free count, likewise
  assign count_less = free_count - 1'b1;
  assign count_more = free_count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 10'(BLOCKS);
      none_free  <= 1'b0;
    end else begin
      if (take) begin
        free_count <= count_less;
        none_free  <= free_count == 10'd1;
      end else if (release_valid) begin
        free_count <= count_more;
        none_free  <= 1'b0;
      end
    end
  end

  // Checks

  // The pool goes in as arguments, so that the assertions see sampled values
  function automatic logic pooled(
    input logic [8:0]                 candidate,
    input logic [POOL_DEPTH-1:0][8:0] entries,
    input logic [1:0]                 head,
    input logic [2:0]                 count
  );
    logic [1:0] distance;
    pooled = 1'b0;
    for (int k = 0; k < POOL_DEPTH; k++) begin
      distance = 2'(k) - head;
      if ({1'b0, distance} < count && entries[k] == candidate) begin
        pooled = 1'b1;
      end
    end
  endfunction

  // Assertions start after a reset held for 16 cycles, because a random start
  // state can break them, and at power-up the spine's reset registers can give
  // a short pulse while the logic around still holds its random state. The
  // specification's shortest reset is 21 cycles. The flags feed nothing, so
  // synthesis drops them.
  logic       reset_seen = 1'b0;
  logic [3:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 4'(reset_cycles != '1);
      reset_seen   <= reset_seen || (reset_cycles == '1);
    end else begin
      reset_cycles <= '0;
    end
  end

  // Taken from an empty pool
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1) !take || available);

  // Flags out of step with the counts
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1) available == (pool_count != '0) && none_free == (free_count == '0));

  // Double allocation
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1) !found_valid || (free_map[found_block] && !pooled(found_block, pool, pool_head, pool_count)));

  // FREE of a free block
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1) !release_pending || (!free_map[release_pending_block] && !pooled(release_pending_block, pool, pool_head, pool_count)));

  // WRITE of a free block
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1)
    !check_valid || (!free_map[check_block] && !pooled(check_block, pool, pool_head, pool_count) && !(release_pending && release_pending_block == check_block)));

endmodule
