// ============================================================================
// sram_tb.sv : SRAM wrappers and macro models
// ============================================================================

`timescale 1ns / 1ps

module sram_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real PERIOD = 12.5;

  int seed;
  int collide;
  int errors;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("collide=%d", collide)) begin
      collide = 0;
    end
    void'($urandom(seed));
    errors = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // clk_slow is a gated quarter-rate clock that rises with clk, as clk_blk
  // does on the block.
  logic clk      = 1'b0;
  logic slow_on  = 1'b0;
  logic clk_slow;
  int   count    = 0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = !clk;
    end
  end

  always @(negedge clk) begin
    count++;
    slow_on = (count % 4 == 0);
  end

  assign clk_slow = clk && slow_on;

  // ---------------------------------------------------------------------------
  // Devices
  // ---------------------------------------------------------------------------
  logic        scan_en = 1'b0;
  logic        csb0  = 1'b1;
  logic        web0  = 1'b1;
  logic [9:0]  addr0 = 10'd0;
  logic [31:0] din0  = 32'd0;
  logic        csb1  = 1'b1;
  logic [9:0]  addr1 = 10'd0;
  logic [31:0] ring_dout0;
  logic [31:0] ring_dout1;
  logic [31:0] time_dout0;
  logic [31:0] time_dout1;
  logic [7:0]  dec_dout0;
  logic [7:0]  dec_dout1;
  logic        raw_csb0  = 1'b1;
  logic        raw_web0  = 1'b1;
  logic [3:0]  raw_wmask = 4'hF;
  logic [7:0]  raw_addr0 = 8'd0;
  logic [31:0] raw_din0  = 32'd0;
  logic        raw_csb1  = 1'b1;
  logic [7:0]  raw_addr1 = 8'd0;
  logic [31:0] raw_dout0;
  logic [31:0] raw_dout1;

  fde_sram_512x32 u_ring (
    .scan_en (scan_en),
    .clk0    (clk),
    .csb0    (csb0),
    .web0    (web0),
    .addr0   (addr0[8:0]),
    .din0    (din0),
    .dout0   (ring_dout0),
    .clk1    (clk),
    .csb1    (csb1),
    .addr1   (addr1[8:0]),
    .dout1   (ring_dout1)
  );

  fde_sram_256x32 u_time (
    .scan_en (scan_en),
    .clk0    (clk),
    .csb0    (csb0),
    .web0    (web0),
    .addr0   (addr0[7:0]),
    .din0    (din0),
    .dout0   (time_dout0),
    .clk1    (clk),
    .csb1    (csb1),
    .addr1   (addr1[7:0]),
    .dout1   (time_dout1)
  );

  fde_sram_1024x8 u_dec (
    .scan_en (scan_en),
    .clk0    (clk),
    .csb0    (csb0),
    .web0    (web0),
    .addr0   (addr0),
    .din0    (din0[7:0]),
    .dout0   (dec_dout0),
    .clk1    (clk),
    .csb1    (csb1),
    .addr1   (addr1),
    .dout1   (dec_dout1)
  );

  // port 0 on the quarter-rate clock, with byte masks
  sky130_sram_1kbyte_1rw1r_32x256_8 u_raw (
    .clk0   (clk_slow),
    .csb0   (raw_csb0),
    .web0   (raw_web0),
    .wmask0 (raw_wmask),
    .addr0  (raw_addr0),
    .din0   (raw_din0),
    .dout0  (raw_dout0),
    .clk1   (clk),
    .csb1   (raw_csb1),
    .addr1  (raw_addr1),
    .dout1  (raw_dout1)
  );

  // ---------------------------------------------------------------------------
  // Reference contents
  // ---------------------------------------------------------------------------
  logic [31:0] ring_model[512];
  logic [31:0] time_model[256];
  logic [7:0]  dec_model[1024];
  logic [31:0] raw_model[256];

  // Signals change 0.1 ns after the rising edge, as register outputs do.
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic write_all();
    for (int address = 0; address < 1024; address++) begin
      logic [31:0] value;
      value = $urandom;
      csb0  = 1'b0;
      web0  = 1'b0;
      addr0 = 10'(address);
      din0  = value;
      dec_model[address]        = value[7:0];
      ring_model[address % 512] = value;
      time_model[address % 256] = value;
      next_cycle();
    end
    csb0 = 1'b1;
  endtask

  // A read latched at one edge gives its data 3 ns after the falling edge
  // that follows, and the data holds until 1 ns after the next rising edge.
  task automatic read_check(input logic port1, input int address);
    realtime latch;
    if (port1) begin
      csb1  = 1'b0;
      addr1 = 10'(address);
    end else begin
      csb0  = 1'b0;
      web0  = 1'b1;
      addr0 = 10'(address);
    end
    @(posedge clk);
    latch = $realtime;
    #0.1;
    csb0 = 1'b1;
    csb1 = 1'b1;
    #(PERIOD / 2.0 + 3.0 - 0.2);
    if (address < 256) begin
      if ((port1 ? time_dout1 : time_dout0) === time_model[address] && time_model[address] !== 32'd0) begin
        fail($sformatf("data of %0d early", address));
      end
    end
    #0.2;
    if ((port1 ? dec_dout1 : dec_dout0) !== dec_model[address]) begin
      fail($sformatf("u_dec %0d reads %02x, expected %02x", address, port1 ? dec_dout1 : dec_dout0,
                     dec_model[address]));
    end
    if (address < 512 && (port1 ? ring_dout1 : ring_dout0) !== ring_model[address]) begin
      fail($sformatf("u_ring %0d reads %08x", address, port1 ? ring_dout1 : ring_dout0));
    end
    if (address < 256 && (port1 ? time_dout1 : time_dout0) !== time_model[address]) begin
      fail($sformatf("u_time %0d reads %08x", address, port1 ? time_dout1 : time_dout0));
    end
    @(posedge clk);
    #0.9;
    if (address < 256 && (port1 ? time_dout1 : time_dout0) !== time_model[address]) begin
      fail($sformatf("u_time %0d data not held to the next edge", address));
    end
    if ($realtime - latch > PERIOD + 1.0) begin
      fail("read check out of step");
    end
  endtask

  // Random values on every pin with scan_en high, as in a scan shift. No
  // macro port may be selected or written, which the full read-back after
  // the shift checks against the reference contents.
  task automatic scan_shift(input int cycles);
    scan_en = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      csb0  = 1'($urandom);
      web0  = 1'($urandom);
      addr0 = 10'($urandom);
      din0  = $urandom;
      csb1  = 1'($urandom);
      addr1 = 10'($urandom);
      #0.1;
      if (!(u_ring.u_macro.csb0 && u_ring.u_macro.web0 && u_ring.u_macro.csb1)) begin
        fail("u_ring selected during scan shift");
      end
      if (!(u_time.u_macro.csb0 && u_time.u_macro.web0 && u_time.u_macro.csb1)) begin
        fail("u_time selected during scan shift");
      end
      if (!(u_dec.u_macro.csb0 && u_dec.u_macro.web0 && u_dec.u_macro.csb1)) begin
        fail("u_dec selected during scan shift");
      end
      next_cycle();
    end
    csb0    = 1'b1;
    web0    = 1'b1;
    csb1    = 1'b1;
    scan_en = 1'b0;
    next_cycle();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    next_cycle();
    write_all();
    for (int i = 0; i < 300; i++) begin
      read_check(1'($urandom), $urandom % 1024);
    end

    // scan shift, then every address read back on alternate ports
    scan_shift(400);
    for (int address = 0; address < 1024; address++) begin
      read_check(1'(address % 2), address);
    end

    // byte masks, with port 0 on the quarter-rate clock
    for (int address = 0; address < 256; address++) begin
      raw_model[address] = 32'd0;
    end
    for (int i = 0; i < 400; i++) begin
      logic [31:0] value;
      logic [3:0]  mask;
      logic [7:0]  address;
      value   = $urandom;
      mask    = 4'($urandom);
      address = 8'($urandom % 16);
      @(posedge clk_slow);
      #0.1;
      raw_csb0  = 1'b0;
      raw_web0  = 1'b0;
      raw_wmask = mask;
      raw_addr0 = address;
      raw_din0  = value;
      for (int lane = 0; lane < 4; lane++) begin
        if (mask[lane]) begin
          raw_model[address][lane * 8 +: 8] = value[lane * 8 +: 8];
        end
      end
      @(posedge clk_slow);
      #0.1;
      raw_csb0 = 1'b1;
    end
    // a port 1 read latched one clk edge after a port 0 write is no
    // collision and returns the new word
    @(posedge clk_slow);
    #0.1;
    raw_csb0  = 1'b0;
    raw_web0  = 1'b0;
    raw_wmask = 4'hF;
    raw_addr0 = 8'd3;
    raw_din0  = 32'h1234_5678;
    raw_model[3] = 32'h1234_5678;
    @(posedge clk_slow);
    #0.1;
    raw_csb0  = 1'b1;
    raw_csb1  = 1'b0;
    raw_addr1 = 8'd3;
    @(posedge clk);
    #0.1;
    raw_csb1 = 1'b1;
    @(posedge clk);
    if (raw_dout1 !== 32'h1234_5678) begin
      fail("read after a write on the slower port 0 clock");
    end
    #0.1;
    for (int address = 0; address < 16; address++) begin
      raw_csb1  = 1'b0;
      raw_addr1 = 8'(address);
      @(posedge clk);
      #0.1;
      raw_csb1 = 1'b1;
      @(posedge clk);
      if (raw_dout1 !== raw_model[address]) begin
        fail($sformatf("masked word %0d reads %08x, expected %08x", address, raw_dout1, raw_model[address]));
      end
      #0.1;
    end

    // a read and a write of one address latched on the same edge
    if (collide != 0) begin
      @(posedge clk_slow);
      #0.1;
      raw_csb0  = 1'b0;
      raw_web0  = 1'b0;
      raw_addr0 = 8'd5;
      raw_csb1  = 1'b0;
      raw_addr1 = 8'd5;
      @(posedge clk_slow);
      #0.1;
      raw_csb0 = 1'b1;
      raw_csb1 = 1'b1;
      repeat (4) @(posedge clk);
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000.0;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
