// ============================================================================
// fde_sync.sv : two-flop synchronizer
// ============================================================================

module fde_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_meta <= RESET_VALUE;
      q          <= RESET_VALUE;
    end else begin
      stage_meta <= d;
      q          <= stage_meta;
    end
  end

endmodule
