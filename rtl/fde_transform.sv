// ============================================================================
// fde_transform.sv : 256-point transform engine
// ============================================================================

module fde_transform
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_start,
  input  frame_kind_t in_kind,
  input  logic [3:0]  in_tag,
  input  logic [31:0] in_data,

  output logic        out_valid,
  output logic [7:0]  out_index,
  output frame_kind_t out_kind,
  output logic [3:0]  out_tag,
  output logic [31:0] out_data,

  output logic        dly0_csb0,
  output logic        dly0_web0,
  output logic [7:0]  dly0_addr0,
  output logic [31:0] dly0_din0,
  output logic        dly0_csb1,
  output logic [7:0]  dly0_addr1,
  input  logic [31:0] dly0_dout1,

  output logic        dly1_csb0,
  output logic        dly1_web0,
  output logic [7:0]  dly1_addr0,
  output logic [31:0] dly1_din0,
  output logic        dly1_csb1,
  output logic [7:0]  dly1_addr1,
  input  logic [31:0] dly1_dout1
);

  // --------------------------------------------------------------------------
  // Depth
  // --------------------------------------------------------------------------
  // Beyond the 255 cycles of the stage delays, a point passes the input
  // register, one register per stage, four per rotator and the output
  // register. A plain delay before the output makes up TRANSFORM_DELAY.
  localparam int STAGE_DELAY = 255;
  localparam int PIPELINE    = 1 + 8 + 3 * 4 + 1;
  localparam int PADDING     = TRANSFORM_DELAY - STAGE_DELAY - PIPELINE;

  if (PADDING < 0) begin : depth_check
    $error("TRANSFORM_DEPTH is below the engine pipeline");
  end

  // --------------------------------------------------------------------------
  // Chain between units
  // --------------------------------------------------------------------------
  // Node 0 is the input register and nodes 1 to 11 follow each stage or
  // rotator in order.
  localparam int NODES = 12;

  logic        node_valid [NODES];
  logic [7:0]  node_index [NODES];
  frame_kind_t node_kind  [NODES];
  logic [3:0]  node_tag   [NODES];
  logic [31:0] node_data  [NODES];

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // An inverse frame enters with I and Q exchanged. The kind of a frame is
  // given only with in_start, so later points take it from the tracker.
  logic input_swap;

  assign input_swap = in_start ? (in_kind == FRAME_INVERSE) : (node_kind[0] == FRAME_INVERSE);

  always_ff @(posedge clk) begin
    if (input_swap) begin
      node_data[0] <= {in_data[15:0], in_data[31:16]};
    end else begin
      node_data[0] <= in_data;
    end
  end

  fde_transform_tracker #(
    .LENGTH (1)
  ) u_input_tracker (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_start),
    .in_index  (8'd0),
    .in_kind   (in_kind),
    .in_tag    (in_tag),
    .out_valid (node_valid[0]),
    .out_index (node_index[0]),
    .out_kind  (node_kind[0]),
    .out_tag   (node_tag[0])
  );

  // --------------------------------------------------------------------------
  // Stages and rotators
  // --------------------------------------------------------------------------
  logic [31:0] delay_write [8];
  logic [31:0] delay_read  [8];

  for (genvar stage = 0; stage < 8; stage++) begin : stages
    localparam int SOURCE = stage + stage / 2;

    fde_transform_stage #(
      .STAGE (stage)
    ) u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (node_valid[SOURCE]),
      .in_index    (node_index[SOURCE]),
      .in_kind     (node_kind[SOURCE]),
      .in_tag      (node_tag[SOURCE]),
      .in_data     (node_data[SOURCE]),
      .out_valid   (node_valid[SOURCE + 1]),
      .out_index   (node_index[SOURCE + 1]),
      .out_kind    (node_kind[SOURCE + 1]),
      .out_tag     (node_tag[SOURCE + 1]),
      .out_data    (node_data[SOURCE + 1]),
      .delay_write (delay_write[stage]),
      .delay_read  (delay_read[stage])
    );

    if (stage % 2 == 1 && stage < 7) begin : rotator
      fde_transform_rotator #(
        .PAIR (stage / 2)
      ) u_rotator (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (node_valid[SOURCE + 1]),
        .in_index  (node_index[SOURCE + 1]),
        .in_kind   (node_kind[SOURCE + 1]),
        .in_tag    (node_tag[SOURCE + 1]),
        .in_data   (node_data[SOURCE + 1]),
        .out_valid (node_valid[SOURCE + 2]),
        .out_index (node_index[SOURCE + 2]),
        .out_kind  (node_kind[SOURCE + 2]),
        .out_tag   (node_tag[SOURCE + 2]),
        .out_data  (node_data[SOURCE + 2])
      );
    end

    if (stage == 7) begin : loop
      assign delay_read[stage] = delay_write[stage];
    end else if (stage >= 2) begin : registers
      fde_transform_delay #(
        .LENGTH ((128 >> stage) - 1)
      ) u_delay (
        .clk      (clk),
        .in_data  (delay_write[stage]),
        .out_data (delay_read[stage])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Delay lines in macros
  // --------------------------------------------------------------------------
  fde_transform_delay_sram #(
    .LENGTH (127)
  ) u_line0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (delay_write[0]),
    .out_data (delay_read[0]),
    .csb0     (dly0_csb0),
    .web0     (dly0_web0),
    .addr0    (dly0_addr0),
    .din0     (dly0_din0),
    .csb1     (dly0_csb1),
    .addr1    (dly0_addr1),
    .dout1    (dly0_dout1)
  );

  fde_transform_delay_sram #(
    .LENGTH (63)
  ) u_line1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (delay_write[1]),
    .out_data (delay_read[1]),
    .csb0     (dly1_csb0),
    .web0     (dly1_web0),
    .addr0    (dly1_addr0),
    .din0     (dly1_din0),
    .csb1     (dly1_csb1),
    .addr1    (dly1_addr1),
    .dout1    (dly1_dout1)
  );

  // --------------------------------------------------------------------------
  // Padding
  // --------------------------------------------------------------------------
  logic        padded_valid;
  logic [7:0]  padded_index;
  frame_kind_t padded_kind;
  logic [3:0]  padded_tag;
  logic [31:0] padded_data;

  if (PADDING > 0) begin : padding
    fde_transform_delay #(
      .LENGTH (PADDING)
    ) u_delay (
      .clk      (clk),
      .in_data  (node_data[11]),
      .out_data (padded_data)
    );

    fde_transform_tracker #(
      .LENGTH (PADDING)
    ) u_tracker (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (node_valid[11]),
      .in_index  (node_index[11]),
      .in_kind   (node_kind[11]),
      .in_tag    (node_tag[11]),
      .out_valid (padded_valid),
      .out_index (padded_index),
      .out_kind  (padded_kind),
      .out_tag   (padded_tag)
    );
  end else begin : no_padding
    assign padded_valid = node_valid[11];
    assign padded_index = node_index[11];
    assign padded_kind  = node_kind[11];
    assign padded_tag   = node_tag[11];
    assign padded_data  = node_data[11];
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (padded_kind == FRAME_INVERSE) begin
      out_data <= {padded_data[15:0], padded_data[31:16]};
    end else begin
      out_data <= padded_data;
    end
  end

  fde_transform_tracker #(
    .LENGTH (1)
  ) u_output_tracker (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (padded_valid),
    .in_index  (padded_index),
    .in_kind   (padded_kind),
    .in_tag    (padded_tag),
    .out_valid (out_valid),
    .out_index (out_index),
    .out_kind  (out_kind),
    .out_tag   (out_tag)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The trackers rebuild positions from whole frames, so a frame must not
  // start before all 256 points of the previous one have entered.
  always @(posedge clk) begin
    if (in_start) begin
      frame_whole : assert (!node_valid[0] || node_index[0] == 8'd255)
        else $error("in_start inside a frame");
    end
  end

endmodule
