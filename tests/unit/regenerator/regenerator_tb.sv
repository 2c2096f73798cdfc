// ============================================================================
// regenerator_tb.sv : unit testbench of fde_regenerator
// ============================================================================

module regenerator_tb;
  import fde_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // cycle is the number of the clk_smp cycle that the last rising edge began.
  // clk_eq rises into even cycles and clk_blk into cycles divisible by four.
  logic clk_smp;
  logic clk_eq;
  logic clk_blk;
  int   cycle;

  initial begin
    clk_smp = 1'b0;
    clk_eq  = 1'b0;
    clk_blk = 1'b0;
    cycle   = 0;
    forever begin
      #6.25;
      cycle   = cycle + 1;
      clk_smp = 1'b1;
      if (cycle % 2 == 0) begin
        clk_eq = 1'b1;
      end
      if (cycle % 4 == 0) begin
        clk_blk = 1'b1;
      end
      #6.25;
      clk_smp = 1'b0;
      clk_eq  = 1'b0;
      clk_blk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic        rst_n;
  logic        tap_load;
  logic [5:0]  tap_index;
  logic [31:0] tap_value;
  logic        tail_valid;
  logic [4:0]  tail_index;
  logic [7:0]  tail_byte;
  logic [1:0]  tail_modulation;
  logic        tail_final;
  logic        tail_enable;
  logic [4:0]  acc_index;
  logic [25:0] acc_value_i;
  logic [25:0] acc_value_q;
  logic        clear;
  logic        complete;

  fde_regenerator u_regenerator (
    .clk_smp         (clk_smp),
    .clk_eq          (clk_eq),
    .clk_blk         (clk_blk),
    .rst_n           (rst_n),
    .tap_load        (tap_load),
    .tap_index       (tap_index),
    .tap_value       (tap_value),
    .tail_valid      (tail_valid),
    .tail_index      (tail_index),
    .tail_byte       (tail_byte),
    .tail_modulation (tail_modulation),
    .tail_final      (tail_final),
    .tail_enable     (tail_enable),
    .acc_index       (acc_index),
    .acc_value_i     (acc_value_i),
    .acc_value_q     (acc_value_q),
    .clear           (clear),
    .complete        (complete)
  );

  // ---------------------------------------------------------------------------
  // Log and complete monitor
  // ---------------------------------------------------------------------------
  // When complete rises, every accumulator is logged at once.
  int   log_file;
  logic complete_before;

  initial forever begin
    @(posedge clk_smp);
    if (rst_n && complete != complete_before) begin
      $fdisplay(log_file, "C %0d %0d", cycle - 1, complete);
      if (complete) begin
        for (int n = 0; n < EXCESS_SPAN; n++) begin
          $fdisplay(log_file, "H %0d %0d %08x %08x", cycle - 1, n, u_regenerator.accumulator_i[n], u_regenerator.accumulator_q[n]);
        end
      end
    end
    complete_before = complete;
  end

  // ---------------------------------------------------------------------------
  // Stimulus tasks
  // ---------------------------------------------------------------------------
  task automatic wait_complete();
    @(negedge clk_smp);
    while (!complete) begin
      @(negedge clk_smp);
    end
  endtask

  task automatic load_taps(input string path);
    logic [31:0] taps [64];
    $readmemh(path, taps);
    for (int index = 0; index < TAPS; index++) begin
      @(negedge clk_smp);
      tap_load  = 1'b1;
      tap_index = 6'(index);
      tap_value = taps[index];
    end
    @(negedge clk_smp);
    tap_load  = 1'b0;
    tap_index = 6'd0;
    tap_value = 32'hDEAD_BEEF;
  endtask

  // One decision a clk_eq cycle, with the given number of idle clk_eq
  // cycles before each, presented from a clk_eq edge as the slicer does.
  task automatic send_sweep(input string path, input logic final_sweep, input logic [1:0] sweep_modulation, input logic enable);
    logic [7:0] decisions [32];
    logic [7:0] gaps [32];
    $readmemh({path, ".dec"}, decisions);
    $readmemh({path, ".gap"}, gaps);
    @(negedge clk_smp);
    while (cycle % 2 != 0) begin
      @(negedge clk_smp);
    end
    tail_enable = enable;
    for (int m = 0; m < EXCESS_SPAN; m++) begin
      tail_valid = 1'b0;
      repeat (2 * int'(gaps[m])) @(negedge clk_smp);
      tail_valid      = 1'b1;
      tail_index      = 5'(m);
      tail_byte       = decisions[m];
      tail_modulation = sweep_modulation;
      tail_final      = final_sweep;
      $fdisplay(log_file, "T %0d %0d", cycle, m);
      repeat (2) @(negedge clk_smp);
    end
    tail_valid      = 1'b0;
    tail_index      = 5'd0;
    tail_byte       = 8'd0;
    tail_modulation = 2'd0;
    tail_final      = 1'b0;
  endtask

  task automatic read_all();
    for (int n = 0; n < EXCESS_SPAN; n++) begin
      @(negedge clk_smp);
      acc_index = 5'(n);
      @(posedge clk_smp);
      $fdisplay(log_file, "A %0d %0d %07x %07x", cycle - 1, n, acc_value_i, acc_value_q);
    end
  endtask

  task automatic pulse_clear();
    @(negedge clk_smp);
    clear = 1'b1;
    $fdisplay(log_file, "K %0d", cycle);
    @(negedge clk_smp);
    clear = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Plan
  // ---------------------------------------------------------------------------
  // Lines of plan.txt: "taps FILE", "sweep FILE final modulation enable",
  // "clear" and "read".
  initial begin
    string folder;
    string command;
    string name;
    int    plan_file;
    int    fields;
    logic       final_sweep;
    logic [1:0] sweep_modulation;
    logic       enable;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    log_file  = $fopen({folder, "/log.txt"}, "w");
    plan_file = $fopen({folder, "/plan.txt"}, "r");
    if (log_file == 0 || plan_file == 0) begin
      $fatal(1, "cannot open the case files in %s", folder);
    end

    rst_n           = 1'b0;
    tap_load        = 1'b0;
    tap_index       = 6'd0;
    tap_value       = 32'd0;
    tail_valid      = 1'b0;
    tail_index      = 5'd0;
    tail_byte       = 8'd0;
    tail_modulation = 2'd0;
    tail_final      = 1'b0;
    tail_enable     = 1'b0;
    acc_index       = 5'd0;
    clear           = 1'b0;
    complete_before = 1'b1;
    repeat (5) @(negedge clk_smp);
    rst_n = 1'b1;
    repeat (8) @(negedge clk_smp);

    while (!$feof(plan_file)) begin
      fields = $fscanf(plan_file, "%s", command);
      if (fields != 1) begin
        break;
      end
      if (command == "taps") begin
        fields = $fscanf(plan_file, "%s\n", name);
        load_taps({folder, "/", name});
        $fdisplay(log_file, "P %0d taps", cycle);
      end else if (command == "sweep") begin
        fields = $fscanf(plan_file, "%s %d %d %d\n", name, final_sweep, sweep_modulation, enable);
        send_sweep({folder, "/", name}, final_sweep, sweep_modulation, enable);
        repeat (4) @(negedge clk_smp);
        wait_complete();
        $fdisplay(log_file, "P %0d sweep", cycle);
      end else if (command == "clear") begin
        pulse_clear();
        wait_complete();
        $fdisplay(log_file, "P %0d clear", cycle);
      end else if (command == "read") begin
        read_all();
        $fdisplay(log_file, "P %0d read", cycle);
      end else begin
        $fatal(1, "unknown plan command %s", command);
      end
    end

    repeat (20) @(negedge clk_smp);
    $fdisplay(log_file, "END");
    $fclose(log_file);
    $finish;
  end

endmodule
