// Reset synchronizers and the reset handshake of the crossing FIFO pair.
// Both reset pins are synchronized into both domains, and either reset stops
// both sides of both FIFOs. The core side then leads the two sides through
// STOP, CLEAR and RELEASE with a two-bit Gray command, and the fabric side
// follows one step at a time with its answer. A side clears its pointers
// only once the other has stopped, and runs again only once the other has
// cleared, so no pointer jumps while it is being sampled.
module l2p_reset_ctrl (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_pin_n,
  input  logic fab_rst_pin_n,

  // core domain
  output logic core_rst_n,
  output logic core_fab_reset,
  output logic core_run,
  output logic core_clear,

  // fabric domain
  output logic fab_rst_n,
  output logic fab_core_reset,
  output logic fab_run,
  output logic fab_clear,
  output logic fab_stopped
);

  localparam logic [1:0] RUN     = 2'b00;
  localparam logic [1:0] STOP    = 2'b01;
  localparam logic [1:0] CLEAR   = 2'b11;
  localparam logic [1:0] RELEASE = 2'b10;

  logic       core_fab_rst_n;
  logic       fab_core_rst_n;
  logic       core_view;
  logic       fab_view;
  logic       fab_request;
  logic       fab_request_synced;
  logic [1:0] command;
  logic [1:0] command_synced;
  logic [1:0] answer;
  logic [1:0] answer_synced;

  // Pin synchronizers
  l2p_sync u_core_own_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_pin_n),
    .q     (core_rst_n)
  );

  l2p_sync u_core_fab_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fab_rst_pin_n),
    .q     (core_fab_rst_n)
  );

  l2p_sync u_fab_own_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (fab_rst_pin_n),
    .q     (fab_rst_n)
  );

  l2p_sync u_fab_core_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (core_rst_pin_n),
    .q     (fab_core_rst_n)
  );

  assign core_fab_reset = !core_fab_rst_n;
  assign fab_core_reset = !fab_core_rst_n;
  assign core_view      = !core_rst_n || core_fab_reset;
  assign fab_view       = !fab_rst_n || fab_core_reset;

  // Handshake crossings
  // The handshake synchronizers have no reset, because a side that cleared
  // them at its own reset could take a stale STOP for an answer.
  always_ff @(posedge fab_clk) begin
    fab_request <= fab_view;
  end

  l2p_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fab_request),
    .q     (fab_request_synced)
  );

  l2p_sync #(
    .WIDTH (2)
  ) u_command_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (command),
    .q     (command_synced)
  );

  l2p_sync #(
    .WIDTH (2)
  ) u_answer_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (answer),
    .q     (answer_synced)
  );

  // Core side leads
  // A side's own reset forces STOP, which from RELEASE changes both bits.
  // The other side may then read RUN or CLEAR for a cycle, but it only
  // steps forward, and neither side clears a pointer that the other uses.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command <= STOP;
    end else begin
      case (command)
        RUN: begin
          if (core_view || fab_request_synced) begin
            command <= STOP;
          end
        end
        STOP: begin
          if (answer_synced == STOP) begin
            command <= CLEAR;
          end
        end
        CLEAR: begin
          if (answer_synced == CLEAR && !core_view && !fab_request_synced) begin
            command <= RELEASE;
          end
        end
        default: begin
          if (answer_synced == RELEASE) begin
            command <= RUN;
          end
        end
      endcase
    end
  end

  assign core_run   = (command == RUN) && (answer_synced == RUN) && !core_view;
  assign core_clear = command[1];

  // Fabric side follows one step at a time
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      answer <= STOP;
    end else if (command_synced != answer) begin
      case (answer)
        RUN:     answer <= STOP;
        STOP:    answer <= CLEAR;
        CLEAR:   answer <= RELEASE;
        default: answer <= RUN;
      endcase
    end
  end

  assign fab_run     = (answer == RUN) && (command_synced == RUN) && !fab_view;
  assign fab_clear   = answer[1];
  assign fab_stopped = (answer == STOP);

endmodule
