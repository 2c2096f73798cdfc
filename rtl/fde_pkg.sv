// ============================================================================
// fde_pkg.sv : shared parameters, types and functions
// ============================================================================

package fde_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int EXCESS_SPAN      = 8;
  localparam int TAPS             = 33 + EXCESS_SPAN;
  localparam int TAIL_PRODUCTS    = EXCESS_SPAN * (EXCESS_SPAN + 1) / 2;
  localparam int TAIL_LANES       = (TAIL_PRODUCTS + 22) / 23;
  localparam int ESTIMATOR_LANES  = (TAPS + 10) / 11;
  localparam int ESTIMATOR_SWEEP  = (TAPS + ESTIMATOR_LANES - 1) / ESTIMATOR_LANES;
  localparam int BLOCK_PERIOD     = 2048;

  // ---------------------------------------------------------------------------
  // Pipeline depths that the schedule is built on
  // ---------------------------------------------------------------------------
  localparam int TRANSFORM_DEPTH  = 21;
  localparam int TRANSFORM_DELAY  = 256 + TRANSFORM_DEPTH;
  localparam int WEIGHTING_DEPTH  = 12;
  localparam int WEIGHTS_DEPTH    = 8;

  // ---------------------------------------------------------------------------
  // Unit timing that the schedule is built on
  // ---------------------------------------------------------------------------
  // clk_smp cycles unless named otherwise
  localparam int SLICER_LEAD        = 2;   // sweep start to the first u_time read
  localparam int SLICER_DECISION    = 8;   // u_time read to its tail decision
  localparam int SLICER_WRITE       = 9;   // u_time read to its write-back
  localparam int WEIGHTS_LEAD       = 7;   // weights start to the first u_chan read
  localparam int REGENERATOR_DEPTH  = 7;   // decision to lanes (6) and last product to complete (1)
  localparam int ESTIMATOR_DEPTH    = ESTIMATOR_LANES * ESTIMATOR_SWEEP + 5;  // clk_blk cycles beyond the 33 sweeps
  localparam int ESTIMATOR_DURATION = 33 * ESTIMATOR_SWEEP + ESTIMATOR_DEPTH;
  localparam int OUTPUT_DEPTH       = 4;   // last u_time read to drained

  // ---------------------------------------------------------------------------
  // Frame kinds
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    FRAME_FORWARD = 2'd0,
    FRAME_CHANNEL = 2'd1,
    FRAME_INVERSE = 2'd2
  } frame_kind_t;

  // ---------------------------------------------------------------------------
  // Unique word, bit k set means level -1 on that axis
  // ---------------------------------------------------------------------------
  localparam logic [31:0] WORD_I = 32'h6B8E_D124;
  localparam logic [31:0] WORD_Q = 32'h2F35_C9A6;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      bitrev8[i] = value[7 - i];
    end
  endfunction

  // point shift s of a modulation code
  function automatic logic [3:0] level_shift(input logic [1:0] modulation);
    level_shift = 4'd12 - 4'(modulation);
  endfunction

  // levels per axis minus one (M - 1)
  function automatic logic [3:0] level_top(input logic [1:0] modulation);
    level_top = 4'((2 << modulation) - 1);
  endfunction

endpackage
