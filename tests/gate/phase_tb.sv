// ============================================================================
// phase_tb.sv : divided clock phase after reset, four-state netlist test
// ============================================================================

`timescale 1ns / 1ps

module phase_tb;

  `include "phase_probes.vh"

  // --------------------------------------------------------------------------
  // Clocks, resets and run length
  // --------------------------------------------------------------------------
  localparam real SMP_PERIOD  = 12.5;
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_START  = 3.1;
  localparam int  SMP_RESET   = 9;
  localparam int  HCLK_RESET  = 4;
  localparam int  SYNC_EDGES  = 2;
  localparam int  SYNC_LIMIT  = 8;
  localparam int  HOST_EDGE   = 24;
  localparam int  CHECK_EDGES = 96;
  localparam int  SHOWN_AFTER = 12;
  localparam int  MAX_EDGES   = 256;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  // Both resets start unknown, like every register of the netlist.
  logic        clk_smp       = 1'b0;
  logic        rst_smp_n;
  logic [23:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tuser  = 1'b0;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic        hclk          = 1'b0;
  logic        hresetn;
  logic        ahb_sel       = 1'b0;
  logic [11:0] ahb_addr      = '0;
  logic [1:0]  ahb_trans     = 2'b00;
  logic        ahb_write     = 1'b0;
  logic [2:0]  ahb_size      = 3'd2;
  logic [2:0]  ahb_burst     = 3'd0;
  logic [3:0]  ahb_prot      = 4'd0;
  logic        ahb_mastlock  = 1'b0;
  logic        ahb_ready     = 1'b1;
  logic [31:0] ahb_wdata     = '0;
  wire  [31:0] ahb_rdata;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire         irq;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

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
  // Probes
  // --------------------------------------------------------------------------
  wire                        sync_out  = `SYNC_OUT;
  wire [1:0]                  counter   = `PHASE_COUNTER;
  wire                        clk_eq    = `CLK_EQ_GATE;
  wire                        clk_blk   = `CLK_BLK_GATE;
  wire [`EQ_GATE_COUNT-1:0]   eq_gates  = `EQ_GATES;
  wire [`BLK_GATE_COUNT-1:0]  blk_gates = `BLK_GATES;

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Case
  // --------------------------------------------------------------------------
  real offset;
  bit  host_case;

  initial begin
    int value;
    if (!$value$plusargs("offset_ns=%f", offset) || offset <= 0.0 || offset >= SMP_PERIOD) begin
      $display("ERROR +offset_ns must lie inside one clk_smp period");
      $display("PHASE FAIL: 1 errors");
      $finish;
    end
    host_case = $value$plusargs("host=%d", value) && value != 0;
    $display("case offset %0.3f ns, hresetn alone %0s", offset, host_case ? "yes" : "no");
  end

  // --------------------------------------------------------------------------
  // Clocks and samples
  // --------------------------------------------------------------------------
  // Each clk_smp edge is sampled in the middle of the high and of the low
  // half, which is clear of the unit delays of the cell models. A divided
  // clock passes the edge when it rose with clk_smp, exactly once, is high at
  // the first sample and low at the second.
  int   edges      = 0;
  int   known_edge = MAX_EDGES;
  int   eq_pulses  = 0;
  int   blk_pulses = 0;
  logic eq_high;
  logic blk_high;
  bit   gates_agree;

  logic       row_reset   [MAX_EDGES];
  logic       row_host    [MAX_EDGES];
  logic       row_sync    [MAX_EDGES];
  logic [1:0] row_counter [MAX_EDGES];
  string      row_eq      [MAX_EDGES];
  string      row_blk     [MAX_EDGES];
  bit         row_agree   [MAX_EDGES];

  function automatic string pulse(input logic high, input logic low, input int count);
    if (high === 1'b1 && low === 1'b0 && count == 1) return "rise";
    if (high === 1'b0 && low === 1'b0 && count == 0) return "-";
    return "x";
  endfunction

  always @(posedge clk_eq) begin
    eq_pulses++;
    if (edges >= known_edge && clk_smp !== 1'b1) error($sformatf("clk_eq rises at %0.3f ns", $realtime));
  end

  always @(posedge clk_blk) begin
    blk_pulses++;
    if (edges >= known_edge && clk_smp !== 1'b1) error($sformatf("clk_blk rises at %0.3f ns", $realtime));
  end

  initial begin : smp_clock
    #(SMP_PERIOD / 2.0);
    forever begin
      clk_smp = 1'b1;
      edges++;
      #(SMP_PERIOD / 4.0);
      if (edges < MAX_EDGES) begin
        row_reset[edges]   = rst_smp_n;
        row_host[edges]    = hresetn;
        row_sync[edges]    = sync_out;
        row_counter[edges] = counter;
      end
      eq_high     = clk_eq;
      blk_high    = clk_blk;
      gates_agree = eq_gates === {`EQ_GATE_COUNT{clk_eq}} && blk_gates === {`BLK_GATE_COUNT{clk_blk}};
      #(SMP_PERIOD / 4.0);
      clk_smp = 1'b0;
      #(SMP_PERIOD / 4.0);
      if (edges < MAX_EDGES) begin
        row_eq[edges]    = pulse(eq_high, clk_eq, eq_pulses);
        row_blk[edges]   = pulse(blk_high, clk_blk, blk_pulses);
        row_agree[edges] = gates_agree && eq_gates === {`EQ_GATE_COUNT{clk_eq}} &&
                           blk_gates === {`BLK_GATE_COUNT{clk_blk}};
      end
      eq_pulses  = 0;
      blk_pulses = 0;
      #(SMP_PERIOD / 4.0);
    end
  end

  initial begin : host_clock
    #(HCLK_START);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // --------------------------------------------------------------------------
  // Unknown divided clocks
  // --------------------------------------------------------------------------
  // Between samples an unknown value on any gate output is caught here.
  int unknown = 0;

  always @(clk_eq or clk_blk or eq_gates or blk_gates) begin
    if (edges >= known_edge && (^{clk_eq, clk_blk, eq_gates, blk_gates} === 1'bx)) begin
      unknown++;
      if (unknown == 1) error($sformatf("divided clock gate output unknown at %0.3f ns", $realtime));
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // rst_smp_n is asserted 2 ns after an edge and released at the case's
  // offset after the ninth edge, so it is held longer than its minimum.
  int assert_edge       = -1;
  int release_edge      = -1;
  int sync_edge         = -1;
  int host_assert_edge  = -1;
  int host_release_edge = -1;
  bit finished          = 1'b0;

  initial begin : sample_reset
    repeat (2) @(posedge clk_smp);
    #2.0;
    rst_smp_n   = 1'b0;
    assert_edge = edges;
    known_edge  = assert_edge + 2;
    repeat (SMP_RESET) @(posedge clk_smp);
    #(offset);
    rst_smp_n    = 1'b1;
    release_edge = edges;

    for (int count = 0; count < SYNC_LIMIT && sync_edge < 0; count++) begin
      @(negedge clk_smp);
      if (sync_out === 1'b1) sync_edge = edges;
    end
    if (sync_edge < 0) begin
      error($sformatf("time-out: synchronizer output still %b %0d edges after the release", sync_out,
                      SYNC_LIMIT));
    end else begin
      wait (edges == sync_edge + CHECK_EDGES);
      @(negedge clk_smp);
      #(SMP_PERIOD / 4.0 + 1.0);
    end
    finished = 1'b1;
  end

  initial begin : host_reset
    @(posedge hclk);
    #1.0;
    hresetn = 1'b0;
    repeat (HCLK_RESET) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;

    if (host_case) begin
      wait (sync_edge >= 0 && edges >= sync_edge + HOST_EDGE);
      @(posedge hclk);
      #1.0;
      hresetn          = 1'b0;
      host_assert_edge = edges;
      repeat (HCLK_RESET) @(posedge hclk);
      #1.0;
      hresetn           = 1'b1;
      host_release_edge = edges;
    end
  end

  initial begin : watchdog
    #((SMP_RESET + SYNC_LIMIT + CHECK_EDGES + 16) * SMP_PERIOD);
    error($sformatf("time-out: the run did not finish in %0.3f ns", $realtime));
    finished = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  // Edges are numbered from the one on which the synchronizer output rises.
  // From then on clk_eq passes every even edge from 2 and clk_blk every
  // fourth edge from 4, and the counter holds the edge number modulo 4.
  function automatic bit shown(input int index);
    if (index >= assert_edge - 1 && index <= sync_edge + SHOWN_AFTER) return 1'b1;
    if (host_assert_edge >= 0 && index >= host_assert_edge - 1 && index <= host_release_edge + 4) return 1'b1;
    return 1'b0;
  endfunction

  initial begin : judge
    int         base;
    int         number;
    int         judged;
    int         eq_rises;
    int         blk_rises;
    logic [1:0] value;
    string      counter_text;
    string      expected_eq;
    string      expected_blk;

    wait (finished);
    judged    = 0;
    eq_rises  = 0;
    blk_rises = 0;
    base = sync_edge >= 0 ? sync_edge : release_edge + SYNC_EDGES;

    for (int index = 1; index <= edges && index < MAX_EDGES; index++) begin
      number       = index - base;
      value = row_counter[index];
      if ($isunknown(value)) counter_text = "x";
      else counter_text = $sformatf("%0d", value);
      if (shown(index)) begin
        $display("edge %4d  rst_smp_n %b  hresetn %b  sync %b  counter %s  clk_eq %-4s  clk_blk %-4s", number,
                 row_reset[index], row_host[index], row_sync[index], counter_text, row_eq[index], row_blk[index]);
      end
      if (index < known_edge || sync_edge < 0) continue;

      judged++;
      eq_rises     += row_eq[index] == "rise";
      blk_rises    += row_blk[index] == "rise";
      expected_eq  = number >= 2 && number % 2 == 0 ? "rise" : "-";
      expected_blk = number >= 4 && number % 4 == 0 ? "rise" : "-";
      if (value !== (number > 0 ? 2'(number % 4) : 2'd0)) begin
        error($sformatf("counter %s at edge %0d", counter_text, number));
      end
      if (row_eq[index] != expected_eq) begin
        error($sformatf("clk_eq %s at edge %0d, expected %s", row_eq[index], number, expected_eq));
      end
      if (row_blk[index] != expected_blk) begin
        error($sformatf("clk_blk %s at edge %0d, expected %s", row_blk[index], number, expected_blk));
      end
      if (!row_agree[index]) begin
        error($sformatf("clock gate copies differ from the first gate at edge %0d", number));
      end
    end

    if (sync_edge >= 0) begin
      $display("release after edge %0d, synchronizer output on edge %0d (%0d edges)", release_edge - base,
               0, sync_edge - release_edge);
      if (sync_edge - release_edge != SYNC_EDGES) begin
        error($sformatf("synchronizer output rose %0d edges after the release, not %0d", sync_edge - release_edge,
                        SYNC_EDGES));
      end
    end
    if (host_case) begin
      if (host_assert_edge < 0 || host_release_edge < 0) begin
        error("hresetn was not toggled");
      end else begin
        $display("hresetn low after edge %0d, released after edge %0d", host_assert_edge - base,
                 host_release_edge - base);
      end
    end
    $display("judged %0d edges from edge %0d: clk_eq rises %0d, clk_blk rises %0d, gates %0d clk_eq %0d clk_blk",
             judged, known_edge - base, eq_rises, blk_rises, `EQ_GATE_COUNT, `BLK_GATE_COUNT);
    if (sync_edge >= 0 && judged < CHECK_EDGES) begin
      error($sformatf("only %0d edges were judged", judged));
    end

    if (errors == 0) begin
      $display("PHASE PASS");
    end else begin
      $display("PHASE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
