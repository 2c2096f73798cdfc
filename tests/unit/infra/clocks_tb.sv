// ============================================================================
// clocks_tb.sv : divided clock phase, reset synchronizer and test mode
// ============================================================================

`timescale 1ns / 1ps

module clocks_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real SMP_PERIOD  = 12.5;
  localparam real HCLK_PERIOD = 20.0;

  int seed;
  int errors;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------
  logic       clk_smp   = 1'b0;
  logic       hclk      = 1'b0;
  logic       rst_smp_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       clk_eq;
  logic       clk_blk;
  logic       hclk_int;
  logic       smp_reset_n;
  logic [1:0] phase;

  initial begin
    forever begin
      #(SMP_PERIOD / 2.0);
      clk_smp = !clk_smp;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = !hclk;
    end
  end

  fde_clocks dut (
    .clk_smp     (clk_smp),
    .hclk        (hclk),
    .rst_smp_n   (rst_smp_n),
    .test_mode   (test_mode),
    .clk_eq      (clk_eq),
    .clk_blk     (clk_blk),
    .hclk_int    (hclk_int),
    .smp_reset_n (smp_reset_n),
    .phase       (phase)
  );

  // ---------------------------------------------------------------------------
  // Edge bookkeeping
  // ---------------------------------------------------------------------------
  // edges counts clk_smp rising edges since the synchronized release, so the
  // counter value after edge n is n mod 4.
  logic    reset_seen = 1'b0;
  int      edges;
  int      eq_edges;
  int      blk_edges;
  realtime smp_rise;
  realtime eq_rise;
  realtime blk_rise;
  logic    released;

  initial begin
    edges     = 0;
    eq_edges  = 0;
    blk_edges = 0;
    released  = 1'b0;
    smp_rise  = 0.0;
  end

  always @(posedge clk_smp) begin
    smp_rise = $realtime;
    if (released) begin
      edges++;
    end
  end

  always @(posedge smp_reset_n) begin
    if (!test_mode) begin
      released  = 1'b1;
      edges     = 0;
      eq_edges  = 0;
      blk_edges = 0;
    end
  end

  always @(negedge smp_reset_n) begin
    released = 1'b0;
  end

  // In functional mode each divided clock rises with clk_smp, in the cycle
  // after the counter values that enable it.
  // Rises are judged once the gate latches have been open in reset, since
  // before that they may hold any value.
  always @(posedge clk_eq) begin
    eq_rise = $realtime;
    if (!test_mode && clk_eq === 1'b1 && reset_seen) begin
      eq_edges++;
      if ($realtime != smp_rise) begin
        fail("clk_eq rises apart from clk_smp");
      end
      if (!released || edges % 2 != 0 || edges == 0) begin
        fail($sformatf("clk_eq rises at clk_smp edge %0d after the release", edges));
      end
    end
  end

  always @(posedge clk_blk) begin
    blk_rise = $realtime;
    if (!test_mode && clk_blk === 1'b1 && reset_seen) begin
      blk_edges++;
      if ($realtime != smp_rise) begin
        fail("clk_blk rises apart from clk_smp");
      end
      if (!released || edges % 4 != 0 || edges == 0) begin
        fail($sformatf("clk_blk rises at clk_smp edge %0d after the release", edges));
      end
    end
  end

  always @(negedge clk_eq) begin
    if ($realtime - eq_rise != SMP_PERIOD / 2.0) begin
      fail($sformatf("clk_eq high for %0.3f ns", $realtime - eq_rise));
    end
  end

  always @(negedge clk_blk) begin
    if ($realtime - blk_rise != SMP_PERIOD / 2.0) begin
      fail($sformatf("clk_blk high for %0.3f ns", $realtime - blk_rise));
    end
  end

  // Every edge is counted, so a missing one shows at the next clk_smp edge.
  always @(negedge clk_smp) begin
    if (released && !test_mode) begin
      if (phase !== 2'(edges % 4)) begin
        fail($sformatf("phase %0d at edge %0d", phase, edges));
      end
      if (eq_edges != edges / 2 || blk_edges != edges / 4) begin
        fail($sformatf("%0d clk_eq and %0d clk_blk edges after %0d clk_smp edges", eq_edges, blk_edges,
                       edges));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Domain crossing order
  // ---------------------------------------------------------------------------
  // A divided-clock register must take the value that a clk_smp register had
  // before their common edge, as the timed paths assume.
  logic [7:0] smp_count  = 8'd0;
  logic [7:0] smp_held   = 8'd0;
  logic [7:0] eq_copy    = 8'd0;
  logic [7:0] blk_copy   = 8'd0;
  logic [7:0] eq_expect  = 8'd0;
  logic [7:0] blk_expect = 8'd0;

  always @(posedge clk_smp) begin
    smp_count <= smp_count + 8'd1;
  end

  always @(posedge clk_eq) begin
    eq_copy   <= smp_count;
    eq_expect = smp_held;
  end

  always @(posedge clk_blk) begin
    blk_copy   <= smp_count;
    blk_expect = smp_held;
  end

  always @(negedge clk_smp) begin
    if (eq_copy !== eq_expect || blk_copy !== blk_expect) begin
      fail("divided-clock register took a value from after the common edge");
    end
    smp_held = smp_count;
  end

  // ---------------------------------------------------------------------------
  // Unknown values
  // ---------------------------------------------------------------------------
  always @(negedge clk_smp) begin
    if (reset_seen && ($isunknown(clk_eq) || $isunknown(clk_blk) || $isunknown(smp_reset_n) ||
                       $isunknown(phase) || $isunknown(hclk_int))) begin
      fail("unknown clock, reset or phase");
    end
    if (!rst_smp_n) begin
      reset_seen = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic check_release(input realtime offset);
    realtime release_time;
    int      release_edge;
    #(offset);
    release_time = $realtime;
    rst_smp_n    = 1'b1;

    // the synchronized release comes on the second clk_smp edge
    release_edge = 0;
    while (!smp_reset_n) begin
      @(posedge clk_smp);
      release_edge++;
      #0.001;
      if (release_edge > 3) begin
        fail("no synchronized release");
        break;
      end
    end
    if (release_edge != 2 && !(release_edge == 3 && smp_rise - release_time < 0.002)) begin
      fail($sformatf("synchronized release at clk_smp edge %0d", release_edge));
    end

    // first divided edges: clk_eq on the second edge, clk_blk on the fourth
    repeat (2) @(posedge clk_smp);
    #0.001;
    if (eq_edges != 1 || blk_edges != 0) begin
      fail($sformatf("after 2 edges: %0d clk_eq and %0d clk_blk edges", eq_edges, blk_edges));
    end
    repeat (2) @(posedge clk_smp);
    #0.001;
    if (eq_edges != 2 || blk_edges != 1) begin
      fail($sformatf("after 4 edges: %0d clk_eq and %0d clk_blk edges", eq_edges, blk_edges));
    end
  endtask

  task automatic assert_reset(input realtime offset);
    #(offset);
    rst_smp_n = 1'b0;
    #0.001;
    if (smp_reset_n) begin
      fail("reset not asserted at once");
    end
    eq_edges  = 0;
    blk_edges = 0;
    repeat (8) begin
      @(negedge clk_smp);
      #0.001;
      if (phase !== 2'd0 || clk_eq !== 1'b0 || clk_blk !== 1'b0) begin
        fail("divided clocks or phase running in reset");
      end
    end
    if (eq_edges != 0 || blk_edges != 0) begin
      fail("divided clock edges in reset");
    end
  endtask

  // The reset falls before the first clock edge so that it acts on whatever
  // state the registers start in.
  initial begin
    #0.5;
    rst_smp_n = 1'b0;
    #0.5;
    if (hclk_int !== hclk) begin
      fail("hclk_int is not hclk in functional mode");
    end

    // releases and assertions at many offsets within the clk_smp cycle
    #(10.0 * SMP_PERIOD);
    for (int trial = 0; trial < 200; trial++) begin
      check_release(0.001 * ($urandom % 12500));
      repeat (4 + $urandom % 40) @(posedge clk_smp);
      assert_reset(0.001 * ($urandom % 12500));
      repeat ($urandom % 4) @(posedge clk_smp);
    end

    // test mode: every gate passes clk_smp and the reset is not synchronized
    @(negedge clk_smp);
    test_mode = 1'b1;
    rst_smp_n = 1'b1;
    #0.001;
    if (!smp_reset_n) begin
      fail("reset synchronized in test mode");
    end
    for (int cycle = 0; cycle < 40; cycle++) begin
      #(0.001 * (1 + $urandom % 12498));
      if (clk_eq !== clk_smp || clk_blk !== clk_smp || hclk_int !== clk_smp) begin
        fail("test mode clocks do not follow clk_smp");
      end
    end
    rst_smp_n = 1'b0;
    #0.001;
    if (smp_reset_n) begin
      fail("reset not passed in test mode");
    end
    rst_smp_n = 1'b1;
    #0.001;
    if (!smp_reset_n) begin
      fail("reset release not passed in test mode");
    end

    // back to functional mode: hclk_int follows hclk again
    @(negedge clk_smp);
    test_mode = 1'b0;
    rst_smp_n = 1'b0;
    repeat (40) begin
      #(0.001 * (1 + $urandom % 12498));
      if (hclk_int !== hclk) begin
        fail("hclk_int is not hclk in functional mode");
      end
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000.0;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
