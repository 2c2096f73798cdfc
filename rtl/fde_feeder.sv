// ============================================================================
// fde_feeder.sv : transform engine input for every frame kind
// ============================================================================

module fde_feeder
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        feed_start,
  input  logic        feed_channel,
  input  logic [3:0]  feed_tag,
  input  logic        inverse_start,
  input  logic [3:0]  inverse_tag,
  input  logic [31:0] weighting_data,

  output logic        ring_csb1,
  output logic [8:0]  ring_addr1,
  input  logic [23:0] ring_dout1,

  output logic [4:0]  acc_index,
  input  logic [25:0] acc_value_i,
  input  logic [25:0] acc_value_q,
  input  logic        accumulators_complete,

  output logic [5:0]  estimator_tap_index,
  input  logic [31:0] estimator_tap_value,

  output logic        tap_load,
  output logic [5:0]  tap_index,
  output logic [31:0] tap_value,

  output logic        in_start,
  output frame_kind_t in_kind,
  output logic [3:0]  in_tag,
  output logic [31:0] in_data
);

  localparam logic [7:0] TAIL_POINT = 8'(256 - EXCESS_SPAN);

  // ---------------------------------------------------------------------------
  // Point counter and ring read
  // ---------------------------------------------------------------------------
  // A forward frame takes ring sample (t + E) mod 256 at point t, so the
  // tail samples enter last.
  logic       point_valid;
  logic       point_channel;
  logic [7:0] point;
  logic [7:0] sample;
  logic [3:0] tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid   <= 1'b0;
      point_channel <= 1'b0;
      point         <= 8'd0;
      sample        <= 8'd0;
      tag           <= 4'd0;
    end else if (feed_start) begin
      point_valid   <= 1'b1;
      point_channel <= feed_channel;
      point         <= 8'd0;
      sample        <= 8'(EXCESS_SPAN);
      tag           <= feed_tag;
    end else if (point_valid) begin
      point  <= point + 8'd1;
      sample <= sample + 8'd1;
      if (point == 8'd255) begin
        point_valid <= 1'b0;
      end
    end
  end

  assign ring_csb1  = !(point_valid && !point_channel);
  assign ring_addr1 = {tag[0], sample};

  // ---------------------------------------------------------------------------
  // Read stage and lookup index
  // ---------------------------------------------------------------------------
  // The lookup index addresses the accumulators in a forward frame, one
  // cycle before the engine input.
  logic        read_valid;
  logic        read_channel;
  logic [7:0]  read_point;
  logic        lookup_valid;
  logic        lookup_channel;
  logic [7:0]  lookup_point;
  logic [5:0]  lookup_index;
  logic [23:0] ring_sample;
  logic [31:0] tap_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      read_channel   <= 1'b0;
      read_point     <= 8'd0;
      lookup_valid   <= 1'b0;
      lookup_channel <= 1'b0;
      lookup_point   <= 8'd0;
      lookup_index   <= 6'd0;
    end else begin
      read_valid     <= point_valid;
      read_channel   <= point_channel;
      read_point     <= point;
      lookup_valid   <= read_valid;
      lookup_channel <= read_channel;
      lookup_point   <= read_point;
      if (read_channel) begin
        lookup_index <= read_point[5:0];
      end else begin
        lookup_index <= {1'b0, read_point[4:0] + 5'(EXCESS_SPAN)};
      end
    end
  end

  // The macro's read data is valid only around the edge that ends the cycle
  // after the read, so it is captured there with no logic in front.
  // The estimator registers its tap select, so the index goes out from the
  // point counter, as the ring address does, and the tap reaches the lookup
  // stage together with the ring sample.
  always_ff @(posedge clk) begin
    ring_sample <= ring_dout1;
    tap_sample  <= estimator_tap_value;
  end

  assign acc_index           = lookup_index[4:0];
  assign estimator_tap_index = point[5:0];

  // ---------------------------------------------------------------------------
  // Sample scaling and tail add
  // ---------------------------------------------------------------------------
  logic        tail;
  logic [31:0] forward_word;
  logic [31:0] channel_word;

  assign tail = !lookup_channel && lookup_point >= TAIL_POINT;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [11:0] received;
    logic signed [25:0] accumulator;
    logic signed [26:0] sum;

    assign received    = ring_sample[12 * part +: 12];
    assign accumulator = (part == 0) ? acc_value_i : acc_value_q;
    assign sum         = 27'(received) * 27'sd8 + (tail ? 27'(accumulator) : 27'sd0);

    // sat16
    assign forward_word[16 * part +: 16] = (sum[26:15] == {12{sum[15]}}) ? sum[15:0] : (sum[26] ? 16'h8000 : 16'h7FFF);
  end

  assign channel_word = (lookup_point < 8'(TAPS)) ? tap_sample : 32'd0;

  // ---------------------------------------------------------------------------
  // Engine input register
  // ---------------------------------------------------------------------------
  logic        input_valid;
  logic        input_start;
  logic        input_channel;
  logic [31:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      input_start   <= 1'b0;
      input_channel <= 1'b0;
      tap_load      <= 1'b0;
      tap_index     <= 6'd0;
    end else begin
      input_valid   <= lookup_valid;
      input_start   <= lookup_valid && lookup_point == 8'd0;
      input_channel <= lookup_channel;
      tap_load      <= lookup_valid && lookup_channel && lookup_point < 8'(TAPS);
      tap_index     <= lookup_point[5:0];
    end
  end

  always_ff @(posedge clk) begin
    input_data <= lookup_channel ? channel_word : forward_word;
  end

  assign tap_value = input_data;

  // An inverse frame comes straight from the weighting, whose bin 0 is
  // presented in the cycle of inverse_start.
  assign in_start = input_start || inverse_start;
  assign in_tag   = inverse_start ? inverse_tag : tag;
  assign in_data  = input_valid ? input_data : weighting_data;

  always_comb begin
    if (inverse_start) begin
      in_kind = FRAME_INVERSE;
    end else if (input_channel) begin
      in_kind = FRAME_CHANNEL;
    end else begin
      in_kind = FRAME_FORWARD;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // verilator lint_off SYNCASYNCNET
  always @(posedge clk) begin
    if (rst_n && lookup_valid && tail) begin
      tail_complete : assert (accumulators_complete)
        else $error("tail sample %0d fed before the accumulators were complete", lookup_index[4:0]);
    end
    if (rst_n && inverse_start) begin
      inverse_alone : assert (!input_valid)
        else $error("inverse frame started while the feeder was busy");
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
