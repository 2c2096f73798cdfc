// ============================================================================
// slicer_tb.sv : unit testbench of fde_slicer
// ============================================================================

module slicer_tb;
  import fde_pkg::*;

  localparam logic [31:0] POISON = 32'hDEAD_BEEF;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // cycle is the number of the clk_smp cycle that the last rising edge began.
  // Its phase is cycle % 4, and clk_eq and clk_blk rise where the divider
  // would let them through.
  logic clk_smp;
  logic clk_eq;
  int   cycle;

  initial begin
    clk_smp = 1'b0;
    clk_eq  = 1'b0;
    cycle   = 0;
    forever begin
      #6.25;
      cycle   = cycle + 1;
      clk_smp = 1'b1;
      if (cycle % 2 == 0) begin
        clk_eq = 1'b1;
      end
      #6.25;
      clk_smp = 1'b0;
      clk_eq  = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic        rst_n;
  logic        start;
  logic        pass2;
  logic [1:0]  modulation;
  logic [31:0] coefs;
  logic        final_region;
  logic        weights_valid;
  logic        time_rd_en;
  logic [7:0]  time_rd_addr;
  logic [31:0] time_rd_data;
  logic        wb_en;
  logic [7:0]  wb_addr;
  logic [31:0] wb_data;
  logic        dec_csb0;
  logic        dec_web0;
  logic [9:0]  dec_addr0;
  logic [7:0]  dec_din0;
  logic        tail_valid;
  logic [4:0]  tail_index;
  logic [7:0]  tail_byte;
  logic [1:0]  tail_modulation;
  logic        tail_final;
  logic [8:0]  soft_ready;
  logic        busy;
  logic        last_tail;

  fde_slicer u_slicer (
    .clk_smp         (clk_smp),
    .clk_eq          (clk_eq),
    .rst_n           (rst_n),
    .start           (start),
    .pass2           (pass2),
    .modulation      (modulation),
    .coefs           (coefs),
    .final_region    (final_region),
    .weights_valid   (weights_valid),
    .time_rd_en      (time_rd_en),
    .time_rd_addr    (time_rd_addr),
    .time_rd_data    (time_rd_data),
    .wb_en           (wb_en),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .dec_csb0        (dec_csb0),
    .dec_web0        (dec_web0),
    .dec_addr0       (dec_addr0),
    .dec_din0        (dec_din0),
    .tail_valid      (tail_valid),
    .tail_index      (tail_index),
    .tail_byte       (tail_byte),
    .tail_modulation (tail_modulation),
    .tail_final      (tail_final),
    .soft_ready      (soft_ready),
    .busy            (busy),
    .last_tail       (last_tail)
  );

  // ---------------------------------------------------------------------------
  // Log
  // ---------------------------------------------------------------------------
  int log_file;

  // ---------------------------------------------------------------------------
  // u_time model
  // ---------------------------------------------------------------------------
  // Port 1 serves the slicer in cycles with phase[0] == 0 and the output
  // stand-in otherwise. Addresses are latched at the rising edge that ends the
  // cycle and data appears at the next falling edge. Port 0 takes write-backs.
  logic [31:0] time_memory [256];
  logic [7:0]  read_address;
  logic        read_pending;
  logic        read_by_output;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        write_pending;
  logic        output_capture;
  int          output_symbol;
  int          next_symbol;
  logic        output_active;

  initial forever begin
    int ended;
    @(posedge clk_smp);
    ended = cycle - 1;

    // output stand-in capture
    if (output_capture) begin
      $fdisplay(log_file, "O %0d %0d %08x", ended, output_symbol, time_rd_data);
    end
    output_capture = 1'b0;

    // port 1 request
    read_pending   = 1'b0;
    read_by_output = 1'b0;
    if (ended % 2 == 0) begin
      if (time_rd_en) begin
        read_pending = 1'b1;
        read_address = time_rd_addr;
        $fdisplay(log_file, "R %0d %0d", ended, time_rd_addr);
      end
    end else if (output_active && next_symbol < 224 && next_symbol < int'(soft_ready)) begin
      read_pending   = 1'b1;
      read_by_output = 1'b1;
      read_address   = 8'(next_symbol - EXCESS_SPAN);
      output_symbol  = next_symbol;
      next_symbol    = next_symbol + 1;
    end

    // port 0 write-back
    write_pending = 1'b0;
    if (wb_en) begin
      write_pending = 1'b1;
      write_address = wb_addr;
      write_data    = wb_data;
      $fdisplay(log_file, "W %0d %0d %08x", ended, wb_addr, wb_data);
      if (read_pending && read_address == wb_addr) begin
        $fdisplay(log_file, "E %0d read and write of address %0d", ended, wb_addr);
      end
    end
  end

  initial forever begin
    @(negedge clk_smp);
    time_rd_data = read_pending ? time_memory[read_address] : POISON;
    if (read_by_output) begin
      output_capture = 1'b1;
    end
    if (write_pending) begin
      time_memory[write_address] = write_data;
    end
    read_pending  = 1'b0;
    write_pending = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // u_dec, tail stream and status
  // ---------------------------------------------------------------------------
  logic [8:0] ready_before;
  logic       busy_before;

  initial forever begin
    @(posedge clk_eq);
    if (!dec_csb0 && !dec_web0) begin
      $fdisplay(log_file, "D %0d %0d %02x", cycle - 1, dec_addr0, dec_din0);
    end
    if (tail_valid) begin
      $fdisplay(log_file, "T %0d %0d %02x %0d %0d", cycle - 1, tail_index, tail_byte, tail_modulation, tail_final);
    end
  end

  initial forever begin
    @(posedge clk_smp);
    if (rst_n && soft_ready != ready_before) begin
      $fdisplay(log_file, "Y %0d %0d", cycle - 1, soft_ready);
    end
    if (rst_n && busy != busy_before) begin
      $fdisplay(log_file, "B %0d %0d", cycle - 1, busy);
    end
    if (last_tail) begin
      $fdisplay(log_file, "L %0d", cycle - 1);
    end
    ready_before = soft_ready;
    busy_before  = busy;
  end

  // ---------------------------------------------------------------------------
  // Sweeps
  // ---------------------------------------------------------------------------
  // Each line of plan.txt: pass2 modulation coefs final_region weights_valid
  // gap, with the sweep's u_time content in memory_<n>.hex.
  initial begin
    string       folder;
    int          plan_file;
    int          fields;
    int          sweep;
    logic        plan_pass2;
    logic [1:0]  plan_modulation;
    logic [31:0] plan_coefs;
    logic        plan_region;
    logic        plan_valid;
    int          plan_gap;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    log_file = $fopen({folder, "/log.txt"}, "w");
    plan_file = $fopen({folder, "/plan.txt"}, "r");
    if (log_file == 0 || plan_file == 0) begin
      $fatal(1, "cannot open the case files in %s", folder);
    end

    rst_n         = 1'b0;
    start         = 1'b0;
    pass2         = 1'b0;
    modulation    = 2'd0;
    coefs         = 32'd0;
    final_region  = 1'b0;
    weights_valid = 1'b0;
    output_active = 1'b0;
    next_symbol   = 0;
    output_capture = 1'b0;
    ready_before  = 9'd0;
    busy_before   = 1'b0;
    repeat (5) @(negedge clk_smp);
    rst_n = 1'b1;

    sweep = 0;
    while (!$feof(plan_file)) begin
      fields = $fscanf(plan_file, "%d %d %h %d %d %d\n", plan_pass2, plan_modulation, plan_coefs, plan_region, plan_valid, plan_gap);
      if (fields != 6) begin
        break;
      end
      $readmemh($sformatf("%s/memory_%0d.hex", folder, sweep), time_memory);
      repeat (plan_gap) @(negedge clk_smp);

      // start in a phase-0 cycle, with the inputs valid only there
      @(negedge clk_smp);
      while (cycle % 4 != 0) begin
        @(negedge clk_smp);
      end
      start         = 1'b1;
      pass2         = plan_pass2;
      modulation    = plan_modulation;
      coefs         = plan_coefs;
      final_region  = plan_region;
      weights_valid = plan_valid;
      output_active = plan_pass2;
      next_symbol   = 0;
      $fdisplay(log_file, "S %0d %0d", cycle, sweep);
      @(negedge clk_smp);
      start         = 1'b0;
      pass2         = 1'b0;
      modulation    = 2'd0;
      coefs         = 32'hA5A5_A5A5;
      final_region  = 1'b0;
      weights_valid = 1'b0;

      // end of sweep, then the output stand-in drains
      @(negedge clk_smp);
      while (busy) begin
        @(negedge clk_smp);
      end
      repeat (600) @(negedge clk_smp);
      $writememh($sformatf("%s/after_%0d.hex", folder, sweep), time_memory);
      sweep = sweep + 1;
    end

    $fdisplay(log_file, "END %0d", sweep);
    $fclose(log_file);
    $finish;
  end

endmodule
