// No control output of the engine is unknown once its resets have been applied
module reset_tb;

  localparam realtime CorePeriod = 0.937ns;
  localparam realtime FabricPeriod = 1.25ns;
  localparam realtime ResetLength = 20ns;
  localparam realtime OpenTimeout = 3us;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic fab_rst_n = 1'bx;

  wire req_ready;
  wire resp_valid;
  wire fill_ready;
  wire evict_valid;
  wire [2:0] resp_status;
  wire [7:0] resp_tag;
  wire [31:0] resp_data;
  wire [11:0] evict_slot;
  wire evict_plain;
  wire evict_last;
  wire [127:0] evict_data;
  wire [8:0] scan_out;

  // Idle inputs
  // Nothing is offered and every output is taken, so that only the resets
  // decide the control outputs.
  l2p_engine dut (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .req_valid  (1'b0),
    .req_ready  (req_ready),
    .req_opcode (3'd0),
    .req_slot   (12'd0),
    .req_entry  (3'd0),
    .req_addr   (32'd0),
    .req_tag    (8'd0),
    .resp_valid (resp_valid),
    .resp_ready (1'b1),
    .resp_status(resp_status),
    .resp_tag   (resp_tag),
    .resp_data  (resp_data),
    .fill_valid (1'b0),
    .fill_ready (fill_ready),
    .fill_slot  (12'd0),
    .fill_plain (1'b0),
    .fill_last  (1'b0),
    .fill_data  (128'd0),
    .evict_valid(evict_valid),
    .evict_ready(1'b1),
    .evict_slot (evict_slot),
    .evict_plain(evict_plain),
    .evict_last (evict_last),
    .evict_data (evict_data),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  always #(CorePeriod / 2) core_clk = ~core_clk;

  // The fabric clock starts a third of a core cycle late, so that the two
  // clocks never share an edge at the start.
  initial begin
    #(CorePeriod / 3);
    forever #(FabricPeriod / 2) fab_clk = ~fab_clk;
  end

  // Watch
  // Each control output is checked a little after every edge of its own
  // clock, and on every change, from the end of the minimum reset on.
  logic watching = 1'b0;
  int unknown_count = 0;
  string phase = "start";

  task automatic report_unknown(string name, logic value);
    if (watching && $isunknown(value)) begin
      if (unknown_count < 10) begin
        $display("%t %s: %s is %b", $realtime, phase, name, value);
      end
      unknown_count++;
    end
  endtask

  always @(fab_clk or req_ready or resp_valid) begin
    #(1ps);
    report_unknown("req_ready", req_ready);
    report_unknown("resp_valid", resp_valid);
  end

  always @(core_clk or fill_ready or evict_valid) begin
    #(1ps);
    report_unknown("fill_ready", fill_ready);
    report_unknown("evict_valid", evict_valid);
  end

  task automatic wait_until_open(output bit opened);
    realtime start = $realtime;
    opened = 1'b0;
    while ($realtime - start < OpenTimeout) begin
      @(posedge core_clk);
      if (req_ready === 1'b1 && fill_ready === 1'b1) begin
        opened = 1'b1;
        $display("%t %s: ports open %0.1f ns after the reset ended", $realtime, phase,
                 ($realtime - start) / 1ns);
        return;
      end
    end
    $display("%t %s: ports still closed %0.1f ns after the reset ended (req_ready %b, fill_ready %b)",
             $realtime, phase, OpenTimeout / 1ns, req_ready, fill_ready);
  endtask

  initial begin
    bit opened;
    int failures;

    failures = 0;

    // Both resets from an unknown start
    // The design's assertions are held off until the resets have been applied
    // for their minimum length, because a partition's reset port is still
    // unknown while the pin reset travels through the synchronizers and the
    // spine, and a disable clause does not act on an unknown reset.
    phase = "both resets";
    $assertoff(0);
    #(CorePeriod / 5);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(ResetLength);
    $asserton(0);
    watching = 1'b1;
    report_unknown("req_ready", req_ready);
    report_unknown("resp_valid", resp_valid);
    report_unknown("fill_ready", fill_ready);
    report_unknown("evict_valid", evict_valid);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    wait_until_open(opened);
    if (!opened) failures++;

    // Core reset alone
    phase = "core reset";
    #(7ns);
    core_rst_n = 1'b0;
    #(ResetLength);
    core_rst_n = 1'b1;
    wait_until_open(opened);
    if (!opened) failures++;

    // Fabric reset alone
    phase = "fabric reset";
    #(7ns);
    fab_rst_n = 1'b0;
    #(ResetLength);
    fab_rst_n = 1'b1;
    wait_until_open(opened);
    if (!opened) failures++;

    #(100ns);
    if (unknown_count != 0) begin
      $display("%0d samples of a control output were unknown", unknown_count);
      failures++;
    end
    $display("%0d passed, %0d failed", 4 - failures, failures);
    if (failures != 0) begin
      $display("RESET FAIL");
      $fatal(1, "reset check failed");
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
