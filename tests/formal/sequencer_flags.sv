// ============================================================================
// sequencer_flags.sv : weights-valid flags against the first valid taps
// ============================================================================

module sequencer_flags
  import fde_pkg::*;
(
  input logic             global_clock,
  input logic             reset_request,
  input logic             rise_request,
  input logic [1:0]       block_ready,
  input logic [1:0][1:0]  block_cfg_modulation,
  input logic [1:0][31:0] block_cfg_coefs,
  input logic [1:0][3:0]  block_cfg_mu,
  input logic [23:0]      ring_dout1,
  input logic             out_valid,
  input logic [7:0]       out_index,
  input logic [1:0]       out_kind,
  input logic [3:0]       out_tag,
  input logic [31:0]      out_data,
  input logic [31:0]      weighting_data,
  input logic             slicer_busy,
  input logic [25:0]      acc_value_i,
  input logic [25:0]      acc_value_q,
  input logic             accumulators_complete,
  input logic [31:0]      estimator_tap_value,
  input logic             estimator_busy,
  input logic             word_read,
  input logic             drained
);

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic       clk_smp = 1'b0;
  logic       rst_n   = 1'b0;
  logic [1:0] phase;

  always_ff @(posedge global_clock) begin
    clk_smp <= !clk_smp;
  end

  // asserted at any time, released at a clk_smp edge
  always_ff @(posedge clk_smp or posedge reset_request) begin
    if (reset_request) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Taps valid
  // --------------------------------------------------------------------------
  // The taps become valid when the first estimation after reset ends, and
  // stay valid until reset. The schedule ends an estimation before the feed
  // strobe of the next channel frame (the estimation margin is counted to
  // it), so the flag rises only between the first estimation start and that
  // strobe.
  logic estimate_start;
  logic first_estimation;
  logic first_ended;
  logic taps_valid;
  logic rise_allowed;

`ifdef UNSCHEDULED
  assign rise_allowed = 1'b1;
`else
  assign rise_allowed = first_estimation;
`endif

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      first_estimation <= 1'b0;
      first_ended      <= 1'b0;
      taps_valid       <= 1'b0;
    end else begin
      if (first_estimation && u_sequencer.feed_start && u_sequencer.feed_channel) begin
        first_estimation <= 1'b0;
        first_ended      <= 1'b1;
      end else if (estimate_start && !first_ended) begin
        first_estimation <= 1'b1;
      end
      if (rise_request && rise_allowed) begin
        taps_valid <= 1'b1;
      end
    end
  end

  fde_sequencer u_sequencer (
    .clk                      (clk_smp),
    .rst_n                    (rst_n),
    .phase                    (phase),
    .block_ready              (block_ready),
    .block_cfg_modulation     (block_cfg_modulation),
    .block_cfg_coefs          (block_cfg_coefs),
    .block_cfg_mu             (block_cfg_mu),
    .block_taken              (),
    .release_low              (),
    .release_high             (),
    .ring_csb1                (),
    .ring_addr1               (),
    .ring_dout1               (ring_dout1),
    .in_start                 (),
    .in_kind                  (),
    .in_tag                   (),
    .in_data                  (),
    .out_valid                (out_valid),
    .out_index                (out_index),
    .out_kind                 (frame_kind_t'(out_kind)),
    .out_tag                  (out_tag),
    .out_data                 (out_data),
    .freq_csb0                (),
    .freq_addr0               (),
    .freq_din0                (),
    .chan_csb0                (),
    .chan_addr0               (),
    .chan_din0                (),
    .time_wr_en               (),
    .time_wr_addr             (),
    .time_wr_data             (),
    .weighting_start          (),
    .weighting_data           (weighting_data),
    .sweep_start              (),
    .sweep_pass2              (),
    .sweep_modulation         (),
    .sweep_coefs              (),
    .sweep_region             (),
    .sweep_weights_valid      (),
    .slicer_busy              (slicer_busy),
    .tap_load                 (),
    .tap_index                (),
    .tap_value                (),
    .tail_enable              (),
    .acc_index                (),
    .acc_value_i              (acc_value_i),
    .acc_value_q              (acc_value_q),
    .accumulator_clear        (),
    .accumulators_complete    (accumulators_complete),
    .estimate_start           (estimate_start),
    .estimate_slot            (),
    .estimate_region          (),
    .estimate_decisions_valid (),
    .estimate_modulation      (),
    .estimate_mu              (),
    .estimator_tap_index      (),
    .estimator_tap_value      (estimator_tap_value),
    .estimator_busy           (estimator_busy),
    .word_read                (word_read),
    .taps_valid               (taps_valid),
    .noise_load               (),
    .weights_start            (),
    .send_start               (),
    .send_enable              (),
    .drained                  (drained),
    .blocks_started           ()
  );

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------
  // A slot-0 start writes only weights_valid[0]. Writing taps_recorded to
  // weights_valid[1] as well changes nothing while the two are equal there.
  // counts of the sequencer at E = 8
  localparam int NOISE_COUNT   = 515;
  localparam int CHANNEL_COUNT = 256;
  localparam int HOLD_COUNT    = 507;
  localparam int FIRST_COUNT   = 520;
  localparam int END_COUNT     = 2420;

  logic        current;
  logic        next_slot;
  logic [11:0] young;
  logic [11:0] older;
  logic        taps_recorded;
  logic [1:0]  weights_valid;
  logic [1:0]  decisions_ready;
  logic [1:0]  taps_taken;
  logic        noise_load;
  logic        channel_feed;
  logic        before_first;

  assign current         = u_sequencer.current;
  assign next_slot       = u_sequencer.next_slot;
  assign young           = current ? u_sequencer.count[1] : u_sequencer.count[0];
  assign older           = current ? u_sequencer.count[0] : u_sequencer.count[1];
  assign taps_recorded   = u_sequencer.taps_recorded;
  assign weights_valid   = u_sequencer.weights_valid;
  assign decisions_ready = u_sequencer.decisions_ready;
  assign taps_taken      = u_sequencer.taps_taken;
  assign noise_load      = u_sequencer.noise_load;
  assign channel_feed    = u_sequencer.feed_start && u_sequencer.feed_channel;
  assign before_first    = !first_estimation && !first_ended;

  always_comb begin
    if (rst_n && u_sequencer.start && !next_slot) begin
      slot_1_unchanged : assert (weights_valid[1] == taps_recorded);
    end
    if (rst_n) begin
      block_start : cover (u_sequencer.start && !next_slot);
    end

    // Invariants that make the property inductive. The counters keep their
    // phase, the older block runs at least a block period ahead, and the
    // first estimation starts within four cycles of the noise load of block
    // 1, long before block 2.
`ifndef UNSCHEDULED
    if (rst_n) begin
      slots          : assert (current == !next_slot);
      count_range    : assert (u_sequencer.count[0] <= 12'(END_COUNT) && u_sequencer.count[1] <= 12'(END_COUNT));
      count_phase_0  : assert (u_sequencer.count[0] == 12'(END_COUNT) || u_sequencer.count[0] == 12'(HOLD_COUNT)
                               || u_sequencer.count[0][1:0] == phase);
      count_phase_1  : assert (u_sequencer.count[1] == 12'(END_COUNT) || u_sequencer.count[1] == 12'(HOLD_COUNT)
                               || u_sequencer.count[1][1:0] == phase);
      older_ahead    : assert (older == 12'(END_COUNT) || {1'b0, older} >= {1'b0, young} + 13'd2047);
      noise_at_count : assert (noise_load == (young == 12'(NOISE_COUNT)));
      feed_at_count  : assert (channel_feed == (young == 12'(CHANNEL_COUNT)));
      ready_at_end_0 : assert (!decisions_ready[0] || u_sequencer.count[0] == 12'(END_COUNT));
      ready_at_end_1 : assert (!decisions_ready[1] || u_sequencer.count[1] == 12'(END_COUNT));
      recorded_taps  : assert (!taps_recorded || taps_valid);
      no_taps_no_flag: assert (taps_valid || (!taps_recorded && weights_valid == 2'b00));
      slot_1_taps    : assert (!weights_valid[1] || taps_recorded);
      slot_1_next    : assert (!(taps_recorded && !weights_valid[1]) || next_slot);
      noise_ahead    : assert (!(taps_valid && !taps_recorded)
                               || (!current && young <= 12'(NOISE_COUNT))
                               || (current && young > 12'(NOISE_COUNT)));
      window         : assert (!first_estimation
                               || (!current && young <= 12'(CHANNEL_COUNT))
                               || (current && young > 12'(NOISE_COUNT)));
      first_start    : assert (!(before_first && estimate_start) || (current && young == 12'(FIRST_COUNT)));
      first_slot_1   : assert (!before_first || !decisions_ready[1]);
      first_block_0  : assert (!(before_first && !current)
                               || (!taps_taken[0] && u_sequencer.count[1] == 12'(END_COUNT)
                                   && (young != 12'(END_COUNT) || decisions_ready[0])));
      first_block_1  : assert (!(before_first && current && young != 12'(END_COUNT))
                               || (young <= 12'(FIRST_COUNT)
                                   && (decisions_ready[0]
                                       || (older != 12'(END_COUNT) && {1'b0, older} >= {1'b0, young} + 13'd2047))
                                   && taps_taken[0] == (young > 12'(NOISE_COUNT))));
      first_idle     : assert (!(before_first && current && young == 12'(END_COUNT))
                               || (taps_taken == 2'b00 && decisions_ready == 2'b00 && older == 12'(END_COUNT)));
    end
`endif
  end

endmodule
