// ============================================================================
// fde_transform_delay.sv : register delay line for short stages
// ============================================================================

module fde_transform_delay #(
  parameter int LENGTH = 1
) (
  input  logic        clk,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  logic [31:0] line [LENGTH];

  always_ff @(posedge clk) begin
    line[0] <= in_data;
    for (int i = 1; i < LENGTH; i++) begin
      line[i] <= line[i - 1];
    end
  end

  assign out_data = line[LENGTH - 1];

endmodule
