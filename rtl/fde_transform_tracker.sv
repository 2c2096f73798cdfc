// ============================================================================
// fde_transform_tracker.sv : frame position after a fixed delay
// ============================================================================

module fde_transform_tracker
  import fde_pkg::*;
#(
  parameter int LENGTH = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [7:0]  in_index,
  input  frame_kind_t in_kind,
  input  logic [3:0]  in_tag,

  output logic        out_valid,
  output logic [7:0]  out_index,
  output frame_kind_t out_kind,
  output logic [3:0]  out_tag
);

  // A frame is 256 consecutive points, so the delayed position is rebuilt
  // from one counter instead of a LENGTH-deep copy of the frame fields.
  localparam logic [7:0] START_INDEX = 8'(LENGTH - 1);

  logic start;

  assign start = in_valid && (in_index == START_INDEX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= 8'd0;
      out_kind  <= FRAME_FORWARD;
      out_tag   <= 4'd0;
    end else if (start) begin
      out_valid <= 1'b1;
      out_index <= 8'd0;
      out_kind  <= in_kind;
      out_tag   <= in_tag;
    end else if (out_valid) begin
      out_valid <= (out_index != 8'd255);
      out_index <= out_index + 8'd1;
    end
  end

endmodule
