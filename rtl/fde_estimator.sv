// ============================================================================
// fde_estimator.sv : channel estimator, sign-data LMS over the word
// ============================================================================

module fde_estimator
  import fde_pkg::*;
(
  input  logic        clk_smp,
  input  logic        clk_blk,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic        start,
  input  logic        slot,
  input  logic [1:0]  dec_region,
  input  logic        decisions_valid,
  input  logic [1:0]  modulation,
  input  logic [3:0]  mu,
  output logic        ring_rd_en,
  output logic [8:0]  ring_rd_addr,
  input  logic [23:0] ring_rd_data,
  output logic        dec_csb1,
  output logic [9:0]  dec_addr1,
  input  logic [7:0]  dec_dout1,
  input  logic [5:0]  tap_index,
  output logic [31:0] tap_value,
  output logic        busy,
  output logic        done,
  output logic        word_read,
  output logic        taps_valid,
  output logic [31:0] noise,
  output logic [15:0] estimates
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // Lane i holds taps i, i+LANES, ... in a ring of SWEEP registers that
  // turns by one every clk_blk cycle, so column c of a sweep presents tap
  // LANES c + i at the head of lane i. The point window is a ring of
  // LANES SWEEP + 1 entries that turns by LANES a cycle. It presents
  // x[n - l] and x[n - 1 - l] at fixed positions and moves on by one symbol
  // per sweep. The rings turn all the time, so a sweep begins when the tap
  // rings are at column 0.
  localparam int LANES        = ESTIMATOR_LANES;
  localparam int SWEEP        = ESTIMATOR_SWEEP;
  localparam int WINDOW       = LANES * SWEEP + 1;
  localparam int FULL_LANES   = TAPS - LANES * (SWEEP - 1);
  localparam int SWEEPS       = 33;
  localparam int SAMPLES      = 32;
  localparam int RING         = ring_length(SWEEP);
  localparam int RING_STEP    = modular_inverse(SWEEP, RING);
  localparam int LOAD         = larger((LANES - 1) * SWEEP, RING);
  localparam int WINDOW_FIRST = LOAD - (LANES - 1) * SWEEP;
  localparam int RING_FIRST   = LOAD - RING;
  localparam int LAUNCH       = positive_modulo(-LOAD - 4, SWEEP);

  localparam int ROTATION_BITS = $clog2(SWEEP);
  localparam int STEP_BITS     = $clog2(LOAD + SWEEP + 1);
  localparam int POSITION_BITS = $clog2(WINDOW);
  localparam int INDEX_BITS    = $clog2(RING);

  // Every cycle adds LANES terms at each digit p, each biased by 2^(16+p).
  localparam logic [26:0] BIAS = 27'(LANES * SWEEP * 15) << 16;

  // The word samples sit in a ring of RING registers that turns by one a
  // cycle. RING is prime to SWEEP, so sample k comes round to the head at
  // the first cycle of sweep k when it is loaded in the matching cycle.
  function automatic int ring_length(input int sweep_cycles);
    int length;
    length = SAMPLES;
    while (greatest_divisor(length, sweep_cycles) != 1) begin
      length++;
    end
    return length;
  endfunction

  function automatic int greatest_divisor(input int a, input int b);
    int x;
    int y;
    int r;
    x = a;
    y = b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return x;
  endfunction

  function automatic int modular_inverse(input int value, input int modulus);
    for (int k = 1; k < modulus; k++) begin
      if ((value * k) % modulus == 1) begin
        return k;
      end
    end
    return 1;
  endfunction

  function automatic int positive_modulo(input int value, input int modulus);
    return ((value % modulus) + modulus) % modulus;
  endfunction

  function automatic int larger(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // --------------------------------------------------------------------------
  // Points
  // --------------------------------------------------------------------------
  // {word, Q digits, I digits}, see fde_estimator_lane
  function automatic logic [8:0] decision_point(input logic [7:0] decision, input logic [1:0] order);
    logic [1:0] shift;
    shift = 2'd3 - order;
    decision_point = {1'b0, decision[7:4] << shift, decision[3:0] << shift};
  endfunction

  function automatic logic [8:0] word_point(input logic [4:0] symbol);
    word_point = {1'b1, !WORD_Q[symbol], 3'd0, !WORD_I[symbol], 3'd0};
  endfunction

  // ==========================================================================
  // Sample clock side
  // ==========================================================================
  logic        start_hold;
  logic        slot_hold;
  logic [1:0]  region_hold;
  logic        valid_hold;
  logic [1:0]  modulation_hold;
  logic [3:0]  mu_hold;
  logic [23:0] ring_sample;
  logic        done_event;
  logic        word_event;

  // start arrives in phase 0 and is held to the next clk_blk edge
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      start_hold <= 1'b0;
    end else if (start) begin
      start_hold <= 1'b1;
    end else if (phase == 2'd3) begin
      start_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (start) begin
      slot_hold       <= slot;
      region_hold     <= dec_region;
      valid_hold      <= decisions_valid;
      modulation_hold <= modulation;
      mu_hold         <= mu;
    end
  end

  // The ring read is made in phase 3 and its data is gone after the next
  // rising edge, so it is captured on clk_smp at the end of phase 0.
  always_ff @(posedge clk_smp) begin
    if (phase == 2'd0) begin
      ring_sample <= ring_rd_data;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      done      <= 1'b0;
      word_read <= 1'b0;
    end else begin
      done      <= done_event && phase == 2'd0;
      word_read <= word_event && phase == 2'd0;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  logic                     start_seen;
  logic                     waiting;
  logic                     loading;
  logic                     sweeping;
  logic                     take;
  logic                     launch;
  logic                     last_column;
  logic                     finish;
  logic [ROTATION_BITS-1:0] rotation;
  logic [STEP_BITS-1:0]     step;
  logic [5:0]               sweep;
  logic                     slot_run;
  logic [1:0]               region_run;
  logic                     valid_run;
  logic [1:0]               modulation_run;
  logic [3:0]               mu_run;

  assign take        = start_seen && !busy;
  assign launch      = (take || waiting) && rotation == ROTATION_BITS'(LAUNCH);
  assign last_column = rotation == ROTATION_BITS'(SWEEP - 1);
  assign finish      = sweeping && sweep == 6'(SWEEPS - 1) && last_column;

  always_ff @(posedge clk_blk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
    end else if (last_column) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + 1'b1;
    end
  end

  always_ff @(posedge clk_blk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      waiting    <= 1'b0;
      loading    <= 1'b0;
      sweeping   <= 1'b0;
      busy       <= 1'b0;
      step       <= '0;
      sweep      <= '0;
    end else begin
      start_seen <= start_hold;
      waiting    <= (take || waiting) && !launch;
      busy       <= take || waiting || loading || (sweeping && !finish);

      if (launch) begin
        loading <= 1'b1;
      end else if (step == STEP_BITS'(LOAD + SWEEP - 1)) begin
        loading <= 1'b0;
      end

      if (launch) begin
        step <= '0;
      end else if (loading) begin
        step <= step + 1'b1;
      end

      if (loading && step == STEP_BITS'(LOAD + 2)) begin
        sweeping <= 1'b1;
      end else if (finish) begin
        sweeping <= 1'b0;
      end

      if (!sweeping) begin
        sweep <= '0;
      end else if (last_column) begin
        sweep <= sweep + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_blk) begin
    if (take) begin
      slot_run       <= slot_hold;
      region_run     <= region_hold;
      valid_run      <= valid_hold;
      modulation_run <= modulation_hold;
      mu_run         <= mu_hold;
    end
  end

  // ==========================================================================
  // Loading
  // ==========================================================================
  // Step s reads window entry k = (LANES - 1 + LANES (s - WINDOW_FIRST)) mod
  // WINDOW, which holds x[224 - k], and ring sample (s - RING_FIRST)
  // RING_STEP mod RING. The data reaches the rings three cycles later, and
  // sweep 0 starts at step LOAD + 3, while the last window entries still
  // come in.
  logic                     window_step;
  logic                     ring_step;
  logic [POSITION_BITS-1:0] position;
  logic [INDEX_BITS-1:0]    ring_index;
  logic                     position_word;
  logic                     position_tap;
  logic                     position_read;
  logic                     ring_used;
  logic                     insert_1;
  logic                     word_1;
  logic                     read_1;
  logic                     sample_1;
  logic                     insert_2;
  logic                     word_2;
  logic                     read_2;
  logic                     sample_2;

  if (WINDOW_FIRST > 0) begin : g_window_late
    assign window_step = loading && step >= STEP_BITS'(WINDOW_FIRST);
  end else begin : g_window_early
    assign window_step = loading;
  end

  if (RING_FIRST > 0) begin : g_ring_late
    assign ring_step = loading && step >= STEP_BITS'(RING_FIRST) && step < STEP_BITS'(LOAD);
  end else begin : g_ring_early
    assign ring_step = loading && step < STEP_BITS'(LOAD);
  end

  // ring slots past the 32 samples hold nothing that is used
  if (RING > SAMPLES) begin : g_ring_spare
    assign ring_used = ring_index < INDEX_BITS'(SAMPLES);
  end else begin : g_ring_full
    assign ring_used = 1'b1;
  end

  assign position_word = position == '0;
  assign position_tap  = position < POSITION_BITS'(TAPS);
  assign position_read = !position_word && position_tap && valid_run;

  always_ff @(posedge clk_blk) begin
    if (launch) begin
      position   <= POSITION_BITS'(positive_modulo(LANES - 1 - LANES * WINDOW_FIRST, WINDOW));
      ring_index <= INDEX_BITS'(positive_modulo(-RING_FIRST * RING_STEP, RING));
    end else begin
      if (position >= POSITION_BITS'(WINDOW - LANES)) begin
        position <= position - POSITION_BITS'(WINDOW - LANES);
      end else begin
        position <= position + POSITION_BITS'(LANES);
      end
      if (ring_index >= INDEX_BITS'(RING - RING_STEP)) begin
        ring_index <= ring_index - INDEX_BITS'(RING - RING_STEP);
      end else begin
        ring_index <= ring_index + INDEX_BITS'(RING_STEP);
      end
    end
  end

  always_ff @(posedge clk_blk or negedge rst_n) begin
    if (!rst_n) begin
      insert_1   <= 1'b0;
      word_1     <= 1'b0;
      read_1     <= 1'b0;
      sample_1   <= 1'b0;
      insert_2   <= 1'b0;
      word_2     <= 1'b0;
      read_2     <= 1'b0;
      sample_2   <= 1'b0;
      dec_csb1   <= 1'b1;
      ring_rd_en <= 1'b0;
      word_event <= 1'b0;
    end else begin
      insert_1   <= window_step && position_tap;
      word_1     <= position_word;
      read_1     <= position_read;
      sample_1   <= ring_step && ring_used;
      insert_2   <= insert_1;
      word_2     <= word_1;
      read_2     <= read_1;
      sample_2   <= sample_1;
      dec_csb1   <= !(window_step && position_read);
      ring_rd_en <= ring_step && ring_used;
      word_event <= loading && step == STEP_BITS'(LOAD + 1);
    end
  end

  always_ff @(posedge clk_blk) begin
    dec_addr1    <= {region_run, 8'(224 - int'(position))};
    ring_rd_addr <= {slot_run, 3'b111, ring_index[4:0]};
  end

  // ==========================================================================
  // Rings
  // ==========================================================================
  logic [8:0]         window [WINDOW];
  logic [8:0]         window_entry;
  logic [23:0]        samples [RING];
  logic signed [20:0] taps_i [LANES][SWEEP];
  logic signed [20:0] taps_q [LANES][SWEEP];
  logic signed [20:0] next_i [LANES];
  logic signed [20:0] next_q [LANES];

  // A data entry read while the decisions are not valid is still written,
  // so that no word mark of an earlier estimation stays in the window.
  always_comb begin
    window_entry = window[LANES];
    if (insert_2) begin
      if (word_2) begin
        window_entry = word_point(5'd0);
      end else if (read_2) begin
        window_entry = decision_point(dec_dout1, modulation_run);
      end else begin
        window_entry = '0;
      end
    end else if (sweeping && last_column) begin
      window_entry = word_point(sweep[4:0] + 5'd1);
    end
  end

  always_ff @(posedge clk_blk) begin
    for (int p = 1; p < WINDOW; p++) begin
      window[p] <= window[(p + LANES) % WINDOW];
    end
    window[0] <= window_entry;
  end

  always_ff @(posedge clk_blk) begin
    for (int p = 0; p < RING - 1; p++) begin
      samples[p] <= samples[p + 1];
    end
    samples[RING - 1] <= samples[0];
    if (sample_2) begin
      samples[0] <= ring_sample;
    end
  end

  always_ff @(posedge clk_blk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        for (int k = 0; k < SWEEP; k++) begin
          taps_i[i][k] <= '0;
          taps_q[i][k] <= '0;
        end
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        for (int k = 0; k < SWEEP - 1; k++) begin
          taps_i[i][k] <= taps_i[i][k + 1];
          taps_q[i][k] <= taps_q[i][k + 1];
        end
        taps_i[i][SWEEP - 1] <= next_i[i];
        taps_q[i][SWEEP - 1] <= next_q[i];
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic signed [15:0]  error_i;
  logic signed [15:0]  error_q;
  logic signed [15:0]  scaled_i;
  logic signed [15:0]  scaled_q;
  logic signed [16:0]  step_sum;
  logic signed [16:0]  step_difference;
  logic [2:0]          low_enable;
  logic                updating;
  logic [3:0][16:0]    terms_i [LANES];
  logic [3:0][16:0]    terms_q [LANES];
  logic [3:0]          carries_i [LANES];
  logic [3:0]          carries_q [LANES];

  assign scaled_i        = error_i >>> mu_run;
  assign scaled_q        = error_q >>> mu_run;
  assign step_sum        = 17'(scaled_i) + 17'(scaled_q);
  assign step_difference = 17'(scaled_i) - 17'(scaled_q);
  assign updating        = sweeping && sweep != '0;

  // digit p of a decision is used when p >= 3 - modulation
  assign low_enable = {modulation_run != 2'd0, modulation_run[1], modulation_run == 2'd3};

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic update;

    // taps past L-1 sit in the last column of the upper lanes and stay zero
    assign update = updating && !(i >= FULL_LANES && last_column);

    fde_estimator_lane u_lane (
      .tap_i           (taps_i[i][0]),
      .tap_q           (taps_q[i][0]),
      .point           (window[i]),
      .update_point    ({window[i + 1][8], window[i + 1][7], window[i + 1][3]}),
      .decisions_valid (valid_run),
      .low_enable      (low_enable),
      .update          (update),
      .step_sum        (step_sum),
      .step_difference (step_difference),
      .terms_i         (terms_i[i]),
      .terms_q         (terms_q[i]),
      .carries_i       (carries_i[i]),
      .carries_q       (carries_q[i]),
      .next_i          (next_i[i]),
      .next_q          (next_q[i])
    );
  end

  // ==========================================================================
  // Prediction error
  // ==========================================================================
  // r8 - (sum >> 4) is taken as (16 r8 + 15 - sum) >> 4, so the sample
  // enters with the base at the first column of the sweep.
  logic [26:0]        lanes_i;
  logic [26:0]        lanes_q;
  logic [26:0]        accumulator_i;
  logic [26:0]        accumulator_q;
  logic [26:0]        base_i;
  logic [26:0]        base_q;
  logic [26:0]        total_i;
  logic [26:0]        total_q;
  logic signed [22:0] difference_i;
  logic signed [22:0] difference_q;

  function automatic logic signed [15:0] saturate16(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      saturate16 = 16'sh7FFF;
    end else if (value < -23'sd32768) begin
      saturate16 = 16'sh8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  always_comb begin
    lanes_i = '0;
    lanes_q = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int p = 0; p < 4; p++) begin
        lanes_i = lanes_i + (27'(terms_i[i][p]) << p) + (27'(carries_i[i][p]) << p);
        lanes_q = lanes_q + (27'(terms_q[i][p]) << p) + (27'(carries_q[i][p]) << p);
      end
    end
  end

  assign base_i = {{8{samples[0][11]}}, samples[0][11:0], 7'h0F} - BIAS;
  assign base_q = {{8{samples[0][23]}}, samples[0][23:12], 7'h0F} - BIAS;
  assign total_i = ((rotation == '0) ? base_i : accumulator_i) + lanes_i;
  assign total_q = ((rotation == '0) ? base_q : accumulator_q) + lanes_q;
  assign difference_i = 23'($signed(total_i) >>> 4);
  assign difference_q = 23'($signed(total_q) >>> 4);

  always_ff @(posedge clk_blk) begin
    accumulator_i <= total_i;
    accumulator_q <= total_q;
  end

  always_ff @(posedge clk_blk) begin
    if (sweeping && last_column) begin
      error_i <= saturate16(difference_i);
      error_q <= saturate16(difference_q);
    end
  end

  // ==========================================================================
  // Noise figure
  // ==========================================================================
  // The error of sample n is squared in the first two cycles of the next
  // sweep, I then Q. The square of the magnitude m is the sum over bits i of
  // m_i (2^(2i) + (m >> (i+1)) 2^(2i+2)), which takes about half the
  // partial products of a multiplier.
  logic signed [15:0] square_operand;
  logic [15:0]        magnitude;
  logic [36:0]        squares;
  logic [36:0]        energy;
  logic [31:0]        block_noise;
  logic [31:0]        noise_next;

  assign square_operand = (rotation == '0) ? error_i : error_q;
  assign magnitude = square_operand[15] ? 16'(-square_operand) : square_operand;

  always_comb begin
    squares = energy;
    for (int i = 0; i < 16; i++) begin
      squares = squares + (((37'(magnitude >> (i + 1)) << (2 * i + 2)) | (37'(1) << (2 * i))) & {37{magnitude[i]}});
    end
  end

  always_ff @(posedge clk_blk) begin
    if (launch) begin
      energy <= '0;
    end else if (updating && rotation <= ROTATION_BITS'(1)) begin
      energy <= squares;
    end
  end

  // N_f + ((N_b - N_f) >> 2) is (3 N_f + N_b) >> 2
  assign block_noise = energy[36:5];
  assign noise_next = 32'((34'(noise) + (34'(noise) << 1) + 34'(block_noise)) >> 2);

  always_ff @(posedge clk_blk or negedge rst_n) begin
    if (!rst_n) begin
      noise      <= '0;
      estimates  <= '0;
      taps_valid <= 1'b0;
      done_event <= 1'b0;
    end else begin
      done_event <= finish;
      if (finish) begin
        noise      <= noise_next;
        estimates  <= estimates + 1'b1;
        taps_valid <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Tap read for the channel frame
  // ==========================================================================
  // The index arrives a clk_smp cycle ahead of the read. It is decoded to
  // one-hot lane and column, the column is turned to the ring position that
  // holds it in the cycle of the read, and both are registered, so the read
  // itself is a single AND-OR. The rings turn at the clk_blk edge that ends
  // phase 3, so a select formed in phase 3 takes the next rotation.
  logic [ROTATION_BITS-1:0] read_rotation;
  logic [LANES-1:0]         lane_hot;
  logic [SWEEP-1:0]         column_hot;
  logic [SWEEP-1:0]         position_hot;
  logic [LANES-1:0]         lane_select;
  logic [SWEEP-1:0]         position_select;

  always_comb begin
    if (phase != 2'd3) begin
      read_rotation = rotation;
    end else if (last_column) begin
      read_rotation = '0;
    end else begin
      read_rotation = rotation + 1'b1;
    end
  end

  always_comb begin
    lane_hot = '0;
    column_hot = '0;
    for (int l = 0; l < TAPS; l++) begin
      if (tap_index == 6'(l)) begin
        lane_hot[l % LANES] = 1'b1;
        column_hot[l / LANES] = 1'b1;
      end
    end
    for (int k = 0; k < SWEEP; k++) begin
      position_hot[k] = '0;
      for (int r = 0; r < SWEEP; r++) begin
        if (read_rotation == ROTATION_BITS'(r)) begin
          position_hot[k] = column_hot[(k + r) % SWEEP];
        end
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    lane_select     <= lane_hot;
    position_select <= position_hot;
  end

  always_comb begin
    tap_value = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < SWEEP; k++) begin
        if (lane_select[i] && position_select[k]) begin
          tap_value = tap_value | {taps_q[i][k][20:5], taps_i[i][k][20:5]};
        end
      end
    end
  end

endmodule
