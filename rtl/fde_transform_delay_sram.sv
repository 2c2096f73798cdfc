// ============================================================================
// fde_transform_delay_sram.sv : delay line through a dual-port macro
// ============================================================================

module fde_transform_delay_sram #(
  parameter int LENGTH = 127
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  output logic [31:0] out_data,

  output logic        csb0,
  output logic        web0,
  output logic [7:0]  addr0,
  output logic [31:0] din0,
  output logic        csb1,
  output logic [7:0]  addr1,
  input  logic [31:0] dout1
);

  // A word written in cycle n is latched by the macro at the end of n and is
  // read back no earlier than the address of cycle n + 1, so the capture
  // register holds it in cycle n + 3 at the soonest. The read address trails
  // the write address by LENGTH - 2 to make the line LENGTH cycles long.
  localparam logic [7:0] READ_LAG = 8'(LENGTH - 2);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------
  // Both ports are deselected in reset, so that no access is made before the
  // two addresses have been set apart.
  logic       active;
  logic [7:0] write_address;
  logic [7:0] read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      write_address <= 8'd0;
      read_address  <= 8'd0 - READ_LAG;
    end else begin
      active        <= 1'b1;
      write_address <= write_address + 8'd1;
      read_address  <= read_address + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  assign csb0  = !active;
  assign web0  = 1'b0;
  assign addr0 = write_address;
  assign din0  = in_data;
  assign csb1  = !active;
  assign addr1 = read_address;

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------
  // The macro drives dout1 after its falling edge, so it goes straight into a
  // register with no logic in front.
  always_ff @(posedge clk) begin
    out_data <= dout1;
  end

endmodule
