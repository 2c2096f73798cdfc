// ============================================================================
// stint_fde.sv : Stint-FDE equalizer top level
// ============================================================================

module stint_fde
  import fde_pkg::*;
(
  input  logic        clk_smp,
  input  logic        rst_smp_n,

  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic        ahb_mastlock,
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // The chains are stitched into the netlist after synthesis.
  assign scan_out = 8'd0;

  // ===========================================================================
  // Clocks and reset
  // ===========================================================================
  logic       clk_eq;
  logic       clk_blk;
  logic       hclk_int;
  logic       smp_reset_n;
  logic [1:0] phase;

  fde_clocks u_clocks (
    .clk_smp     (clk_smp),
    .hclk        (hclk),
    .rst_smp_n   (rst_smp_n),
    .test_mode   (test_mode),
    .clk_eq      (clk_eq),
    .clk_blk     (clk_blk),
    .hclk_int    (hclk_int),
    .smp_reset_n (smp_reset_n),
    .phase       (phase)
  );

  // ===========================================================================
  // Nets between units
  // ===========================================================================
  // configuration and status
  logic             snapshot_request;
  logic             snapshot_busy;
  logic [1:0]       cfg_modulation;
  logic [31:0]      cfg_coefs;
  logic [3:0]       cfg_mu;
  logic [15:0]      blocks_sent;
  logic [15:0]      blocks_started;
  logic [15:0]      estimates;
  logic [15:0]      framing;
  logic [31:0]      noise;

  // input and ring
  logic             ring_wr_en;
  logic [8:0]       ring_wr_addr;
  logic [23:0]      ring_wr_data;
  logic [1:0]       release_low;
  logic [1:0]       release_high;
  logic [1:0]       block_ready;
  logic [1:0][1:0]  block_cfg_modulation;
  logic [1:0][31:0] block_cfg_coefs;
  logic [1:0][3:0]  block_cfg_mu;
  logic [1:0]       block_taken;
  logic             ring_rd_en;
  logic [8:0]       ring_rd_addr;
  logic             ring_csb0;
  logic             ring_web0;
  logic [8:0]       ring_addr0;
  logic             ring_csb1;
  logic [8:0]       ring_addr1;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]      ring_dout0;
  logic [31:0]      ring_dout1;
  // verilator lint_on UNUSEDSIGNAL

  // transform engine
  logic             in_start;
  frame_kind_t      in_kind;
  logic [3:0]       in_tag;
  logic [31:0]      in_data;
  logic             out_valid;
  logic [7:0]       out_index;
  frame_kind_t      out_kind;
  logic [3:0]       out_tag;
  logic [31:0]      out_data;
  logic             dly0_csb0;
  logic             dly0_web0;
  logic [7:0]       dly0_addr0;
  logic [31:0]      dly0_din0;
  logic             dly0_csb1;
  logic [7:0]       dly0_addr1;
  logic [31:0]      dly0_dout1;
  logic             dly1_csb0;
  logic             dly1_web0;
  logic [7:0]       dly1_addr0;
  logic [31:0]      dly1_din0;
  logic             dly1_csb1;
  logic [7:0]       dly1_addr1;
  logic [31:0]      dly1_dout1;

  // frequency-domain buffers
  logic             freq_csb0;
  logic [7:0]       freq_addr0;
  logic [31:0]      freq_din0;
  logic             freq_csb1;
  logic [7:0]       freq_addr1;
  logic [31:0]      freq_dout1;
  logic             chan_csb0;
  logic [7:0]       chan_addr0;
  logic [31:0]      chan_din0;
  logic             chan_csb1;
  logic [7:0]       chan_addr1;
  logic [31:0]      chan_dout1;
  logic             wgt_csb0;
  logic             wgt_web0;
  logic [7:0]       wgt_addr0;
  logic [31:0]      wgt_din0;
  logic             wgt_csb1;
  logic [7:0]       wgt_addr1;
  logic [31:0]      wgt_dout1;
  logic             weighting_start;
  logic [31:0]      weighting_data;
  logic             noise_load;
  logic             weights_start;

  // time-domain buffer
  logic             time_wr_en;
  logic [7:0]       time_wr_addr;
  logic [31:0]      time_wr_data;
  logic             wb_en;
  logic [7:0]       wb_addr;
  logic [31:0]      wb_data;
  logic             time_csb0;
  logic [7:0]       time_addr0;
  logic [31:0]      time_din0;
  logic             time_csb1;
  logic [7:0]       time_addr1;
  logic [31:0]      time_dout1;
  logic             slicer_rd_en;
  logic [7:0]       slicer_rd_addr;
  logic             output_rd_en;
  logic [7:0]       output_rd_addr;

  // slicer, decisions and regenerator
  logic             sweep_start;
  logic             sweep_pass2;
  logic [1:0]       sweep_modulation;
  logic [31:0]      sweep_coefs;
  logic             sweep_region;
  logic             sweep_weights_valid;
  logic             slicer_busy;
  logic [8:0]       soft_ready;
  logic             dec_csb0;
  logic             dec_web0;
  logic [9:0]       dec_addr0;
  logic [7:0]       dec_din0;
  logic             dec_csb1;
  logic [9:0]       dec_addr1;
  logic [7:0]       dec_dout1;
  logic             tail_valid;
  logic [4:0]       tail_index;
  logic [7:0]       tail_byte;
  logic [1:0]       tail_modulation;
  logic             tail_final;
  logic             tail_enable;
  logic             tap_load;
  logic [5:0]       tap_index;
  logic [31:0]      tap_value;
  logic [4:0]       acc_index;
  logic [25:0]      acc_value_i;
  logic [25:0]      acc_value_q;
  logic             accumulator_clear;
  logic             accumulators_complete;

  // estimator
  logic             estimate_start;
  logic             estimate_slot;
  logic [1:0]       estimate_region;
  logic             estimate_decisions_valid;
  logic [1:0]       estimate_modulation;
  logic [3:0]       estimate_mu;
  logic [5:0]       estimator_tap_index;
  logic [31:0]      estimator_tap_value;
  logic             estimator_busy;
  logic             word_read;
  logic             taps_valid;

  // output stream
  logic             send_start;
  logic             send_enable;
  logic             drained;

  // outputs that no unit reads
  // verilator lint_off UNUSEDSIGNAL
  logic             last_tail;
  logic             estimate_done;
  logic [31:0]      dly0_dout0;
  logic [31:0]      dly1_dout0;
  logic [31:0]      freq_dout0;
  logic [31:0]      chan_dout0;
  logic [31:0]      wgt_dout0;
  logic [31:0]      time_dout0;
  logic [7:0]       dec_dout0;
  // verilator lint_on UNUSEDSIGNAL

  // ===========================================================================
  // Registers
  // ===========================================================================
  fde_registers u_registers (
    .hclk             (hclk_int),
    .hresetn          (hresetn),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_burst        (ahb_burst),
    .ahb_prot         (ahb_prot),
    .ahb_mastlock     (ahb_mastlock),
    .ahb_ready        (ahb_ready),
    .ahb_wdata        (ahb_wdata),
    .ahb_rdata        (ahb_rdata),
    .ahb_readyout     (ahb_readyout),
    .ahb_resp         (ahb_resp),
    .irq              (irq),
    .clk_smp          (clk_smp),
    .rst_n            (smp_reset_n),
    .snapshot_request (snapshot_request),
    .snapshot_busy    (snapshot_busy),
    .cfg_modulation   (cfg_modulation),
    .cfg_coefs        (cfg_coefs),
    .cfg_mu           (cfg_mu),
    .blocks_sent      (blocks_sent),
    .blocks_started   (blocks_started),
    .estimates        (estimates),
    .framing          (framing),
    .noise            (noise)
  );

  // ===========================================================================
  // Input stream
  // ===========================================================================
  fde_input u_input (
    .clk                  (clk_smp),
    .rst_n                (smp_reset_n),
    .phase                (phase),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tuser         (s_axis_tuser),
    .ring_wr_en           (ring_wr_en),
    .ring_wr_addr         (ring_wr_addr),
    .ring_wr_data         (ring_wr_data),
    .snapshot_request     (snapshot_request),
    .snapshot_busy        (snapshot_busy),
    .cfg_modulation       (cfg_modulation),
    .cfg_coefs            (cfg_coefs),
    .cfg_mu               (cfg_mu),
    .release_low          (release_low),
    .release_high         (release_high),
    .block_ready          (block_ready),
    .block_cfg_modulation (block_cfg_modulation),
    .block_cfg_coefs      (block_cfg_coefs),
    .block_cfg_mu         (block_cfg_mu),
    .block_taken          (block_taken),
    .framing              (framing)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================
  fde_sequencer u_sequencer (
    .clk                      (clk_smp),
    .rst_n                    (smp_reset_n),
    .phase                    (phase),
    .block_ready              (block_ready),
    .block_cfg_modulation     (block_cfg_modulation),
    .block_cfg_coefs          (block_cfg_coefs),
    .block_cfg_mu             (block_cfg_mu),
    .block_taken              (block_taken),
    .release_low              (release_low),
    .release_high             (release_high),
    .ring_csb1                (ring_csb1),
    .ring_addr1               (ring_addr1),
    .ring_dout1               (ring_dout1[23:0]),
    .in_start                 (in_start),
    .in_kind                  (in_kind),
    .in_tag                   (in_tag),
    .in_data                  (in_data),
    .out_valid                (out_valid),
    .out_index                (out_index),
    .out_kind                 (out_kind),
    .out_tag                  (out_tag),
    .out_data                 (out_data),
    .freq_csb0                (freq_csb0),
    .freq_addr0               (freq_addr0),
    .freq_din0                (freq_din0),
    .chan_csb0                (chan_csb0),
    .chan_addr0               (chan_addr0),
    .chan_din0                (chan_din0),
    .time_wr_en               (time_wr_en),
    .time_wr_addr             (time_wr_addr),
    .time_wr_data             (time_wr_data),
    .weighting_start          (weighting_start),
    .weighting_data           (weighting_data),
    .sweep_start              (sweep_start),
    .sweep_pass2              (sweep_pass2),
    .sweep_modulation         (sweep_modulation),
    .sweep_coefs              (sweep_coefs),
    .sweep_region             (sweep_region),
    .sweep_weights_valid      (sweep_weights_valid),
    .slicer_busy              (slicer_busy),
    .tap_load                 (tap_load),
    .tap_index                (tap_index),
    .tap_value                (tap_value),
    .tail_enable              (tail_enable),
    .acc_index                (acc_index),
    .acc_value_i              (acc_value_i),
    .acc_value_q              (acc_value_q),
    .accumulator_clear        (accumulator_clear),
    .accumulators_complete    (accumulators_complete),
    .estimate_start           (estimate_start),
    .estimate_slot            (estimate_slot),
    .estimate_region          (estimate_region),
    .estimate_decisions_valid (estimate_decisions_valid),
    .estimate_modulation      (estimate_modulation),
    .estimate_mu              (estimate_mu),
    .estimator_tap_index      (estimator_tap_index),
    .estimator_tap_value      (estimator_tap_value),
    .estimator_busy           (estimator_busy),
    .word_read                (word_read),
    .taps_valid               (taps_valid),
    .noise_load               (noise_load),
    .weights_start            (weights_start),
    .send_start               (send_start),
    .send_enable              (send_enable),
    .drained                  (drained),
    .blocks_started           (blocks_started)
  );

  // ===========================================================================
  // Transform engine
  // ===========================================================================
  fde_transform u_transform (
    .clk        (clk_smp),
    .rst_n      (smp_reset_n),
    .in_start   (in_start),
    .in_kind    (in_kind),
    .in_tag     (in_tag),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_index  (out_index),
    .out_kind   (out_kind),
    .out_tag    (out_tag),
    .out_data   (out_data),
    .dly0_csb0  (dly0_csb0),
    .dly0_web0  (dly0_web0),
    .dly0_addr0 (dly0_addr0),
    .dly0_din0  (dly0_din0),
    .dly0_csb1  (dly0_csb1),
    .dly0_addr1 (dly0_addr1),
    .dly0_dout1 (dly0_dout1),
    .dly1_csb0  (dly1_csb0),
    .dly1_web0  (dly1_web0),
    .dly1_addr0 (dly1_addr0),
    .dly1_din0  (dly1_din0),
    .dly1_csb1  (dly1_csb1),
    .dly1_addr1 (dly1_addr1),
    .dly1_dout1 (dly1_dout1)
  );

  // ===========================================================================
  // Weighting and weight computer
  // ===========================================================================
  fde_weighting u_weighting (
    .clk_smp    (clk_smp),
    .clk_eq     (clk_eq),
    .rst_n      (smp_reset_n),
    .start      (weighting_start),
    .freq_csb1  (freq_csb1),
    .freq_addr1 (freq_addr1),
    .freq_dout1 (freq_dout1),
    .wgt_csb1   (wgt_csb1),
    .wgt_addr1  (wgt_addr1),
    .wgt_dout1  (wgt_dout1),
    .out_data   (weighting_data)
  );

  fde_weights u_weights (
    .clk_smp    (clk_smp),
    .clk_blk    (clk_blk),
    .rst_n      (smp_reset_n),
    .noise_load (noise_load),
    .noise      (noise),
    .start      (weights_start),
    .chan_csb1  (chan_csb1),
    .chan_addr1 (chan_addr1),
    .chan_dout1 (chan_dout1),
    .wgt_csb0   (wgt_csb0),
    .wgt_web0   (wgt_web0),
    .wgt_addr0  (wgt_addr0),
    .wgt_din0   (wgt_din0)
  );

  // ===========================================================================
  // Slicer and regenerator
  // ===========================================================================
  fde_slicer u_slicer (
    .clk_smp         (clk_smp),
    .clk_eq          (clk_eq),
    .rst_n           (smp_reset_n),
    .start           (sweep_start),
    .pass2           (sweep_pass2),
    .modulation      (sweep_modulation),
    .coefs           (sweep_coefs),
    .final_region    (sweep_region),
    .weights_valid   (sweep_weights_valid),
    .time_rd_en      (slicer_rd_en),
    .time_rd_addr    (slicer_rd_addr),
    .time_rd_data    (time_dout1),
    .wb_en           (wb_en),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .dec_csb0        (dec_csb0),
    .dec_web0        (dec_web0),
    .dec_addr0       (dec_addr0),
    .dec_din0        (dec_din0),
    .tail_valid      (tail_valid),
    .tail_index      (tail_index),
    .tail_byte       (tail_byte),
    .tail_modulation (tail_modulation),
    .tail_final      (tail_final),
    .soft_ready      (soft_ready),
    .busy            (slicer_busy),
    .last_tail       (last_tail)
  );

  fde_regenerator u_regenerator (
    .clk_smp         (clk_smp),
    .clk_eq          (clk_eq),
    .clk_blk         (clk_blk),
    .rst_n           (smp_reset_n),
    .tap_load        (tap_load),
    .tap_index       (tap_index),
    .tap_value       (tap_value),
    .tail_valid      (tail_valid),
    .tail_index      (tail_index),
    .tail_byte       (tail_byte),
    .tail_modulation (tail_modulation),
    .tail_final      (tail_final),
    .tail_enable     (tail_enable),
    .acc_index       (acc_index),
    .acc_value_i     (acc_value_i),
    .acc_value_q     (acc_value_q),
    .clear           (accumulator_clear),
    .complete        (accumulators_complete)
  );

  // ===========================================================================
  // Channel estimator
  // ===========================================================================
  fde_estimator u_estimator (
    .clk_smp         (clk_smp),
    .clk_blk         (clk_blk),
    .rst_n           (smp_reset_n),
    .phase           (phase),
    .start           (estimate_start),
    .slot            (estimate_slot),
    .dec_region      (estimate_region),
    .decisions_valid (estimate_decisions_valid),
    .modulation      (estimate_modulation),
    .mu              (estimate_mu),
    .ring_rd_en      (ring_rd_en),
    .ring_rd_addr    (ring_rd_addr),
    .ring_rd_data    (ring_dout0[23:0]),
    .dec_csb1        (dec_csb1),
    .dec_addr1       (dec_addr1),
    .dec_dout1       (dec_dout1),
    .tap_index       (estimator_tap_index),
    .tap_value       (estimator_tap_value),
    .busy            (estimator_busy),
    .done            (estimate_done),
    .word_read       (word_read),
    .taps_valid      (taps_valid),
    .noise           (noise),
    .estimates       (estimates)
  );

  // ===========================================================================
  // Output stream
  // ===========================================================================
  fde_output u_output (
    .clk           (clk_smp),
    .rst_n         (smp_reset_n),
    .phase         (phase),
    .send_start    (send_start),
    .send_enable   (send_enable),
    .soft_ready    (soft_ready),
    .time_rd_en    (output_rd_en),
    .time_rd_addr  (output_rd_addr),
    .time_rd_data  (time_dout1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .drained       (drained),
    .blocks_sent   (blocks_sent)
  );

  // ===========================================================================
  // Memories
  // ===========================================================================
  // u_ring port 0 belongs to the estimator's reads in phase 3 and to the
  // input's writes otherwise.
  assign ring_csb0  = (phase == 2'd3) ? !ring_rd_en : !ring_wr_en;
  assign ring_web0  = phase == 2'd3;
  assign ring_addr0 = (phase == 2'd3) ? ring_rd_addr : ring_wr_addr;

  fde_sram_512x32 u_ring (
    .scan_en (scan_en),
    .clk0    (clk_smp),
    .csb0    (ring_csb0),
    .web0    (ring_web0),
    .addr0   (ring_addr0),
    .din0    ({8'd0, ring_wr_data}),
    .dout0   (ring_dout0),
    .clk1    (clk_smp),
    .csb1    (ring_csb1),
    .addr1   (ring_addr1),
    .dout1   (ring_dout1)
  );

  fde_sram_256x32 u_dly0 (
    .scan_en (scan_en),
    .clk0    (clk_smp),
    .csb0    (dly0_csb0),
    .web0    (dly0_web0),
    .addr0   (dly0_addr0),
    .din0    (dly0_din0),
    .dout0   (dly0_dout0),
    .clk1    (clk_smp),
    .csb1    (dly0_csb1),
    .addr1   (dly0_addr1),
    .dout1   (dly0_dout1)
  );

  fde_sram_256x32 u_dly1 (
    .scan_en (scan_en),
    .clk0    (clk_smp),
    .csb0    (dly1_csb0),
    .web0    (dly1_web0),
    .addr0   (dly1_addr0),
    .din0    (dly1_din0),
    .dout0   (dly1_dout0),
    .clk1    (clk_smp),
    .csb1    (dly1_csb1),
    .addr1   (dly1_addr1),
    .dout1   (dly1_dout1)
  );

  fde_sram_256x32 u_freq (
    .scan_en (scan_en),
    .clk0    (clk_smp),
    .csb0    (freq_csb0),
    .web0    (1'b0),
    .addr0   (freq_addr0),
    .din0    (freq_din0),
    .dout0   (freq_dout0),
    .clk1    (clk_smp),
    .csb1    (freq_csb1),
    .addr1   (freq_addr1),
    .dout1   (freq_dout1)
  );

  fde_sram_256x32 u_wgt (
    .scan_en (scan_en),
    .clk0    (clk_blk),
    .csb0    (wgt_csb0),
    .web0    (wgt_web0),
    .addr0   (wgt_addr0),
    .din0    (wgt_din0),
    .dout0   (wgt_dout0),
    .clk1    (clk_smp),
    .csb1    (wgt_csb1),
    .addr1   (wgt_addr1),
    .dout1   (wgt_dout1)
  );

  fde_sram_256x32 u_chan (
    .scan_en (scan_en),
    .clk0    (clk_smp),
    .csb0    (chan_csb0),
    .web0    (1'b0),
    .addr0   (chan_addr0),
    .din0    (chan_din0),
    .dout0   (chan_dout0),
    .clk1    (clk_blk),
    .csb1    (chan_csb1),
    .addr1   (chan_addr1),
    .dout1   (chan_dout1)
  );

  // u_time port 0 takes the engine's writes and the soft-output write-backs,
  // which the schedule keeps apart. Port 1 serves the slicer in even phases
  // and the output stream in odd ones. The output reads in even phases too
  // once the pass 2 sweep has written the whole block back, when the slicer
  // no longer reads.
  assign time_csb0  = !(time_wr_en || wb_en);
  assign time_addr0 = time_wr_en ? time_wr_addr : wb_addr;
  assign time_din0  = time_wr_en ? time_wr_data : wb_data;
  assign time_csb1  = !(output_rd_en || (!phase[0] && slicer_rd_en));
  assign time_addr1 = output_rd_en ? output_rd_addr : slicer_rd_addr;

  fde_sram_256x32 u_time (
    .scan_en (scan_en),
    .clk0    (clk_smp),
    .csb0    (time_csb0),
    .web0    (1'b0),
    .addr0   (time_addr0),
    .din0    (time_din0),
    .dout0   (time_dout0),
    .clk1    (clk_smp),
    .csb1    (time_csb1),
    .addr1   (time_addr1),
    .dout1   (time_dout1)
  );

  fde_sram_1024x8 u_dec (
    .scan_en (scan_en),
    .clk0    (clk_eq),
    .csb0    (dec_csb0),
    .web0    (dec_web0),
    .addr0   (dec_addr0),
    .din0    (dec_din0),
    .dout0   (dec_dout0),
    .clk1    (clk_blk),
    .csb1    (dec_csb1),
    .addr1   (dec_addr1),
    .dout1   (dec_dout1)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================
  // A read and a write of one address latched on the same edge are undefined
  // in the macros. Port 0 of u_wgt and port 1 of u_chan and u_dec latch on
  // clk_blk, which rises at the end of phase 3. The checks read the reset
  // directly, so that they stay off from the first edge whatever state the
  // registers start in.
  // verilator lint_off SYNCASYNCNET
  always @(posedge clk_smp) begin
    if (smp_reset_n) begin
      if (!ring_csb0 && !ring_web0 && !ring_csb1) begin
        ring_collision : assert (ring_addr0 != ring_addr1)
          else $error("u_ring address %0d read and written in one cycle", ring_addr1);
      end
      if (!dly0_csb0 && !dly0_web0 && !dly0_csb1) begin
        dly0_collision : assert (dly0_addr0 != dly0_addr1)
          else $error("u_dly0 address %0d read and written in one cycle", dly0_addr1);
      end
      if (!dly1_csb0 && !dly1_web0 && !dly1_csb1) begin
        dly1_collision : assert (dly1_addr0 != dly1_addr1)
          else $error("u_dly1 address %0d read and written in one cycle", dly1_addr1);
      end
      if (!freq_csb0 && !freq_csb1) begin
        freq_collision : assert (freq_addr0 != freq_addr1)
          else $error("u_freq address %0d read and written in one cycle", freq_addr1);
      end
      if (!time_csb0 && !time_csb1) begin
        time_collision : assert (time_addr0 != time_addr1)
          else $error("u_time address %0d read and written in one cycle", time_addr1);
      end
      if (time_wr_en) begin
        time_writers : assert (!wb_en)
          else $error("u_time write-back met an engine write");
      end
      if (phase == 2'd3 && !wgt_csb0 && !wgt_web0 && !wgt_csb1) begin
        wgt_collision : assert (wgt_addr0 != wgt_addr1)
          else $error("u_wgt address %0d read and written in one cycle", wgt_addr1);
      end
      if (phase == 2'd3 && !chan_csb0 && !chan_csb1) begin
        chan_collision : assert (chan_addr0 != chan_addr1)
          else $error("u_chan address %0d read and written in one cycle", chan_addr1);
      end
      if (phase == 2'd3 && !dec_csb0 && !dec_web0 && !dec_csb1) begin
        dec_collision : assert (dec_addr0 != dec_addr1)
          else $error("u_dec address %0d read and written in one cycle", dec_addr1);
      end
      if (output_rd_en && !phase[0]) begin
        time_readers : assert (!slicer_rd_en)
          else $error("u_time read by the slicer and the output in one cycle");
      end
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
