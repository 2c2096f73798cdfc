// ============================================================================
// scan_tb.sv : scan shift test of every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;

  // --------------------------------------------------------------------------
  // Shift settings
  // --------------------------------------------------------------------------
  localparam real PERIOD     = 50.0;
  localparam int  CHAINS     = 8;
  localparam int  MAX_CYCLES = 65536;
  localparam int  FLUSH      = 256;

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
  logic        m_axis_tready = 1'b1;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic        hclk          = 1'b0;
  logic        hresetn       = 1'b1;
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
  logic        test_mode     = 1'b1;
  logic        scan_en       = 1'b1;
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
  // SRAM chip selects
  // --------------------------------------------------------------------------
  // Random chain contents reach the macro pins during the shift, so a chip
  // select that is low or unknown on a clock edge counts as an access. The
  // generated include names every macro and calls sram_edge on each rising
  // edge of both of its port clocks.
  localparam int SRAM_SHOWN = 5;

  string sram_name     [`SRAM_COUNT];
  int    sram_edges    [`SRAM_COUNT][2];
  int    sram_accesses [`SRAM_COUNT][2];
  int    sram_low      = 0;
  int    sram_unknown  = 0;

  task automatic sram_edge(input int index, input int port, input logic select_n);
    sram_edges[index][port]++;
    if (scan_en === 1'b1 && select_n !== 1'b1) begin
      sram_accesses[index][port]++;
      if (select_n === 1'b0) sram_low++;
      else sram_unknown++;
      if ((select_n === 1'b0 ? sram_low : sram_unknown) <= SRAM_SHOWN) begin
        $display("SRAM ACCESS %s port %0d csb%0d %b at %0.3f ns", sram_name[index], port, port, select_n,
                 $realtime);
      end
    end
  endtask

  `include "sram_probes.vh"

  // --------------------------------------------------------------------------
  // Branch delays
  // --------------------------------------------------------------------------
  // With unit delays every branch sees its edge within a few steps of the
  // others, so a chain that changes branch without a lockup latch still
  // shifts. A delay put on the gates of a branch (clk_smp, clk_eq, clk_blk)
  // makes its flops capture late, and a chain then needs its latch wherever
  // it enters that branch. Each delay must stay under half the period, where
  // the latch opens again.
  real branch_delay [3] = '{0.0, 0.0, 0.0};

  `include "branch_delays.vh"

  initial begin
    real value;
    if ($value$plusargs("delay_smp=%f", value)) branch_delay[0] = value;
    if ($value$plusargs("delay_eq=%f", value)) branch_delay[1] = value;
    if ($value$plusargs("delay_blk=%f", value)) branch_delay[2] = value;
    for (int branch = 0; branch < 3; branch++) begin
      if (branch_delay[branch] < 0.0 || branch_delay[branch] >= PERIOD / 2.0) begin
        $display("SCAN ERROR: branch delay %0.3f ns outside 0 to %0.3f ns", branch_delay[branch], PERIOD / 2.0);
        $finish;
      end
    end
    delay_branches();
    $display("branch delays: clk_smp %0.3f ns, clk_eq %0.3f ns, clk_blk %0.3f ns (%0d gates delayed)",
             branch_delay[0], branch_delay[1], branch_delay[2], delayed_gates);
  end

  // --------------------------------------------------------------------------
  // Expected chains
  // --------------------------------------------------------------------------
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int cycles;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN ERROR: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      invert[chain] = $value$plusargs($sformatf("invert%0d=%%d", chain), value) && value != 0;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + FLUSH;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: chains of %0d flops are longer than the bench holds", longest);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // scan_in changes at the falling edge and scan_out is taken just before
  // the rising edge, so sent[t] is shifted in at edge t and seen[t] is the
  // chain end before that edge. A delayed branch can hold the first flop of
  // a chain, so scan_in changes that much later.
  logic [7:0]  sent [MAX_CYCLES];
  logic [7:0]  seen [MAX_CYCLES];
  logic [31:0] lfsr = 32'hACE1_2468;
  int          errors = 0;
  real         input_lag;

  always #(PERIOD / 2.0) clk_smp = !clk_smp;

  initial begin
    #1.0;
    input_lag = 0.0;
    for (int branch = 0; branch < 3; branch++) begin
      if (branch_delay[branch] > input_lag) input_lag = branch_delay[branch];
    end
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_smp);
      #(input_lag);
      lfsr    = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[7:0] ^ lfsr[15:8] ^ lfsr[31:24];
      sent[t] = scan_in;
      @(posedge clk_smp);
      seen[t] = scan_out;
    end
    judge();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  function automatic bit shifted_by(input int chain, input int delay);
    for (int t = delay; t < cycles; t++) begin
      if (seen[t][chain] !== (sent[t - delay][chain] ^ invert[chain])) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic judge();
    int measured;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int delay = 0; delay <= longest + FLUSH / 2 && measured < 0; delay++) begin
        if (shifted_by(chain, delay)) measured = delay;
      end
      if (measured == length[chain]) begin
        $display("chain %0d: %0d flops, pattern back after %0d shifts", chain, length[chain], measured);
      end else if (measured < 0) begin
        errors++;
        $display("SCAN ERROR: chain %0d: %0d flops traced, pattern never comes back whole", chain, length[chain]);
      end else begin
        errors++;
        $display("SCAN ERROR: chain %0d: %0d flops traced, pattern back after %0d shifts", chain, length[chain],
                 measured);
      end
    end
    for (int index = 0; index < `SRAM_COUNT; index++) begin
      for (int port = 0; port < 2; port++) begin
        if (sram_edges[index][port] == 0) begin
          errors++;
          $display("SCAN ERROR: no clock edge reached port %0d of %s, so its chip select was not judged", port,
                   sram_name[index]);
        end
      end
      if (sram_accesses[index][0] + sram_accesses[index][1] > 0) begin
        $display("sram %s: port 0 selected on %0d of %0d edges, port 1 on %0d of %0d", sram_name[index],
                 sram_accesses[index][0], sram_edges[index][0], sram_accesses[index][1], sram_edges[index][1]);
      end
    end
    $display("SRAM accesses during shift: %0d (csb low %0d, unknown %0d)", sram_low + sram_unknown, sram_low,
             sram_unknown);
    if (sram_low + sram_unknown > 0) begin
      errors++;
      $display("SCAN ERROR: %0d SRAM accesses while scan_en is asserted", sram_low + sram_unknown);
    end
    if (errors == 0) begin
      $display("GATE SCAN PASS");
    end else begin
      $display("GATE SCAN FAIL: %0d errors", errors);
    end
  endtask

endmodule
