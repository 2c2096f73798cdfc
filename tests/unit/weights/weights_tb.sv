// ============================================================================
// weights_tb.sv : command-driven testbench of the weight computer
// ============================================================================

module weights_tb;
  import fde_pkg::*;

  logic        clk_smp;
  logic        clk_blk;
  logic        rst_n;
  logic [1:0]  phase;
  logic        blk_enable;
  logic        noise_load = 1'b0;
  logic [31:0] noise = 32'd0;
  logic        start = 1'b0;
  logic        chan_csb1;
  logic [7:0]  chan_addr1;
  logic [31:0] chan_dout1;
  logic        wgt_csb0;
  logic        wgt_web0;
  logic [7:0]  wgt_addr0;
  logic [31:0] wgt_din0;

  initial begin
    clk_smp = 1'b0;
    forever #6.25 clk_smp = ~clk_smp;
  end

  // --------------------------------------------------------------------------
  // Divided clock
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always @(negedge clk_smp) begin
    blk_enable <= phase == 2'd3;
  end

  assign clk_blk = clk_smp & blk_enable;

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------
  fde_weights u_weights (
    .clk_smp    (clk_smp),
    .clk_blk    (clk_blk),
    .rst_n      (rst_n),
    .noise_load (noise_load),
    .noise      (noise),
    .start      (start),
    .chan_csb1  (chan_csb1),
    .chan_addr1 (chan_addr1),
    .chan_dout1 (chan_dout1),
    .wgt_csb0   (wgt_csb0),
    .wgt_web0   (wgt_web0),
    .wgt_addr0  (wgt_addr0),
    .wgt_din0   (wgt_din0)
  );

  // --------------------------------------------------------------------------
  // Memories on clk_blk
  // --------------------------------------------------------------------------
  // Each latch is stamped with the number of the clk_blk edge that made it.
  logic [31:0] chan_memory [256];
  logic        chan_csb_latched;
  logic [7:0]  chan_addr_latched;
  logic [31:0] chan_read;
  logic [31:0] chan_scramble;
  logic        chan_rise;
  logic        chan_fall;
  int          edge_count;
  int          read_edge [256];
  int          write_edge [256];
  logic [31:0] write_data [256];
  int          reads;
  int          writes;

  always @(posedge clk_blk) begin
    chan_csb_latched  <= chan_csb1;
    chan_addr_latched <= chan_addr1;
    chan_scramble     <= $urandom;
    chan_rise         <= !chan_rise;
    edge_count <= edge_count + 1;
    if (!chan_csb1) begin
      read_edge[chan_addr1] <= edge_count + 1;
      reads                 <= reads + 1;
    end
    if (!wgt_csb0 && !wgt_web0) begin
      write_edge[wgt_addr0] <= edge_count + 1;
      write_data[wgt_addr0] <= wgt_din0;
      writes                <= writes + 1;
    end
  end

  always @(negedge clk_blk) begin
    if (!chan_csb_latched) begin
      chan_read <= chan_memory[chan_addr_latched];
    end
    chan_fall <= chan_rise;
  end

  assign chan_dout1 = (chan_rise == chan_fall) ? chan_read : chan_scramble;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  // Inputs change on the falling edge of clk_smp.
  string  command_name;
  string  response_name;
  int     commands;
  int     response;
  int     fields;
  string  verb;
  /* verilator lint_off UNUSEDSIGNAL */
  int     a;
  int     b;
  /* verilator lint_on UNUSEDSIGNAL */
  int     edge_base;
  int     read_base;
  int     write_base;

  initial begin
    if (!$value$plusargs("commands=%s", command_name) || !$value$plusargs("response=%s", response_name)) begin
      $fatal(1, "usage: +commands=FILE +response=FILE");
    end
    commands = $fopen(command_name, "r");
    if (commands == 0) begin
      $fatal(1, "cannot read %s", command_name);
    end
    response = $fopen(response_name, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_name);
    end

    // a falling edge of the reset at the start, so that every register
    // sees it whatever its initial value
    edge_count = 0;
    reads = 0;
    writes = 0;
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (5) @(negedge clk_smp);
    rst_n = 1'b1;

    forever begin
      fields = $fscanf(commands, "%s", verb);
      if (fields != 1) begin
        break;
      end
      if (verb == "chan") begin
        fields = $fscanf(commands, "%d %h\n", a, b);
        chan_memory[a] = b;
      end else if (verb == "wait") begin
        fields = $fscanf(commands, "%d\n", a);
        repeat (a) @(negedge clk_smp);
      end else if (verb == "noise") begin
        fields = $fscanf(commands, "%h\n", a);
        noise_load = 1'b1;
        noise = a;
        @(negedge clk_smp);
        noise_load = 1'b0;
        noise = $urandom;
      end else if (verb == "start" || verb == "abort") begin
        fields = $fscanf(commands, "%d\n", a);
        while (phase != 2'd0) begin
          @(negedge clk_smp);
        end
        for (int k = 0; k < 256; k++) begin
          read_edge[k] = -1;
          write_edge[k] = -1;
        end
        // edge 1 is the first clk_blk edge after the start pulse
        edge_base = edge_count;
        read_base = reads;
        write_base = writes;
        start = 1'b1;
        @(negedge clk_smp);
        start = 1'b0;
        if (verb == "start") begin
          repeat (4 * (256 + WEIGHTS_DEPTH + 8)) @(negedge clk_smp);
          for (int k = 0; k < 256; k++) begin
            $fdisplay(response, "bin %0d %0d %0d %08x", k, read_edge[k] - edge_base, write_edge[k] - edge_base,
                      write_data[k]);
          end
          $fdisplay(response, "count %0d %0d", reads - read_base, writes - write_base);
        end else begin
          repeat (a) @(negedge clk_smp);
          rst_n = 1'b0;
          repeat (4) @(negedge clk_smp);
          rst_n = 1'b1;
          b = writes;
          repeat (4 * (256 + WEIGHTS_DEPTH + 8)) @(negedge clk_smp);
          $fdisplay(response, "abort %0d", writes - b);
        end
      end else begin
        $fatal(1, "unknown command %s", verb);
      end
    end

    $fdisplay(response, "end");
    $fclose(response);
    $fclose(commands);
    $finish;
  end

endmodule
