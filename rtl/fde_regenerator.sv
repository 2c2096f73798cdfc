// ============================================================================
// fde_regenerator.sv : tail regenerator with product lanes
// ============================================================================

module fde_regenerator
  import fde_pkg::*;
(
  input  logic        clk_smp,
  input  logic        clk_eq,
  input  logic        clk_blk,
  input  logic        rst_n,

  input  logic        tap_load,
  input  logic [5:0]  tap_index,
  input  logic [31:0] tap_value,

  input  logic        tail_valid,
  input  logic [4:0]  tail_index,
  input  logic [7:0]  tail_byte,
  input  logic [1:0]  tail_modulation,
  input  logic        tail_final,
  input  logic        tail_enable,

  input  logic [4:0]  acc_index,
  output logic [25:0] acc_value_i,
  output logic [25:0] acc_value_q,

  input  logic        clear,
  output logic        complete
);

  // ---------------------------------------------------------------------------
  // Lane plan
  // ---------------------------------------------------------------------------
  // Accumulator n belongs to one lane, dealt out in rows of TAIL_LANES that
  // turn back on every other row, so the lanes carry nearly equal work.
  localparam int SPAN       = EXCESS_SPAN;
  localparam int LANES      = TAIL_LANES;
  localparam int ROWS       = (SPAN + LANES - 1) / LANES;
  localparam int ROW_BITS   = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int INDEX_BITS = $clog2(SPAN);
  localparam int TAP_FIRST  = 33;

  function automatic int accumulator_of(input int lane, input int row);
    accumulator_of = row * LANES + ((row % 2 == 0) ? lane : LANES - 1 - lane);
  endfunction

  // ---------------------------------------------------------------------------
  // Tap latch (clk_smp)
  // ---------------------------------------------------------------------------
  logic [31:0] tap [SPAN];

  for (genvar i = 0; i < SPAN; i++) begin : g_tap
    always_ff @(posedge clk_smp) begin
      if (tap_load && tap_index == 6'(TAP_FIRST + i)) begin
        tap[i] <= tap_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision capture (clk_eq)
  // ---------------------------------------------------------------------------
  // A decision with index 0 opens a sweep and fixes its modulation, sign and
  // enable. arrived counts the decisions of the open sweep.
  logic [7:0] decision [SPAN];
  logic [5:0] arrived;
  logic       opened;
  logic [1:0] sweep_modulation;
  logic       sweep_final;
  logic       sweep_enable;

  always_ff @(posedge clk_eq) begin
    if (tail_valid) begin
      decision[INDEX_BITS'(tail_index)] <= tail_byte;
    end
  end

  always_ff @(posedge clk_eq or negedge rst_n) begin
    if (!rst_n) begin
      arrived          <= 6'd0;
      opened           <= 1'b0;
      sweep_modulation <= 2'd0;
      sweep_final      <= 1'b0;
      sweep_enable     <= 1'b0;
    end else if (tail_valid) begin
      arrived <= 6'(tail_index) + 6'd1;
      if (tail_index == 5'd0) begin
        opened           <= !opened;
        sweep_modulation <= tail_modulation;
        sweep_final      <= tail_final;
        sweep_enable     <= tail_enable;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clear request (clk_smp)
  // ---------------------------------------------------------------------------
  logic clear_toggle;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      clear_toggle <= 1'b0;
    end else if (clear) begin
      clear_toggle <= !clear_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane control (clk_blk)
  // ---------------------------------------------------------------------------
  logic                started;
  logic                finished;
  logic                new_sweep;
  logic                lanes_idle;
  logic [1:0]          product_modulation;
  logic                product_final;
  logic                product_enable;
  logic                clear_seen;
  logic                clear_done;
  logic                clearing;
  logic [ROW_BITS-1:0] clear_row;
  logic [4:0]          lane_decision [LANES];
  logic [ROW_BITS-1:0] lane_row [LANES];
  logic [LANES-1:0]    lane_active;
  logic [LANES-1:0]    select_valid;
  logic [ROW_BITS-1:0] select_row [LANES];
  logic [31:0]         select_tap [LANES];
  logic [7:0]          select_decision [LANES];

  assign new_sweep  = opened != started;
  assign lanes_idle = lane_active == '0;
  assign clearing   = clear_seen != clear_done;

  always_ff @(posedge clk_blk or negedge rst_n) begin
    if (!rst_n) begin
      started            <= 1'b0;
      finished           <= 1'b0;
      product_modulation <= 2'd0;
      product_final      <= 1'b0;
      product_enable     <= 1'b0;
      clear_seen         <= 1'b0;
      clear_done         <= 1'b0;
      clear_row          <= '0;
    end else begin
      clear_seen <= clear_toggle;
      if (clearing) begin
        if (int'(clear_row) == ROWS - 1) begin
          clear_row  <= '0;
          clear_done <= clear_seen;
        end else begin
          clear_row <= clear_row + 1'b1;
        end
      end
      if (new_sweep) begin
        started            <= opened;
        product_modulation <= sweep_modulation;
        product_final      <= sweep_final;
        product_enable     <= sweep_enable;
      end else if (lanes_idle) begin
        finished <= started;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                  select;
    logic                  row_next;
    logic [4:0]            next_accumulator;
    logic [INDEX_BITS-1:0] tap_select;

    // next row of this decision, if its accumulator is in reach
    always_comb begin
      next_accumulator = 5'd0;
      row_next         = 1'b0;
      for (int row = 0; row + 1 < ROWS; row++) begin
        if (int'(lane_row[lane]) == row && accumulator_of(lane, row + 1) < SPAN) begin
          next_accumulator = 5'(accumulator_of(lane, row + 1));
          row_next         = next_accumulator <= lane_decision[lane];
        end
      end
    end

    assign select = lane_active[lane] && 6'(lane_decision[lane]) < arrived;

    always_ff @(posedge clk_blk or negedge rst_n) begin
      if (!rst_n) begin
        lane_decision[lane] <= 5'd0;
        lane_row[lane]      <= '0;
        lane_active[lane]   <= 1'b0;
        tap_select          <= '0;
        select_valid[lane]  <= 1'b0;
        select_row[lane]    <= '0;
      end else if (new_sweep) begin
        lane_decision[lane] <= 5'(lane);
        lane_row[lane]      <= '0;
        lane_active[lane]   <= 1'b1;
        tap_select          <= INDEX_BITS'(SPAN - 1);
        select_valid[lane]  <= 1'b0;
      end else begin
        select_valid[lane] <= select;
        select_row[lane]   <= lane_row[lane];
        if (select) begin
          if (row_next) begin
            lane_row[lane] <= lane_row[lane] + 1'b1;
            tap_select     <= INDEX_BITS'(5'(SPAN - 1) - lane_decision[lane] + next_accumulator);
          end else begin
            lane_row[lane]      <= '0;
            lane_decision[lane] <= lane_decision[lane] + 5'd1;
            tap_select          <= INDEX_BITS'(5'(SPAN - 2 + lane) - lane_decision[lane]);
            if (lane_decision[lane] == 5'(SPAN - 1)) begin
              lane_active[lane] <= 1'b0;
            end
          end
        end
      end
    end

    // Taps come from clk_smp registers and decisions from clk_eq registers.
    // Both hold still while a sweep is open.
    always_ff @(posedge clk_blk) begin
      select_tap[lane]      <= tap[tap_select];
      select_decision[lane] <= decision[INDEX_BITS'(lane_decision[lane])];
    end
  end

  // ---------------------------------------------------------------------------
  // Products and accumulators (clk_blk)
  // ---------------------------------------------------------------------------
  // A level times 2^(s-9) is a sum of signed powers of two at bits 3-mod to 3,
  // with the same positions on both axes. Each position of the complex product
  // is then plus or minus (tap_i + tap_q) or (tap_i - tap_q).
  logic signed [29:0]  accumulator_i [SPAN];
  logic signed [29:0]  accumulator_q [SPAN];
  logic signed [29:0]  lane_sum_i [LANES];
  logic signed [29:0]  lane_sum_q [LANES];
  logic [LANES-1:0]    write_enable;
  logic [ROW_BITS-1:0] write_row [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    logic signed [15:0] tap_i;
    logic signed [15:0] tap_q;
    logic signed [16:0] tap_sum;
    logic signed [16:0] tap_difference;
    logic [3:0]         level_i;
    logic [3:0]         level_q;
    logic signed [16:0] term_i [4];
    logic signed [16:0] term_q [4];
    logic [3:0]         correction_i;
    logic [3:0]         correction_q;
    logic signed [29:0] base_i;
    logic signed [29:0] base_q;
    logic signed [20:0] product_i;
    logic signed [20:0] product_q;

    assign tap_i          = select_tap[lane][15:0];
    assign tap_q          = select_tap[lane][31:16];
    assign tap_sum        = 17'(tap_i) + 17'(tap_q);
    assign tap_difference = 17'(tap_i) - 17'(tap_q);
    assign level_i        = select_decision[lane][3:0];
    assign level_q        = select_decision[lane][7:4];

    // signed-digit rows, ones' complement plus correction bit
    always_comb begin
      for (int position = 0; position < 4; position++) begin
        logic [1:0] bit_index;
        logic       digit_i;
        logic       digit_q;
        logic       negative_i;
        logic       negative_q;
        logic       active;

        bit_index  = 2'(position + int'(product_modulation) - 3);
        active     = position + int'(product_modulation) >= 3;
        digit_i    = level_i[bit_index];
        digit_q    = level_q[bit_index];
        negative_i = !digit_i ^ product_final;
        negative_q = !digit_q ^ product_final;
        if (!active) begin
          term_i[position]       = 17'sd0;
          term_q[position]       = 17'sd0;
          correction_i[position] = 1'b0;
          correction_q[position] = 1'b0;
        end else begin
          term_i[position]       = (digit_i == digit_q ? tap_difference : tap_sum) ^ {17{negative_i}};
          term_q[position]       = (digit_i == digit_q ? tap_sum : tap_difference) ^ {17{negative_q}};
          correction_i[position] = negative_i;
          correction_q[position] = negative_q;
        end
      end
    end

    // accumulator of the selected row
    always_comb begin
      base_i = 30'sd0;
      base_q = 30'sd0;
      for (int row = 0; row < ROWS; row++) begin
        if (int'(select_row[lane]) == row && accumulator_of(lane, row) < SPAN) begin
          base_i = accumulator_i[accumulator_of(lane, row)];
          base_q = accumulator_q[accumulator_of(lane, row)];
        end
      end
    end

    // The product fits 21 bits, so the rows are summed at that width.
    assign product_i = 21'(term_i[0]) + (21'(term_i[1]) <<< 1) + (21'(term_i[2]) <<< 2) + (21'(term_i[3]) <<< 3) + 21'(correction_i);
    assign product_q = 21'(term_q[0]) + (21'(term_q[1]) <<< 1) + (21'(term_q[2]) <<< 2) + (21'(term_q[3]) <<< 3) + 21'(correction_q);

    assign lane_sum_i[lane] = base_i + 30'(product_i);
    assign lane_sum_q[lane] = base_q + 30'(product_q);

    // Clearing runs through the lanes, one row of accumulators per cycle.
    assign write_enable[lane] = clearing || (select_valid[lane] && product_enable);
    assign write_row[lane]    = clearing ? clear_row : select_row[lane];
  end

  for (genvar n = 0; n < SPAN; n++) begin : g_accumulator
    localparam int ROW  = n / LANES;
    localparam int LANE = (ROW % 2 == 0) ? n % LANES : LANES - 1 - n % LANES;

    always_ff @(posedge clk_blk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator_i[n] <= 30'sd0;
        accumulator_q[n] <= 30'sd0;
      end else if (write_enable[LANE] && int'(write_row[LANE]) == ROW) begin
        accumulator_i[n] <= clearing ? 30'sd0 : lane_sum_i[LANE];
        accumulator_q[n] <= clearing ? 30'sd0 : lane_sum_q[LANE];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Feeder read and status (clk_smp)
  // ---------------------------------------------------------------------------
  logic opened_seen;
  logic finished_seen;
  logic clear_done_seen;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      opened_seen     <= 1'b0;
      finished_seen   <= 1'b0;
      clear_done_seen <= 1'b0;
    end else begin
      opened_seen     <= opened;
      finished_seen   <= finished;
      clear_done_seen <= clear_done;
    end
  end

  assign complete = opened_seen == finished_seen && clear_toggle == clear_done_seen;

  always_comb begin
    acc_value_i = 26'd0;
    acc_value_q = 26'd0;
    for (int n = 0; n < SPAN; n++) begin
      if (int'(acc_index) == n) begin
        acc_value_i = accumulator_i[n][29:4];
        acc_value_q = accumulator_q[n][29:4];
      end
    end
  end

endmodule
