// ============================================================================
// input_tb.sv : input framing, ring writes and slot release
// ============================================================================

`timescale 1ns / 1ps

module input_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real PERIOD = 12.5;

  int seed;
  int blocks_wanted;
  int slow_snapshots;
  int slow_release;
  int resets;
  int errors;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("blocks=%d", blocks_wanted)) begin
      blocks_wanted = 60;
    end
    if (!$value$plusargs("slow_snapshots=%d", slow_snapshots)) begin
      slow_snapshots = 0;
    end
    if (!$value$plusargs("slow_release=%d", slow_release)) begin
      slow_release = 0;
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
  logic       out_of_reset;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = !clk;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= 2'd0;
      out_of_reset <= 1'b0;
    end else begin
      phase        <= phase + 2'd1;
      out_of_reset <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------
  logic [23:0]      s_axis_tdata  = 24'd0;
  logic             s_axis_tvalid = 1'b0;
  logic             s_axis_tready;
  logic             s_axis_tuser  = 1'b0;
  logic             ring_wr_en;
  logic [8:0]       ring_wr_addr;
  logic [23:0]      ring_wr_data;
  logic             snapshot_request;
  logic             snapshot_busy;
  logic [1:0]       cfg_modulation;
  logic [31:0]      cfg_coefs;
  logic [3:0]       cfg_mu;
  logic [1:0]       release_low;
  logic [1:0]       release_high;
  logic [1:0]       block_ready;
  logic [1:0][1:0]  block_cfg_modulation;
  logic [1:0][31:0] block_cfg_coefs;
  logic [1:0][3:0]  block_cfg_mu;
  logic [1:0]       block_taken;
  logic [15:0]      framing;

  fde_input dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .phase                (phase),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tuser         (s_axis_tuser),
    .ring_wr_en           (ring_wr_en),
    .ring_wr_addr         (ring_wr_addr),
    .ring_wr_data         (ring_wr_data),
    .snapshot_request     (snapshot_request),
    .snapshot_busy        (snapshot_busy),
    .cfg_modulation       (cfg_modulation),
    .cfg_coefs            (cfg_coefs),
    .cfg_mu               (cfg_mu),
    .release_low          (release_low),
    .release_high         (release_high),
    .block_ready          (block_ready),
    .block_cfg_modulation (block_cfg_modulation),
    .block_cfg_coefs      (block_cfg_coefs),
    .block_cfg_mu         (block_cfg_mu),
    .block_taken          (block_taken),
    .framing              (framing)
  );

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------
  // Port 0 carries the input's writes and, in phase 3, reads standing in for
  // the estimator. Port 1 is read by the sequencer model below.
  logic        ring_csb0;
  logic        ring_web0;
  logic [8:0]  ring_addr0;
  logic [31:0] ring_din0;
  logic [31:0] ring_dout0;
  logic        ring_csb1;
  logic [8:0]  ring_addr1;
  logic [31:0] ring_dout1;
  logic [8:0]  estimator_addr;

  always @(posedge clk) begin
    estimator_addr <= 9'($urandom);
  end

  assign ring_csb0  = (phase == 2'd3) ? 1'b0 : !ring_wr_en;
  assign ring_web0  = (phase == 2'd3) ? 1'b1 : 1'b0;
  assign ring_addr0 = (phase == 2'd3) ? estimator_addr : ring_wr_addr;
  assign ring_din0  = {8'd0, ring_wr_data};

  fde_sram_512x32 u_ring (
    .scan_en (1'b0),
    .clk0    (clk),
    .csb0    (ring_csb0),
    .web0    (ring_web0),
    .addr0   (ring_addr0),
    .din0    (ring_din0),
    .dout0   (ring_dout0),
    .clk1    (clk),
    .csb1    (ring_csb1),
    .addr1   (ring_addr1),
    .dout1   (ring_dout1)
  );

  // ---------------------------------------------------------------------------
  // Snapshot model
  // ---------------------------------------------------------------------------
  // Behaves as the sample side of the register block: busy from the request
  // cycle until the data is loaded and the handshake is idle, with a request
  // during an exchange served by the next one.
  typedef enum logic [1:0] {
    SNAPSHOT_IDLE,
    SNAPSHOT_WAIT,
    SNAPSHOT_RETURN
  } snapshot_state_t;

  snapshot_state_t snapshot_state;
  logic            snapshot_pending;
  int              snapshot_timer;
  int              snapshot_loads;

  assign snapshot_busy = snapshot_request || snapshot_pending || (snapshot_state != SNAPSHOT_IDLE);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_state   <= SNAPSHOT_IDLE;
      snapshot_pending <= 1'b0;
      snapshot_timer   <= 0;
      cfg_modulation   <= 2'd1;
      cfg_coefs        <= 32'd0;
      cfg_mu           <= 4'd4;
    end else begin
      case (snapshot_state)
        SNAPSHOT_IDLE: begin
          if (snapshot_request || snapshot_pending) begin
            snapshot_state   <= SNAPSHOT_WAIT;
            snapshot_pending <= 1'b0;
            if (slow_snapshots != 0 && $urandom % 4 == 0) begin
              snapshot_timer <= 500 + $urandom % 4000;
            end else begin
              snapshot_timer <= 6 + $urandom % 10;
            end
          end
        end
        SNAPSHOT_WAIT: begin
          snapshot_pending <= snapshot_pending || snapshot_request;
          snapshot_timer   <= snapshot_timer - 1;
          if (snapshot_timer == 0) begin
            cfg_modulation <= 2'($urandom);
            cfg_coefs      <= $urandom;
            cfg_mu         <= 4'($urandom);
            snapshot_loads <= snapshot_loads + 1;
            snapshot_state <= SNAPSHOT_RETURN;
            snapshot_timer <= 4 + $urandom % 6;
          end
        end
        default: begin
          snapshot_pending <= snapshot_pending || snapshot_request;
          snapshot_timer   <= snapshot_timer - 1;
          if (snapshot_timer == 0) begin
            snapshot_state <= SNAPSHOT_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Framing model
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [8:0]  address;
    logic [23:0] data;
    int          cycle;
  } write_t;

  typedef struct {
    logic        slot;
    logic [23:0] samples[256];
    logic [1:0]  modulation;
    logic [31:0] coefs;
    logic [3:0]  mu;
  } block_t;

  int          cycle;
  logic        model_open;
  logic        model_slot;
  int          model_index;
  int          model_framing;
  logic [1:0]  owned_low;
  logic [1:0]  owned_high;
  logic [23:0] model_samples[256];
  write_t      expected_writes[$];
  block_t      completed[$];
  int          blocks_complete;
  int          samples_accepted;
  int          last_accept;
  int          late_configs;
  int          stall_cycles;

  // The configuration of a block is the one present at the first cycle after
  // its request in which busy is low.
  logic [1:0]  cfg_waiting;
  logic [1:0]  cfg_expected_modulation[2];
  logic [31:0] cfg_expected_coefs[2];
  logic [3:0]  cfg_expected_mu[2];
  logic        request_slot;

  function automatic logic index_free(input logic slot, input int index);
    return (index < 224) ? !owned_low[slot] : !owned_high[slot];
  endfunction

  function automatic void model_reset();
    model_open    = 1'b0;
    model_slot    = 1'b0;
    model_index   = 0;
    model_framing = 0;
    owned_low     = 2'b00;
    owned_high    = 2'b00;
    cfg_waiting   = 2'b00;
    expected_writes.delete();
    completed.delete();
  endfunction

  initial begin
    cycle            = 0;
    blocks_complete  = 0;
    samples_accepted = 0;
    last_accept      = 0;
    late_configs     = 0;
    stall_cycles     = 0;
    snapshot_loads   = 0;
    model_reset();
  end

  always @(negedge rst_n) begin
    model_reset();
  end

  // All checks read the values of the cycle that ends at this edge.
  always @(posedge clk) begin
    logic expected_ready;
    cycle++;
    if (rst_n) begin
      // tready rule
      expected_ready = out_of_reset && phase != 2'd3 &&
                       index_free(model_slot, (model_open ? model_index : 0));
      if (out_of_reset && phase != 2'd3 && !expected_ready) begin
        stall_cycles++;
      end
      if (s_axis_tready !== expected_ready) begin
        fail($sformatf("tready %0d, expected %0d (phase %0d, index %0d)", s_axis_tready, expected_ready,
                       phase, model_index));
      end

      if (framing != 16'(model_framing)) begin
        fail($sformatf("framing %0d, expected %0d", framing, model_framing));
      end

      // configuration arrival
      for (int s = 0; s < 2; s++) begin
        if (cfg_waiting[s] && !snapshot_busy) begin
          cfg_waiting[s]             = 1'b0;
          cfg_expected_modulation[s] = cfg_modulation;
          cfg_expected_coefs[s]      = cfg_coefs;
          cfg_expected_mu[s]         = cfg_mu;
        end
      end
      if (snapshot_request) begin
        cfg_waiting[request_slot] = 1'b1;
      end

      // releases take effect from the next cycle
      for (int s = 0; s < 2; s++) begin
        if (release_low[s]) begin
          owned_low[s] = 1'b0;
        end
        if (release_high[s]) begin
          owned_high[s] = 1'b0;
        end
      end

      // acceptance
      if (s_axis_tvalid && s_axis_tready) begin
        write_t write;
        samples_accepted++;
        last_accept = cycle;
        if (!index_free(model_slot, (model_open && !s_axis_tuser) ? model_index : 0)) begin
          fail("sample accepted into an unreleased part of the slot");
        end
        write.data  = s_axis_tdata;
        write.cycle = cycle;
        if (s_axis_tuser) begin
          if (model_open) begin
            model_framing++;
          end
          model_open   = 1'b1;
          model_index  = 1;
          request_slot = model_slot;
          model_samples[0] = s_axis_tdata;
          write.address = {model_slot, 8'd0};
          expected_writes.push_back(write);
        end else if (model_open) begin
          model_samples[model_index] = s_axis_tdata;
          write.address = {model_slot, 8'(model_index)};
          expected_writes.push_back(write);
          if (model_index == 255) begin
            block_t block;
            block.slot    = model_slot;
            block.samples = model_samples;
            completed.push_back(block);
            if (cfg_waiting[model_slot]) begin
              late_configs++;
            end
            blocks_complete++;
            owned_low[model_slot]  = 1'b1;
            owned_high[model_slot] = 1'b1;
            model_open  = 1'b0;
            model_index = 0;
            model_slot  = !model_slot;
          end else begin
            model_index++;
          end
        end else begin
          model_framing++;
        end
      end

      // ring writes
      if (ring_wr_en) begin
        if (phase == 2'd3) begin
          fail("ring write in phase 3");
        end
        if (block_ready[ring_wr_addr[8]]) begin
          fail($sformatf("ring write %03x into a slot that is ready", ring_wr_addr));
        end
        if (expected_writes.size() == 0) begin
          fail($sformatf("unexpected ring write at %03x", ring_wr_addr));
        end else begin
          write_t write;
          write = expected_writes.pop_front();
          if (ring_wr_addr != write.address || ring_wr_data != write.data) begin
            fail($sformatf("ring write %03x %06x, expected %03x %06x", ring_wr_addr, ring_wr_data,
                           write.address, write.data));
          end
          if (cycle - write.cycle > 2) begin
            fail("ring write more than two cycles after its sample");
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer model
  // ---------------------------------------------------------------------------
  // Takes each block when it is ready, reads it back through port 1 and
  // releases the two parts of its slot after random delays.
  typedef enum logic [1:0] {
    TAKE_IDLE,
    TAKE_DELAY,
    TAKE_READ,
    TAKE_DONE
  } take_state_t;

  take_state_t take_state;
  logic        take_slot;
  int          take_timer;
  int          read_index;
  logic [8:0]  read_pipe;
  logic        read_valid;
  int          low_timer[2];
  int          high_timer[2];
  int          blocks_taken;
  block_t      current;

  assign ring_csb1  = !(take_state == TAKE_READ && read_index < 256);
  assign ring_addr1 = {take_slot, 8'(read_index)};

  function automatic int release_delay(input int base);
    if (slow_release != 0 && $urandom % 3 == 0) begin
      return base + $urandom % 6000;
    end
    return base / 4 + $urandom % base;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_state   <= TAKE_IDLE;
      take_slot    <= 1'b0;
      take_timer   <= 0;
      read_index   <= 0;
      read_valid   <= 1'b0;
      block_taken  <= 2'b00;
      release_low  <= 2'b00;
      release_high <= 2'b00;
      low_timer    <= '{0, 0};
      high_timer   <= '{0, 0};
    end else begin
      block_taken  <= 2'b00;
      release_low  <= 2'b00;
      release_high <= 2'b00;

      // releases
      for (int s = 0; s < 2; s++) begin
        if (low_timer[s] > 0) begin
          low_timer[s] <= low_timer[s] - 1;
          if (low_timer[s] == 1) begin
            release_low[s] <= 1'b1;
          end
        end
        if (high_timer[s] > 0) begin
          high_timer[s] <= high_timer[s] - 1;
          if (high_timer[s] == 1) begin
            release_high[s] <= 1'b1;
          end
        end
      end

      // The macro latches the address at one edge and its data is captured
      // at the next.
      read_valid <= !ring_csb1;
      read_pipe  <= ring_addr1;
      if (read_valid) begin
        if (ring_dout1 !== {8'd0, current.samples[read_pipe[7:0]]}) begin
          fail($sformatf("ring word %03x reads %08x, expected %06x", read_pipe, ring_dout1,
                         current.samples[read_pipe[7:0]]));
        end
      end

      case (take_state)
        TAKE_IDLE: begin
          if (block_ready[take_slot]) begin
            if (completed.size() == 0 || completed[0].slot != take_slot) begin
              fail($sformatf("slot %0d ready without a complete block", take_slot));
            end else if (cfg_waiting[take_slot]) begin
              fail($sformatf("slot %0d ready before its snapshot arrived", take_slot));
            end
            take_state <= TAKE_DELAY;
            take_timer <= (slow_release != 0) ? $urandom % 3000 : $urandom % 40;
          end
        end
        TAKE_DELAY: begin
          take_timer <= take_timer - 1;
          if (take_timer == 0) begin
            current = completed.pop_front();
            if (block_cfg_modulation[take_slot] != cfg_expected_modulation[take_slot] ||
                block_cfg_coefs[take_slot] != cfg_expected_coefs[take_slot] ||
                block_cfg_mu[take_slot] != cfg_expected_mu[take_slot]) begin
              fail($sformatf("slot %0d configuration %0d %08x %0d, expected %0d %08x %0d", take_slot,
                             block_cfg_modulation[take_slot], block_cfg_coefs[take_slot],
                             block_cfg_mu[take_slot], cfg_expected_modulation[take_slot],
                             cfg_expected_coefs[take_slot], cfg_expected_mu[take_slot]));
            end
            if (!block_ready[take_slot]) begin
              fail("ready fell before the block was taken");
            end
            block_taken[take_slot] <= 1'b1;
            take_state <= TAKE_READ;
            read_index <= 0;
          end
        end
        TAKE_READ: begin
          if (read_index < 256) begin
            read_index <= read_index + 1;
          end else if (!read_valid) begin
            low_timer[take_slot]  <= release_delay(1200);
            high_timer[take_slot] <= release_delay(2400);
            take_state <= TAKE_DONE;
          end
        end
        default: begin
          blocks_taken <= blocks_taken + 1;
          take_slot    <= !take_slot;
          take_state   <= TAKE_IDLE;
        end
      endcase
    end
  end

  // The ready flag falls in the cycle after the take.
  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst_n && take_state == TAKE_READ && int'(take_slot) == s && read_index == 1 && block_ready[s]) begin
        fail($sformatf("slot %0d still ready after the take", s));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream source
  // ---------------------------------------------------------------------------
  typedef struct {
    logic        user;
    logic [23:0] data;
  } sample_t;

  sample_t stream[$];

  // Blocks of 256 samples, with stray samples, cut blocks and blocks that
  // restart on their own first sample mixed in.
  task automatic make_stream(input int count);
    sample_t sample;
    for (int block = 0; block < count; block++) begin
      int choice;
      choice = $urandom % 10;
      if (choice == 0) begin
        repeat (1 + $urandom % 5) begin
          sample.user = 1'b0;
          sample.data = 24'($urandom);
          stream.push_back(sample);
        end
      end
      if (choice == 1) begin
        int cut;
        cut = ($urandom % 2 == 0) ? 1 + $urandom % 8 : 200 + $urandom % 56;
        for (int index = 0; index < cut; index++) begin
          sample.user = (index == 0);
          sample.data = 24'($urandom);
          stream.push_back(sample);
        end
      end
      for (int index = 0; index < 256; index++) begin
        sample.user = (index == 0);
        sample.data = 24'($urandom);
        stream.push_back(sample);
      end
    end
  endtask

  // The source holds each sample until it is taken, and may pause between
  // samples, at the symbol rate or in bursts.
  task automatic drive_stream();
    int mode;
    mode = 0;
    while (stream.size() > 0) begin
      sample_t sample;
      sample = stream.pop_front();
      if ($urandom % 300 == 0) begin
        mode = $urandom % 3;
      end
      s_axis_tvalid = 1'b1;
      s_axis_tuser  = sample.user;
      s_axis_tdata  = sample.data;
      @(posedge clk);
      while (!(s_axis_tready && rst_n)) begin
        @(posedge clk);
      end
      #0.1;
      s_axis_tvalid = 1'b0;
      s_axis_tuser  = 1'($urandom);
      s_axis_tdata  = 24'($urandom);
      case (mode)
        0: begin
          repeat ($urandom % 3) @(posedge clk);
        end
        1: begin
          repeat (7) @(posedge clk);
        end
        default: begin
        end
      endcase
      #0.1;
    end
    s_axis_tvalid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic reset_pulses();
    repeat (resets) begin
      repeat (2000 + $urandom % 20000) @(posedge clk);
      #(0.001 * ($urandom % 12500));
      rst_n = 1'b0;
      #0.001;
      if (s_axis_tready) begin
        fail("tready high in reset");
      end
      repeat (8 + $urandom % 4) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    #0.5;
    rst_n = 1'b0;
    make_stream(blocks_wanted);
    // tvalid is high through the reset and its release
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = 1'b1;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    fork
      drive_stream();
      reset_pulses();
    join
    repeat (12000) @(posedge clk);

    $display("accepted %0d samples, %0d blocks complete, %0d taken, framing %0d, %0d snapshots", samples_accepted,
             blocks_complete, blocks_taken, framing, snapshot_loads);
    $display("%0d blocks complete before their snapshot, %0d cycles stalled on an unreleased part", late_configs,
             stall_cycles);
    if (resets == 0 && blocks_taken != blocks_complete) begin
      fail("blocks left untaken");
    end
    if (blocks_taken < blocks_wanted / 2) begin
      fail("too few blocks");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // The bench stops when a sample has waited for 20,000 cycles.
  initial begin
    forever begin
      repeat (1000) @(posedge clk);
      if (s_axis_tvalid && cycle - last_accept > 20000) begin
        $display("FAIL: watchdog");
        $finish;
      end
    end
  end

endmodule
