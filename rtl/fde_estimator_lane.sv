// ============================================================================
// fde_estimator_lane.sv : estimator lane, tap prediction and update
// ============================================================================

module fde_estimator_lane (
  input  logic signed [20:0] tap_i,
  input  logic signed [20:0] tap_q,
  input  logic [8:0]         point,
  input  logic [2:0]         update_point,
  input  logic               decisions_valid,
  input  logic [2:0]         low_enable,
  input  logic               update,
  input  logic signed [16:0] step_sum,
  input  logic signed [16:0] step_difference,
  output logic [3:0][16:0]   terms_i,
  output logic [3:0][16:0]   terms_q,
  output logic [3:0]         carries_i,
  output logic [3:0]         carries_q,
  output logic signed [20:0] next_i,
  output logic signed [20:0] next_q
);

  // A point is {word, Q digits, I digits}. Digit p set stands for +2^p and
  // clear for -2^p, and a level times its shift is the sum of the digits in
  // use. A word point uses digit 3 alone, and a decision uses digits
  // 3 - modulation to 3 (low_enable).

  // The adders are ripple chains written out as gates, because a clk_blk
  // cycle has time for them and the mapped carry-lookahead trees are larger.
  function automatic logic [21:0] ripple(input logic [21:0] a, input logic [21:0] b, input logic carry_in);
    logic carry;
    carry = carry_in;
    for (int k = 0; k < 22; k++) begin
      ripple[k] = a[k] ^ b[k] ^ carry;
      carry = (a[k] & b[k]) | (carry & (a[k] ^ b[k]));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Prediction terms
  // --------------------------------------------------------------------------
  // The accumulator takes minus the prediction, so digit pair (dI, dQ) adds
  // -(dI h_i - dQ h_q) and -(dQ h_i + dI h_q). That is one of h_i + h_q and
  // h_i - h_q for each part, negated by one's complement and a carry. A term
  // is sent with its sign bit inverted (value + 2^16), and the accumulator
  // base takes the bias of all terms back.
  logic signed [15:0] h_i;
  logic signed [15:0] h_q;
  logic [16:0]        h_sum;
  logic [16:0]        h_difference;
  logic               word;
  logic [3:0]         enable;

  assign h_i = tap_i[20:5];
  assign h_q = tap_q[20:5];
  assign h_sum = 17'(ripple(22'(h_i), 22'(h_q), 1'b0));
  assign h_difference = 17'(ripple(22'(h_i), ~22'(h_q), 1'b1));
  assign word = point[8];
  assign enable[3] = word || decisions_valid;
  assign enable[2:0] = (word || !decisions_valid) ? 3'b000 : low_enable;

  always_comb begin
    logic [16:0] real_value;
    logic [16:0] imag_value;
    logic        same;
    for (int p = 0; p < 4; p++) begin
      same = point[p] == point[4 + p];
      real_value = (same ? h_difference : h_sum) ^ {17{point[p]}};
      imag_value = (same ? h_sum : h_difference) ^ {17{point[4 + p]}};
      terms_i[p] = enable[p] ? {~real_value[16], real_value[15:0]} : 17'h10000;
      terms_q[p] = enable[p] ? {~imag_value[16], imag_value[15:0]} : 17'h10000;
      carries_i[p] = enable[p] && point[p];
      carries_q[p] = enable[p] && point[4 + p];
    end
  end

  // --------------------------------------------------------------------------
  // Update, g + (u conj(sign of point)), in units of g >> 3
  // --------------------------------------------------------------------------
  // With P = u_I + u_Q and D = u_I - u_Q, the step is (P, -D) for signs
  // (+, +), (D, P) for (+, -), (-D, -P) for (-, +) and (-P, D) for (-, -).
  logic               apply;
  logic               same_sign;
  logic               negate_i;
  logic               negate_q;
  logic [16:0]        step_i;
  logic [16:0]        step_q;
  logic signed [21:0] total_i;
  logic signed [21:0] total_q;

  assign apply = update && (update_point[2] || decisions_valid);
  assign same_sign = update_point[0] == update_point[1];
  assign negate_i = apply && !update_point[0];
  assign negate_q = apply && update_point[1];
  assign step_i = ((same_sign ? step_sum : step_difference) & {17{apply}}) ^ {17{negate_i}};
  assign step_q = ((same_sign ? step_difference : step_sum) & {17{apply}}) ^ {17{negate_q}};
  assign total_i = ripple(22'(tap_i), 22'($signed(step_i)), negate_i);
  assign total_q = ripple(22'(tap_q), 22'($signed(step_q)), negate_q);

  function automatic logic signed [20:0] saturate21(input logic signed [21:0] value);
    if (value[21] != value[20]) begin
      saturate21 = {value[21], {20{!value[21]}}};
    end else begin
      saturate21 = value[20:0];
    end
  endfunction

  assign next_i = saturate21(total_i);
  assign next_q = saturate21(total_q);

endmodule
