// ============================================================================
// fde_weights.sv : weight computer, one MMSE weight per bin
// ============================================================================

module fde_weights
  import fde_pkg::*;
(
  input  logic        clk_smp,
  input  logic        clk_blk,
  input  logic        rst_n,
  input  logic        noise_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] noise,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        start,
  output logic        chan_csb1,
  output logic [7:0]  chan_addr1,
  input  logic [31:0] chan_dout1,
  output logic        wgt_csb0,
  output logic        wgt_web0,
  output logic [7:0]  wgt_addr0,
  output logic [31:0] wgt_din0
);

  // Bin k is read from u_chan at the end of clk_blk cycle k + 1 after the
  // one that holds start and written to u_wgt WEIGHTS_DEPTH cycles later.
  // The arithmetic and the write registers take eight of them, and any more
  // are delay registers.
  localparam int NATURAL_DEPTH = 8;
  localparam int EXTRA_DEPTH   = WEIGHTS_DEPTH - NATURAL_DEPTH;

  // ==========================================================================
  // Sample clock side
  // ==========================================================================
  logic        start_1;
  logic        start_2;
  logic        start_3;
  logic [26:0] noise_hold;

  // start arrives in phase 0 and reaches the clk_blk edge from phase 3
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      start_1 <= 1'b0;
      start_2 <= 1'b0;
      start_3 <= 1'b0;
    end else begin
      start_1 <= start;
      start_2 <= start_1;
      start_3 <= start_2;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      noise_hold <= '0;
    end else if (noise_load) begin
      noise_hold <= noise[31:5];
    end
  end

  // ==========================================================================
  // Bin reads
  // ==========================================================================
  logic [26:0] noise_run;
  logic        valid_0;
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic        valid_5;
  logic        valid_6;

  always_ff @(posedge clk_blk or negedge rst_n) begin
    if (!rst_n) begin
      chan_csb1 <= 1'b1;
      valid_0   <= 1'b0;
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      valid_4   <= 1'b0;
      valid_5   <= 1'b0;
      valid_6   <= 1'b0;
    end else begin
      if (start_3) begin
        chan_csb1 <= 1'b0;
      end else if (chan_addr1 == 8'd255) begin
        chan_csb1 <= 1'b1;
      end
      valid_0 <= !chan_csb1;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge clk_blk) begin
    if (start_3) begin
      chan_addr1 <= 8'd0;
      noise_run  <= noise_hold;
    end else if (!chan_csb1) begin
      chan_addr1 <= chan_addr1 + 8'd1;
    end
  end

  // ==========================================================================
  // Denominator
  // ==========================================================================
  logic signed [15:0] hs_i_1;
  logic signed [15:0] hs_q_1;
  logic signed [15:0] hs_i_2;
  logic signed [15:0] hs_q_2;
  logic signed [15:0] hs_i_3;
  logic signed [15:0] hs_q_3;
  logic signed [15:0] hs_i_4;
  logic signed [15:0] hs_q_4;
  logic [31:0]        power_2;
  logic [31:0]        denominator;

  always_ff @(posedge clk_blk) begin
    hs_i_1  <= chan_dout1[15:0];
    hs_q_1  <= chan_dout1[31:16];
    hs_i_2  <= hs_i_1;
    hs_q_2  <= hs_q_1;
    hs_i_3  <= hs_i_2;
    hs_q_3  <= hs_q_2;
    hs_i_4  <= hs_i_3;
    hs_q_4  <= hs_q_3;
    power_2 <= 32'(hs_i_1 * hs_i_1) + 32'(hs_q_1 * hs_q_1);
  end

  // The sum stays below 2^31 + 2^27, so the clamp to 2^32 - 1 is never
  // reached and the sum is taken in 32 bits.
  assign denominator = power_2 + 32'(noise_run);

  // ==========================================================================
  // Leading one and table index
  // ==========================================================================
  logic [4:0]  exponent;
  logic [7:0]  index;
  logic [4:0]  exponent_3;
  logic [7:0]  index_3;
  logic        zero_3;

  always_comb begin
    exponent = '0;
    for (int b = 0; b < 32; b++) begin
      if (denominator[b]) begin
        exponent = 5'(b);
      end
    end
  end

  // the eight bits below the leading one, zeros shifted in from below
  assign index = 8'((denominator << (5'd31 - exponent)) >> 23);

  always_ff @(posedge clk_blk) begin
    exponent_3 <= exponent;
    index_3    <= index;
    zero_3     <= denominator == '0;
  end

  // ==========================================================================
  // Reciprocal and products
  // ==========================================================================
  logic [14:0]        reciprocal;
  logic [14:0]        reciprocal_4;
  logic [4:0]         exponent_4;
  logic               zero_4;
  logic signed [31:0] product_i_5;
  logic signed [31:0] product_q_5;
  logic [4:0]         exponent_5;
  logic               zero_5;
  logic signed [15:0] factor;

  fde_reciprocal u_reciprocal (
    .index (index_3),
    .value (reciprocal)
  );

  assign factor = $signed({1'b0, reciprocal_4});

  always_ff @(posedge clk_blk) begin
    reciprocal_4 <= reciprocal;
    exponent_4   <= exponent_3;
    zero_4       <= zero_3;
    product_i_5  <= 32'(hs_i_4 * factor);
    product_q_5  <= -32'(hs_q_4 * factor);
    exponent_5   <= exponent_4;
    zero_5       <= zero_4;
  end

  // ==========================================================================
  // Rounding shift and saturation
  // ==========================================================================
  // sh(v, e - 8) is taken as round(v x 2^8, e), which is exact for e < 8 as
  // well, and round(x, e) as ((2 x >> e) + 1) >> 1.
  function automatic logic signed [15:0] scale(input logic signed [31:0] product, input logic [4:0] shift);
    logic signed [40:0] wide;
    logic signed [40:0] rounded;
    wide = {product, 9'd0};
    rounded = ((wide >>> shift) + 41'sd1) >>> 1;
    if (rounded > 41'sd32767) begin
      scale = 16'sh7FFF;
    end else if (rounded < -41'sd32768) begin
      scale = 16'sh8000;
    end else begin
      scale = rounded[15:0];
    end
  endfunction

  logic [31:0] weight_6;

  always_ff @(posedge clk_blk) begin
    if (zero_5) begin
      weight_6 <= '0;
    end else begin
      weight_6 <= {scale(product_q_5, exponent_5), scale(product_i_5, exponent_5)};
    end
  end

  // ==========================================================================
  // Write port
  // ==========================================================================
  logic [31:0] weight_delay [EXTRA_DEPTH + 1];
  logic        valid_delay [EXTRA_DEPTH + 1];

  assign weight_delay[0] = weight_6;
  assign valid_delay[0] = valid_6;

  for (genvar k = 1; k <= EXTRA_DEPTH; k++) begin : g_delay
    always_ff @(posedge clk_blk or negedge rst_n) begin
      if (!rst_n) begin
        valid_delay[k] <= 1'b0;
      end else begin
        valid_delay[k] <= valid_delay[k - 1];
      end
    end

    always_ff @(posedge clk_blk) begin
      weight_delay[k] <= weight_delay[k - 1];
    end
  end

  always_ff @(posedge clk_blk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_csb0 <= 1'b1;
    end else begin
      wgt_csb0 <= !valid_delay[EXTRA_DEPTH];
    end
  end

  always_ff @(posedge clk_blk) begin
    wgt_din0 <= weight_delay[EXTRA_DEPTH];
    if (start_3) begin
      wgt_addr0 <= 8'd255;
    end else if (valid_delay[EXTRA_DEPTH]) begin
      wgt_addr0 <= wgt_addr0 + 8'd1;
    end
  end

  assign wgt_web0 = 1'b0;

endmodule
