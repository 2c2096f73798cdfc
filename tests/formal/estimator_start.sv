// ============================================================================
// estimator_start.sv : estimator starts against the schedule
// ============================================================================

module estimator_start
  import fde_pkg::*;
(
  input logic        global_clock,
  input logic        reset_request,
  input logic        start_request,
  input logic        slot,
  input logic [1:0]  dec_region,
  input logic        decisions_valid,
  input logic [1:0]  modulation,
  input logic [3:0]  mu,
  input logic [23:0] ring_rd_data,
  input logic [7:0]  dec_dout1,
  input logic [5:0]  tap_index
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
  // Starts
  // --------------------------------------------------------------------------
  // A start comes in phase 0. The schedule starts the estimation of block
  // b+1 only after block b+2's channel frame, which follows the end of block
  // b's estimation, so no start comes between a start and its done.
  logic start;
  logic running;
  logic done;
  logic allowed;

`ifdef UNSCHEDULED
  assign allowed = 1'b1;
`else
  assign allowed = !running;
`endif

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      start   <= 1'b0;
      running <= 1'b0;
    end else begin
      start <= start_request && phase == 2'd3 && allowed && !start;
      if (start) begin
        running <= 1'b1;
      end else if (done) begin
        running <= 1'b0;
      end
    end
  end

  fde_estimator u_estimator (
    .clk_smp         (clk_smp),
    .clk_blk         (clk_blk),
    .rst_n           (rst_n),
    .phase           (phase),
    .start           (start),
    .slot            (slot),
    .dec_region      (dec_region),
    .decisions_valid (decisions_valid),
    .modulation      (modulation),
    .mu              (mu),
    .ring_rd_en      (),
    .ring_rd_addr    (),
    .ring_rd_data    (ring_rd_data),
    .dec_csb1        (),
    .dec_addr1       (),
    .dec_dout1       (dec_dout1),
    .tap_index       (tap_index),
    .tap_value       (),
    .busy            (),
    .done            (done),
    .word_read       (),
    .taps_valid      (),
    .noise           (),
    .estimates       ()
  );

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------
  // A start that finds the estimator idle is taken whether or not busy holds
  // the take, waiting and loading terms, so busy low at every start leaves
  // the design unchanged by their loss.
  always_comb begin
    if (rst_n && u_estimator.start_seen) begin
      idle_at_start : assert (!u_estimator.busy);
    end
    if (rst_n) begin
      start_taken : cover (u_estimator.start_seen);
    end
  end

endmodule
