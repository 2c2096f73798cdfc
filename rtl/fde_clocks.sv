// ============================================================================
// fde_clocks.sv : clock dividers, hclk test mux and reset synchronizer
// ============================================================================

module fde_clocks (
  input  logic       clk_smp,
  input  logic       hclk,
  input  logic       rst_smp_n,
  input  logic       test_mode,

  output logic       clk_eq,
  output logic       clk_blk,
  output logic       hclk_int,
  output logic       smp_reset_n,
  output logic [1:0] phase
);

  // ---------------------------------------------------------------------------
  // Reset synchronizer
  // ---------------------------------------------------------------------------
  logic reset_released;

  fde_sync u_rst_smp_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (1'b1),
    .q     (reset_released)
  );

  // The synchronizer is bypassed in scan mode so that the port controls every
  // reset directly.
  assign smp_reset_n = test_mode ? rst_smp_n : reset_released;

  // ---------------------------------------------------------------------------
  // Phase counter
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Divided clocks
  // ---------------------------------------------------------------------------
  // Each gate passes the clk_smp edge that ends a cycle in which its enable is
  // high, so clk_eq rises as the counter becomes 0 or 2 and clk_blk as it
  // becomes 0.
  logic enable_eq;
  logic enable_blk;

  assign enable_eq  = phase[0];
  assign enable_blk = (phase == 2'd3);

  fde_clock_gate u_gate_eq (
    .clk         (clk_smp),
    .enable      (enable_eq),
    .test_enable (test_mode),
    .gated_clk   (clk_eq)
  );

  fde_clock_gate u_gate_blk (
    .clk         (clk_smp),
    .enable      (enable_blk),
    .test_enable (test_mode),
    .gated_clk   (clk_blk)
  );

  // ---------------------------------------------------------------------------
  // Register clock
  // ---------------------------------------------------------------------------
  fde_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (clk_smp),
    .select  (test_mode),
    .clk_out (hclk_int)
  );

endmodule
