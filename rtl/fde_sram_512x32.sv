// ============================================================================
// fde_sram_512x32.sv : 512-word by 32-bit dual-port SRAM
// ============================================================================

module fde_sram_512x32 (
  input  logic        scan_en,

  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,

  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // Both ports are deselected and port 0 is held in read while scan_en is
  // asserted, because the shift drives random values onto the macro pins.
  logic macro_csb0;
  logic macro_web0;
  logic macro_csb1;

  assign macro_csb0 = csb0 || scan_en;
  assign macro_web0 = web0 || scan_en;
  assign macro_csb1 = csb1 || scan_en;

  // Every write is a full word.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (macro_csb0),
    .web0   (macro_web0),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (macro_csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
