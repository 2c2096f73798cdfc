// ============================================================================
// fde_weighting.sv : per-bin weighting of the forward frame
// ============================================================================

module fde_weighting
  import fde_pkg::*;
(
  input  logic        clk_smp,
  input  logic        clk_eq,
  input  logic        rst_n,

  input  logic        start,

  output logic        freq_csb1,
  output logic [7:0]  freq_addr1,
  input  logic [31:0] freq_dout1,
  output logic        wgt_csb1,
  output logic [7:0]  wgt_addr1,
  input  logic [31:0] wgt_dout1,

  output logic [31:0] out_data
);

  // ---------------------------------------------------------------------------
  // Pipeline depth
  // ---------------------------------------------------------------------------
  // Bin k reaches the output register 12 clk_smp cycles after start; any
  // rest of WEIGHTING_DEPTH is made up by clk_smp delay registers.
  localparam int NATURAL_DEPTH = 12;
  localparam int EXTRA_DEPTH   = WEIGHTING_DEPTH - NATURAL_DEPTH;

  // ---------------------------------------------------------------------------
  // Radix-4 Booth products
  // ---------------------------------------------------------------------------
  // Each row enters with its sign bit inverted and without sign extension,
  // which the LIFT constants pay back.
  localparam logic [31:0] LIFT_DIRECT = 32'h5555_0000;
  localparam logic [33:0] LIFT_SUM    = 34'h2_AAAA_0000;

  // digit = {negative, two, one} of a three-bit window
  function automatic logic [2:0] booth_digit(input logic [2:0] window);
    booth_digit = {window[2], window == 3'b100 || window == 3'b011, window[1] ^ window[0]};
  endfunction

  function automatic logic [31:0] product16(input logic signed [15:0] multiplicand, input logic signed [15:0] multiplier);
    logic [2:0]         digit;
    logic signed [16:0] magnitude;
    logic signed [16:0] row;
    product16 = 32'd0 - LIFT_DIRECT;
    for (int position = 0; position < 8; position++) begin
      digit     = booth_digit({multiplier[2 * position + 1], multiplier[2 * position], (position == 0) ? 1'b0 : multiplier[2 * position - 1]});
      magnitude = digit[0] ? 17'(multiplicand) : (digit[1] ? 17'(multiplicand) <<< 1 : 17'sd0);
      row       = magnitude ^ {17{digit[2]}};
      product16 = product16 + (32'({!row[16], row[15:0]}) << (2 * position)) + (32'(digit[2]) << (2 * position));
    end
  endfunction

  function automatic logic [33:0] product17(input logic signed [16:0] multiplicand, input logic signed [16:0] multiplier);
    logic [2:0]         digit;
    logic signed [17:0] magnitude;
    logic signed [17:0] row;
    logic signed [17:0] extended;
    extended  = 18'(multiplier);
    product17 = 34'd0 - LIFT_SUM;
    for (int position = 0; position < 9; position++) begin
      digit     = booth_digit({extended[2 * position + 1], extended[2 * position], (position == 0) ? 1'b0 : extended[2 * position - 1]});
      magnitude = digit[0] ? 18'(multiplicand) : (digit[1] ? 18'(multiplicand) <<< 1 : 18'sd0);
      row       = magnitude ^ {18{digit[2]}};
      product17 = product17 + (34'({!row[17], row[16:0]}) << (2 * position)) + (34'(digit[2]) << (2 * position));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Bin reads (clk_smp)
  // ---------------------------------------------------------------------------
  logic       reading;
  logic [7:0] bin;
  logic       pair_phase;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      bin        <= 8'd0;
      pair_phase <= 1'b0;
    end else begin
      pair_phase <= start || !pair_phase;
      if (start) begin
        reading <= 1'b1;
        bin     <= 8'd0;
      end else if (reading) begin
        bin <= bin + 8'd1;
        if (bin == 8'd255) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign freq_csb1  = !reading;
  assign wgt_csb1   = !reading;
  assign freq_addr1 = bin;
  assign wgt_addr1  = bin;

  // ---------------------------------------------------------------------------
  // Read data capture (clk_smp)
  // ---------------------------------------------------------------------------
  logic [31:0] freq_newer;
  logic [31:0] freq_older;
  logic [31:0] wgt_newer;
  logic [31:0] wgt_older;

  always_ff @(posedge clk_smp) begin
    freq_newer <= freq_dout1;
    freq_older <= freq_newer;
    wgt_newer  <= wgt_dout1;
    wgt_older  <= wgt_newer;
  end

  // ---------------------------------------------------------------------------
  // Complex products (clk_eq)
  // ---------------------------------------------------------------------------
  // At each clk_eq edge the newer register holds an even bin and the older
  // one the bin before it, so a pair is two adjacent bins, odd one first.
  // Each complex product takes three real products.
  logic [31:0]        pair_freq [2];
  logic [31:0]        pair_wgt [2];
  logic signed [31:0] product_direct [2];
  logic signed [31:0] product_cross [2];
  logic signed [33:0] product_sum [2];
  logic [31:0]        weighted [2];

  always_ff @(posedge clk_eq) begin
    pair_freq[0] <= freq_older;
    pair_freq[1] <= freq_newer;
    pair_wgt[0]  <= wgt_older;
    pair_wgt[1]  <= wgt_newer;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic signed [15:0] freq_i;
    logic signed [15:0] freq_q;
    logic signed [15:0] wgt_i;
    logic signed [15:0] wgt_q;
    logic signed [16:0] freq_sum;
    logic signed [16:0] wgt_sum;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [33:0] sum_i;
    logic signed [33:0] sum_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [15:0] result_i;
    logic signed [15:0] result_q;

    // operands and their sums
    always_ff @(posedge clk_eq) begin
      freq_i   <= pair_freq[slot][15:0];
      freq_q   <= pair_freq[slot][31:16];
      wgt_i    <= pair_wgt[slot][15:0];
      wgt_q    <= pair_wgt[slot][31:16];
      freq_sum <= 17'($signed(pair_freq[slot][15:0])) + 17'($signed(pair_freq[slot][31:16]));
      wgt_sum  <= 17'($signed(pair_wgt[slot][15:0])) + 17'($signed(pair_wgt[slot][31:16]));
    end

    // real products
    always_ff @(posedge clk_eq) begin
      product_direct[slot] <= product16(freq_i, wgt_i);
      product_cross[slot]  <= product16(freq_q, wgt_q);
      product_sum[slot]    <= product17(freq_sum, wgt_sum);
    end

    // rounding at bit 13, then sat16
    assign sum_i    = 34'(product_direct[slot]) - 34'(product_cross[slot]) + 34'sd4096;
    assign sum_q    = product_sum[slot] - 34'(product_direct[slot]) - 34'(product_cross[slot]) + 34'sd4096;
    assign result_i = (sum_i[33:28] == {6{sum_i[28]}}) ? sum_i[28:13] : (sum_i[33] ? 16'sh8000 : 16'sh7FFF);
    assign result_q = (sum_q[33:28] == {6{sum_q[28]}}) ? sum_q[28:13] : (sum_q[33] ? 16'sh8000 : 16'sh7FFF);

    always_ff @(posedge clk_eq) begin
      weighted[slot] <= {result_q, result_i};
    end
  end

  // ---------------------------------------------------------------------------
  // Output (clk_smp)
  // ---------------------------------------------------------------------------
  // pair_phase is low in the cycles with phase[0] == 0, which take the odd bin
  // of the pair.
  logic [31:0] delay [EXTRA_DEPTH + 1];

  always_ff @(posedge clk_smp) begin
    delay[0] <= pair_phase ? weighted[1] : weighted[0];
  end

  for (genvar stage = 1; stage <= EXTRA_DEPTH; stage++) begin : g_delay
    always_ff @(posedge clk_smp) begin
      delay[stage] <= delay[stage - 1];
    end
  end

  assign out_data = delay[EXTRA_DEPTH];

endmodule
