// ============================================================================
// estimator_tb.sv : command-driven testbench of the channel estimator
// ============================================================================

module estimator_tb;
  import fde_pkg::*;

  logic        clk_smp;
  logic        clk_blk;
  logic        rst_n;
  logic [1:0]  phase;
  logic        blk_enable;
  logic        start = 1'b0;
  logic        slot = 1'b0;
  logic [1:0]  dec_region = 2'd0;
  logic        decisions_valid = 1'b0;
  logic [1:0]  modulation = 2'd0;
  logic [3:0]  mu = 4'd0;
  logic        ring_rd_en;
  logic [8:0]  ring_rd_addr;
  logic [23:0] ring_rd_data;
  logic        dec_csb1;
  logic [9:0]  dec_addr1;
  logic [7:0]  dec_dout1;
  logic [5:0]  tap_index = 6'd0;
  logic [31:0] tap_value;
  logic        busy;
  logic        done;
  logic        word_read;
  logic        taps_valid;
  logic [31:0] noise;
  logic [15:0] estimates;

  initial begin
    clk_smp = 1'b0;
    forever #6.25 clk_smp = ~clk_smp;
  end

  // --------------------------------------------------------------------------
  // Divided clock
  // --------------------------------------------------------------------------
  // The gate's latch is modelled by a falling-edge flop, so clk_blk rises
  // with the clk_smp edge that ends a phase-3 cycle.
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
  fde_estimator u_estimator (
    .clk_smp         (clk_smp),
    .clk_blk         (clk_blk),
    .rst_n           (rst_n),
    .phase           (phase),
    .start           (start),
    .slot            (slot),
    .dec_region      (dec_region),
    .decisions_valid (decisions_valid),
    .modulation      (modulation),
    .mu              (mu),
    .ring_rd_en      (ring_rd_en),
    .ring_rd_addr    (ring_rd_addr),
    .ring_rd_data    (ring_rd_data),
    .dec_csb1        (dec_csb1),
    .dec_addr1       (dec_addr1),
    .dec_dout1       (dec_dout1),
    .tap_index       (tap_index),
    .tap_value       (tap_value),
    .busy            (busy),
    .done            (done),
    .word_read       (word_read),
    .taps_valid      (taps_valid),
    .noise           (noise),
    .estimates       (estimates)
  );

  // --------------------------------------------------------------------------
  // Ring port 0
  // --------------------------------------------------------------------------
  // The estimator owns port 0 in phase 3. In the other phases the bench
  // writes junk into the data part of the slot not being estimated, as the
  // input would. Data out is scrambled from each rising edge until the
  // falling edge, as in the macro model.
  logic [23:0] ring_memory [512];
  logic        ring_csb;
  logic        ring_web;
  logic [8:0]  ring_addr;
  logic [23:0] ring_din;
  logic        ring_csb_latched;
  logic        ring_web_latched;
  logic [8:0]  ring_addr_latched;
  logic [23:0] ring_din_latched;
  logic [23:0] ring_read;
  logic [23:0] ring_scramble;
  logic        ring_rise;
  logic        ring_fall;
  logic        junk_enable = 1'b0;
  logic        junk_slot = 1'b1;
  logic [7:0]  junk_index;

  always @(negedge clk_smp) begin
    junk_index <= 8'($urandom_range(0, 223));
  end

  always_comb begin
    if (phase == 2'd3) begin
      ring_csb  = !ring_rd_en;
      ring_web  = 1'b1;
      ring_addr = ring_rd_addr;
      ring_din  = 24'd0;
    end else begin
      ring_csb  = !junk_enable;
      ring_web  = 1'b0;
      ring_addr = {junk_slot, junk_index};
      ring_din  = 24'hA5A5A5;
    end
  end

  always @(posedge clk_smp) begin
    ring_csb_latched  <= ring_csb;
    ring_web_latched  <= ring_web;
    ring_addr_latched <= ring_addr;
    ring_din_latched  <= ring_din;
    ring_scramble     <= 24'($urandom);
    ring_rise         <= !ring_rise;
  end

  always @(negedge clk_smp) begin
    if (!ring_csb_latched && !ring_web_latched) begin
      ring_memory[ring_addr_latched] <= ring_din_latched;
    end
    if (!ring_csb_latched && ring_web_latched) begin
      ring_read <= ring_memory[ring_addr_latched];
    end
    ring_fall <= ring_rise;
  end

  assign ring_rd_data = (ring_rise == ring_fall) ? ring_read : ring_scramble;

  // --------------------------------------------------------------------------
  // Decision store port 1
  // --------------------------------------------------------------------------
  logic [7:0] dec_memory [1024];
  logic       dec_csb_latched;
  logic [9:0] dec_addr_latched;
  logic [7:0] dec_read;
  logic [7:0] dec_scramble;
  logic       dec_rise;
  logic       dec_fall;
  int         dec_reads;

  always @(posedge clk_blk) begin
    dec_csb_latched  <= dec_csb1;
    dec_addr_latched <= dec_addr1;
    dec_scramble     <= 8'($urandom);
    dec_rise         <= !dec_rise;
  end

  always @(negedge clk_blk) begin
    if (!dec_csb_latched) begin
      dec_read <= dec_memory[dec_addr_latched];
    end
    dec_fall <= dec_rise;
  end

  assign dec_dout1 = (dec_rise == dec_fall) ? dec_read : dec_scramble;

  // --------------------------------------------------------------------------
  // Pulse and read counters
  // --------------------------------------------------------------------------
  // Counts are per clk_smp cycle, except decision reads, which are counted
  // once per clk_blk cycle.
  logic counting;
  int   cycle;
  int   word_reads;
  int   word_cycle;
  int   dones;
  int   done_cycle;
  int   ring_reads;
  int   busy_fall;
  logic busy_last;

  always @(posedge clk_smp) begin
    if (!counting) begin
      cycle      <= 0;
      word_reads <= 0;
      word_cycle <= 0;
      dones      <= 0;
      done_cycle <= 0;
      ring_reads <= 0;
      busy_fall  <= 0;
      dec_reads  <= 0;
    end
    cycle     <= cycle + 1;
    busy_last <= busy;
    if (busy_last && !busy) begin
      busy_fall <= cycle;
    end
    if (word_read) begin
      word_reads <= word_reads + 1;
      word_cycle <= cycle;
    end
    if (done) begin
      dones      <= dones + 1;
      done_cycle <= cycle;
    end
    if (phase == 2'd3 && ring_rd_en) begin
      ring_reads <= ring_reads + 1;
    end
    if (phase == 2'd0 && !dec_csb1) begin
      dec_reads <= dec_reads + 1;
    end
  end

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
  int     c;
  int     d;
  int     e;
  int     f;
  /* verilator lint_on UNUSEDSIGNAL */
  int     start_cycle;
  int     word_base;
  int     done_base;
  int     ring_base;
  int     dec_base;
  int     order [64];
  int     swap;
  logic [5:0] position;

  task automatic pulse_start(input logic slot_value, input logic [1:0] region_value, input logic valid_value,
                             input logic [1:0] modulation_value, input logic [3:0] mu_value);
    while (phase != 2'd0) begin
      @(negedge clk_smp);
    end
    start           = 1'b1;
    slot            = slot_value;
    dec_region      = region_value;
    decisions_valid = valid_value;
    modulation      = modulation_value;
    mu              = mu_value;
    start_cycle     = cycle;
    word_base       = word_reads;
    done_base       = dones;
    ring_base       = ring_reads;
    dec_base        = dec_reads;
    @(negedge clk_smp);
    start           = 1'b0;
    slot            = ~slot_value;
    dec_region      = 2'($urandom);
    decisions_valid = 1'($urandom);
    modulation      = 2'($urandom);
    mu              = 4'($urandom);
  endtask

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

    $fdisplay(response, "sizes %0d %0d", ESTIMATOR_LANES, ESTIMATOR_SWEEP);

    for (int k = 0; k < 512; k++) begin
      ring_memory[k] = 24'($urandom);
    end
    for (int k = 0; k < 1024; k++) begin
      dec_memory[k] = 8'($urandom);
    end

    // a falling edge of the reset at the start, so that every register
    // sees it whatever its initial value
    counting = 1'b0;
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (5) @(negedge clk_smp);
    rst_n = 1'b1;
    counting = 1'b1;
    junk_enable = 1'b1;

    forever begin
      fields = $fscanf(commands, "%s", verb);
      if (fields != 1) begin
        break;
      end
      if (verb == "ring") begin
        fields = $fscanf(commands, "%d %h\n", a, b);
        ring_memory[a] = 24'(b);
      end else if (verb == "dec") begin
        fields = $fscanf(commands, "%d %h\n", a, b);
        dec_memory[a] = 8'(b);
      end else if (verb == "wait") begin
        fields = $fscanf(commands, "%d\n", a);
        repeat (a) @(negedge clk_smp);
      end else if (verb == "reset") begin
        fields = $fscanf(commands, "%d\n", a);
        rst_n = 1'b0;
        repeat (a) @(negedge clk_smp);
        rst_n = 1'b1;
        $fdisplay(response, "reset");
      end else if (verb == "estimate") begin
        fields = $fscanf(commands, "%d %d %d %d %d\n", a, b, c, d, e);
        junk_slot = 1'(~a);
        pulse_start(1'(a), 2'(b), 1'(c), 2'(d), 4'(e));
        while (!done && cycle - start_cycle < 8000) begin
          @(negedge clk_smp);
        end
        repeat (8) @(negedge clk_smp);
        $fdisplay(response, "done %0d %0d %0d %0d %0d %0d %0d %0d", word_cycle - start_cycle,
                  done_cycle - start_cycle, busy_fall - start_cycle, word_reads - word_base, dones - done_base,
                  ring_reads - ring_base, dec_reads - dec_base, busy);
      end else if (verb == "abort") begin
        fields = $fscanf(commands, "%d %d %d %d %d %d\n", a, b, c, d, e, f);
        junk_slot = 1'(~a);
        pulse_start(1'(a), 2'(b), 1'(c), 2'(d), 4'(e));
        repeat (f) @(negedge clk_smp);
        rst_n = 1'b0;
        repeat (4) @(negedge clk_smp);
        rst_n = 1'b1;
        $fdisplay(response, "abort %0d", busy);
      end else if (verb == "taps") begin
        // every tap once, in random order and at random distances, so that
        // the reads meet every turn of the tap rings; the estimator registers
        // the select, so a tap is read one clk_smp cycle or more after its
        // index
        for (int k = 0; k < TAPS; k++) begin
          order[k] = k;
        end
        for (int k = TAPS - 1; k > 0; k--) begin
          position = 6'($urandom_range(0, k));
          swap = order[k];
          order[k] = order[position];
          order[position] = swap;
        end
        for (int k = 0; k < TAPS; k++) begin
          tap_index = 6'(order[k]);
          repeat ($urandom_range(1, 3)) @(negedge clk_smp);
          $fdisplay(response, "tap %0d %08x", order[k], tap_value);
        end
        $fdisplay(response, "state %08x %0d %0d %0d", noise, estimates, taps_valid, busy);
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
