// ============================================================================
// output_tb.sv : output stream order, back-pressure and u_time reads
// ============================================================================

`timescale 1ns / 1ps

module output_tb;

  import fde_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real PERIOD = 12.5;

  int seed;
  int blocks_wanted;
  int stall_mode;
  int fast;
  int resets;
  int errors;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("blocks=%d", blocks_wanted)) begin
      blocks_wanted = 40;
    end
    if (!$value$plusargs("stalls=%d", stall_mode)) begin
      stall_mode = 1;
    end
    if (!$value$plusargs("fast=%d", fast)) begin
      fast = 0;
    end
    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 0;
    end
    void'($urandom(seed));
    errors = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Clock, reset and phase
  // ---------------------------------------------------------------------------
  logic       clk   = 1'b0;
  logic       rst_n = 1'b1;
  logic [1:0] phase;
  int         cycle = 0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = !clk;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------
  logic        send_start    = 1'b0;
  logic        send_enable   = 1'b0;
  logic [8:0]  soft_ready;
  logic        time_rd_en;
  logic [7:0]  time_rd_addr;
  logic [31:0] time_rd_data;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        drained;
  logic [15:0] blocks_sent;

  fde_output dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .send_start    (send_start),
    .send_enable   (send_enable),
    .soft_ready    (soft_ready),
    .time_rd_en    (time_rd_en),
    .time_rd_addr  (time_rd_addr),
    .time_rd_data  (time_rd_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .drained       (drained),
    .blocks_sent   (blocks_sent)
  );

  // ---------------------------------------------------------------------------
  // u_time
  // ---------------------------------------------------------------------------
  // Port 1 is shared as in the top level: the slicer model reads in cycles
  // with phase[0] == 0 and the output in the others, and in every cycle once
  // the whole block is written back and the slicer model reads no more.
  logic        time_csb0;
  logic        time_web0;
  logic [7:0]  time_addr0;
  logic [31:0] time_din0;
  logic [31:0] time_dout0;
  logic        time_csb1;
  logic [7:0]  time_addr1;
  logic        slicer_read;
  logic [7:0]  slicer_addr;

  // The slicer model reads the word written in the cycle before, so it never
  // meets a write of the same address.
  always @(posedge clk) begin
    slicer_read <= ($urandom % 2 == 0) && ready_count != ALL_READY;
    slicer_addr <= time_addr0;
  end

  assign time_csb1  = !(time_rd_en || (!phase[0] && slicer_read));
  assign time_addr1 = time_rd_en ? time_rd_addr : slicer_addr;

  fde_sram_256x32 u_time (
    .scan_en (1'b0),
    .clk0    (clk),
    .csb0    (time_csb0),
    .web0    (time_web0),
    .addr0   (time_addr0),
    .din0    (time_din0),
    .dout0   (time_dout0),
    .clk1    (clk),
    .csb1    (time_csb1),
    .addr1   (time_addr1),
    .dout1   (time_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Block model
  // ---------------------------------------------------------------------------
  // For each block the inverse frame fills u_time with values that must never
  // reach the stream, then the slicer model writes the soft words back in the
  // pass 2 order and raises soft_ready over the written prefix of symbols.
  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_FILL,
    WRITER_SWEEP
  } writer_state_t;

  writer_state_t writer_state;
  logic          fill_go;
  logic          sweep_go;
  int            writer_step;
  int            writer_pause;
  logic [31:0]   soft_word[256];
  logic [255:0]  written;
  logic [8:0]    ready_count;

  // pass 2 order: 212-E to 223, 244 to 255, then 0 to 211-E
  localparam int         SWEEP_LENGTH = 236;
  localparam logic [8:0] ALL_READY    = 9'd224;

  function automatic logic [7:0] sweep_symbol(input int step);
    if (step < 12 + EXCESS_SPAN) begin
      return 8'(212 - EXCESS_SPAN + step);
    end
    if (step < 24 + EXCESS_SPAN) begin
      return 8'(244 + step - 12 - EXCESS_SPAN);
    end
    return 8'(step - 24 - EXCESS_SPAN);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_csb0    <= 1'b1;
      time_web0    <= 1'b0;
      soft_ready   <= 9'd0;
      writer_state = WRITER_IDLE;
    end else begin
      time_csb0 <= 1'b1;
      case (writer_state)
        WRITER_FILL: begin
          time_csb0  <= 1'b0;
          time_web0  <= 1'b0;
          time_addr0 <= 8'(writer_step);
          time_din0  <= 32'hDEAD_0000 | 32'(writer_step);
          writer_step++;
          if (writer_step == 256) begin
            writer_state = WRITER_IDLE;
          end
        end
        WRITER_SWEEP: begin
          if (writer_pause > 0) begin
            writer_pause--;
          end else begin
            logic [7:0] symbol;
            symbol = sweep_symbol(writer_step);
            time_csb0  <= 1'b0;
            time_web0  <= 1'b0;
            time_addr0 <= symbol - 8'(EXCESS_SPAN);
            time_din0  <= soft_word[symbol];
            written[symbol] <= 1'b1;
            writer_pause = ($urandom % 8 == 0) ? $urandom % 12 : 1;
            writer_step++;
            if (writer_step == SWEEP_LENGTH) begin
              writer_state = WRITER_IDLE;
            end
          end
        end
        default: begin
          if (fill_go) begin
            fill_go      = 1'b0;
            writer_step  = 0;
            writer_state = WRITER_FILL;
            written      <= '0;
          end else if (sweep_go) begin
            sweep_go     = 1'b0;
            writer_step  = 0;
            writer_pause = 2 + $urandom % 6;
            writer_state = WRITER_SWEEP;
          end
        end
      endcase

      // soft_ready follows a write request by one cycle
      soft_ready <= ready_count;
    end
  end

  always_comb begin
    ready_count = 9'd0;
    for (int symbol = 0; symbol < 256; symbol++) begin
      if (written[symbol] && ready_count == 9'(symbol)) begin
        ready_count = 9'(symbol + 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Demapper and checks
  // ---------------------------------------------------------------------------
  // One block in this order: checks of the cycle that ends at this edge, then
  // the transfer, then the model's update for the next cycle.
  int          expected_symbol;
  logic        block_active;
  int          received;
  int          blocks_expected;
  int          sent_count;
  int          counted_count;
  int          stall_left;
  logic [31:0] held_data;
  logic        held_user;
  logic        held_last;
  logic        held_valid;
  int          block_first;
  int          longest_block;
  int          block_reads;
  logic        draining;
  int          drain_cycles;
  int          drain_reads;
  int          longest_drain;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid   = 1'b0;
      block_active = 1'b0;
      draining     = 1'b0;
      sent_count   = 0;
      counted_count = 0;
      if (m_axis_tvalid) begin
        fail("tvalid high in reset");
      end
    end else begin
      if (drained !== !block_active) begin
        fail($sformatf("drained %0d with a block %0s", drained, block_active ? "in progress" : "done"));
      end
      // blocks_sent counts a block one cycle after its last transfer
      if (blocks_sent !== 16'(counted_count)) begin
        fail($sformatf("blocks_sent %0d, expected %0d", blocks_sent, counted_count));
      end
      counted_count = sent_count;

      // a valid transfer stays with the same data until it is taken
      if (held_valid && (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tuser !== held_user ||
                         m_axis_tlast !== held_last)) begin
        fail("stream changed before it was taken");
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_data  = m_axis_tdata;
      held_user  = m_axis_tuser;
      held_last  = m_axis_tlast;

      // u_time reads: own cycles, written symbols, within the block
      if (time_rd_en) begin
        logic [7:0] symbol;
        symbol = time_rd_addr + 8'(EXCESS_SPAN);
        if (!phase[0] && (soft_ready != ALL_READY || slicer_read)) begin
          fail("u_time read in a slicer cycle before the block was written back");
        end
        if (!block_active || !written[symbol] || symbol > 8'd223) begin
          fail($sformatf("read of symbol %0d before its write-back or outside a block", symbol));
        end
      end

      // After the last write-back a read a cycle: drained follows the last
      // read by OUTPUT_DEPTH cycles while the demapper is ready.
      if (block_active && !draining && soft_ready == ALL_READY) begin
        draining     = 1'b1;
        drain_cycles = 0;
        drain_reads  = 224 - block_reads;
      end
      if (draining && drained) begin
        draining = 1'b0;
        if (drain_cycles > longest_drain) begin
          longest_drain = drain_cycles;
        end
        if (stall_mode == 0 && drain_cycles > drain_reads - 1 + OUTPUT_DEPTH) begin
          fail($sformatf("drained %0d cycles after the last write-back with %0d symbols to read", drain_cycles,
                         drain_reads));
        end
      end
      if (draining) begin
        drain_cycles++;
      end
      if (time_rd_en) begin
        block_reads++;
      end

      if (m_axis_tvalid && m_axis_tready) begin
        if (!block_active) begin
          fail("symbol sent outside a block with valid weights");
        end else begin
          if (m_axis_tdata !== soft_word[expected_symbol]) begin
            fail($sformatf("symbol %0d is %08x, expected %08x", expected_symbol, m_axis_tdata,
                           soft_word[expected_symbol]));
          end
          if (m_axis_tuser !== (expected_symbol == 0) || m_axis_tlast !== (expected_symbol == 223)) begin
            fail($sformatf("symbol %0d has tuser %0d tlast %0d", expected_symbol, m_axis_tuser, m_axis_tlast));
          end
          if (expected_symbol == 0) begin
            block_first = cycle;
          end
          received++;
          expected_symbol++;
          if (expected_symbol == 224) begin
            block_active = 1'b0;
            sent_count++;
            if (cycle - block_first > longest_block) begin
              longest_block = cycle - block_first;
            end
          end
        end
      end

      if (send_start && send_enable) begin
        block_active    = 1'b1;
        expected_symbol = 0;
        block_reads     = 0;
      end
    end

    // tready for the next cycle
    #0.1;
    case (stall_mode)
      0: begin
        m_axis_tready = 1'b1;
      end
      1: begin
        m_axis_tready = ($urandom % 3 != 0);
      end
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = 1'b1;
          if ($urandom % 200 == 0) begin
            stall_left = 1 + $urandom % 1500;
          end
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic run_block(input logic enable);
    // inverse frame
    @(posedge clk);
    #0.1;
    fill_go = 1'b1;
    @(posedge clk);
    while (fill_go || writer_state != WRITER_IDLE) begin
      @(posedge clk);
    end
    for (int symbol = 0; symbol < 256; symbol++) begin
      soft_word[symbol] = $urandom;
    end
    repeat ($urandom % 20) @(posedge clk);

    // pass 2 sweep and output; in the fast runs every symbol is written
    // before the start so that the output runs at its own rate
    #0.1;
    sweep_go = 1'b1;
    if (fast != 0) begin
      @(posedge clk);
      while (sweep_go || writer_state != WRITER_IDLE) begin
        @(posedge clk);
      end
      #0.1;
    end
    send_start  = 1'b1;
    send_enable = enable;
    @(posedge clk);
    #0.1;
    send_start  = 1'b0;
    send_enable = 1'($urandom);
    if (enable) begin
      blocks_expected++;
    end
    @(posedge clk);
    while (sweep_go || writer_state != WRITER_IDLE || !drained) begin
      @(posedge clk);
    end
  endtask

  task automatic reset_pulses();
    repeat (resets) begin
      repeat (500 + $urandom % 3000) @(posedge clk);
      #(0.001 * ($urandom % 12500));
      rst_n = 1'b0;
      #0.001;
      if (m_axis_tvalid) begin
        fail("tvalid high at the reset");
      end
      repeat (8 + $urandom % 4) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
    end
  endtask

  initial begin
    expected_symbol = 0;
    block_active    = 1'b0;
    received        = 0;
    blocks_expected = 0;
    stall_left      = 0;
    sent_count      = 0;
    counted_count   = 0;
    longest_block   = 0;
    longest_drain   = 0;
    block_reads     = 0;
    draining        = 1'b0;
    fill_go         = 1'b0;
    sweep_go        = 1'b0;
    written         = '0;
    #0.5;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    fork
      begin
        for (int block = 0; block < blocks_wanted; block++) begin
          run_block($urandom % 5 != 0);
        end
      end
      reset_pulses();
    join
    repeat (100) @(posedge clk);

    $display("%0d blocks sent, %0d symbols, longest block %0d cycles, longest drain %0d cycles", blocks_sent, received,
             longest_block, longest_drain);
    if (resets == 0 && (received != 224 * blocks_expected || blocks_sent != 16'(blocks_expected))) begin
      fail($sformatf("%0d symbols for %0d blocks", received, blocks_expected));
    end
    if (fast != 0 && stall_mode == 0 && longest_block > 223) begin
      fail("output slower than one symbol a cycle");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 6000.0 * (blocks_wanted + 4));
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
