// ============================================================================
// fde_transform_stage.sv : radix-2^2 delay feedback butterfly stage
// ============================================================================

module fde_transform_stage
  import fde_pkg::*;
#(
  parameter int STAGE = 0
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
  output logic [31:0] out_data,

  output logic [31:0] delay_write,
  input  logic [31:0] delay_read
);

  localparam int DELAY = 128 >> STAGE;
  localparam bit SECOND = (STAGE % 2) == 1;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  // The selects are registered one cycle early from the next point index to
  // keep their decoding off the adder path. The prediction is exact because
  // a frame that starts in the next cycle is at index 0 there, where no
  // butterfly is formed, and the kind changes only at a frame start.
  logic [1:0] next_position;
  logic       butterfly;
  logic       rotate;
  logic       scale;

  assign next_position = 2'((in_index + 8'd1) >> (7 - STAGE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly <= 1'b0;
      rotate    <= 1'b0;
      scale     <= 1'b0;
    end else begin
      butterfly <= in_valid && next_position[0];
      rotate    <= SECOND && next_position[1] && next_position[0];
      scale     <= (in_kind == FRAME_FORWARD) || ((in_kind == FRAME_CHANNEL) && (STAGE <= 2));
    end
  end

  // --------------------------------------------------------------------------
  // Sums and differences
  // --------------------------------------------------------------------------
  // The -j factor of the last quarter is applied by taking Q as the real
  // operand and subtracting I, so -I is never limited to 16 bits. The
  // rounding bit of a scaled stage goes into the adder itself (as a low bit
  // of both operands of a sum, and through one carry-save level with the
  // negation carry of a difference) to avoid an incrementer after it.
  function automatic logic signed [17:0] add(input logic signed [15:0] left, input logic signed [15:0] right, input logic round);
    add = 18'(({18'(left), round} + {18'(right), round}) >> 1);
  endfunction

  function automatic logic signed [17:0] subtract(input logic signed [15:0] left, input logic signed [15:0] right, input logic round);
    logic [17:0] first;
    logic [17:0] second;
    logic [17:0] third;
    logic [17:0] sum;
    logic [17:0] carry;
    first    = 18'(left);
    second   = ~18'(right);
    third    = {16'd0, round, !round};
    sum      = first ^ second ^ third;
    carry    = ((first & second) | (first & third) | (second & third)) << 1;
    subtract = sum + carry;
  endfunction

  logic signed [15:0] early_real;
  logic signed [15:0] early_imag;
  logic signed [15:0] late_real;
  logic signed [15:0] late_imag;
  logic signed [17:0] real_plus;
  logic signed [17:0] real_minus;
  logic signed [17:0] imag_plus;
  logic signed [17:0] imag_minus;
  logic signed [17:0] lower_imag;
  logic signed [17:0] upper_imag;

  assign early_real = delay_read[15:0];
  assign early_imag = delay_read[31:16];
  assign late_real  = rotate ? in_data[31:16] : in_data[15:0];
  assign late_imag  = rotate ? in_data[15:0] : in_data[31:16];

  assign real_plus  = add(early_real, late_real, scale);
  assign real_minus = subtract(early_real, late_real, scale);
  assign imag_plus  = add(early_imag, late_imag, scale);
  assign imag_minus = subtract(early_imag, late_imag, scale);
  assign lower_imag = rotate ? imag_minus : imag_plus;
  assign upper_imag = rotate ? imag_plus : imag_minus;

  // --------------------------------------------------------------------------
  // Scaling and saturation
  // --------------------------------------------------------------------------
  function automatic logic [15:0] limit(input logic signed [17:0] sum, input logic halve);
    logic signed [17:0] value;
    if (halve) begin
      value = sum >>> 1;
    end else begin
      value = sum;
    end
    if (value > 18'sd32767) begin
      limit = 16'h7FFF;
    end else if (value < -18'sd32768) begin
      limit = 16'h8000;
    end else begin
      limit = value[15:0];
    end
  endfunction

  logic [31:0] lower;
  logic [31:0] upper;

  assign lower = {limit(lower_imag, scale), limit(real_plus, scale)};
  assign upper = {limit(upper_imag, scale), limit(real_minus, scale)};

  // --------------------------------------------------------------------------
  // Output and feedback registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (butterfly) begin
      out_data    <= lower;
      delay_write <= upper;
    end else begin
      out_data    <= delay_read;
      delay_write <= in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------
  fde_transform_tracker #(
    .LENGTH (DELAY + 1)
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
