// ============================================================================
// stint_fde_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module stint_fde_tb;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------
  localparam int BLOCK          = 256;
  localparam int DATA           = 224;
  localparam int FIRST_SENT     = 3;
  localparam int STREAM_DEPTH   = 16384;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int PLAN_DEPTH     = 64;
  localparam int BUS_DEPTH      = 8;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_MOD        = 12'h004;
  localparam logic [11:0] REG_NP_COEF    = 12'h008;
  localparam logic [11:0] REG_EST_MU     = 12'h00C;
  localparam logic [11:0] REG_BLOCKS     = 12'h010;
  localparam logic [11:0] REG_ESTIMATES  = 12'h014;
  localparam logic [11:0] REG_NOISE      = 12'h018;
  localparam logic [11:0] REG_FRAMING    = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;

  localparam logic [31:0] ID_VALUE       = 32'h4644_4531;
  localparam logic [31:0] MOD_RESET      = 32'h0000_0001;
  localparam logic [31:0] EST_MU_RESET   = 32'h0000_0004;

  localparam logic [1:0]  TRANS_IDLE     = 2'b00;
  localparam logic [1:0]  TRANS_BUSY     = 2'b01;
  localparam logic [1:0]  TRANS_NONSEQ   = 2'b10;
  localparam logic [1:0]  TRANS_SEQ      = 2'b11;

  // Inputs change this long after the clock edge that they follow.
  localparam real DRIVE_DELAY = 1.0;

  typedef enum int {PACE_NOMINAL, PACE_FULL, PACE_GAPS} pace_t;
  typedef enum int {RESET_SAMPLE, RESET_HOST, RESET_BOTH} reset_kind_t;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  string  test_name   = "main";
  string  placement   = "boundary";
  string  main_set    = "main";
  int     seed        = 1;
  real    smp_period  = 12.5;
  real    hclk_period = 20.0;
  real    hclk_offset = 0.0;
  longint watchdog_limit = 200000;
  bit     hclk_stopped   = 1'b0;
  string  waiting_for = "start";

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic        clk_smp       = 1'b0;
  logic        rst_smp_n     = 1'b1;
  logic [23:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tuser  = 1'b0;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic        hclk          = 1'b0;
  logic        hresetn       = 1'b1;
  logic        ahb_sel       = 1'b0;
  logic [11:0] ahb_addr      = '0;
  logic [1:0]  ahb_trans     = TRANS_IDLE;
  logic        ahb_write     = 1'b0;
  logic [2:0]  ahb_size      = 3'd2;
  logic [2:0]  ahb_burst     = 3'd0;
  logic [3:0]  ahb_prot      = 4'b0011;
  logic        ahb_mastlock  = 1'b0;
  wire         ahb_ready;
  logic [31:0] ahb_wdata     = '0;
  wire  [31:0] ahb_rdata;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire         irq;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

  // The register block runs on clk_smp in test mode.
  wire         bus_clock     = test_mode ? clk_smp : hclk;

  // Another slave's wait states pull HREADY low while this one is idle.
  logic        other_wait    = 1'b0;
  assign ahb_ready = ahb_readyout & ~other_wait;

  stint_fde dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_burst     (ahb_burst),
    .ahb_prot      (ahb_prot),
    .ahb_mastlock  (ahb_mastlock),
    .ahb_ready     (ahb_ready),
    .ahb_wdata     (ahb_wdata),
    .ahb_rdata     (ahb_rdata),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Verdict and messages
  // --------------------------------------------------------------------------
  longint smp_cycle  = 0;
  bit     finished   = 1'b0;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("%s: FAIL %s (%0.1f ns, clk_smp cycle %0d)", test_name, reason, $realtime, smp_cycle);
      $display("BENCH FAIL");
      $finish;
    end
    // $finish ends the time step, so hold the caller until then
    wait (1'b0);
  endtask

  task automatic note(input string message);
    if (!finished) $display("%s: %s", test_name, message);
  endtask

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // Own xorshift streams keep a run repeatable whatever seeds $urandom.
  logic [31:0] input_random = 32'h1;
  logic [31:0] sink_random  = 32'h1;
  logic [31:0] test_random  = 32'h1;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int test_range(input int low, input int high);
    test_random = xorshift(test_random);
    return low + int'(test_random % 32'(high - low + 1));
  endfunction

  function automatic real test_fraction();
    test_random = xorshift(test_random);
    return 0.1 + 0.8 * real'(test_random % 32'd1000) / 1000.0;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  task automatic start_clocks();
    fork
      forever begin
        #(smp_period / 2.0);
        clk_smp = ~clk_smp;
      end
      begin
        #(hclk_offset);
        forever begin
          hclk = !hclk_stopped;
          #(hclk_period / 2.0);
          hclk = 1'b0;
          #(hclk_period / 2.0);
        end
      end
    join_none
  endtask

  always @(posedge clk_smp) smp_cycle <= smp_cycle + 1;

  always @(posedge clk_smp) begin
    if (smp_cycle > watchdog_limit) begin
      fail($sformatf("watchdog: no end after %0d clk_smp cycles, waiting for %s", watchdog_limit, waiting_for));
    end
  end

  // --------------------------------------------------------------------------
  // Reset state seen from the ports
  // --------------------------------------------------------------------------
  // The sample side leaves reset through a two-flop synchronizer, so no
  // transfer may be taken at the first two clk_smp edges after the release.
  int  smp_release_edges = 0;
  int  smp_reset_edges   = 0;
  int  host_reset_edges  = 0;
  bit  smp_judging       = 1'b0;
  bit  host_judging      = 1'b0;
  wire smp_in_reset      = !rst_smp_n || smp_release_edges < 2;

  always @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      smp_release_edges <= 0;
      smp_reset_edges   <= smp_reset_edges + 1;
      if (smp_reset_edges >= 2) smp_judging <= 1'b1;
    end else if (smp_release_edges < 1000) begin
      smp_release_edges <= smp_release_edges + 1;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      host_reset_edges <= host_reset_edges + 1;
      if (host_reset_edges >= 2) host_judging <= 1'b1;
      if (host_judging && (!ahb_readyout || ahb_resp)) begin
        fail($sformatf("AHB-Lite response %0d with HREADYOUT %0d while hresetn is low", ahb_resp, ahb_readyout));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [31:0] set_input    [STREAM_DEPTH];
  logic [35:0] set_expected [EXPECTED_DEPTH];
  logic [63:0] set_plan     [PLAN_DEPTH];
  int          input_count    = 0;
  int          expected_count = 0;
  int          plan_count     = 0;
  int          set_blocks     = 0;

  task automatic load_set(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < STREAM_DEPTH; i++) set_input[i] = '1;
    for (int i = 0; i < EXPECTED_DEPTH; i++) set_expected[i] = '1;
    for (int i = 0; i < PLAN_DEPTH; i++) set_plan[i] = 64'h0000_FFFF_0000_0000;
    $readmemh({folder, "input.hex"}, set_input);
    $readmemh({folder, "expected.hex"}, set_expected);
    $readmemh({folder, "plan.hex"}, set_plan);

    input_count = 0;
    while (input_count < STREAM_DEPTH && set_input[input_count][31:25] == '0) input_count++;
    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && set_expected[expected_count][35:34] == '0) expected_count++;
    plan_count = 0;
    while (plan_count < PLAN_DEPTH && set_plan[plan_count] != '1) begin
      if (set_plan[plan_count][47:32] > 16'h0FFF) fail({folder, "plan.hex is missing or has no end line"});
      plan_count++;
    end

    if (input_count == 0 || input_count % BLOCK != 0) begin
      fail($sformatf("%sinput.hex is missing or holds %0d lines, not whole blocks", folder, input_count));
    end
    for (int i = 0; i < input_count; i++) begin
      if (set_input[i][24] != (i % BLOCK == 0)) fail($sformatf("%sinput.hex line %0d breaks the block framing", folder, i));
    end
    set_blocks = input_count / BLOCK;
    if (expected_count != DATA * (set_blocks - FIRST_SENT)) begin
      fail($sformatf("%sexpected.hex holds %0d transfers, not %0d for %0d blocks", folder, expected_count,
                     DATA * (set_blocks - FIRST_SENT), set_blocks));
    end
    note($sformatf("vectors %s: %0d blocks in, %0d transfers out, %0d register writes", name, set_blocks,
                   expected_count, plan_count));
  endtask

  // --------------------------------------------------------------------------
  // Input stream driver
  // --------------------------------------------------------------------------
  logic [31:0] stream [STREAM_DEPTH];
  int     stream_count      = 0;
  int     input_next        = 0;
  int     input_stop        = 0;
  pace_t  input_pace        = PACE_NOMINAL;
  bit     input_restart     = 1'b0;
  longint input_offer_start = 0;
  longint input_next_offer  = 0;
  int     input_burst_left  = 0;
  int     tuser_count       = 0;
  int     kept_index        = 0;
  int     kept_samples      = 0;
  int     accepted_total    = 0;
  logic [2:0] accept_history = '0;
  realtime    accept_time    = 0.0;

  // clk_smp cycles from one offer to the next
  function automatic int input_interval(input int index);
    int block;
    int sample;
    block  = index / BLOCK;
    sample = index % BLOCK;
    input_random = xorshift(input_random);
    case (input_pace)
      PACE_FULL:    return 1;
      PACE_NOMINAL: return 8;
      default: begin
        case (block % 4)
          0: return 1;
          1: return 1 + int'(input_random % 16);
          2: begin
            if (input_burst_left > 0) begin
              input_burst_left--;
              return 1;
            end
            input_burst_left = 8 + int'(input_random % 56);
            return 100 + int'((input_random >> 8) % 300);
          end
          default: begin
            if (sample == 128) return 1500;
            if (sample == BLOCK - 1) return 600;
            return 8;
          end
        endcase
      end
    endcase
  endfunction

  always begin
    bit accepted;
    @(posedge clk_smp);
    accepted = s_axis_tvalid && s_axis_tready;
    if (accepted && smp_judging) begin
      if (smp_in_reset) fail("input transfer accepted while the sample side is in reset");
      if (accept_history == 3'b111) fail("input accepted in four consecutive clk_smp cycles (phase 3 must stall)");
      if (stream[input_next][24]) tuser_count++;
      if (stream[input_next][24]) begin
        kept_index = 1;
        kept_samples++;
      end else if (kept_index > 0) begin
        kept_index = (kept_index + 1) % BLOCK;
        kept_samples++;
      end
      input_next_offer = input_offer_start + input_interval(input_next);
      input_next++;
      accepted_total++;
      accept_time = $realtime;
    end
    accept_history = {accept_history[1:0], accepted};
    if (input_restart) begin
      input_restart    = 1'b0;
      kept_index       = 0;
      input_next       = 0;
      input_next_offer = 0;
      tuser_count      = 0;
      accepted         = 1'b1;
    end

    #(DRIVE_DELAY);
    if (!s_axis_tvalid || accepted) begin
      if (input_next < input_stop && input_next < stream_count && smp_cycle >= input_next_offer) begin
        input_offer_start = smp_cycle;
        s_axis_tvalid     = 1'b1;
        s_axis_tuser      = stream[input_next][24];
        s_axis_tdata      = stream[input_next][23:0];
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tuser  = 1'b0;
        s_axis_tdata  = '0;
      end
    end
  end

  task automatic stream_from_set();
    for (int i = 0; i < input_count; i++) stream[i] = set_input[i];
    stream_count = input_count;
  endtask

  task automatic wait_accepted(input int count, input string what);
    waiting_for = what;
    while (input_next < count) @(posedge clk_smp);
  endtask

  // --------------------------------------------------------------------------
  // Output stream sink
  // --------------------------------------------------------------------------
  int  sink_hold   = 0;
  bit  sink_jitter = 1'b0;
  bit  sink_open   = 1'b0;

  always begin
    @(posedge clk_smp);
    #(DRIVE_DELAY);
    sink_random = xorshift(sink_random);
    if (sink_hold > 0) begin
      sink_hold--;
      m_axis_tready = 1'b0;
    end else if (sink_jitter && sink_random[3:0] == 4'd0) begin
      sink_hold     = int'(sink_random[7:4] % 6);
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = sink_open;
    end
  end

  // --------------------------------------------------------------------------
  // Output checker
  // --------------------------------------------------------------------------
  int     out_index       = 0;
  int     out_limit       = 0;
  int     out_total       = 0;
  int     out_begun       = 0;
  int     out_done        = 0;
  longint block_start [$];
  bit     out_stalled     = 1'b0;
  logic [33:0] out_held   = '0;

  function automatic string describe(input logic [33:0] word);
    return $sformatf("%09h (I %0d, Q %0d, noise %0d, tuser %0d, tlast %0d)", word,
                     $signed(word[11:0]), $signed(word[23:12]), word[31:24], word[32], word[33]);
  endfunction

  always @(posedge clk_smp) begin
    logic [33:0] got;
    logic [33:0] expected;
    got = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (smp_judging) begin
      if (!rst_smp_n) begin
        out_index = 0;
        out_begun = 0;
        out_done  = 0;
      end

      if (smp_in_reset) begin
        if (m_axis_tvalid) fail("m_axis_tvalid high while the sample side is in reset");
        out_stalled = 1'b0;
      end else begin
        if (out_stalled && (!m_axis_tvalid || got != out_held)) begin
          fail($sformatf("output transfer %0d changed while m_axis_tready was low: held %s, now valid %0d %s",
                         out_index, describe(out_held), m_axis_tvalid, describe(got)));
        end
        out_stalled = m_axis_tvalid && !m_axis_tready;
        out_held    = got;

        if (m_axis_tvalid && m_axis_tready) begin
          if (out_index >= out_limit) begin
            fail($sformatf("extra output transfer %0d beyond the %0d expected: %s", out_index, out_limit,
                           describe(got)));
          end
          expected = set_expected[out_index][33:0];
          if (got != expected) begin
            fail($sformatf("mismatch at block %0d symbol %0d (transfer %0d): expected %s, got %s",
                           FIRST_SENT + out_index / DATA, out_index % DATA, out_index, describe(expected),
                           describe(got)));
          end
          if (m_axis_tuser) begin
            out_begun++;
            block_start.push_back(smp_cycle);
            memory_window(FIRST_SENT + out_index / DATA);
          end
          if (m_axis_tlast) begin
            out_done++;
            note($sformatf("block %0d out: %0d symbols match, sent in %0d cycles", FIRST_SENT + out_index / DATA, DATA,
                           smp_cycle - block_start[block_start.size() - 1] + 1));
          end
          out_index++;
          out_total++;
        end
      end
    end
  end

  task automatic wait_output(input int count, input string what);
    waiting_for = what;
    while (out_index < count) @(posedge clk_smp);
  endtask

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // no transfer past the expected ones for more than a block period
  task automatic check_no_extra(input int count, input string what);
    wait_output(count, what);
    waiting_for = "silence after the last expected transfer";
    wait_smp(2200);
    if (out_index != count) fail($sformatf("%0d output transfers, expected %0d", out_index, count));
    if (s_axis_tvalid) fail($sformatf("input stuck at sample %0d of %0d", input_next, stream_count));
    note($sformatf("%0d blocks out, %0d transfers, none missing or extra", count / DATA, count));
  endtask

  // --------------------------------------------------------------------------
  // SRAM access counts
  // --------------------------------------------------------------------------
  // The macro models count the accesses at their pins. A steady block period
  // must hold the accesses of exactly one block, and a quiet run those of
  // the blocks that it started.
  localparam int SPAN     = fde_pkg::EXCESS_SPAN;
  localparam int MEMORIES = 8;
  localparam int WRITE0   = 0;
  localparam int READ0    = 1;
  localparam int READ1    = 2;

  typedef enum int {RING, DLY0, DLY1, FREQ, WGT, CHAN, TIME, DEC} memory_t;

  string       memory_name [MEMORIES] = '{"u_ring", "u_dly0", "u_dly1", "u_freq", "u_wgt", "u_chan", "u_time", "u_dec"};
  string       access_name [3]        = '{"port 0 writes", "port 0 reads", "port 1 reads"};
  int          memory_entry [MEMORIES];
  int unsigned memory_base [MEMORIES][3];
  int unsigned window_base [MEMORIES][3];
  longint      window_cycle  = 0;
  int          window_block  = -1;
  int          window_first  = 5;
  int          windows_found = 0;
  bit          memory_windows = 1'b0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int unsigned accesses(input int memory, input int kind);
    case (kind)
      WRITE0:  return sky130_sram_access::write0[memory_entry[memory]];
      READ0:   return sky130_sram_access::read0[memory_entry[memory]];
      default: return sky130_sram_access::read1[memory_entry[memory]];
    endcase
  endfunction

  // Per block, for a block sent with valid weights whose estimation reads
  // its final decisions. The delay lines count clk_smp cycles instead.
  function automatic int unsigned block_accesses(input int memory, input int kind);
    int unsigned table_value [MEMORIES][3];
    table_value[RING] = '{256, 32, 512};
    table_value[DLY0] = '{0, 0, 0};
    table_value[DLY1] = '{0, 0, 0};
    table_value[FREQ] = '{512, 0, 512};
    table_value[WGT]  = '{256, 0, 512};
    table_value[CHAN] = '{256, 0, 256};
    table_value[TIME] = '{748, 0, 248 + SPAN + DATA};
    table_value[DEC]  = '{236 + SPAN, 0, 32 + SPAN};
    return table_value[memory][kind];
  endfunction

  task automatic find_memories();
    int found;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      found = 0;
      for (int i = 0; i < sky130_sram_access::count; i++) begin
        if (contains(sky130_sram_access::path[i], memory_name[memory])) begin
          memory_entry[memory] = i;
          found++;
        end
      end
      if (found != 1) fail($sformatf("%0d SRAM models count accesses for %s, expected one", found, memory_name[memory]));
    end
    if (sky130_sram_access::count != MEMORIES) begin
      fail($sformatf("%0d SRAM models count accesses, expected %0d", sky130_sram_access::count, MEMORIES));
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      for (int kind = 0; kind < 3; kind++) memory_base[memory][kind] = accesses(memory, kind);
    end
  endtask

  task automatic expect_accesses(input int memory, input int kind, input int unsigned seen,
                                input int unsigned expected, input string what);
    if (seen != expected) begin
      fail($sformatf("%s: %s %s %0d, expected %0d", what, memory_name[memory], access_name[kind], seen, expected));
    end
  endtask

  // Block j's window runs from its first output transfer to block j+1's. The
  // first windows still hold blocks without valid weights, and the input of
  // the last blocks runs ahead of the last windows.
  task automatic memory_window(input int block);
    string what;
    int    cycles;
    if (memory_windows && window_block >= window_first && window_block <= set_blocks - 4) begin
      what   = $sformatf("block period from the output of block %0d", window_block);
      cycles = int'(smp_cycle - window_cycle);
      if (cycles != 2048) fail($sformatf("%s: %0d clk_smp cycles, expected 2048", what, cycles));
      for (int memory = 0; memory < MEMORIES; memory++) begin
        for (int kind = 0; kind < 3; kind++) begin
          if (memory == DLY0 || memory == DLY1) begin
            expect_accesses(memory, kind, accesses(memory, kind) - window_base[memory][kind],
                            kind == READ0 ? 0 : cycles, what);
          end else begin
            expect_accesses(memory, kind, accesses(memory, kind) - window_base[memory][kind],
                            block_accesses(memory, kind), what);
          end
        end
      end
      windows_found++;
    end
    window_block = block;
    window_cycle = smp_cycle;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      for (int kind = 0; kind < 3; kind++) window_base[memory][kind] = accesses(memory, kind);
    end
  endtask

  // once the run is quiet: the accesses of every block started since reset
  task automatic check_memory_totals(input string what);
    logic [31:0] blocks_value;
    logic [31:0] estimates;
    int unsigned started;
    int unsigned estimated;
    int unsigned decided;
    int unsigned expected;
    reg_read(REG_BLOCKS, blocks_value);
    reg_read(REG_ESTIMATES, estimates);
    started   = blocks_value[31:16];
    estimated = estimates[15:0];
    decided   = estimated > FIRST_SENT ? estimated - FIRST_SENT : 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (memory == DLY0 || memory == DLY1) continue;
      for (int kind = 0; kind < 3; kind++) begin
        expected = started * block_accesses(memory, kind);
        if (memory == RING && kind == WRITE0) expected = kept_samples;
        if (memory == RING && kind == READ0) expected = estimated * block_accesses(RING, READ0);
        if (memory == TIME && kind == READ1) expected = started * (248 + SPAN) + out_done * DATA;
        if (memory == DEC && kind == READ1) expected = decided * block_accesses(DEC, READ1);
        expect_accesses(memory, kind, accesses(memory, kind) - memory_base[memory][kind], expected, what);
      end
    end
    if (memory_windows && windows_found == 0 && set_blocks - 4 >= window_first) begin
      fail($sformatf("%s: no steady block period to count", what));
    end
    note($sformatf("%s: SRAM accesses of %0d blocks started, %0d estimated, %0d sent, %0d steady block periods",
                   what, started, estimated, out_done, windows_found));
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [3:0]  other_waits;
  } bus_request_t;

  bus_request_t bus_request    [BUS_DEPTH];
  logic [31:0]  bus_rdata      [BUS_DEPTH];
  logic         bus_error      [BUS_DEPTH];
  logic         bus_wait_error [BUS_DEPTH];
  int           bus_waits      [BUS_DEPTH];

  function automatic bus_request_t request(input logic write, input logic [11:0] address, input logic [31:0] data);
    bus_request_t value;
    value.sel         = 1'b1;
    value.trans       = TRANS_NONSEQ;
    value.write       = write;
    value.addr        = address;
    value.size        = 3'd2;
    value.wdata       = data;
    value.other_waits = 4'd0;
    return value;
  endfunction

  task automatic bus_address(input int slot, input int count);
    if (slot < count) begin
      ahb_sel   = bus_request[slot].sel;
      ahb_trans = bus_request[slot].trans;
      ahb_write = bus_request[slot].write;
      ahb_addr  = bus_request[slot].addr;
      ahb_size  = bus_request[slot].size;
    end else begin
      ahb_sel   = 1'b0;
      ahb_trans = TRANS_IDLE;
      ahb_write = 1'b0;
      ahb_addr  = '0;
      ahb_size  = 3'd2;
    end
  endtask

  // Runs bus_request[0 .. count-1] back to back. With aligned set the caller
  // is already just past an hclk edge, so the first address phase goes out now.
  task automatic bus_run(input int count, input bit aligned);
    int   address_slot;
    int   data_slot;
    int   other_left;
    int   guard;
    logic ready;
    address_slot = 0;
    data_slot    = -1;
    other_left   = 0;
    guard        = 0;
    for (int i = 0; i < count; i++) begin
      bus_rdata[i]      = '0;
      bus_error[i]      = 1'b0;
      bus_wait_error[i] = 1'b1;
      bus_waits[i]      = 0;
    end
    if (!aligned) begin
      @(posedge bus_clock);
      #(DRIVE_DELAY);
    end
    bus_address(0, count);

    forever begin
      @(posedge bus_clock);
      ready = ahb_ready;
      if (data_slot >= 0) begin
        if (ready) begin
          bus_rdata[data_slot] = ahb_rdata;
          bus_error[data_slot] = ahb_resp;
        end else begin
          bus_waits[data_slot]++;
          bus_wait_error[data_slot] &= ahb_resp;
        end
      end
      if (ready) begin
        if (data_slot == count - 1) break;
        data_slot = address_slot;
        address_slot++;
      end
      guard++;
      if (guard > 64) fail("AHB-Lite transfer never completed");

      #(DRIVE_DELAY);
      if (ready) begin
        bus_address(address_slot, count);
        ahb_wdata  = bus_request[data_slot].wdata;
        other_left = int'(bus_request[data_slot].other_waits);
      end
      other_wait = other_left > 0;
      if (other_left > 0) other_left--;
    end
    #(DRIVE_DELAY);
    bus_address(count, count);
  endtask

  task automatic check_okay(input int slot, input string what);
    if (bus_error[slot] || bus_waits[slot] != 0) begin
      fail($sformatf("%s: response %s with %0d wait states, expected OKAY with none", what,
                     bus_error[slot] ? "ERROR" : "OKAY", bus_waits[slot]));
    end
  endtask

  task automatic check_error(input int slot, input string what);
    if (!(bus_waits[slot] == 1 && bus_wait_error[slot] && bus_error[slot])) begin
      fail($sformatf("%s: expected a two-cycle ERROR, got %0d wait states, response %0d, first-cycle response %0d",
                     what, bus_waits[slot], bus_error[slot], bus_wait_error[slot]));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bus_request[0] = request(1'b0, address, '0);
    bus_run(1, 1'b0);
    check_okay(0, $sformatf("read of 0x%03h", address));
    value = bus_rdata[0];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    bus_request[0] = request(1'b1, address, value);
    bus_run(1, 1'b0);
    check_okay(0, $sformatf("write of 0x%03h", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] got;
    reg_read(address, got);
    if (got != value) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, got, value));
  endtask

  task automatic expect_irq(input logic level, input string what);
    wait_hclk(2);
    if (irq != level) fail($sformatf("%s: irq is %0d, expected %0d", what, irq, level));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // rst_smp_n: asserted off the clock edges, held exactly the minimum of
  // eight clk_smp periods, so eight rising edges see it low. The input restarts at block 0
  // and offers sample 0 throughout the reset and from the first cycle after.
  task automatic pulse_sample_reset(input real fraction);
    #(fraction * smp_period);
    rst_smp_n     = 1'b0;
    input_restart = 1'b1;
    #(8.0 * smp_period);
    rst_smp_n = 1'b1;
  endtask

  // hresetn: taken as synchronous to hclk, low for four hclk edges. A write
  // of MOD stays on the bus throughout and must not be taken. The first
  // address phase after the release reads ID.
  task automatic pulse_host_reset();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn    = 1'b0;
    other_wait = 1'b0;
    ahb_sel    = 1'b1;
    ahb_trans  = TRANS_NONSEQ;
    ahb_write  = 1'b1;
    ahb_addr   = REG_MOD;
    ahb_size   = 3'd2;
    ahb_wdata  = 32'h0000_0003;
    repeat (4) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    bus_request[0] = request(1'b0, REG_ID, '0);
    bus_run(1, 1'b1);
    check_okay(0, "read of ID in the first cycle after hresetn");
    if (bus_rdata[0] != ID_VALUE) fail($sformatf("ID reads 0x%08h in the first cycle after hresetn", bus_rdata[0]));
  endtask

  task automatic check_configuration_reset(input string what);
    reg_expect(REG_MOD, MOD_RESET, what);
    reg_expect(REG_NP_COEF, 32'h0, what);
    reg_expect(REG_EST_MU, EST_MU_RESET, what);
    reg_expect(REG_IRQ_ENABLE, 32'h0, what);
  endtask

  // status after rst_smp_n, once a status transfer has crossed
  task automatic check_status_reset(input string what);
    logic [31:0] value;
    reg_read(REG_BLOCKS, value);
    if (value[15:0] != 16'd0 || value[31:16] > 16'd1) fail($sformatf("%s: BLOCKS reads 0x%08h", what, value));
    reg_expect(REG_ESTIMATES, 32'h0, what);
    reg_expect(REG_NOISE, 32'h0, what);
    reg_expect(REG_FRAMING, 32'h0, what);
  endtask

  task automatic initial_reset();
    #(0.5);
    rst_smp_n = 1'b0;
    hresetn   = 1'b0;
    #(8.37 * smp_period);
    rst_smp_n = 1'b1;

    // The second pulse comes once the synchronizer has filled, so its output falls even from a start at 0 and resets the stopped divided-clock flops.
    wait_smp(2);
    #(0.5);
    rst_smp_n = 1'b0;
    #(8.37 * smp_period);
    rst_smp_n = 1'b1;
    while (host_reset_edges < 4) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    wait_hclk(2);
  endtask

  // --------------------------------------------------------------------------
  // Register writes of a vector set
  // --------------------------------------------------------------------------
  task automatic apply_plan(input int block);
    for (int i = 0; i < plan_count; i++) begin
      if (int'(set_plan[i][63:48]) == block) begin
        reg_write(set_plan[i][43:32], set_plan[i][31:0]);
        note($sformatf("write 0x%08h to 0x%03h for block %0d at input sample %0d", set_plan[i][31:0],
                       set_plan[i][43:32], block, input_next));
      end
    end
  endtask

  function automatic bit plan_has(input int block);
    for (int i = 0; i < plan_count; i++) begin
      if (int'(set_plan[i][63:48]) == block) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // main, workload
  // --------------------------------------------------------------------------
  task automatic run_stream(input pace_t pace);
    load_set(main_set);
    stream_from_set();
    apply_plan(0);
    for (int block = 1; block < set_blocks; block++) begin
      if (plan_has(block)) fail({"test main takes register writes for block 0 only, set ", main_set});
    end
    out_limit      = expected_count;
    input_pace     = pace;
    sink_open      = 1'b1;
    input_stop     = stream_count;
    watchdog_limit = smp_cycle + 2048 * (set_blocks + 4) + 4000;
    memory_windows = 1'b1;
    check_no_extra(expected_count, "the main set's output");
    check_memory_totals("the main set");
  endtask

  task automatic run_workload();
    longint first;
    longint last;
    longint shortest;
    longint longest;
    int     count;
    run_stream(PACE_FULL);

    // steady state from the third block out
    if (block_start.size() < 4) fail("too few output blocks to measure the block period");
    first    = block_start[2];
    last     = block_start[block_start.size() - 1];
    count    = block_start.size() - 3;
    shortest = last - first;
    longest  = 0;
    for (int i = 3; i < block_start.size(); i++) begin
      if (block_start[i] - block_start[i - 1] < shortest) shortest = block_start[i] - block_start[i - 1];
      if (block_start[i] - block_start[i - 1] > longest) longest = block_start[i] - block_start[i - 1];
    end
    note($sformatf("block starts %0d apart over %0d blocks in steady state (shortest %0d, longest %0d)",
                   (last - first + count - 1) / count, count, shortest, longest));
    $display("FIGURE block_cycles %0d", (last - first + count - 1) / count);
    $display("FIGURE steady_start_ns %0d", longint'(real'(first) * smp_period));
    $display("FIGURE steady_end_ns %0d", longint'(real'(last) * smp_period));
  endtask

  // --------------------------------------------------------------------------
  // stalls
  // --------------------------------------------------------------------------
  task automatic hold_output(input int index, input int cycles);
    waiting_for = $sformatf("output transfer %0d", index);
    while (!(out_index >= index && m_axis_tvalid)) @(posedge clk_smp);
    #(DRIVE_DELAY / 2.0);
    sink_hold = cycles;
    note($sformatf("m_axis_tready held low %0d cycles at block %0d symbol %0d", cycles,
                   FIRST_SENT + out_index / DATA, out_index % DATA));
  endtask

  task automatic run_stalls();
    load_set(main_set);
    stream_from_set();
    out_limit      = expected_count;
    input_pace     = PACE_NOMINAL;
    sink_open      = 1'b1;
    sink_jitter    = 1'b1;
    input_stop     = stream_count;
    watchdog_limit = smp_cycle + 2048 * (set_blocks + 4) + 10000;
    hold_output(1 * DATA, 40);
    hold_output(2 * DATA + 100, 300);
    hold_output(3 * DATA + DATA - 1, 1000);
    hold_output(4 * DATA + 12, 1600);
    hold_output(5 * DATA, 1000);
    hold_output(6 * DATA + 37, 40);
    hold_output(7 * DATA + DATA - 1, 300);
    check_no_extra(expected_count, "the main set's output under demapper stalls");
    check_memory_totals("demapper stalls");
  endtask

  // --------------------------------------------------------------------------
  // gaps
  // --------------------------------------------------------------------------
  task automatic run_gaps();
    load_set(main_set);
    stream_from_set();
    out_limit      = expected_count;
    input_pace     = PACE_GAPS;
    sink_open      = 1'b1;
    input_stop     = stream_count;
    watchdog_limit = smp_cycle + 2048 * (set_blocks + 4) + 12000;
    note("input paced by block: bursts, random gaps, bursts with long gaps, starved mid-block");
    check_no_extra(expected_count, "the main set's output under input gaps and bursts");
    check_memory_totals("input gaps");
  endtask

  // --------------------------------------------------------------------------
  // modchange
  // --------------------------------------------------------------------------
  task automatic run_modchange();
    load_set("modchange");
    stream_from_set();
    out_limit      = expected_count;
    input_pace     = PACE_NOMINAL;
    sink_open      = 1'b1;
    input_stop     = 0;
    watchdog_limit = smp_cycle + 2048 * (set_blocks + 4) + 8000;
    if (plan_count == 0) fail("the modchange set has no register writes");

    if (placement == "mid") begin
      apply_plan(0);
      input_stop = stream_count;
      for (int block = 1; block < set_blocks; block++) begin
        if (plan_has(block)) begin
          wait_accepted((block - 1) * BLOCK + 128, $sformatf("sample 128 of block %0d", block - 1));
          apply_plan(block);
        end
      end
    end else begin
      for (int block = 0; block < set_blocks; block++) begin
        if (plan_has(block)) begin
          wait_accepted(block * BLOCK, $sformatf("the end of block %0d", block - 1));
          wait_smp(test_range(10, 40));
          apply_plan(block);
          wait_smp(test_range(1, 20));
        end
        input_stop = (block + 1) * BLOCK;
      end
    end
    check_no_extra(expected_count, "the modchange set's output");
    check_memory_totals("the modchange set");
  endtask

  // --------------------------------------------------------------------------
  // framing
  // --------------------------------------------------------------------------
  int framing_expected = 0;

  task automatic stream_junk(input int count, input bit first_tuser);
    for (int i = 0; i < count; i++) begin
      test_random = xorshift(test_random);
      stream[stream_count] = {7'd0, first_tuser && i == 0, test_random[23:0]};
      stream_count++;
    end
  endtask

  task automatic stream_block(input int block);
    for (int i = 0; i < BLOCK; i++) stream[stream_count + i] = set_input[block * BLOCK + i];
    stream_count += BLOCK;
  endtask

  task automatic run_framing();
    int blocks;
    load_set(main_set);
    blocks       = 7;
    stream_count = 0;

    // samples before any block start
    stream_junk(3, 1'b0);
    stream_block(0);
    // stray sample between complete blocks
    stream_junk(1, 1'b0);
    // partial block of 100
    stream_junk(100, 1'b1);
    stream_block(1);
    stream_block(2);
    // partial block of one sample
    stream_junk(1, 1'b1);
    stream_block(3);
    // short block, one sample missing
    stream_junk(BLOCK - 1, 1'b1);
    stream_block(4);
    stream_block(5);
    stream_block(6);
    framing_expected = 3 + 1 + 1 + 1 + 1;

    out_limit      = DATA * (blocks - FIRST_SENT);
    input_pace     = PACE_NOMINAL;
    sink_open      = 1'b1;
    input_stop     = stream_count;
    watchdog_limit = smp_cycle + 8 * stream_count + 2048 * 4 + 4000;
    note("stream: 3 stray samples, block 0, stray, partial of 100, blocks 1 2, partial of 1, block 3, short of 255, blocks 4 to 6");
    check_no_extra(out_limit, "output after framing errors");
    check_memory_totals("framing errors");
    reg_expect(REG_FRAMING, framing_expected, "framing counter");
    note($sformatf("FRAMING counts %0d discards", framing_expected));
    begin
      logic [31:0] value;
      reg_read(REG_IRQ_STATUS, value);
      if (!value[1]) fail($sformatf("IRQ_STATUS 0x%08h without the framing bit", value));
      note("IRQ_STATUS framing bit set");
    end
  endtask

  // --------------------------------------------------------------------------
  // registers
  // --------------------------------------------------------------------------
  task automatic check_counters(input string what);
    logic [31:0] blocks_value;
    logic [31:0] estimates;
    logic [31:0] noise;
    reg_read(REG_BLOCKS, blocks_value);
    reg_read(REG_ESTIMATES, estimates);
    reg_read(REG_NOISE, noise);
    if (int'(blocks_value[15:0]) != out_done) begin
      fail($sformatf("%s: BLOCKS counts %0d sent, %0d blocks were sent", what, blocks_value[15:0], out_done));
    end
    if (int'(blocks_value[31:16]) < out_done + FIRST_SENT || int'(blocks_value[31:16]) > tuser_count) begin
      fail($sformatf("%s: BLOCKS counts %0d started with %0d sent and %0d offered", what, blocks_value[31:16],
                     out_done, tuser_count));
    end
    if (int'(estimates[15:0]) < out_done + 1 || int'(estimates[15:0]) > int'(blocks_value[31:16])) begin
      fail($sformatf("%s: ESTIMATES counts %0d with %0d sent and %0d started", what, estimates[15:0], out_done,
                     blocks_value[31:16]));
    end
    if (estimates[15:0] != 16'd0 && noise == 32'd0) fail($sformatf("%s: NOISE reads 0 after estimates", what));
    note($sformatf("%s: BLOCKS 0x%08h, ESTIMATES %0d, NOISE 0x%08h", what, blocks_value, estimates[15:0], noise));
  endtask

  // A framing discard accepted right after rst_smp_n is an event like any
  // other: the first status transfer after the reset counts from zero. Edges
  // are counted as in specification 13.3, from the one on which the reset
  // synchronizer's output rises (edge 0, the second clk_smp edge after the
  // release), so s_axis_tready first rises after edge 1. The stray sample is
  // offered throughout the reset, and so taken in the first cycle that
  // s_axis_tready allows (edge 2), and then offered from after edges 2, 3
  // and 4; phase 3 stalls the input at edge 4, so those are taken on edges 3,
  // 5 and 5. A sample-side reset with no input sets nothing.
  task automatic discard_after_sample_reset();
    int expected_edge [4] = '{2, 3, 5, 5};
    int edge_count;
    int accept_edge;
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before the sample-side resets");
    input_stop = 0;
    pulse_sample_reset(test_fraction());
    #(1000.0);
    reg_expect(REG_FRAMING, 32'h0, "FRAMING after rst_smp_n with no input");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_smp_n with no input");
    expect_irq(1'b0, "rst_smp_n with no input");
    for (int delay = 0; delay < 4; delay++) begin
      stream_count = 0;
      stream_junk(1, 1'b0);
      input_stop  = (delay == 0) ? 1 : 0;
      accept_edge = -100;
      pulse_sample_reset(test_fraction());
      // edge k after the release is edge k - 2 of specification 13.3; the
      // driver has counted an acceptance at an edge before its drive delay
      for (edge_count = 1; edge_count <= 12 && accept_edge < -2; edge_count++) begin
        @(posedge clk_smp);
        #(DRIVE_DELAY / 2.0);
        if (input_next > 0) accept_edge = edge_count - 2;
        else if (delay > 0 && edge_count - 2 == delay + 1) input_stop = 1;
      end
      if (accept_edge != expected_edge[delay]) begin
        fail($sformatf("stray sample accepted on edge %0d after rst_smp_n, expected %0d", accept_edge,
                       expected_edge[delay]));
      end
      #(1000.0);
      reg_expect(REG_FRAMING, 32'h1, $sformatf("FRAMING after a discard on edge %0d after rst_smp_n", accept_edge));
      reg_expect(REG_IRQ_STATUS, 32'h2, $sformatf("IRQ_STATUS after a discard on edge %0d after rst_smp_n", accept_edge));
      expect_irq(1'b1, $sformatf("discard on edge %0d after rst_smp_n", accept_edge));
      reg_write(REG_IRQ_STATUS, 32'h3);
      expect_irq(1'b0, "framing bit cleared after a discard behind rst_smp_n");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    note("discard on edge 2, 3 or 5 after rst_smp_n sets the framing bit and irq; rst_smp_n alone sets nothing");
  endtask

  // rst_smp_n alone, with FRAMING settled above zero, at 48 delays 3.3 ns
  // apart, so that it falls at every phase of the free-running status
  // transfer, among them between a transfer's capture and its load. The
  // transfer loaded under the reset carries the settled count and the first
  // after the release counts from zero, so neither sets a bit.
  task automatic sample_reset_phases();
    logic [31:0] count_before;
    reg_write(REG_IRQ_ENABLE, 32'h2);
    for (int attempt = 0; attempt < 48; attempt++) begin
      stream_count = input_next;
      stream_junk(1, 1'b0);
      input_stop = stream_count;
      wait_accepted(stream_count, "a stray sample before rst_smp_n");
      wait_smp(100);
      reg_read(REG_FRAMING, count_before);
      if (count_before == 32'd0) fail("FRAMING reads 0 after a settled stray sample");
      reg_write(REG_IRQ_STATUS, 32'h3);
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before rst_smp_n with a settled count");
      #(3.3 * real'(attempt));
      input_stop = 0;
      pulse_sample_reset(0.0);
      wait_smp(150);
      reg_expect(REG_FRAMING, 32'h0, "FRAMING after rst_smp_n with a settled count");
      reg_expect(REG_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS after rst_smp_n with a settled count (delay %0.1f ns)",
                                                  3.3 * real'(attempt)));
      expect_irq(1'b0, "rst_smp_n with a settled count");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    note("rst_smp_n alone at 48 phases of the status transfer, FRAMING settled at 1 or more: no bit set");
  endtask

  // rst_smp_n that cuts a status transfer, swept over its delay after a
  // framing discard. A transfer taken before the reset still carries the
  // counts from before it, so an increase that reaches FRAMING while the
  // reset is low must also set the framing bit. Each attempt starts from a
  // settled FRAMING of 1 or more, so that a transfer taken before the reset
  // and loaded under it with no new discard sets nothing only if it is
  // measured against the previous transfer.
  task automatic status_cut_by_reset();
    logic [31:0] count_before;
    logic [31:0] count_during;
    logic [31:0] status;
    realtime     target;
    int          increases;
    increases = 0;
    for (int attempt = 0; attempt < 64; attempt++) begin
      stream_count = input_next;
      stream_junk(1, 1'b0);
      input_stop = stream_count;
      wait_accepted(stream_count, "a settled stray sample before rst_smp_n");
      wait_smp(100);
      reg_read(REG_FRAMING, count_before);
      if (count_before == 32'd0) fail("FRAMING reads 0 after a settled stray sample");
      reg_write(REG_IRQ_STATUS, 32'h3);
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before a cut status transfer");

      // the input restarted at the last rst_smp_n pulse, so the stream starts here
      stream_count = input_next;
      stream_junk(1, 1'b0);
      input_stop = stream_count;
      wait_accepted(stream_count, "a stray sample before rst_smp_n");
      target = accept_time + 5.0 * real'(attempt);
      if (target > $realtime) #(target - $realtime);

      // held longer than the minimum, so that the cut transfer has ended
      rst_smp_n = 1'b0;
      fork
        #(40.0 * smp_period);
        begin
          wait_hclk(12);
          reg_read(REG_FRAMING, count_during);
          reg_read(REG_IRQ_STATUS, status);
        end
      join
      rst_smp_n = 1'b1;

      if (count_during == count_before + 32'd1) begin
        increases++;
        if (!status[1]) fail($sformatf("FRAMING rose to %0d under rst_smp_n without the framing bit (delay %0d ns)",
                                       count_during, 5 * attempt));
      end else if (count_during == count_before) begin
        if (status[1]) fail($sformatf("framing bit set under rst_smp_n, FRAMING still %0d", count_during));
      end else begin
        fail($sformatf("FRAMING reads %0d under rst_smp_n, %0d before one discard", count_during, count_before));
      end
      wait_smp(150);
      reg_expect(REG_FRAMING, 32'h0, "FRAMING after a cut status transfer");
    end
    reg_write(REG_IRQ_STATUS, 32'h3);
    note($sformatf("rst_smp_n 0 to 315 ns after a discard, FRAMING 1 or more before it: the increase reached FRAMING under the reset %0d of 64 times, each with its bit",
                   increases));
  endtask

  // test mode: hclk stopped, the register block on clk_smp
  task automatic test_mode_bus();
    logic [31:0] value;
    rst_smp_n = 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    wait_hclk(4);
    hclk_stopped = 1'b1;
    test_mode    = 1'b1;
    wait_smp(8);
    #(DRIVE_DELAY);
    hresetn = 1'b1;

    reg_expect(REG_ID, ID_VALUE, "ID in test mode");
    reg_expect(REG_MOD, MOD_RESET, "MOD in test mode");
    reg_write(REG_NP_COEF, 32'h1357_9BDF);
    reg_expect(REG_NP_COEF, 32'h1357_9BDF, "NP_COEF in test mode");
    bus_request[0]      = request(1'b1, REG_MOD, 32'h0);
    bus_request[0].size = 3'd1;
    bus_run(1, 1'b0);
    check_error(0, "halfword write in test mode");
    note("test mode: AHB-Lite on clk_smp with hclk stopped, read, write and ERROR");

    @(posedge clk_smp);
    #(DRIVE_DELAY);
    hresetn      = 1'b0;
    test_mode    = 1'b0;
    hclk_stopped = 1'b0;
    wait_hclk(4);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    rst_smp_n = 1'b1;
    wait_smp(150);
    check_configuration_reset("after test mode");
    check_status_reset("after test mode");
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads 0x%08h after test mode", value));
    note("functional mode again after test mode and both resets");
  endtask

  // Block 2 of the converge set requests its snapshot while hresetn is low.
  // The first transfer after the release writes EST_MU back to the set's
  // value, and block 2 must take it: the snapshot is taken at the third hclk
  // edge after the release. Block 2's estimation decides the output of
  // blocks 5 and 6.
  task automatic snapshot_through_host_reset();
    localparam int BLOCKS = 7;
    load_set("converge");
    apply_plan(0);
    stream_count = 0;
    for (int block = 0; block < BLOCKS; block++) stream_block(block);
    out_index     = 0;
    out_begun     = 0;
    out_done      = 0;
    out_limit     = DATA * (BLOCKS - FIRST_SENT);
    input_pace    = PACE_NOMINAL;
    input_stop    = 2 * BLOCK;
    input_restart = 1'b1;
    wait_accepted(2 * BLOCK, "block 1 of the converge set");
    wait_smp(40);

    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn     = 1'b0;
    input_stop  = stream_count;
    waiting_for = "the first sample of block 2 under hresetn";
    while (tuser_count < 3) @(posedge clk_smp);
    wait_smp(8);
    wait_hclk(4);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    bus_request[0] = request(1'b1, REG_EST_MU, 32'h1);
    bus_run(1, 1'b1);
    check_okay(0, "write of EST_MU in the first cycle after hresetn");
    reg_expect(REG_MOD, MOD_RESET, "MOD after hresetn");
    reg_expect(REG_NP_COEF, 32'h0, "NP_COEF after hresetn");
    reg_expect(REG_EST_MU, 32'h1, "EST_MU written after hresetn");
    note("block 2 requested its snapshot under hresetn; EST_MU written in the first transfer after it");
    check_no_extra(out_limit, "the converge set's output after the snapshot under hresetn");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    load_set(main_set);
    stream_count   = 0;
    out_limit      = DATA * 3;
    input_pace     = PACE_NOMINAL;
    sink_open      = 1'b1;
    input_stop     = 0;
    watchdog_limit = smp_cycle + 2048 * 20 + 10000 + 64 * 400;

    // reset values
    waiting_for = "register accesses";
    reg_expect(REG_ID, ID_VALUE, "reset value");
    reg_expect(REG_MOD, MOD_RESET, "reset value");
    reg_expect(REG_NP_COEF, 32'h0, "reset value");
    reg_expect(REG_EST_MU, EST_MU_RESET, "reset value");
    reg_expect(REG_BLOCKS, 32'h0, "reset value");
    reg_expect(REG_ESTIMATES, 32'h0, "reset value");
    reg_expect(REG_NOISE, 32'h0, "reset value");
    reg_expect(REG_FRAMING, 32'h0, "reset value");
    reg_expect(REG_IRQ_STATUS, 32'h0, "reset value");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "reset value");
    if (irq) fail("irq high after reset");
    note("reset values of all ten registers");

    // read and write, fields only
    reg_write(REG_MOD, 32'hFFFF_FFFF);
    reg_expect(REG_MOD, 32'h0000_0003, "MOD field");
    reg_write(REG_MOD, 32'hFFFF_FFFE);
    reg_expect(REG_MOD, 32'h0000_0002, "MOD field");
    reg_write(REG_NP_COEF, 32'hA5C3_5A3C);
    reg_expect(REG_NP_COEF, 32'hA5C3_5A3C, "NP_COEF");
    reg_write(REG_NP_COEF, 32'h5A3C_A5C3);
    reg_expect(REG_NP_COEF, 32'h5A3C_A5C3, "NP_COEF");
    reg_write(REG_EST_MU, 32'hFFFF_FFF7);
    reg_expect(REG_EST_MU, 32'h0000_0007, "EST_MU field");
    reg_write(REG_EST_MU, 32'h0000_0008);
    reg_expect(REG_EST_MU, 32'h0000_0008, "EST_MU field");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFC);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_0000, "IRQ_ENABLE field");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0003);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_0003, "IRQ_ENABLE field");
    note("read and write of MOD, NP_COEF, EST_MU, IRQ_ENABLE, unused bits read 0");

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_BLOCKS, 32'hFFFF_FFFF);
    reg_write(REG_ESTIMATES, 32'hFFFF_FFFF);
    reg_write(REG_NOISE, 32'hFFFF_FFFF);
    reg_write(REG_FRAMING, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_BLOCKS, 32'h0, "BLOCKS after a write");
    reg_expect(REG_ESTIMATES, 32'h0, "ESTIMATES after a write");
    reg_expect(REG_NOISE, 32'h0, "NOISE after a write");
    reg_expect(REG_FRAMING, 32'h0, "FRAMING after a write");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write");
    note("writes to read-only registers ignored");

    // unmapped addresses
    begin
      logic [11:0] unmapped [7];
      unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h100, 12'h404, 12'h824, 12'hFFC};
      for (int i = 0; i < 7; i++) begin
        reg_write(unmapped[i], 32'h0000_0001);
        reg_expect(unmapped[i], 32'h0, "unmapped address");
      end
    end
    reg_expect(REG_MOD, 32'h0000_0002, "MOD after writes to unmapped addresses");
    reg_expect(REG_IRQ_ENABLE, 32'h0000_0003, "IRQ_ENABLE after writes to unmapped addresses");
    note("unmapped addresses read 0, ignore writes, answer OKAY");

    // ERROR for size and alignment
    begin
      logic [2:0]  sizes     [4];
      logic [11:0] addresses [4];
      sizes     = '{3'd0, 3'd1, 3'd3, 3'd4};
      addresses = '{12'h005, 12'h006, 12'h007, 12'h02A};
      for (int i = 0; i < 4; i++) begin
        bus_request[0]      = request(1'b1, REG_MOD, 32'h0);
        bus_request[0].size = sizes[i];
        bus_run(1, 1'b0);
        check_error(0, $sformatf("write of size %0d", sizes[i]));
        bus_request[0]      = request(1'b0, REG_ID, 32'h0);
        bus_request[0].size = sizes[i];
        bus_run(1, 1'b0);
        check_error(0, $sformatf("read of size %0d", sizes[i]));
        bus_request[0] = request(1'b1, addresses[i], 32'h0);
        bus_run(1, 1'b0);
        check_error(0, $sformatf("write to 0x%03h", addresses[i]));
        bus_request[0] = request(1'b0, addresses[i], 32'h0);
        bus_run(1, 1'b0);
        check_error(0, $sformatf("read of 0x%03h", addresses[i]));
      end
    end
    // an error followed at once by a good transfer
    bus_request[0]      = request(1'b1, REG_NP_COEF, 32'h0);
    bus_request[0].size = 3'd0;
    bus_request[1]      = request(1'b0, REG_NP_COEF, 32'h0);
    bus_run(2, 1'b0);
    check_error(0, "byte write to NP_COEF");
    check_okay(1, "read after an ERROR");
    if (bus_rdata[1] != 32'h5A3C_A5C3) fail($sformatf("NP_COEF reads 0x%08h after a byte write", bus_rdata[1]));
    reg_expect(REG_MOD, 32'h0000_0002, "MOD after ERROR responses");
    reg_expect(REG_EST_MU, 32'h0000_0008, "EST_MU after ERROR responses");
    note("two-cycle ERROR for sizes 0, 1, 3, 4 and unaligned addresses, nothing changed");

    // back to back, write then read of the new value
    bus_request[0]       = request(1'b1, REG_NP_COEF, 32'h0102_0304);
    bus_request[1]       = request(1'b0, REG_NP_COEF, 32'h0);
    bus_request[2]       = request(1'b1, REG_NP_COEF, 32'hF0E0_D0C0);
    bus_request[2].trans = TRANS_SEQ;
    bus_request[3]       = request(1'b0, REG_NP_COEF, 32'h0);
    bus_request[3].trans = TRANS_SEQ;
    bus_request[4]       = request(1'b0, REG_ID, 32'h0);
    bus_run(5, 1'b0);
    for (int i = 0; i < 5; i++) check_okay(i, "back-to-back transfer");
    if (bus_rdata[1] != 32'h0102_0304 || bus_rdata[3] != 32'hF0E0_D0C0 || bus_rdata[4] != ID_VALUE) begin
      fail($sformatf("back-to-back reads 0x%08h 0x%08h 0x%08h", bus_rdata[1], bus_rdata[3], bus_rdata[4]));
    end
    note("write then read in the next transfer returns the new value");

    // IDLE, BUSY and deselected transfers are not taken
    bus_request[0]       = request(1'b1, REG_MOD, 32'h0);
    bus_request[0].trans = TRANS_IDLE;
    bus_request[1]       = request(1'b1, REG_MOD, 32'h0);
    bus_request[1].trans = TRANS_BUSY;
    bus_request[2]       = request(1'b1, REG_MOD, 32'h0);
    bus_request[2].sel   = 1'b0;
    bus_request[3]       = request(1'b0, REG_MOD, 32'h0);
    bus_run(4, 1'b0);
    for (int i = 0; i < 4; i++) check_okay(i, "IDLE, BUSY or deselected transfer");
    if (bus_rdata[3] != 32'h0000_0002) fail($sformatf("MOD reads 0x%08h after transfers not taken", bus_rdata[3]));
    note("IDLE, BUSY and deselected transfers not taken");

    // address phase held by another slave's wait states
    bus_request[0]             = request(1'b1, REG_MOD, 32'h1111_1111);
    bus_request[0].sel         = 1'b0;
    bus_request[0].other_waits = 4'd3;
    bus_request[1]             = request(1'b1, REG_NP_COEF, 32'h2222_2222);
    bus_request[2]             = request(1'b0, REG_NP_COEF, 32'h0);
    bus_run(3, 1'b0);
    if (bus_waits[0] != 3) fail($sformatf("other slave's transfer saw %0d wait states", bus_waits[0]));
    check_okay(1, "write after another slave's wait states");
    check_okay(2, "read after another slave's wait states");
    if (bus_rdata[2] != 32'h2222_2222) fail($sformatf("NP_COEF reads 0x%08h after wait states", bus_rdata[2]));
    note("transfer taken only when HREADY is high");

    // defaults for the traffic
    reg_write(REG_MOD, MOD_RESET);
    reg_write(REG_NP_COEF, 32'h0);
    reg_write(REG_EST_MU, EST_MU_RESET);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before traffic");

    // one stray sample: framing counter and its interrupt
    stream_junk(1, 1'b0);
    input_stop = stream_count;
    wait_accepted(stream_count, "a stray sample");
    wait_smp(100);
    reg_expect(REG_FRAMING, 32'h1, "FRAMING after a stray sample");
    reg_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a stray sample");
    expect_irq(1'b0, "framing event, interrupt disabled");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b0, "framing event, only the block interrupt enabled");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    expect_irq(1'b1, "framing event, framing interrupt enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing the other bit");
    expect_irq(1'b1, "framing bit not cleared");
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");
    expect_irq(1'b0, "framing bit cleared");
    note("framing counter, W1C and irq for one stray sample");

    // five stray samples back to back set the bit once more
    input_pace = PACE_FULL;
    stream_junk(5, 1'b0);
    input_stop = stream_count;
    wait_accepted(stream_count, "five stray samples");
    wait_smp(100);
    reg_expect(REG_FRAMING, 32'h6, "FRAMING after five stray samples");
    reg_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a counter step above 1");
    expect_irq(1'b1, "framing step above 1");
    reg_write(REG_IRQ_STATUS, 32'h3);
    expect_irq(1'b0, "framing bit cleared");
    note("counter step of more than one sets the status bit");

    // traffic: six blocks, three sent
    input_pace = PACE_NOMINAL;
    for (int block = 0; block < 6; block++) stream_block(block);
    input_stop = stream_count;
    reg_write(REG_IRQ_ENABLE, 32'h1);
    for (int block = 0; block < 3; block++) begin
      wait_output((block + 1) * DATA, $sformatf("output block %0d", FIRST_SENT + block));
      wait_smp(300);
      expect_irq(1'b1, $sformatf("block %0d sent", FIRST_SENT + block));
      reg_expect(REG_IRQ_STATUS, 32'h1, $sformatf("IRQ_STATUS after block %0d", FIRST_SENT + block));
      check_counters($sformatf("after block %0d", FIRST_SENT + block));
      if (block == 1) begin
        reg_write(REG_IRQ_ENABLE, 32'h0);
        expect_irq(1'b0, "block bit set, interrupt disabled");
        reg_write(REG_IRQ_ENABLE, 32'h1);
      end
      reg_write(REG_IRQ_STATUS, 32'h1);
      expect_irq(1'b0, "block bit cleared");
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");
    end

    // quiet: final counts
    waiting_for = "the end of traffic";
    wait_smp(4000);
    if (out_index != out_limit) fail($sformatf("%0d output transfers, expected %0d", out_index, out_limit));
    reg_expect(REG_BLOCKS, {16'd6, 16'd3}, "BLOCKS after six blocks in");
    reg_expect(REG_ESTIMATES, 32'd5, "ESTIMATES after six blocks, the last without a successor");
    reg_expect(REG_FRAMING, 32'd6, "FRAMING after traffic");
    reg_read(REG_NOISE, value);
    if (value == 32'd0) fail("NOISE reads 0 after five estimates");
    note($sformatf("quiet: BLOCKS 6 started 3 sent, ESTIMATES 5, FRAMING 6, NOISE 0x%08h", value));

    // hresetn alone: reset values, reference reload sets nothing
    reg_write(REG_MOD, 32'h2);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    pulse_host_reset();
    check_configuration_reset("after hresetn");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after hresetn");
    wait_hclk(100);
    reg_expect(REG_BLOCKS, {16'd6, 16'd3}, "BLOCKS after hresetn");
    reg_expect(REG_FRAMING, 32'd6, "FRAMING after hresetn");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the first status transfer");
    note("hresetn alone: reset values, status reloaded without events");

    // rst_smp_n alone: registers kept, status back to reset values, no event
    reg_write(REG_MOD, 32'h2);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    input_stop = 0;
    fork
      pulse_sample_reset(test_fraction());
      begin
        wait_hclk(1);
        reg_expect(REG_BLOCKS, {16'd6, 16'd3}, "BLOCKS while rst_smp_n is low");
      end
    join
    wait_smp(150);
    reg_expect(REG_MOD, 32'h2, "MOD after rst_smp_n");
    reg_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after rst_smp_n");
    check_status_reset("after rst_smp_n");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after counters fell");
    expect_irq(1'b0, "counters fell");
    note("rst_smp_n alone: registers kept, status reset, decrease sets nothing");
    reg_write(REG_MOD, MOD_RESET);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    discard_after_sample_reset();
    sample_reset_phases();
    status_cut_by_reset();
    test_mode_bus();
    snapshot_through_host_reset();
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------
  int smp_resets = 0;

  function automatic string kind_name(input reset_kind_t kind);
    case (kind)
      RESET_SAMPLE: return "rst_smp_n";
      RESET_HOST:   return "hresetn";
      default:      return "rst_smp_n and hresetn";
    endcase
  endfunction

  // hresetn alone with the default configuration, output goes on
  int host_resets = 0;

  task automatic host_reset_event(input string where);
    logic [31:0] value;
    int          done_before;
    done_before = out_done;
    host_resets++;
    pulse_host_reset();
    check_configuration_reset($sformatf("after hresetn %s", where));
    reg_read(REG_IRQ_STATUS, value);
    if (value[1] || (value[0] && out_done == done_before)) begin
      fail($sformatf("IRQ_STATUS 0x%08h after hresetn %s", value, where));
    end
    note($sformatf("hresetn %s: registers at reset values, output goes on", where));
  endtask

  task automatic host_reset_at_block(input int block, input int offset);
    real fraction;
    fraction = test_fraction();
    reg_write(REG_IRQ_ENABLE, 32'h3);
    waiting_for = $sformatf("block %0d start", block);
    while (tuser_count < block + 1) @(posedge clk_smp);
    wait_smp(offset);
    #(fraction * smp_period);
    host_reset_event($sformatf("%0d.%0d cycles after block %0d started", offset, int'(fraction * 10.0), block));
  endtask

  task automatic host_reset_mid_block(input int block);
    wait_accepted(block * BLOCK + 90, $sformatf("sample 90 of block %0d", block));
    reg_write(REG_MOD, 32'h2);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    wait_accepted(block * BLOCK + 100, $sformatf("sample 100 of block %0d", block));
    host_reset_event($sformatf("at sample 100 of block %0d after a write of MOD", block));
  endtask

  task automatic sample_reset_event(input reset_kind_t kind, input int offset, input bit at_output);
    logic [31:0] value;
    int          done_before;
    int          begun_before;
    int          total_before;
    real         fraction;
    string       where;
    fraction = test_fraction();

    // setup while no block is near its end
    // the last block's status transfer must have crossed before the clear
    if (kind == RESET_SAMPLE) begin
      wait_smp(200);
      reg_write(REG_IRQ_STATUS, 32'h3);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared before rst_smp_n");
    end else begin
      reg_write(REG_MOD, 32'h2);
      reg_write(REG_NP_COEF, 32'h4040_4040);
      reg_write(REG_EST_MU, 32'h7);
    end
    total_before = out_total;

    if (at_output) begin
      wait_output(DATA + 60, "block 4 output");
      where = $sformatf("%0d cycles into block 4 output", offset);
    end else begin
      waiting_for = "the next block start";
      begin
        int count;
        count = tuser_count;
        while (tuser_count == count) @(posedge clk_smp);
      end
      where = $sformatf("%0d cycles after block %0d started", offset, tuser_count - 1);
    end
    wait_smp(offset);
    done_before  = out_done;
    begun_before = out_begun;
    smp_resets++;

    if (kind == RESET_SAMPLE) begin
      fork
        pulse_sample_reset(fraction);
        begin
          wait_hclk(1);
          reg_read(REG_BLOCKS, value);
          if (int'(value[15:0]) < done_before - 1 || int'(value[15:0]) > begun_before) begin
            fail($sformatf("BLOCKS reads 0x%08h while rst_smp_n is low, %0d blocks sent", value, done_before));
          end
        end
      join
      wait_smp(150);
      reg_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after rst_smp_n alone");
      check_status_reset("after rst_smp_n alone");
      if (out_total == total_before) begin
        reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after counters fell");
      end
      reg_write(REG_IRQ_ENABLE, 32'h0);
    end else begin
      fork
        pulse_sample_reset(fraction);
        begin
          #(fraction * smp_period + 0.3);
          pulse_host_reset();
        end
      join
      check_configuration_reset("after both resets");
      wait_smp(150);
      check_status_reset("after both resets");
    end
    note($sformatf("%s %0.2f clk_smp periods %s, length 4 periods; input restarted", kind_name(kind),
                   fraction, where));
  endtask

  // Both resets inside the weight run of the block before the next one, and
  // configuration writes inside the same run. At the nominal input pace that
  // run reads u_chan from about sample 170 of the next block and writes u_wgt
  // up to about sample 49 of the one after, and the seed sets the reset at
  // sample 180, 215, 250 or 285 from the next block's start.
  task automatic weight_run_reset();
    int  first;
    int  count;
    int  block;
    real fraction;
    fraction    = test_fraction();
    count       = tuser_count;
    waiting_for = "the next block start";
    while (tuser_count == count) @(posedge clk_smp);
    first = input_next - 1;
    block = tuser_count - 1;

    wait_accepted(first + 172, "sample 172 of the block");
    reg_write(REG_MOD, 32'h2);
    reg_write(REG_NP_COEF, 32'h4040_4040);
    reg_write(REG_EST_MU, 32'h7);
    wait_accepted(first + 180 + 35 * ((seed - 1) % 4), "the reset point in the weight run");
    smp_resets++;
    fork
      pulse_sample_reset(fraction);
      begin
        #(fraction * smp_period + 0.3);
        pulse_host_reset();
      end
    join
    check_configuration_reset("after both resets in a weight run");
    wait_smp(150);
    check_status_reset("after both resets in a weight run");
    note($sformatf("rst_smp_n and hresetn at sample %0d after block %0d started, in the previous block's weight run",
                   180 + 35 * ((seed - 1) % 4), block));
  endtask

  // from a restart: hresetn three times, then block 3 out in full
  task automatic recover(input int round);
    host_reset_at_block(1, (5 * round + seed) % 20);
    host_reset_at_block(2, (5 * round + seed + 7) % 20);
    host_reset_mid_block(3);
    wait_output(DATA, "block 3 output after restart");
  endtask

  task automatic run_resets();
    reset_kind_t kinds   [4];
    int          offsets [4];
    bit          outputs [4];
    load_set(main_set);
    stream_from_set();
    out_limit      = expected_count;
    input_pace     = PACE_NOMINAL;
    sink_open      = 1'b1;
    input_stop     = stream_count;
    watchdog_limit = smp_cycle + 5 * 2048 * 11;

    case ((seed - 1) % 3)
      0:       kinds = '{RESET_SAMPLE, RESET_SAMPLE, RESET_SAMPLE, RESET_SAMPLE};
      1:       kinds = '{RESET_BOTH, RESET_BOTH, RESET_BOTH, RESET_BOTH};
      default: kinds = '{RESET_SAMPLE, RESET_BOTH, RESET_SAMPLE, RESET_BOTH};
    endcase

    // offsets 5 apart cover all four divider phases within 20 cycles
    for (int round = 0; round < 4; round++) offsets[round] = (7 * seed + 5 * round) % 20;
    outputs = '{1'b0, 1'b1, 1'b0, 1'b1};
    if (seed % 2 == 0) outputs = '{1'b1, 1'b0, 1'b1, 1'b0};

    for (int round = 0; round < 4; round++) begin
      recover(round);
      sample_reset_event(kinds[round], offsets[round], outputs[round]);
    end
    recover(4);
    weight_run_reset();
    recover(5);
    note($sformatf("%0d sample-side resets and %0d hresetn resets, output right after each",
                   smp_resets, host_resets));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    real value;
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("at=%s", placement)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("set=%s", main_set)) begin end
    if ($value$plusargs("period_ns=%f", value)) smp_period = value;
    if (seed < 1) seed = 1;

    // hclk phase against clk_smp, set by the seed
    value        = real'(seed) * 0.6180339887 + 0.1415926536;
    hclk_offset  = 1.0 + 17.5 * (value - $floor(value));
    input_random = 32'h9E37_79B9 ^ 32'(seed);
    sink_random  = 32'h7F4A_7C15 ^ (32'(seed) << 8);
    test_random  = 32'h2545_F491 ^ (32'(seed) << 16);
    note($sformatf("seed %0d, clk_smp %0.3f ns, hclk %0.3f ns offset %0.4f ns", seed, smp_period, hclk_period,
                   hclk_offset));

    start_clocks();
    initial_reset();
    find_memories();

    case (test_name)
      "main":      run_stream(PACE_NOMINAL);
      "workload":  run_workload();
      "stalls":    run_stalls();
      "gaps":      run_gaps();
      "modchange": run_modchange();
      "framing":   run_framing();
      "registers": run_registers();
      "resets":    run_resets();
      default:     fail({"unknown test ", test_name});
    endcase

    if (block_start.size() > 1) begin
      longint shortest;
      longint longest;
      shortest = block_start[1] - block_start[0];
      longest  = shortest;
      for (int i = 2; i < block_start.size(); i++) begin
        if (block_start[i] - block_start[i - 1] < shortest) shortest = block_start[i] - block_start[i - 1];
        if (block_start[i] - block_start[i - 1] > longest) longest = block_start[i] - block_start[i - 1];
      end
      note($sformatf("output blocks started %0d to %0d clk_smp cycles apart", shortest, longest));
    end
    note($sformatf("%0d input samples accepted, %0d output transfers checked, %0d clk_smp cycles",
                   accepted_total, out_total, smp_cycle));
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
