// ============================================================================
// sky130_sram_1kbyte_1rw1r_8x1024_8.v : behavioural model of the OpenRAM macro
// ============================================================================

`timescale 1ns / 1ps

// Every instance counts the accesses at its pins, so that a testbench can
// hold them to the specification. The package stands in each model file, so
// it is read once whichever model comes first.
`ifndef SKY130_SRAM_ACCESS
`define SKY130_SRAM_ACCESS
package sky130_sram_access;
  localparam int INSTANCES = 16;

  string       path   [INSTANCES];
  int unsigned write0 [INSTANCES];
  int unsigned read0  [INSTANCES];
  int unsigned read1  [INSTANCES];
  int          count  = 0;

  function automatic int enter(input string name);
    path[count]   = name;
    write0[count] = 0;
    read0[count]  = 0;
    read1[count]  = 0;
    count         = count + 1;
    return count - 1;
  endfunction

  // Icarus takes a package variable as an operand but not as a target, so
  // the models count through these.
  function automatic int unsigned add_write0(input int index);
    write0[index] = write0[index] + 1;
    return write0[index];
  endfunction

  function automatic int unsigned add_read0(input int index);
    read0[index] = read0[index] + 1;
    return read0[index];
  endfunction

  function automatic int unsigned add_read1(input int index);
    read1[index] = read1[index] + 1;
    return read1[index];
  endfunction
endpackage
`endif

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter WORDS      = 1024;
  parameter WIDTH      = 8;
  parameter ADDRESS    = 10;
  parameter MASKS      = 1;
  parameter READ_DELAY = 3;
  parameter HOLD_DELAY = 1;

  input                clk0;
  input                csb0;
  input                web0;
  input  [MASKS-1:0]   wmask0;
  input  [ADDRESS-1:0] addr0;
  input  [WIDTH-1:0]   din0;
  output [WIDTH-1:0]   dout0;
  input                clk1;
  input                csb1;
  input  [ADDRESS-1:0] addr1;
  output [WIDTH-1:0]   dout1;

  reg    [WIDTH-1:0]   memory [0:WORDS-1];
  reg    [WIDTH-1:0]   dout0;
  reg    [WIDTH-1:0]   dout1;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  reg                  csb0_q;
  reg                  web0_q;
  reg    [MASKS-1:0]   wmask0_q;
  reg    [ADDRESS-1:0] addr0_q;
  reg    [WIDTH-1:0]   din0_q;
  reg                  csb1_q;
  reg    [ADDRESS-1:0] addr1_q;
  realtime             latch0_time;
  realtime             latch1_time;

  always @(posedge clk0) begin
    csb0_q      <= csb0;
    web0_q      <= web0;
    wmask0_q    <= wmask0;
    addr0_q     <= addr0;
    din0_q      <= din0;
    latch0_time <= $realtime;
  end

  always @(posedge clk1) begin
    csb1_q      <= csb1;
    addr1_q     <= addr1;
    latch1_time <= $realtime;
  end

  // The outputs are unknown from shortly after each rising edge until the
  // read data arrives, as in the macro's own model.
  always @(posedge clk0) begin
    dout0 <= #(HOLD_DELAY) {WIDTH{1'bx}};
  end

  always @(posedge clk1) begin
    dout1 <= #(HOLD_DELAY) {WIDTH{1'bx}};
  end

  // ---------------------------------------------------------------------------
  // Port 0 write and read
  // ---------------------------------------------------------------------------
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) begin
        memory[addr0_q] = din0_q;
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= #(READ_DELAY) memory[addr0_q];
    end
  end

  // ---------------------------------------------------------------------------
  // Port 1 read
  // ---------------------------------------------------------------------------
  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #(READ_DELAY) memory[addr1_q];
    end
  end

  // ---------------------------------------------------------------------------
  // Access counts
  // ---------------------------------------------------------------------------
  integer              access_index;
  integer              access_count;

  initial access_index = sky130_sram_access::enter($sformatf("%m"));

  always @(posedge clk0) begin
    if (csb0 === 1'b0 && web0 === 1'b0) begin
      access_count = sky130_sram_access::add_write0(access_index);
    end
    if (csb0 === 1'b0 && web0 === 1'b1) begin
      access_count = sky130_sram_access::add_read0(access_index);
    end
  end

  always @(posedge clk1) begin
    if (csb1 === 1'b0) begin
      access_count = sky130_sram_access::add_read1(access_index);
    end
  end

  // ---------------------------------------------------------------------------
  // Collision check
  // ---------------------------------------------------------------------------
  // A read of port 1 and a write of port 0 latched on the same edge meet in
  // the array at the falling edge, where the result is undefined.
  always @(negedge clk1) begin
    if (!csb1_q && !csb0_q && !web0_q && latch0_time == latch1_time) begin
      assert (addr0_q != addr1_q)
        else $error("%m: read and write of address %0d in the same cycle", addr1_q);
    end
  end

endmodule
