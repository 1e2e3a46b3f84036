// Spare blocks that a bank holds ahead of the updates and fills that spill
module l2p_spare_pool #(
  parameter int SLOTS = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  // promise to a new update
  input  logic             promise,
  input  logic             keep_last,
  output logic             promise_ok,
  output logic [2:0]       promise_slot,

  // stage 6
  input  logic [SLOTS-1:0] release_mask,
  input  logic [SLOTS-1:0] take_mask,
  input  logic [2:0]       promised_slot,
  output logic [8:0]       promised_block,
  output logic             free_ok,
  output logic [2:0]       free_slot,
  output logic [8:0]       free_block,

  // refill from the allocator
  output logic             ask,
  input  logic             asked,
  input  logic             granted,
  input  logic [8:0]       granted_block,
  input  logic             refused
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  // After SPARE_NONE we wait this long before asking again
  localparam int BACKOFF = 255;

  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] promised;
  logic [8:0]       block [SLOTS];
  logic [3:0]       asking;
  logic [7:0]       backoff;

  logic [SLOTS-1:0] offered;
  logic             low_found;
  logic [2:0]       low_slot;
  logic             high_found;
  logic [2:0]       high_slot;
  logic             empty_found;
  logic [2:0]       empty_slot;
  logic [3:0]       held_count;

  // Candidates
  always_comb begin
    offered = held & ~promised;
    low_found = 1'b0;
    low_slot = '0;
    high_found = 1'b0;
    high_slot = '0;
    empty_found = 1'b0;
    empty_slot = '0;
    held_count = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (offered[i]) begin
        low_found = 1'b1;
        low_slot = 3'(i);
      end
      if (!held[i]) begin
        empty_found = 1'b1;
        empty_slot = 3'(i);
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (offered[i]) begin
        high_found = 1'b1;
        high_slot = 3'(i);
      end
      held_count = held_count + {3'd0, held[i]};
    end
  end

  // A stage 6 take uses the highest free spare and a promise the lowest.
  // When only one is free and stage 6 may need it, the promise is refused.
  assign promise_ok = low_found && !(keep_last && low_slot == high_slot);
  assign promise_slot = low_slot;
  assign free_ok = high_found;
  assign free_slot = high_slot;
  assign free_block = block[SLOT_BITS'(high_slot)];
  assign promised_block = block[SLOT_BITS'(promised_slot)];
  assign ask = (32'(held_count) + 32'(asking) < SLOTS) && backoff == '0;

  // Slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      promised <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (take_mask[i]) begin
          held[i] <= 1'b0;
          promised[i] <= 1'b0;
        end else if (release_mask[i]) begin
          promised[i] <= 1'b0;
        end else if (promise && promise_ok && promise_slot == 3'(i)) begin
          promised[i] <= 1'b1;
        end
        if (granted && empty_slot == 3'(i)) begin
          held[i] <= 1'b1;
          promised[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      block[SLOT_BITS'(empty_slot)] <= granted_block;
    end
  end

  // Requests in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asking <= '0;
      backoff <= '0;
    end else begin
      asking <= asking + {3'd0, asked} - {3'd0, granted | refused};
      if (refused) begin
        backoff <= 8'(BACKOFF);
      end else if (backoff != '0) begin
        backoff <= backoff - 1'b1;
      end
    end
  end

  // Slot numbers are 3 bits wide for every depth
  logic unused_slot_bits;

  assign unused_slot_bits = ^promised_slot;

  // Checks
  // The checks start after a reset held for 16 cycles, because a random start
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!granted || empty_found);
      assert (!(granted && refused));
      assert ((take_mask & ~held) == '0);
      assert ((release_mask & ~promised) == '0);
    end
  end

endmodule
