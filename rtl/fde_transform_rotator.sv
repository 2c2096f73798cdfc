// ============================================================================
// fde_transform_rotator.sv : pipelined twiddle multiplier after a stage pair
// ============================================================================

module fde_transform_rotator
  import fde_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [7:0]  in_index,
  input  frame_kind_t in_kind,
  input  logic [3:0]  in_tag,
  input  logic [31:0] in_data,

  output logic        out_valid,
  output logic [7:0]  out_index,
  output frame_kind_t out_kind,
  output logic [3:0]  out_tag,
  output logic [31:0] out_data
);

  // --------------------------------------------------------------------------
  // Twiddle lookup and operand sums
  // --------------------------------------------------------------------------
  // With k1 = wr (a + b), k2 = a (wi - wr) and k3 = b (wr + wi), the real
  // part is k1 - k3 and the imaginary part k1 + k2, so three products do the
  // work of four. The factors fit 16 bits because |wr| + |wi| <= 23,170.
  logic [31:0]        twiddle;
  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;

  fde_twiddle_rom #(
    .PAIR (PAIR)
  ) u_rom (
    .position (in_index[7 - 2 * PAIR:0]),
    .twiddle  (twiddle)
  );

  assign twiddle_real = twiddle[15:0];
  assign twiddle_imag = twiddle[31:16];

  logic signed [15:0] point_real;
  logic signed [15:0] point_imag;
  logic signed [16:0] point_sum;
  logic signed [15:0] factor_sum;
  logic signed [15:0] factor_real;
  logic signed [15:0] factor_imag;

  always_ff @(posedge clk) begin
    point_real  <= in_data[15:0];
    point_imag  <= in_data[31:16];
    point_sum   <= 17'(signed'(in_data[15:0])) + 17'(signed'(in_data[31:16]));
    factor_sum  <= twiddle_real;
    factor_real <= 16'(twiddle_imag - twiddle_real);
    factor_imag <= 16'(twiddle_real + twiddle_imag);
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------
  // Each factor is recoded into eight radix-4 Booth digits. The low and the
  // high four digits are summed here and joined in the next cycle, so that no
  // cycle holds a whole 16 x 16 multiply.
  function automatic logic signed [24:0] booth_half(input logic signed [16:0] operand, input logic [8:0] bits);
    logic signed [24:0] sum;
    logic signed [18:0] magnitude;
    logic signed [18:0] row;
    logic [2:0]         digit;
    sum = '0;
    for (int k = 0; k < 4; k++) begin
      digit = bits[2 * k +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 19'(operand);
        3'b011, 3'b100:                 magnitude = 19'(operand) <<< 1;
        default:                        magnitude = '0;
      endcase
      row = magnitude ^ {19{digit[2]}};
      sum = sum + (25'(row) <<< (2 * k)) + (25'(digit[2]) <<< (2 * k));
    end
    booth_half = sum;
  endfunction

  logic signed [24:0] sum_high;
  logic signed [24:0] sum_low;
  logic signed [24:0] real_high;
  logic signed [24:0] real_low;
  logic signed [24:0] imag_high;
  logic signed [24:0] imag_low;

  always_ff @(posedge clk) begin
    sum_high  <= booth_half(point_sum, factor_sum[15:7]);
    sum_low   <= booth_half(point_sum, {factor_sum[7:0], 1'b0});
    real_high <= booth_half(17'(point_real), factor_real[15:7]);
    real_low  <= booth_half(17'(point_real), {factor_real[7:0], 1'b0});
    imag_high <= booth_half(17'(point_imag), factor_imag[15:7]);
    imag_low  <= booth_half(17'(point_imag), {factor_imag[7:0], 1'b0});
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------
  logic signed [32:0] product_sum;
  logic signed [32:0] product_real;
  logic signed [32:0] product_imag;

  always_ff @(posedge clk) begin
    product_sum  <= (33'(sum_high) <<< 8) + 33'(sum_low);
    product_real <= (33'(real_high) <<< 8) + 33'(real_low);
    product_imag <= (33'(imag_high) <<< 8) + 33'(imag_low);
  end

  // --------------------------------------------------------------------------
  // Sum, rounding and saturation
  // --------------------------------------------------------------------------
  logic signed [32:0] result_real;
  logic signed [32:0] result_imag;

  assign result_real = product_sum - product_imag + 33'sd8192;
  assign result_imag = product_sum + product_real + 33'sd8192;

  function automatic logic [15:0] saturate(input logic signed [32:0] value);
    logic signed [18:0] shifted;
    shifted = 19'(value >>> 14);
    if (shifted > 19'sd32767) begin
      saturate = 16'h7FFF;
    end else if (shifted < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    out_data <= {saturate(result_imag), saturate(result_real)};
  end

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------
  fde_transform_tracker #(
    .LENGTH (4)
  ) u_tracker (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_index  (in_index),
    .in_kind   (in_kind),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_index (out_index),
    .out_kind  (out_kind),
    .out_tag   (out_tag)
  );

endmodule
