// ============================================================================
// fde_sequencer.sv : block schedule, frame control and block flags
// ============================================================================

module fde_sequencer
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       phase,

  // input unit
  input  logic [1:0]       block_ready,
  input  logic [1:0][1:0]  block_cfg_modulation,
  input  logic [1:0][31:0] block_cfg_coefs,
  input  logic [1:0][3:0]  block_cfg_mu,
  output logic [1:0]       block_taken,
  output logic [1:0]       release_low,
  output logic [1:0]       release_high,

  // u_ring port 1
  output logic             ring_csb1,
  output logic [8:0]       ring_addr1,
  input  logic [23:0]      ring_dout1,

  // transform engine
  output logic             in_start,
  output frame_kind_t      in_kind,
  output logic [3:0]       in_tag,
  output logic [31:0]      in_data,
  input  logic             out_valid,
  input  logic [7:0]       out_index,
  input  frame_kind_t      out_kind,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]       out_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]      out_data,

  // engine output to u_freq, u_chan and u_time port 0
  output logic             freq_csb0,
  output logic [7:0]       freq_addr0,
  output logic [31:0]      freq_din0,
  output logic             chan_csb0,
  output logic [7:0]       chan_addr0,
  output logic [31:0]      chan_din0,
  output logic             time_wr_en,
  output logic [7:0]       time_wr_addr,
  output logic [31:0]      time_wr_data,

  // weighting
  output logic             weighting_start,
  input  logic [31:0]      weighting_data,

  // slicer
  output logic             sweep_start,
  output logic             sweep_pass2,
  output logic [1:0]       sweep_modulation,
  output logic [31:0]      sweep_coefs,
  output logic             sweep_region,
  output logic             sweep_weights_valid,
  input  logic             slicer_busy,

  // regenerator
  output logic             tap_load,
  output logic [5:0]       tap_index,
  output logic [31:0]      tap_value,
  output logic             tail_enable,
  output logic [4:0]       acc_index,
  input  logic [25:0]      acc_value_i,
  input  logic [25:0]      acc_value_q,
  output logic             accumulator_clear,
  input  logic             accumulators_complete,

  // estimator
  output logic             estimate_start,
  output logic             estimate_slot,
  output logic [1:0]       estimate_region,
  output logic             estimate_decisions_valid,
  output logic [1:0]       estimate_modulation,
  output logic [3:0]       estimate_mu,
  output logic [5:0]       estimator_tap_index,
  input  logic [31:0]      estimator_tap_value,
  input  logic             estimator_busy,
  input  logic             word_read,
  input  logic             taps_valid,

  // weight computer
  output logic             noise_load,
  output logic             weights_start,

  // output stream
  output logic             send_start,
  output logic             send_enable,
  input  logic             drained,

  output logic [15:0]      blocks_started
);

  // ===========================================================================
  // Unit figures
  // ===========================================================================
  // Cycles are clk_smp cycles unless named otherwise. The figures of the other
  // units come from fde_pkg.
  localparam int FEED_DEPTH      = 4;  // feed strobe to engine input point 0

  localparam int BLOCK           = 256;
  localparam int DELAY           = TRANSFORM_DELAY;
  localparam int TAIL_POSITIONS  = 12 + EXCESS_SPAN;
  localparam int PASS2_POSITIONS = 236;
  localparam int SWEEP_FIRST     = 212 - 2 * EXCESS_SPAN;
  localparam int ESTIMATION      = 4 * ESTIMATOR_DURATION;

  // ===========================================================================
  // Schedule arithmetic
  // ===========================================================================
  function automatic int phase_align(input int cycle);
    return (cycle + 3) / 4 * 4;
  endfunction

  function automatic int reversed(input int value);
    logic [7:0] bits;
    bits = 8'(value % BLOCK);
    return int'(bitrev8(bits));
  endfunction

  function automatic int larger(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int smaller(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int sweep_address(input int position);
    return (SWEEP_FIRST + position) % BLOCK;
  endfunction

  // latest bin of a frame relative to a natural-order read
  function automatic int bitrev_lag();
    int lag;
    lag = -BLOCK;
    for (int k = 0; k < BLOCK; k++) begin
      lag = larger(lag, reversed(k) - k);
    end
    return lag;
  endfunction

  function automatic int bitrev_lead();
    int lead;
    lead = -BLOCK;
    for (int k = 0; k < BLOCK; k++) begin
      lead = larger(lead, k - reversed(k));
    end
    return lead;
  endfunction

  function automatic int next_phase(input int cycle, input int phase_wanted);
    return cycle + (phase_wanted - cycle % 4 + 4) % 4;
  endfunction

  // Pass 2 takes the word symbols 244 to 255 after symbol 223, then symbols
  // 0 to 211-E. Addresses that neither sweep reads give -1.
  function automatic int sweep_position(input int address, input bit pass2);
    int symbol;
    symbol = (address + EXCESS_SPAN) % BLOCK;
    if (symbol >= 212 - EXCESS_SPAN && symbol <= 223) begin
      return symbol - (212 - EXCESS_SPAN);
    end
    if (pass2 && symbol >= 244) begin
      return symbol - 244 + TAIL_POSITIONS;
    end
    if (pass2 && symbol <= 211 - EXCESS_SPAN) begin
      return symbol + TAIL_POSITIONS + 12;
    end
    return -1;
  endfunction

  // Lane l of the regenerator takes decisions l to E-1 and forms, for each,
  // one product per accumulator of its own up to the decision, one product a
  // clk_blk cycle. It starts with decision l, but not before the clk_blk
  // cycle after decision 0 opens the sweep, which is when decision 2 comes.
  // Decisions come two a clk_blk cycle, so a started lane never waits. The
  // bound counts from the first cycle of the last tail decision.
  function automatic int regeneration_bound();
    int bound;
    int products;
    int accumulator;
    bound = 0;
    for (int lane = 0; lane < TAIL_LANES; lane++) begin
      products = 0;
      for (int row = 0; row * TAIL_LANES < EXCESS_SPAN; row++) begin
        accumulator = row * TAIL_LANES + ((row % 2 == 0) ? lane : TAIL_LANES - 1 - lane);
        if (accumulator < EXCESS_SPAN) begin
          products = products + EXCESS_SPAN - accumulator;
        end
      end
      bound = larger(bound, REGENERATOR_DEPTH - 2 * (EXCESS_SPAN - 1 - larger(lane, 2)) + 4 * products);
    end
    return bound;
  endfunction

  // latest write among the pass 1 sweep's reads
  function automatic int sweep_lag();
    int lag;
    lag = -BLOCK;
    for (int i = 0; i < TAIL_POSITIONS; i++) begin
      lag = larger(lag, reversed(sweep_address(i)) - 2 * i);
    end
    return lag;
  endfunction

  // ---------------------------------------------------------------------------
  // Offsets from the block start
  // ---------------------------------------------------------------------------
  localparam int FORWARD_1          = FEED_DEPTH;
  localparam int CHANNEL            = FORWARD_1 + BLOCK;
  localparam int NOISE_LOAD         = CHANNEL + BLOCK - 1;
  localparam int WEIGHTING_1        = phase_align(larger(FORWARD_1 + DELAY + bitrev_lag(), CHANNEL + BLOCK - WEIGHTING_DEPTH));
  localparam int INVERSE_1          = WEIGHTING_1 + WEIGHTING_DEPTH;
  localparam int SWEEP_1            = phase_align(INVERSE_1 + DELAY + sweep_lag() + 1 - SLICER_LEAD);
  localparam int REGENERATION       = regeneration_bound();
  localparam int TENTATIVE_DONE     = SWEEP_1 + SLICER_LEAD + 2 * (TAIL_POSITIONS - 1) + SLICER_DECISION;
  localparam int TENTATIVE_COMPLETE = TENTATIVE_DONE + REGENERATION;
  localparam int FORWARD_2          = larger(larger(INVERSE_1 + BLOCK, TENTATIVE_COMPLETE - (BLOCK - 1 - EXCESS_SPAN)),
                                             WEIGHTING_1 + 2 - DELAY + bitrev_lead());
  localparam int RELEASE            = FORWARD_2 + BLOCK;
  localparam int WEIGHTING_2        = phase_align(FORWARD_2 + DELAY + bitrev_lag());
  localparam int INVERSE_2          = WEIGHTING_2 + WEIGHTING_DEPTH;
  localparam int WEIGHTS_START      = phase_align(WEIGHTING_2 + 2 - WEIGHTS_LEAD - 4 * WEIGHTS_DEPTH);
  localparam int SWEEP_2            = phase_align(INVERSE_2 + DELAY + BLOCK - SLICER_LEAD);
  localparam int FINAL_DONE         = SWEEP_2 + SLICER_LEAD + 2 * (TAIL_POSITIONS - 1) + SLICER_DECISION;
  localparam int FINAL_COMPLETE     = FINAL_DONE + REGENERATION;
  localparam int SWEEP_2_END        = SWEEP_2 + SLICER_LEAD + 2 * (PASS2_POSITIONS - 1) + SLICER_WRITE;
  localparam int WEIGHTS_END        = WEIGHTS_START + WEIGHTS_LEAD + 4 * (BLOCK - 1 + WEIGHTS_DEPTH);
  localparam int ESTIMATE_READY     = phase_align(SWEEP_2_END + 1);

  // Once the last write-back is in, the output reads a symbol a cycle:
  // symbol 211-E and the 12 + E symbols that the pass 2 sweep took first.
  localparam int DRAINED            = SWEEP_2_END + 1 + TAIL_POSITIONS + OUTPUT_DEPTH;
  // A counter rests at END, past the last u_wgt write that the checks time
  // by it.
  localparam int END                = phase_align(larger(larger(ESTIMATE_READY, WEIGHTS_END + 5), FINAL_COMPLETE + 1));

  // The estimation starts after the phase-3 cycle that finds both the final
  // decisions written and the next block's channel frame past its taps.
  localparam int ESTIMATE_START     = larger(next_phase(ESTIMATE_READY, 3), BLOCK_PERIOD + next_phase(NOISE_LOAD + 1, 3)) + 1;

  // ===========================================================================
  // Margins
  // ===========================================================================
  // Each margin is in clk_smp cycles and must not be negative. The next block
  // is taken to start BLOCK_PERIOD after this one, its earliest.
  function automatic int engine_write(input int frame, input int address);
    return frame + DELAY + reversed(address);
  endfunction

  function automatic int chan_read(input int bin);
    return WEIGHTS_START + WEIGHTS_LEAD + 4 * bin;
  endfunction

  function automatic int wgt_write(input int bin);
    return chan_read(bin) + 4 * WEIGHTS_DEPTH;
  endfunction

  // natural-order read of bin k at start + 1 + k after the frame's write
  function automatic int read_after_frame(input int frame, input int start);
    int margin;
    margin = 2 * BLOCK_PERIOD;
    for (int k = 0; k < BLOCK; k++) begin
      margin = smaller(margin, start + k - engine_write(frame, k));
    end
    return margin;
  endfunction

  function automatic int frame_after_read(input int start, input int frame);
    int margin;
    margin = 2 * BLOCK_PERIOD;
    for (int k = 0; k < BLOCK; k++) begin
      margin = smaller(margin, engine_write(frame, k) - start - k - 2);
    end
    return margin;
  endfunction

  function automatic int sweep_after_frame(input int frame, input int start);
    int margin;
    margin = 2 * BLOCK_PERIOD;
    for (int i = 0; i < TAIL_POSITIONS; i++) begin
      margin = smaller(margin, start + SLICER_LEAD + 2 * i - engine_write(frame, sweep_address(i)) - 1);
    end
    return margin;
  endfunction

  function automatic int frame_after_sweep(input int start, input int frame);
    int margin;
    margin = 2 * BLOCK_PERIOD;
    for (int i = 0; i < TAIL_POSITIONS; i++) begin
      margin = smaller(margin, engine_write(frame, sweep_address(i)) - start - SLICER_LEAD - 2 * i - 1);
    end
    return margin;
  endfunction

  function automatic int weights_margin(input int which);
    int margin;
    int value;
    margin = 2 * BLOCK_PERIOD;
    for (int k = 0; k < BLOCK; k++) begin
      case (which)
        0:       value = chan_read(k) - engine_write(CHANNEL, k) - 1;
        1:       value = BLOCK_PERIOD + engine_write(CHANNEL, k) - chan_read(k) - 5;
        2:       value = wgt_write(k) - WEIGHTING_2 - k - 2;
        default: value = BLOCK_PERIOD + WEIGHTING_1 + k - wgt_write(k) - 4;
      endcase
      margin = smaller(margin, value);
    end
    return margin;
  endfunction

  localparam int MARGIN_FREQ_PASS_1  = read_after_frame(FORWARD_1, WEIGHTING_1);
  localparam int MARGIN_FREQ_REUSE   = frame_after_read(WEIGHTING_1, FORWARD_2);
  localparam int MARGIN_FREQ_PASS_2  = read_after_frame(FORWARD_2, WEIGHTING_2);
  localparam int MARGIN_FREQ_NEXT    = frame_after_read(WEIGHTING_2, BLOCK_PERIOD + FORWARD_1);
  localparam int MARGIN_TIME_PASS_1  = sweep_after_frame(INVERSE_1, SWEEP_1);
  localparam int MARGIN_TIME_REUSE   = frame_after_sweep(SWEEP_1, INVERSE_2);
  localparam int MARGIN_TIME_PASS_2  = SWEEP_2 + SLICER_LEAD - engine_write(INVERSE_2, 255) - 1;
  localparam int MARGIN_TIME_NEXT    = BLOCK_PERIOD + INVERSE_1 + DELAY - SWEEP_2_END - 1;
  localparam int MARGIN_CHAN_READ    = weights_margin(0);
  localparam int MARGIN_CHAN_NEXT    = weights_margin(1);
  localparam int MARGIN_WGT_WRITE    = weights_margin(2);
  localparam int MARGIN_WGT_NEXT     = weights_margin(3);
  localparam int MARGIN_NOISE        = BLOCK_PERIOD + NOISE_LOAD - WEIGHTS_END - 5;
  localparam int MARGIN_TAIL_PASS_2  = FORWARD_2 + BLOCK - 1 - EXCESS_SPAN - TENTATIVE_COMPLETE;
  localparam int MARGIN_LOOP         = 288 - (FORWARD_2 + BLOCK - EXCESS_SPAN - TENTATIVE_DONE);
  localparam int MARGIN_CLEAR        = SWEEP_2 + SLICER_LEAD + 24 + SLICER_DECISION - RELEASE - 12;
  localparam int MARGIN_TAIL_NEXT    = BLOCK_PERIOD + FORWARD_1 + BLOCK - 1 - EXCESS_SPAN - FINAL_COMPLETE;
  localparam int MARGIN_TAPS_NEXT    = BLOCK_PERIOD + CHANNEL + 33 - FINAL_COMPLETE - 1;
  localparam int MARGIN_ENGINE       = smaller(INVERSE_1 - CHANNEL - BLOCK, FORWARD_2 - INVERSE_1 - BLOCK);
  localparam int MARGIN_ENGINE_2     = smaller(INVERSE_2 - FORWARD_2 - BLOCK, BLOCK_PERIOD + FORWARD_1 - INVERSE_2 - BLOCK);
  localparam int MARGIN_SEND         = BLOCK_PERIOD + WEIGHTING_1 - SWEEP_2 - 2;
  localparam int MARGIN_DRAIN        = BLOCK_PERIOD + WEIGHTING_1 - 1 - DRAINED;
  localparam int MARGIN_EVENTS       = BLOCK_PERIOD - 1 - larger(larger(SWEEP_2, WEIGHTS_START), larger(RELEASE, INVERSE_2));
  localparam int MARGIN_END          = 2 * BLOCK_PERIOD - 1 - END;
  localparam int MARGIN_ESTIMATION   = 2 * BLOCK_PERIOD + CHANNEL - FEED_DEPTH - ESTIMATE_START - ESTIMATION;

  if (MARGIN_FREQ_PASS_1 < 0 || MARGIN_FREQ_REUSE < 0 || MARGIN_FREQ_PASS_2 < 0 || MARGIN_FREQ_NEXT < 0) begin : g_freq_order
    $error("u_freq read and write order broken by the schedule");
  end
  if (MARGIN_TIME_PASS_1 < 0 || MARGIN_TIME_REUSE < 0 || MARGIN_TIME_PASS_2 < 0 || MARGIN_TIME_NEXT < 0) begin : g_time_order
    $error("u_time read and write order broken by the schedule");
  end
  if (MARGIN_CHAN_READ < 0 || MARGIN_CHAN_NEXT < 0 || MARGIN_WGT_WRITE < 0 || MARGIN_WGT_NEXT < 0 || MARGIN_NOISE < 0) begin : g_weights_order
    $error("weight computer window broken by the schedule");
  end
  if (MARGIN_TAIL_PASS_2 < 0 || MARGIN_LOOP < 0 || MARGIN_CLEAR < 0 || MARGIN_TAIL_NEXT < 0 || MARGIN_TAPS_NEXT < 0) begin : g_tail_order
    $error("accumulators not complete where the schedule reads them");
  end
  if (MARGIN_ENGINE < 0 || MARGIN_ENGINE_2 < 0) begin : g_engine_order
    $error("transform frames overlap");
  end
  if (MARGIN_SEND < 0) begin : g_send
    $error("a block's output starts after the next block's hold point");
  end

  // A late drain would be safe, since the hold point waits for it, but each
  // cycle of it would lengthen the block period past BLOCK_PERIOD.
  if (MARGIN_DRAIN < 0) begin : g_drain
    $error("the output drains after the next block's hold point");
  end
  if (MARGIN_EVENTS < 0 || MARGIN_END < 0 || MARGIN_ESTIMATION < 0 || END < BLOCK_PERIOD) begin : g_range
    $error("schedule counter range broken");
  end
  if (WEIGHTING_1 % 4 != 0 || WEIGHTING_2 % 4 != 0 || SWEEP_1 % 4 != 0 || SWEEP_2 % 4 != 0
      || WEIGHTS_START % 4 != 0 || END % 4 != 0) begin : g_phase
    $error("a divided-clock event is off phase 0");
  end

  // ===========================================================================
  // Schedule counters
  // ===========================================================================
  // Block b runs on counter b mod 2, the same index as its ring slot and its
  // final decision region. A counter rests at END. Its only hold is at
  // WEIGHTING_1 - 1, a phase-3 cycle, which it leaves in a phase-3 cycle once
  // the output has drained the previous block. Every later offset therefore
  // keeps its phase.
  logic [11:0] count [2];
  logic [1:0]  advance;
  logic        next_slot;
  logic        current;
  logic        start;
  logic [15:0] blocks_next;

  for (genvar i = 0; i < 2; i++) begin : g_counter
    assign advance[i] = count[i] != 12'(END) && !(count[i] == 12'(WEIGHTING_1 - 1) && !(drained && phase == 2'd3));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[i] <= 12'(END);
      end else if (start && next_slot == 1'(i)) begin
        count[i] <= 12'd0;
      end else if (advance[i]) begin
        count[i] <= count[i] + 12'd1;
      end
    end
  end

  // The decision is taken in the phase-3 cycle before S, when the previous
  // block's counter reads one less than at S.
  assign start = phase == 2'd3 && block_ready[next_slot] && count[!next_slot] >= 12'(BLOCK_PERIOD - 1);

  // The block count's increment is held ready in blocks_next, which always
  // reads blocks_started + 1, so that start only enables the two registers
  // and no carry chain follows the start decision (run r12 sign-off: the
  // count compare into the increment missed setup by 0.330 ns at ss).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot      <= 1'b0;
      current        <= 1'b1;
      block_taken    <= 2'b00;
      blocks_started <= 16'd0;
      blocks_next    <= 16'd1;
    end else begin
      block_taken <= 2'b00;
      if (start) begin
        next_slot                <= !next_slot;
        current                  <= next_slot;
        block_taken[next_slot]   <= 1'b1;
        blocks_started           <= blocks_next;
        blocks_next              <= blocks_next + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events of the newest block
  // ---------------------------------------------------------------------------
  // Every offset below is under BLOCK_PERIOD, so it belongs to the newest
  // block, and each event is decoded a cycle ahead into a register.
  logic [11:0] young;
  logic        young_step;

  assign young      = count[current];
  assign young_step = advance[current];

  logic at_channel;
  logic at_noise;
  logic at_weighting_1;
  logic at_inverse_1;
  logic at_sweep_1;
  logic at_forward_2;
  logic at_release;
  logic at_weighting_2;
  logic at_inverse_2;
  logic at_weights;
  logic at_sweep_2;

  assign at_channel     = young_step && young == 12'(CHANNEL - FEED_DEPTH - 1);
  assign at_noise       = young_step && young == 12'(NOISE_LOAD - 1);
  assign at_weighting_1 = young_step && young == 12'(WEIGHTING_1 - 1);
  assign at_inverse_1   = young_step && young == 12'(INVERSE_1 - 1);
  assign at_sweep_1     = young_step && young == 12'(SWEEP_1 - 1);
  assign at_forward_2   = young_step && young == 12'(FORWARD_2 - FEED_DEPTH - 1);
  assign at_release     = young_step && young == 12'(RELEASE - 1);
  assign at_weighting_2 = young_step && young == 12'(WEIGHTING_2 - 1);
  assign at_inverse_2   = young_step && young == 12'(INVERSE_2 - 1);
  assign at_weights     = young_step && young == 12'(WEIGHTS_START - 1);
  assign at_sweep_2     = young_step && young == 12'(SWEEP_2 - 1);

  // ---------------------------------------------------------------------------
  // Strobes
  // ---------------------------------------------------------------------------
  logic       feed_start;
  logic       feed_channel;
  logic [3:0] feed_tag;
  logic       inverse_start;
  logic [3:0] inverse_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_start        <= 1'b0;
      feed_channel      <= 1'b0;
      feed_tag          <= 4'd0;
      inverse_start     <= 1'b0;
      inverse_tag       <= 4'd0;
      weighting_start   <= 1'b0;
      sweep_start       <= 1'b0;
      sweep_pass2       <= 1'b0;
      send_start        <= 1'b0;
      weights_start     <= 1'b0;
      noise_load        <= 1'b0;
      accumulator_clear <= 1'b0;
      release_low       <= 2'b00;
    end else begin
      feed_start        <= start || at_channel || at_forward_2;
      feed_channel      <= at_channel;
      feed_tag          <= {2'b00, at_forward_2, start ? next_slot : current};
      inverse_start     <= at_inverse_1 || at_inverse_2;
      inverse_tag       <= {2'b00, at_inverse_2, current};
      weighting_start   <= at_weighting_1 || at_weighting_2;
      sweep_start       <= at_sweep_1 || at_sweep_2;
      sweep_pass2       <= at_sweep_2;
      send_start        <= at_sweep_2;
      weights_start     <= at_weights;
      noise_load        <= at_noise;
      accumulator_clear <= at_release;
      release_low       <= 2'b00;
      if (at_release) begin
        release_low[current] <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Block flags
  // ===========================================================================
  // A block is equalized with valid weights when the previous block's channel
  // frame found valid taps. The flag of block b also stands for its final
  // decision region, with the block's own modulation.
  logic       taps_recorded;
  logic [1:0] weights_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_recorded <= 1'b0;
      weights_valid <= 2'b00;
      tail_enable   <= 1'b0;
    end else begin
      if (noise_load) begin
        taps_recorded <= taps_valid;
      end
      if (start) begin
        weights_valid[next_slot] <= taps_recorded;
      end
      if (at_sweep_1 || at_sweep_2) begin
        tail_enable <= weights_valid[current];
      end
    end
  end

  assign sweep_modulation    = block_cfg_modulation[current];
  assign sweep_coefs         = block_cfg_coefs[current];
  assign sweep_region        = current;
  assign sweep_weights_valid = weights_valid[current];
  assign send_enable         = weights_valid[current];

  // ===========================================================================
  // Estimation start and word release
  // ===========================================================================
  // Block b is estimated once its final decisions are written and block b+1's
  // channel frame has taken the taps. Either can come first.
  logic [1:0] decisions_ready;
  logic [1:0] taps_taken;
  logic [1:0] estimate_ready;
  logic       estimate_go;

  for (genvar i = 0; i < 2; i++) begin : g_estimate
    assign estimate_ready[i] = decisions_ready[i] && taps_taken[i];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        decisions_ready[i] <= 1'b0;
        taps_taken[i]      <= 1'b0;
      end else if ((start && next_slot == 1'(i)) || (estimate_start && estimate_slot == 1'(i))) begin
        decisions_ready[i] <= 1'b0;
        taps_taken[i]      <= 1'b0;
      end else begin
        if (advance[i] && count[i] == 12'(ESTIMATE_READY - 1)) begin
          decisions_ready[i] <= 1'b1;
        end
        if (noise_load && current != 1'(i)) begin
          taps_taken[i] <= 1'b1;
        end
      end
    end
  end

  assign estimate_go = phase == 2'd3 && estimate_ready != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_start <= 1'b0;
      estimate_slot  <= 1'b0;
      release_high   <= 2'b00;
    end else begin
      estimate_start <= estimate_go;
      if (estimate_go) begin
        estimate_slot <= !estimate_ready[0];
      end
      release_high <= 2'b00;
      if (word_read) begin
        release_high[estimate_slot] <= 1'b1;
      end
    end
  end

  assign estimate_region          = {1'b0, estimate_slot};
  assign estimate_decisions_valid = weights_valid[estimate_slot];
  assign estimate_modulation      = block_cfg_modulation[estimate_slot];
  assign estimate_mu              = block_cfg_mu[estimate_slot];

  // ===========================================================================
  // Frame feeder
  // ===========================================================================
  fde_feeder u_feeder (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .feed_start            (feed_start),
    .feed_channel          (feed_channel),
    .feed_tag              (feed_tag),
    .inverse_start         (inverse_start),
    .inverse_tag           (inverse_tag),
    .weighting_data        (weighting_data),
    .ring_csb1             (ring_csb1),
    .ring_addr1            (ring_addr1),
    .ring_dout1            (ring_dout1),
    .acc_index             (acc_index),
    .acc_value_i           (acc_value_i),
    .acc_value_q           (acc_value_q),
    .accumulators_complete (accumulators_complete),
    .estimator_tap_index   (estimator_tap_index),
    .estimator_tap_value   (estimator_tap_value),
    .tap_load              (tap_load),
    .tap_index             (tap_index),
    .tap_value             (tap_value),
    .in_start              (in_start),
    .in_kind               (in_kind),
    .in_tag                (in_tag),
    .in_data               (in_data)
  );

  // ===========================================================================
  // Engine output writer
  // ===========================================================================
  // Output point t of a frame goes to address bitrev8(t) in the cycle it
  // leaves the engine's output register.
  logic [7:0] write_address;

  assign write_address = bitrev8(out_index);

  assign freq_csb0    = !(out_valid && out_kind == FRAME_FORWARD);
  assign freq_addr0   = write_address;
  assign freq_din0    = out_data;
  assign chan_csb0    = !(out_valid && out_kind == FRAME_CHANNEL);
  assign chan_addr0   = write_address;
  assign chan_din0    = out_data;
  assign time_wr_en   = out_valid && out_kind == FRAME_INVERSE;
  assign time_wr_addr = write_address;
  assign time_wr_data = out_data;

  // ===========================================================================
  // Checks
  // ===========================================================================
  // The read that must follow a write is placed by a counter; each write
  // checks that its block's counter has not reached that read yet, and that
  // the read the write replaces is behind it.
  logic       write_slot;
  logic       write_pass2;
  int         write_count;
  int         other_count;
  int         write_bin;
  int         read_position;
  int         replaced_position;
  int         read_bin;

  assign write_slot        = out_tag[0];
  assign write_pass2       = out_tag[1];
  assign write_count       = int'(count[write_slot]);
  assign other_count       = int'(count[!write_slot]);
  assign write_bin         = int'(write_address);
  assign read_position     = sweep_position(write_bin, write_pass2);
  assign replaced_position = sweep_position(write_bin, 1'b0);
  assign read_bin          = int'(young) - (young >= 12'(WEIGHTING_2 + 1) ? WEIGHTING_2 + 1 : WEIGHTING_1 + 1);

  // The checks read the reset directly, so that they stay off from the first
  // edge whatever state the registers start in.
  // verilator lint_off SYNCASYNCNET
  always @(posedge clk) begin
    if (rst_n) begin
      // phase 0 starts
      if (block_taken != 2'b00 || weighting_start || sweep_start || weights_start || estimate_start) begin
        start_phase : assert (phase == 2'd0)
          else $error("a block or unit start off phase 0");
      end
      if (start) begin
        counter_free : assert (count[next_slot] == 12'(END))
          else $error("block started on a counter that has not finished");
      end
      count_ready : assert (blocks_next == blocks_started + 16'd1)
        else $error("block count increment out of step with the count");
      if (sweep_start) begin
        sweep_alone : assert (!slicer_busy)
          else $error("sweep started while the slicer was busy");
      end
      if (feed_start && feed_channel) begin
        estimation_ended : assert (!estimator_busy)
          else $error("channel frame started during an estimation");
      end
      if (estimate_start) begin
        estimation_alone : assert (!estimator_busy)
          else $error("estimation started while the previous one was running");
      end

      // u_freq
      if (out_valid && out_kind == FRAME_FORWARD) begin
        freq_before_read : assert (write_count < (write_pass2 ? WEIGHTING_2 : WEIGHTING_1) + 1 + write_bin)
          else $error("u_freq bin %0d written after its weighting read", write_bin);
        freq_after_read : assert (!write_pass2 || write_count > WEIGHTING_1 + 1 + write_bin)
          else $error("u_freq bin %0d overwritten before its pass 1 read", write_bin);
      end

      // u_time
      if (out_valid && out_kind == FRAME_INVERSE) begin
        time_before_read : assert (read_position < 0
                                   || write_count < (write_pass2 ? SWEEP_2 : SWEEP_1) + SLICER_LEAD + 2 * read_position)
          else $error("u_time address %0d written after its sweep read", write_bin);
        time_after_read : assert (write_pass2 ? (replaced_position < 0 || write_count > SWEEP_1 + SLICER_LEAD + 2 * replaced_position)
                                              : drained && other_count > SWEEP_2_END)
          else $error("u_time address %0d overwritten before it was read", write_bin);
      end

      // u_chan
      if (out_valid && out_kind == FRAME_CHANNEL) begin
        chan_before_read : assert (write_count < chan_read(write_bin))
          else $error("u_chan bin %0d written after the weight computer read it", write_bin);
        chan_after_read : assert (other_count > chan_read(write_bin) + 4)
          else $error("u_chan bin %0d overwritten before the weight computer read it", write_bin);
      end

      // u_wgt, written by the previous block's weight computer
      if ((young >= 12'(WEIGHTING_1 + 1) && young <= 12'(WEIGHTING_1 + BLOCK))
          || (young >= 12'(WEIGHTING_2 + 1) && young <= 12'(WEIGHTING_2 + BLOCK))) begin
        wgt_after_write : assert (int'(count[!current]) > wgt_write(read_bin) + 4)
          else $error("u_wgt bin %0d read before the weight computer wrote it", read_bin);
      end
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
