// ============================================================================
// fde_slicer.sv : noise-predictive feedback slicer
// ============================================================================

module fde_slicer
  import fde_pkg::*;
(
  input  logic        clk_smp,
  input  logic        clk_eq,
  input  logic        rst_n,

  input  logic        start,
  input  logic        pass2,
  input  logic [1:0]  modulation,
  input  logic [31:0] coefs,
  input  logic        final_region,
  input  logic        weights_valid,

  output logic        time_rd_en,
  output logic [7:0]  time_rd_addr,
  input  logic [31:0] time_rd_data,

  output logic        wb_en,
  output logic [7:0]  wb_addr,
  output logic [31:0] wb_data,

  output logic        dec_csb0,
  output logic        dec_web0,
  output logic [9:0]  dec_addr0,
  output logic [7:0]  dec_din0,

  output logic        tail_valid,
  output logic [4:0]  tail_index,
  output logic [7:0]  tail_byte,
  output logic [1:0]  tail_modulation,
  output logic        tail_final,

  output logic [8:0]  soft_ready,
  output logic        busy,
  output logic        last_tail
);

  // ---------------------------------------------------------------------------
  // Sweep constants
  // ---------------------------------------------------------------------------
  localparam logic [7:0] FIRST_SYMBOL   = 8'(212 - EXCESS_SPAN);
  localparam logic [7:0] FIRST_ADDRESS  = 8'(212 - 2 * EXCESS_SPAN);
  localparam logic [7:0] TAIL_SYMBOL    = 8'(224 - EXCESS_SPAN);
  localparam logic [7:0] PASS1_LAST     = 8'd223;
  localparam logic [7:0] PASS2_LAST     = 8'(211 - EXCESS_SPAN);
  localparam logic [7:0] WORD_RESUME    = 8'd244;
  localparam logic [7:0] WORD_SKIP      = WORD_RESUME - PASS1_LAST;
  localparam logic [7:0] ADDRESS_OFFSET = 8'(EXCESS_SPAN);

  // ---------------------------------------------------------------------------
  // Radix-4 Booth terms
  // ---------------------------------------------------------------------------
  // digit = {negative, two, one} of minus the coefficient
  function automatic logic [2:0] booth_digit(input logic [7:0] value, input int position);
    logic high;
    logic middle;
    logic low;
    high        = value[2 * position + 1];
    middle      = value[2 * position];
    low         = (position == 0) ? 1'b0 : value[2 * position - 1];
    booth_digit = {!high, (high && !middle && !low) || (!high && middle && low), middle ^ low};
  endfunction

  // row with its sign bit inverted, as an unsigned value
  function automatic logic [16:0] booth_row(input logic [2:0] digit, input logic signed [15:0] value);
    logic signed [16:0] magnitude;
    logic signed [16:0] row;
    if (digit[0]) begin
      magnitude = 17'(value);
    end else if (digit[1]) begin
      magnitude = 17'(value) <<< 1;
    end else begin
      magnitude = 17'sd0;
    end
    row       = magnitude ^ {17{digit[2]}};
    booth_row = {!row[16], row[15:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Start and configuration capture (clk_smp)
  // ---------------------------------------------------------------------------
  logic        start_held;
  logic        start_late;
  logic        pass2_hold;
  logic [1:0]  modulation_hold;
  logic [31:0] coefs_hold;
  logic        region_hold;
  logic        enable_hold;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      start_held      <= 1'b0;
      start_late      <= 1'b0;
      pass2_hold      <= 1'b0;
      modulation_hold <= 2'd0;
      coefs_hold      <= 32'd0;
      region_hold     <= 1'b0;
      enable_hold     <= 1'b0;
    end else begin
      start_held <= start;
      start_late <= start_held;
      if (start) begin
        pass2_hold      <= pass2;
        modulation_hold <= modulation;
        coefs_hold      <= coefs;
        region_hold     <= final_region;
        enable_hold     <= weights_valid;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep control and u_time read (clk_eq)
  // ---------------------------------------------------------------------------
  // start_held is high in the phase-1 cycle that ends on a clk_eq edge, so the
  // first address is presented in the following phase-2 cycle.
  logic              sweep_pass2;
  logic [1:0]        sweep_modulation;
  logic [2:0]        digit [4][4];
  logic              sweep_region;
  logic              sweep_enable;
  logic              read_valid;
  logic [7:0]        read_symbol;

  always_ff @(posedge clk_eq or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pass2      <= 1'b0;
      sweep_modulation <= 2'd0;
      for (int term = 0; term < 4; term++) begin
        for (int position = 0; position < 4; position++) begin
          digit[term][position] <= 3'd0;
        end
      end
      sweep_region     <= 1'b0;
      sweep_enable     <= 1'b0;
      read_valid       <= 1'b0;
      read_symbol      <= 8'd0;
      time_rd_addr     <= 8'd0;
    end else if (start_held) begin
      sweep_pass2      <= pass2_hold;
      sweep_modulation <= modulation_hold;
      for (int term = 0; term < 4; term++) begin
        for (int position = 0; position < 4; position++) begin
          digit[term][position] <= booth_digit(coefs_hold[8 * term +: 8], position);
        end
      end
      sweep_region     <= region_hold;
      sweep_enable     <= enable_hold;
      read_valid       <= 1'b1;
      read_symbol      <= FIRST_SYMBOL;
      time_rd_addr     <= FIRST_ADDRESS;
    end else if (read_valid && sweep_pass2 && read_symbol == PASS1_LAST) begin
      read_symbol  <= WORD_RESUME;
      time_rd_addr <= time_rd_addr + WORD_SKIP;
    end else if (read_valid) begin
      read_symbol  <= read_symbol + 8'd1;
      time_rd_addr <= time_rd_addr + 8'd1;
      if (read_symbol == (sweep_pass2 ? PASS2_LAST : PASS1_LAST)) begin
        read_valid <= 1'b0;
      end
    end
  end

  assign time_rd_en = read_valid;

  // ---------------------------------------------------------------------------
  // Read data stage
  // ---------------------------------------------------------------------------
  logic              data_valid;
  logic [7:0]        data_symbol;
  logic signed [15:0] sample [2];

  always_ff @(posedge clk_eq or negedge rst_n) begin
    if (!rst_n) begin
      data_valid  <= 1'b0;
      data_symbol <= 8'd0;
    end else begin
      data_valid  <= read_valid;
      data_symbol <= read_symbol;
    end
  end

  always_ff @(posedge clk_eq) begin
    sample[0] <= time_rd_data[15:0];
    sample[1] <= time_rd_data[31:16];
  end

  // ---------------------------------------------------------------------------
  // Prediction stage
  // ---------------------------------------------------------------------------
  // The three older predictor terms are summed ahead of the loop and folded
  // with z and the floor rounding into one operand.
  logic               ahead_valid;
  logic [7:0]         ahead_symbol;
  logic               ahead_word;
  logic signed [15:0] error1 [2];
  logic signed [15:0] error2 [2];
  logic signed [26:0] ahead_sum [2];
  logic signed [16:0] ahead_offset [2];
  logic signed [15:0] ahead_error [2];
  logic               data_word;
  logic [3:0]         point_shift;

  assign data_word   = data_symbol[7:5] == 3'b111;
  assign point_shift = level_shift(sweep_modulation);

  always_ff @(posedge clk_eq or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid  <= 1'b0;
      ahead_symbol <= 8'd0;
      ahead_word   <= 1'b1;
    end else begin
      ahead_valid  <= data_valid;
      ahead_symbol <= data_symbol;
      ahead_word   <= data_word || !data_valid;
    end
  end

  // Booth digits of the coefficients are taken negated, since every term is
  // subtracted. Each signed row enters with its sign bit inverted and without
  // sign extension, which is paid back by LIFT. The ones' complement
  // corrections, LIFT and the floor rounding go into one constant.
  localparam logic signed [26:0] LIFT = 27'sd4 * (27'sd65536 + 27'sd262144 + 27'sd1048576 + 27'sd4194304) + 27'sd2097152;

  // The digits are registered at the sweep start, and the constant follows
  // one clk_eq cycle later, before the first sample needs it.
  logic signed [26:0] correction;
  logic signed [26:0] correction_next;

  always_comb begin
    correction_next = 27'sd63 - LIFT;
    for (int term = 0; term < 4; term++) begin
      for (int position = 0; position < 4; position++) begin
        correction_next = correction_next + (27'(digit[term][position][2]) <<< (2 * position));
      end
    end
  end

  always_ff @(posedge clk_eq) begin
    correction <= correction_next;
  end

  // c3 e2 + c4 e3 of a sample is formed one cycle earlier still, from the
  // errors that are then newest, so no stage sums more than two terms.
  for (genvar part = 0; part < 2; part++) begin : g_ahead
    logic signed [26:0] oldest;
    logic signed [26:0] oldest_sum;
    logic signed [26:0] older;
    logic signed [16:0] word_error;
    logic               word_bit;

    always_comb begin
      oldest_sum = 27'sd0;
      for (int position = 0; position < 4; position++) begin
        oldest_sum = oldest_sum + (27'(booth_row(digit[2][position], error1[part])) <<< (2 * position));
        oldest_sum = oldest_sum + (27'(booth_row(digit[3][position], error2[part])) <<< (2 * position));
      end
    end

    always_ff @(posedge clk_eq) begin
      oldest <= oldest_sum;
    end

    always_comb begin
      older = correction + oldest;
      for (int position = 0; position < 4; position++) begin
        older = older + (27'(booth_row(digit[1][position], error1[part])) <<< (2 * position));
      end
    end

    // word point
    assign word_bit   = (part == 0) ? WORD_I[data_symbol[4:0]] : WORD_Q[data_symbol[4:0]];
    assign word_error = word_bit ? 17'(sample[part]) + 17'sd4096 : 17'(sample[part]) - 17'sd4096;

    always_ff @(posedge clk_eq) begin
      ahead_sum[part]    <= (27'({!sample[part][15], sample[part][14:0]}) <<< 6) + older;
      ahead_offset[part] <= 17'(sample[part]) - 17'(1 << point_shift);
      if (!data_valid) begin
        ahead_error[part] <= 16'sd0;
      end else if (word_error > 17'sd32767) begin
        ahead_error[part] <= 16'sh7FFF;
      end else if (word_error < -17'sd32768) begin
        ahead_error[part] <= 16'sh8000;
      end else begin
        ahead_error[part] <= word_error[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Feedback loop
  // ---------------------------------------------------------------------------
  // One clk_eq cycle from error1 back to error1: newest error times c1, slice,
  // new error. Slots outside a sweep and word symbols take the error prepared
  // in the previous stage, which also clears the history between sweeps.
  logic               loop_valid;
  logic [7:0]         loop_symbol;
  logic               loop_word;
  logic signed [15:0] loop_soft [2];
  logic signed [3:0]  loop_level [2];
  logic [3:0]         loop_index [2];
  logic [3:0]         level_mask;
  logic [1:0]         level_drop;

  assign level_drop = 2'd3 - sweep_modulation;
  assign level_mask = 4'b1111 << level_drop;

  always_ff @(posedge clk_eq or negedge rst_n) begin
    if (!rst_n) begin
      loop_valid  <= 1'b0;
      loop_symbol <= 8'd0;
      loop_word   <= 1'b1;
    end else begin
      loop_valid  <= ahead_valid;
      loop_symbol <= ahead_symbol;
      loop_word   <= ahead_word;
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_loop
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [26:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [3:0]  clamped;
    logic signed [3:0]  level;
    logic signed [7:0]  upper;
    logic signed [15:0] slice_error;
    logic signed [15:0] soft_value;

    // slice
    always_comb begin
      total = ahead_sum[part];
      for (int position = 0; position < 4; position++) begin
        total = total + (27'(booth_row(digit[0][position], error1[part])) <<< (2 * position));
      end
    end

    assign clamped = (total[26:19] == {8{total[19]}}) ? total[19:16] : (total[26] ? -4'sd8 : 4'sd7);
    assign level   = clamped & level_mask;

    // error
    assign upper       = 8'(ahead_offset[part] >>> 10) - 8'(level);
    assign slice_error = (upper[7:5] == {3{upper[5]}}) ? {upper[5:0], ahead_offset[part][9:0]} : (upper[7] ? 16'sh8000 : 16'sh7FFF);

    // soft value
    assign soft_value = (total[26:21] == {6{total[21]}}) ? total[21:6] : (total[26] ? 16'sh8000 : 16'sh7FFF);

    always_ff @(posedge clk_eq or negedge rst_n) begin
      if (!rst_n) begin
        error1[part] <= 16'sd0;
        error2[part] <= 16'sd0;
      end else begin
        error1[part] <= ahead_word ? ahead_error[part] : slice_error;
        error2[part] <= error1[part];
      end
    end

    always_ff @(posedge clk_eq) begin
      loop_soft[part]  <= soft_value;
      loop_level[part] <= level;
      loop_index[part] <= {~clamped[3], clamped[2:0]} >> level_drop;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision outputs (clk_eq)
  // ---------------------------------------------------------------------------
  logic        loop_data;
  logic        loop_tail;
  logic [7:0]  decision;
  logic [7:0]  noise;
  logic [23:0] soft_pair;
  logic [31:0] soft_word;
  logic [16:0] distance [2];
  logic        write_toggle;
  logic [7:0]  write_address;
  logic [31:0] write_word;
  logic [8:0]  write_ready;
  logic        last_toggle;

  assign loop_data = loop_valid && !loop_word;
  assign loop_tail = loop_data && loop_symbol >= TAIL_SYMBOL;
  assign decision  = {loop_index[1], loop_index[0]};

  // Word symbols are written back too, with the word point.
  for (genvar part = 0; part < 2; part++) begin : g_soft
    logic signed [16:0] point;
    logic signed [16:0] difference;
    logic signed [15:0] scaled;
    logic               word_bit;

    assign word_bit       = (part == 0) ? WORD_I[loop_symbol[4:0]] : WORD_Q[loop_symbol[4:0]];
    assign point          = loop_word ? (word_bit ? -17'sd4096 : 17'sd4096) : 17'(loop_level[part]) * 17'sd1024 + 17'(1 << point_shift);
    assign difference     = 17'(loop_soft[part]) - point;
    assign distance[part] = difference[16] ? 17'(-difference) : 17'(difference);
    assign scaled         = loop_soft[part] >>> 3;

    // sat12
    assign soft_pair[12 * part +: 12] = (scaled[15:11] == {5{scaled[11]}}) ? scaled[11:0] : (scaled[15] ? 12'h800 : 12'h7FF);
  end

  // noise figure
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] distance_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign distance_sum = 18'(distance[0]) + 18'(distance[1]);
  assign noise        = (distance_sum[17:12] != 6'd0) ? 8'd255 : distance_sum[11:4];
  assign soft_word    = {noise, soft_pair};

  always_ff @(posedge clk_eq or negedge rst_n) begin
    if (!rst_n) begin
      dec_csb0        <= 1'b1;
      dec_web0        <= 1'b1;
      dec_addr0       <= 10'd0;
      dec_din0        <= 8'd0;
      tail_valid      <= 1'b0;
      tail_index      <= 5'd0;
      tail_byte       <= 8'd0;
      tail_modulation <= 2'd0;
      tail_final      <= 1'b0;
      write_toggle    <= 1'b0;
      write_address   <= 8'd0;
      write_word      <= 32'd0;
      write_ready     <= 9'd0;
      last_toggle     <= 1'b0;
    end else begin
      // u_dec port 0
      dec_csb0  <= !loop_data;
      dec_web0  <= !loop_data;
      dec_addr0 <= {sweep_pass2 ? {1'b0, sweep_region} : 2'd2, loop_symbol};
      dec_din0  <= decision;

      // tail decisions
      tail_valid      <= loop_tail && sweep_enable;
      tail_index      <= 5'(loop_symbol - TAIL_SYMBOL);
      tail_byte       <= decision;
      tail_modulation <= sweep_modulation;
      tail_final      <= sweep_pass2;
      if (loop_valid && loop_symbol == PASS1_LAST) begin
        last_toggle <= !last_toggle;
      end

      // soft output write-back
      if (loop_valid && sweep_pass2) begin
        write_toggle  <= !write_toggle;
        write_address <= loop_symbol - ADDRESS_OFFSET;
        write_word    <= soft_word;
        if (loop_symbol == PASS2_LAST) begin
          write_ready <= 9'd224;
        end else if (loop_symbol < FIRST_SYMBOL) begin
          write_ready <= 9'(loop_symbol) + 9'd1;
        end else begin
          write_ready <= 9'd0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back, soft_ready and status (clk_smp)
  // ---------------------------------------------------------------------------
  // Each clk_eq event is a toggle, so it gives exactly one clk_smp pulse
  // whatever the phase of the divider.
  logic       write_seen;
  logic [8:0] ready_hold;
  logic       last_seen;
  logic       running_seen;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      write_seen   <= 1'b0;
      wb_en        <= 1'b0;
      ready_hold   <= 9'd0;
      soft_ready   <= 9'd0;
      last_seen    <= 1'b0;
      last_tail    <= 1'b0;
      running_seen <= 1'b0;
      busy         <= 1'b0;
    end else begin
      write_seen   <= write_toggle;
      wb_en        <= write_toggle ^ write_seen;
      ready_hold   <= write_ready;
      last_seen    <= last_toggle;
      last_tail    <= last_toggle ^ last_seen;
      running_seen <= read_valid || data_valid || ahead_valid || loop_valid;
      busy         <= start || start_held || start_late || running_seen;
      if (start) begin
        soft_ready <= 9'd0;
      end else if (wb_en) begin
        soft_ready <= ready_hold;
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    wb_addr <= write_address;
    wb_data <= write_word;
  end

endmodule
