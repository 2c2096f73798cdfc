// ============================================================================
// weights_noise.sv : noise figure held through each weight run
// ============================================================================

module weights_noise (
  input logic        global_clock,
  input logic        reset_request,
  input logic        start_request,
  input logic        noise_request,
  input logic [31:0] noise,
  input logic [31:0] chan_dout1
);

  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------
  logic       clk_smp = 1'b0;
  logic       rst_n   = 1'b0;
  logic [1:0] phase;
  logic       blk_open;
  logic       clk_blk;

  always_ff @(posedge global_clock) begin
    clk_smp <= !clk_smp;
  end

  // asserted at any time, released at a clk_smp edge
  always_ff @(posedge clk_smp or posedge reset_request) begin
    if (reset_request) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // the clock gate passes the edge that ends phase 3
  always_ff @(negedge clk_smp) begin
    blk_open <= phase == 2'd3;
  end

  assign clk_blk = clk_smp && blk_open;

  // --------------------------------------------------------------------------
  // Starts and noise loads
  // --------------------------------------------------------------------------
  // A start comes in phase 0, once a block, and its run ends within the
  // block period. The schedule latches the noise figure at the end of a
  // channel frame, which never falls between a weight computer start and the
  // last u_wgt write of that run.
  logic start;
  logic noise_load;
  logic running;
  logic wgt_csb0;
  logic wgt_csb0_seen;
  logic allowed;

`ifdef UNSCHEDULED
  assign allowed = 1'b1;
`else
  assign allowed = !running && !start;
`endif

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      start         <= 1'b0;
      noise_load    <= 1'b0;
      running       <= 1'b0;
      wgt_csb0_seen <= 1'b1;
    end else begin
      start         <= start_request && phase == 2'd3 && !running && !start;
      noise_load    <= noise_request && allowed;
      wgt_csb0_seen <= wgt_csb0;
      if (start) begin
        running <= 1'b1;
      end else if (wgt_csb0 && !wgt_csb0_seen) begin
        running <= 1'b0;
      end
    end
  end

  fde_weights u_weights (
    .clk_smp    (clk_smp),
    .clk_blk    (clk_blk),
    .rst_n      (rst_n),
    .noise_load (noise_load),
    .noise      (noise),
    .start      (start),
    .chan_csb1  (),
    .chan_addr1 (),
    .chan_dout1 (chan_dout1),
    .wgt_csb0   (wgt_csb0),
    .wgt_web0   (),
    .wgt_addr0  (),
    .wgt_din0   ()
  );

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------
  // noise_run as it would be if it were loaded at every clk_blk edge but the
  // start edge. The denominator reads noise_run while valid_2 marks a bin in
  // power_2, and only such bins are written to u_wgt.
  logic [26:0] noise_every;

  always_ff @(posedge clk_blk) begin
    if (!u_weights.start_3) begin
      noise_every <= u_weights.noise_hold;
    end
  end

  always_comb begin
    if (rst_n && u_weights.valid_2) begin
      noise_held : assert (u_weights.noise_run == noise_every);
    end
    if (rst_n) begin
      bin_with_noise : cover (u_weights.valid_2 && u_weights.noise_run != '0);
    end
  end

endmodule
