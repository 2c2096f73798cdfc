// ============================================================================
// weighting_tb.sv : unit testbench of fde_weighting
// ============================================================================

module weighting_tb;
  import fde_pkg::*;

  localparam logic [31:0] POISON = 32'hDEAD_BEEF;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // cycle is the number of the clk_smp cycle that the last rising edge began.
  // clk_eq rises into even cycles.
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
  logic        freq_csb1;
  logic [7:0]  freq_addr1;
  logic [31:0] freq_dout1;
  logic        wgt_csb1;
  logic [7:0]  wgt_addr1;
  logic [31:0] wgt_dout1;
  logic [31:0] out_data;

  fde_weighting u_weighting (
    .clk_smp    (clk_smp),
    .clk_eq     (clk_eq),
    .rst_n      (rst_n),
    .start      (start),
    .freq_csb1  (freq_csb1),
    .freq_addr1 (freq_addr1),
    .freq_dout1 (freq_dout1),
    .wgt_csb1   (wgt_csb1),
    .wgt_addr1  (wgt_addr1),
    .wgt_dout1  (wgt_dout1),
    .out_data   (out_data)
  );

  // ---------------------------------------------------------------------------
  // u_freq and u_wgt port 1 models
  // ---------------------------------------------------------------------------
  // Both macros latch at the rising edge that ends the cycle and drive data
  // after the next falling edge. Cycles without a read show POISON.
  int          log_file;
  logic [31:0] freq_memory [2][256];
  logic [31:0] wgt_memory [2][256];
  logic [7:0]  freq_latched;
  logic [7:0]  wgt_latched;
  logic        freq_pending;
  logic        wgt_pending;
  logic        latched_bank;
  int          start_cycle;
  logic        start_bank;
  logic [31:0] freq_load [256];
  logic [31:0] wgt_load [256];

  initial forever begin
    @(posedge clk_smp);
    freq_pending = !freq_csb1;
    wgt_pending  = !wgt_csb1;
    freq_latched = freq_addr1;
    wgt_latched  = wgt_addr1;
    latched_bank = (cycle - 1 > start_cycle) ? start_bank : !start_bank;
    if (!freq_csb1) begin
      $fdisplay(log_file, "F %0d %0d", cycle - 1, freq_addr1);
    end
    if (!wgt_csb1) begin
      $fdisplay(log_file, "G %0d %0d", cycle - 1, wgt_addr1);
    end
    $fdisplay(log_file, "Z %0d %08x", cycle - 1, out_data);
  end

  initial forever begin
    @(negedge clk_smp);
    freq_dout1 = freq_pending ? freq_memory[latched_bank][freq_latched] : POISON;
    wgt_dout1  = wgt_pending ? wgt_memory[latched_bank][wgt_latched] : POISON;
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------
  // Each line of plan.txt is the gap in clk_smp cycles before a frame, whose
  // bins are in freq_<n>.hex and wgt_<n>.hex. Frames alternate between two
  // banks, so a frame can start while the previous one reads its last bin.
  initial begin
    string folder;
    int    plan_file;
    int    fields;
    int    frame;
    int    gap;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    log_file  = $fopen({folder, "/log.txt"}, "w");
    plan_file = $fopen({folder, "/plan.txt"}, "r");
    if (log_file == 0 || plan_file == 0) begin
      $fatal(1, "cannot open the case files in %s", folder);
    end

    rst_n        = 1'b0;
    start        = 1'b0;
    start_cycle  = 0;
    start_bank   = 1'b1;
    freq_pending = 1'b0;
    wgt_pending  = 1'b0;
    freq_dout1   = POISON;
    wgt_dout1    = POISON;
    repeat (5) @(negedge clk_smp);
    rst_n = 1'b1;

    frame = 0;
    while (!$feof(plan_file)) begin
      fields = $fscanf(plan_file, "%d\n", gap);
      if (fields != 1) begin
        break;
      end
      repeat (gap) @(negedge clk_smp);
      @(negedge clk_smp);
      while (cycle % 4 != 0) begin
        @(negedge clk_smp);
      end
      $readmemh($sformatf("%s/freq_%0d.hex", folder, frame), freq_load);
      $readmemh($sformatf("%s/wgt_%0d.hex", folder, frame), wgt_load);
      for (int bin = 0; bin < 256; bin++) begin
        freq_memory[frame % 2][bin] = freq_load[bin];
        wgt_memory[frame % 2][bin]  = wgt_load[bin];
      end
      start       = 1'b1;
      start_cycle = cycle;
      start_bank  = frame[0];
      $fdisplay(log_file, "S %0d %0d", cycle, frame);
      @(negedge clk_smp);
      start = 1'b0;
      repeat (254) @(negedge clk_smp);
      frame = frame + 1;
    end

    repeat (WEIGHTING_DEPTH + 20) @(negedge clk_smp);
    $fdisplay(log_file, "END %0d", frame);
    $fclose(log_file);
    $finish;
  end

endmodule
