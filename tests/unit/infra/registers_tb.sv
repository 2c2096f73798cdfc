// ============================================================================
// registers_tb.sv : AHB-Lite slave, snapshot and status handshakes
// ============================================================================

`timescale 1ns / 1ps

module registers_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  // minimum reset lengths of the specification, at 12.5 ns clk_smp and 20 ns
  // hclk, in cycles of each reset's own clock
  localparam int SMP_RESET_MINIMUM  = 8;
  localparam int HOST_RESET_MINIMUM = 4;

  int  seed;
  real hclk_period;
  real smp_period;
  int  random_us;
  int  smp_reset_cycles;
  int  host_reset_cycles;
  int  errors;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("hclk_ns=%f", hclk_period)) begin
      hclk_period = 20.0;
    end
    if (!$value$plusargs("smp_ns=%f", smp_period)) begin
      smp_period = 12.5;
    end
    if (!$value$plusargs("smp_reset_cycles=%d", smp_reset_cycles)) begin
      smp_reset_cycles = SMP_RESET_MINIMUM;
    end
    if (!$value$plusargs("host_reset_cycles=%d", host_reset_cycles)) begin
      host_reset_cycles = HOST_RESET_MINIMUM;
    end
    if (!$value$plusargs("random_us=%d", random_us)) begin
      random_us = 2000;
    end
    void'($urandom(seed));
    errors = 0;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic hclk    = 1'b0;
  logic clk_smp = 1'b0;

  initial begin
    #(0.001 * ($urandom % 7000));
    forever begin
      #(hclk_period / 2.0);
      hclk = !hclk;
    end
  end

  initial begin
    #(0.001 * ($urandom % 5000));
    forever begin
      #(smp_period / 2.0);
      clk_smp = !clk_smp;
    end
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------
  logic        hresetn          = 1'b1;
  logic        rst_n            = 1'b1;
  logic        ahb_sel          = 1'b0;
  logic [11:0] ahb_addr         = 12'd0;
  logic [1:0]  ahb_trans        = 2'd0;
  logic        ahb_write        = 1'b0;
  logic [2:0]  ahb_size         = 3'd2;
  logic [31:0] ahb_wdata        = 32'd0;
  logic        ahb_ready;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        irq;
  logic        other_data       = 1'b0;
  logic        other_ready      = 1'b1;
  logic        snapshot_request = 1'b0;
  logic        snapshot_busy;
  logic [1:0]  cfg_modulation;
  logic [31:0] cfg_coefs;
  logic [3:0]  cfg_mu;
  logic [15:0] sent_value       = 16'd0;
  logic [15:0] framing_value    = 16'd0;
  logic [15:0] generation       = 16'd0;
  logic [15:0] blocks_started;
  logic [15:0] estimates;
  logic [31:0] noise;

  // A second slave in its data phase drives HREADY with its own wait states.
  assign ahb_ready = other_data ? other_ready : ahb_readyout;

  assign blocks_started = 16'(generation * 3);
  assign estimates      = 16'(generation * 5);
  assign noise          = {generation, 16'(generation * 7)};

  fde_registers dut (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_burst        (3'd0),
    .ahb_prot         (4'd3),
    .ahb_mastlock     (1'b0),
    .ahb_ready        (ahb_ready),
    .ahb_wdata        (ahb_wdata),
    .ahb_rdata        (ahb_rdata),
    .ahb_readyout     (ahb_readyout),
    .ahb_resp         (ahb_resp),
    .irq              (irq),
    .clk_smp          (clk_smp),
    .rst_n            (rst_n),
    .snapshot_request (snapshot_request),
    .snapshot_busy    (snapshot_busy),
    .cfg_modulation   (cfg_modulation),
    .cfg_coefs        (cfg_coefs),
    .cfg_mu           (cfg_mu),
    .blocks_sent      (sent_value),
    .blocks_started   (blocks_started),
    .estimates        (estimates),
    .framing          (framing_value),
    .noise            (noise)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_MOD        = 12'h004;
  localparam logic [11:0] ADDRESS_NP_COEF    = 12'h008;
  localparam logic [11:0] ADDRESS_EST_MU     = 12'h00C;
  localparam logic [11:0] ADDRESS_BLOCKS     = 12'h010;
  localparam logic [11:0] ADDRESS_ESTIMATES  = 12'h014;
  localparam logic [11:0] ADDRESS_NOISE      = 12'h018;
  localparam logic [11:0] ADDRESS_FRAMING    = 12'h01C;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h024;

  typedef struct {
    realtime     time_from;
    logic [1:0]  modulation;
    logic [31:0] coefs;
    logic [3:0]  mu;
  } config_t;

  logic [1:0]  model_modulation = 2'd1;
  logic [31:0] model_coefs      = 32'd0;
  logic [3:0]  model_mu         = 4'd4;
  logic [1:0]  model_enable     = 2'd0;
  config_t     config_history[$];

  function automatic void record_config();
    config_t entry;
    entry.time_from  = $realtime;
    entry.modulation = model_modulation;
    entry.coefs      = model_coefs;
    entry.mu         = model_mu;
    config_history.push_back(entry);
    if (config_history.size() > 400) begin
      void'(config_history.pop_front());
    end
  endfunction

  function automatic void model_reset();
    model_modulation = 2'd1;
    model_coefs      = 32'd0;
    model_mu         = 4'd4;
    model_enable     = 2'd0;
    record_config();
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      ADDRESS_MOD: begin
        model_modulation = data[1:0];
      end
      ADDRESS_NP_COEF: begin
        model_coefs = data;
      end
      ADDRESS_EST_MU: begin
        model_mu = data[3:0];
      end
      ADDRESS_IRQ_ENABLE: begin
        model_enable = data[1:0];
      end
      default: begin
      end
    endcase
    record_config();
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    case (address)
      ADDRESS_ID:         return 32'h4644_4531;
      ADDRESS_MOD:        return {30'd0, model_modulation};
      ADDRESS_NP_COEF:    return model_coefs;
      ADDRESS_EST_MU:     return {28'd0, model_mu};
      ADDRESS_BLOCKS:     return {dut.status_started, dut.status_sent};
      ADDRESS_ESTIMATES:  return {16'd0, dut.status_estimates};
      ADDRESS_NOISE:      return dut.status_noise;
      ADDRESS_FRAMING:    return {16'd0, dut.status_framing};
      ADDRESS_IRQ_STATUS: return {30'd0, dut.irq_status};
      ADDRESS_IRQ_ENABLE: return {30'd0, model_enable};
      default:            return 32'd0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  // Signals change 0.1 ns after a rising edge and responses are observed at
  // the falling edge, so neither side races the other.
  typedef struct {
    logic        selected;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    int          waits;
    logic        check;
    logic        expect_error;
  } transfer_t;

  transfer_t   queue[$];
  logic [31:0] last_rdata;
  int          transfers_done;
  realtime     progress_time = 0.0;
  int          transfers_error;

  function automatic transfer_t make_transfer(input logic write, input logic [11:0] address,
                                              input logic [31:0] wdata);
    transfer_t item;
    item.selected     = 1'b1;
    item.write        = write;
    item.address      = address;
    item.size         = 3'd2;
    item.trans        = 2'd2;
    item.wdata        = wdata;
    item.waits        = 0;
    item.check        = 1'b1;
    item.expect_error = 1'b0;
    return item;
  endfunction

  // Runs the queued transfers back to back, starting in the next cycle or, if
  // the caller is just past a rising edge, in this one. Returns early when
  // hresetn falls.
  task automatic ahb_run(input logic aligned = 1'b0);
    transfer_t address_phase;
    transfer_t data_phase;
    logic      address_valid;
    logic      data_valid;
    logic      error_seen;
    logic      ready_now;
    int        wait_left;

    address_valid = 1'b0;
    data_valid    = 1'b0;
    error_seen    = 1'b0;
    wait_left     = 0;
    if (!aligned) begin
      @(posedge hclk);
      #0.1;
    end
    while ((queue.size() > 0 || address_valid || data_valid) && hresetn) begin
      if (!address_valid && queue.size() > 0) begin
        address_phase = queue.pop_front();
        address_valid = 1'b1;
      end
      ahb_sel     = address_valid && address_phase.selected;
      ahb_addr    = address_valid ? address_phase.address : 12'($urandom);
      ahb_write   = address_valid ? address_phase.write : 1'($urandom);
      ahb_size    = address_valid ? address_phase.size : 3'd2;
      ahb_trans   = address_valid ? address_phase.trans : 2'd0;
      other_data  = data_valid && !data_phase.selected;
      other_ready = other_data ? (wait_left == 0) : 1'b1;
      if (data_valid && data_phase.write) begin
        ahb_wdata = data_phase.wdata;
      end else begin
        ahb_wdata = $urandom;
      end

      @(negedge hclk);
      if (!hresetn) begin
        break;
      end
      ready_now = ahb_ready;
      if (data_valid && data_phase.selected) begin
        if (!ahb_readyout) begin
          if (!ahb_resp || error_seen) begin
            fail("wait state without ERROR");
          end
          error_seen = 1'b1;
        end else begin
          if (ahb_resp != error_seen) begin
            fail($sformatf("ERROR response not two cycles at 0x%03x", data_phase.address));
          end
          last_rdata = ahb_rdata;
          if (data_phase.check) begin
            if (ahb_resp != data_phase.expect_error) begin
              fail($sformatf("response %0d at 0x%03x, expected %0d", ahb_resp, data_phase.address,
                             data_phase.expect_error));
            end
            if (!data_phase.write && !ahb_resp && ahb_rdata !== model_read(data_phase.address)) begin
              fail($sformatf("read 0x%08x at 0x%03x, expected 0x%08x", ahb_rdata, data_phase.address,
                             model_read(data_phase.address)));
            end
          end
        end
      end else if (!ahb_readyout || ahb_resp) begin
        fail("response without a transfer");
      end

      @(posedge hclk);
      if (!hresetn) begin
        break;
      end
      if (data_valid && ready_now) begin
        if (data_phase.selected) begin
          if (data_phase.write && !error_seen) begin
            model_write(data_phase.address, data_phase.wdata);
          end
          transfers_done++;
          progress_time = $realtime;
          transfers_error += int'(error_seen);
        end
        data_valid = 1'b0;
        error_seen = 1'b0;
      end else if (data_valid && !data_phase.selected) begin
        wait_left--;
      end
      if (address_valid && ready_now) begin
        if (address_phase.trans[1]) begin
          data_phase = address_phase;
          data_valid = 1'b1;
          wait_left  = address_phase.waits;
        end
        address_valid = 1'b0;
      end
      #0.1;
    end
    ahb_sel     = 1'b0;
    ahb_trans   = 2'd0;
    other_data  = 1'b0;
    other_ready = 1'b1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    queue.push_back(make_transfer(1'b1, address, data));
    ahb_run();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    queue.push_back(make_transfer(1'b0, address, 32'd0));
    ahb_run();
    data = last_rdata;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x", address, data, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // hresetn is released on an hclk edge as AHB-Lite requires, the sample
  // reset on a clk_smp edge as its synchronizer does.
  task automatic pulse_hresetn(input int cycles);
    hresetn = 1'b0;
    model_reset();
    #(cycles * hclk_period - 0.2);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  task automatic pulse_rst_n(input int cycles);
    rst_n = 1'b0;
    #(cycles * smp_period - 0.2);
    @(posedge clk_smp);
    #0.1;
    rst_n = 1'b1;
  endtask

  // The counters behind the status inputs are in the sample reset too.
  always @(negedge rst_n) begin
    status_epoch++;
    sent_value    = 16'd0;
    framing_value = 16'd0;
    generation    = 16'd0;
    record_status();
  end

  // ---------------------------------------------------------------------------
  // Status source history
  // ---------------------------------------------------------------------------
  // epoch counts the sample resets, so that a status set is known together
  // with the reset period it was counted in.
  typedef struct {
    realtime     time_from;
    int          epoch;
    logic [15:0] sent;
    logic [15:0] framing;
    logic [15:0] generation;
  } status_t;

  status_t status_history[$];
  int      status_epoch = 0;

  function automatic void record_status();
    status_t entry;
    entry.time_from  = $realtime;
    entry.epoch      = status_epoch;
    entry.sent       = sent_value;
    entry.framing    = framing_value;
    entry.generation = generation;
    status_history.push_back(entry);
    if (status_history.size() > 400) begin
      void'(status_history.pop_front());
    end
  endfunction

  initial begin
    record_status();
  end

  always @(sent_value or framing_value or generation) begin
    record_status();
  end

  // ---------------------------------------------------------------------------
  // Status transfer check
  // ---------------------------------------------------------------------------
  // Every status load must carry one whole set of inputs that was present
  // between the request and the load. A load after the first since hresetn
  // sets an event bit exactly when its counter rose by 1 to 32,767 since the
  // previous load, or, for the first load of a new sample reset period, since
  // zero, where the counters restarted. A set that was present in two reset
  // periods (zeros just after each reset) leaves the period open, and the
  // events of that load and the next are not checked.
  realtime     status_request_time = 0.0;
  logic        status_request_seen = 1'b0;
  int          status_loads        = 0;
  logic        reference_valid     = 1'b0;
  logic        reference_known     = 1'b0;
  int          reference_epoch     = 0;
  logic [15:0] reference_sent      = 16'd0;
  logic [15:0] reference_framing   = 16'd0;
  int          reset_loads         = 0;
  int          unchecked_loads     = 0;

  always @(negedge hresetn) begin
    reference_valid = 1'b0;
  end

  function automatic logic increase(input logic [15:0] now, input logic [15:0] previous);
    logic [15:0] step;
    step = now - previous;
    return step != 16'd0 && !step[15];
  endfunction

  always @(posedge hclk) begin
    last_hclk_rise = $realtime;
  end

  always @(posedge clk_smp) begin
    last_smp_rise = $realtime;
  end

  always @(negedge hclk) begin
    if (dut.status_req && !status_request_seen) begin
      status_request_time = last_hclk_rise;
    end
    status_request_seen = dut.status_req;
    if (hresetn && dut.status_load) begin
      check_status_load();
    end
  end

  task automatic check_status_load();
    logic        found;
    logic        known;
    int          epoch;
    logic        same_period;
    logic [1:0]  expected;
    logic [15:0] held_generation;
    status_loads++;
    held_generation = dut.status_hold_noise[31:16];
    if (dut.status_hold_started != 16'(held_generation * 3) ||
        dut.status_hold_estimates != 16'(held_generation * 5) ||
        dut.status_hold_noise[15:0] != 16'(held_generation * 7)) begin
      fail($sformatf("status load mixes sets: generation %0d started %0d estimates %0d",
                     held_generation, dut.status_hold_started, dut.status_hold_estimates));
    end
    found = 1'b0;
    known = 1'b1;
    epoch = 0;
    for (int i = status_history.size() - 1; i >= 0; i--) begin
      realtime held_until;
      held_until = (i == status_history.size() - 1) ? $realtime : status_history[i + 1].time_from;
      if (status_history[i].time_from <= $realtime && held_until > status_request_time &&
          status_history[i].sent == dut.status_hold_sent &&
          status_history[i].framing == dut.status_hold_framing &&
          status_history[i].generation == held_generation) begin
        if (found && status_history[i].epoch != epoch) begin
          known = 1'b0;
        end
        found = 1'b1;
        epoch = status_history[i].epoch;
      end
      if (held_until < status_request_time) begin
        break;
      end
    end
    if (!found) begin
      fail($sformatf("status load sent %0d framing %0d generation %0d was not present during the transfer",
                     dut.status_hold_sent, dut.status_hold_framing, held_generation));
      return;
    end

    // The sample side must mark the first transfer of a new reset period.
    if (known && reference_valid && reference_known && epoch != reference_epoch && !dut.status_hold_first) begin
      fail($sformatf("status load sent %0d framing %0d of a new sample reset period not marked as the first",
                     dut.status_hold_sent, dut.status_hold_framing));
    end

    // events
    same_period = reference_valid && epoch == reference_epoch;
    expected[0] = reference_valid && increase(dut.status_hold_sent, same_period ? reference_sent : 16'd0);
    expected[1] = reference_valid && increase(dut.status_hold_framing, same_period ? reference_framing : 16'd0);
    if (!known || (reference_valid && !reference_known)) begin
      unchecked_loads++;
    end else if (dut.irq_event !== expected) begin
      fail($sformatf("status load sent %0d framing %0d sets events %0d, expected %0d (reference %0d %0d%0s)",
                     dut.status_hold_sent, dut.status_hold_framing, dut.irq_event, expected, reference_sent,
                     reference_framing, same_period ? "" : " of another reset period"));
    end else if (reference_valid && epoch != reference_epoch) begin
      reset_loads++;
    end
    reference_valid   = 1'b1;
    reference_known   = known;
    reference_epoch   = epoch;
    reference_sent    = dut.status_hold_sent;
    reference_framing = dut.status_hold_framing;
  endtask

  // ---------------------------------------------------------------------------
  // Holding register stability
  // ---------------------------------------------------------------------------
  // A holding register must not change after the acknowledge that lets the
  // other side load it, and the crossing constraints allow one period of the
  // receiving clock for its data. A change later than either is a load that
  // could capture a mix of old and new bits.
  realtime last_hclk_rise       = 0.0;
  realtime last_smp_rise        = 0.0;
  realtime snapshot_hold_change = 0.0;
  realtime status_hold_change   = 0.0;
  realtime snapshot_ack_rise    = 0.0;
  realtime status_ack_rise      = 0.0;

  always @(posedge dut.snapshot_ack) begin
    snapshot_ack_rise = $realtime;
  end

  always @(posedge dut.status_ack) begin
    status_ack_rise = $realtime;
  end

  logic [37:0] snapshot_hold_all;
  logic [96:0] status_hold_all;

  assign snapshot_hold_all = {dut.snapshot_hold_modulation, dut.snapshot_hold_coefs, dut.snapshot_hold_mu};
  assign status_hold_all   = {dut.status_hold_first, dut.status_hold_sent, dut.status_hold_started,
                              dut.status_hold_estimates, dut.status_hold_framing, dut.status_hold_noise};

  logic [37:0] snapshot_hold_last;
  logic [96:0] status_hold_last;

  // The holding registers change only on their own clock's rising edge.
  always @(negedge hclk) begin
    if (snapshot_hold_all !== snapshot_hold_last) begin
      snapshot_hold_change = last_hclk_rise;
    end
    snapshot_hold_last = snapshot_hold_all;
  end

  always @(negedge clk_smp) begin
    if (status_hold_all !== status_hold_last) begin
      status_hold_change = last_smp_rise;
    end
    status_hold_last = status_hold_all;
  end

  always @(posedge clk_smp) begin
    if (rst_n && dut.snapshot_load && ($realtime - snapshot_hold_change < smp_period ||
                                       snapshot_hold_change > snapshot_ack_rise)) begin
      fail($sformatf("snapshot holding register changed %0.3f ns before its load",
                     $realtime - snapshot_hold_change));
    end
  end

  always @(posedge hclk) begin
    if (hresetn && dut.status_load && ($realtime - status_hold_change < hclk_period ||
                                       status_hold_change > status_ack_rise)) begin
      fail($sformatf("status holding register changed %0.3f ns before its load",
                     $realtime - status_hold_change));
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot check
  // ---------------------------------------------------------------------------
  // A load must carry one register state that held between the rise of its
  // request and the load. When busy falls, the data must also be newer than
  // the last request pulse.
  realtime snapshot_request_time = 0.0;
  realtime last_pulse_time       = 0.0;
  logic    snapshot_req_seen     = 1'b0;
  logic    busy_seen             = 1'b0;
  logic    pulse_outstanding     = 1'b0;
  int      snapshot_loads        = 0;
  int      busy_falls            = 0;

  always @(negedge clk_smp) begin
    if (dut.snapshot_req && !snapshot_req_seen) begin
      snapshot_request_time = last_smp_rise;
    end
    snapshot_req_seen = dut.snapshot_req;
    if (!rst_n) begin
      pulse_outstanding = 1'b0;
    end
    if (snapshot_request && rst_n) begin
      last_pulse_time   = $realtime;
      pulse_outstanding = 1'b1;
    end
    if (rst_n && dut.snapshot_load) begin
      snapshot_loads++;
      check_snapshot(dut.snapshot_hold_modulation, dut.snapshot_hold_coefs, dut.snapshot_hold_mu,
                     snapshot_request_time, "snapshot load");
    end
    if (rst_n && busy_seen && !snapshot_busy && pulse_outstanding) begin
      pulse_outstanding = 1'b0;
      busy_falls++;
      check_snapshot(cfg_modulation, cfg_coefs, cfg_mu, last_pulse_time, "configuration after busy");
    end
    busy_seen = rst_n && snapshot_busy;
  end

  task automatic check_snapshot(input logic [1:0] modulation, input logic [31:0] coefs, input logic [3:0] mu,
                                input realtime since, input string what);
    logic found;
    found = 1'b0;
    for (int i = config_history.size() - 1; i >= 0; i--) begin
      realtime held_until;
      held_until = (i == config_history.size() - 1) ? $realtime : config_history[i + 1].time_from;
      if (held_until > since && config_history[i].modulation == modulation &&
          config_history[i].coefs == coefs && config_history[i].mu == mu) begin
        found = 1'b1;
        break;
      end
      if (held_until < since) begin
        break;
      end
    end
    if (!found) begin
      fail($sformatf("%s %0d 0x%08x %0d was not a register state since %0.3f ns", what, modulation, coefs, mu,
                     since));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Snapshot requests
  // ---------------------------------------------------------------------------
  task automatic request_snapshot();
    @(posedge clk_smp);
    #0.1;
    snapshot_request = 1'b1;
    @(posedge clk_smp);
    #0.1;
    snapshot_request = 1'b0;
  endtask

  task automatic wait_snapshot(input int limit);
    int count;
    count = 0;
    @(negedge clk_smp);
    while (snapshot_busy && count < limit) begin
      @(negedge clk_smp);
      count++;
    end
    if (snapshot_busy) begin
      fail("snapshot did not end");
    end
  endtask

  task automatic wait_status_loads(input int count);
    int target;
    target = status_loads + count;
    while (status_loads < target) begin
      @(posedge hclk);
    end
    @(posedge hclk);
  endtask

  // ---------------------------------------------------------------------------
  // Directed tests
  // ---------------------------------------------------------------------------
  task automatic test_reset_values();
    expect_register(ADDRESS_ID, 32'h4644_4531);
    expect_register(ADDRESS_MOD, 32'd1);
    expect_register(ADDRESS_NP_COEF, 32'd0);
    expect_register(ADDRESS_EST_MU, 32'd4);
    expect_register(ADDRESS_IRQ_STATUS, 32'd0);
    expect_register(ADDRESS_IRQ_ENABLE, 32'd0);
    expect_register(ADDRESS_BLOCKS, 32'd0);
    expect_register(ADDRESS_ESTIMATES, 32'd0);
    expect_register(ADDRESS_NOISE, 32'd0);
    expect_register(ADDRESS_FRAMING, 32'd0);
    if (irq) begin
      fail("irq after reset");
    end
  endtask

  task automatic test_read_write();
    write_register(ADDRESS_MOD, 32'hFFFF_FFFE);
    expect_register(ADDRESS_MOD, 32'd2);
    write_register(ADDRESS_NP_COEF, 32'h8040_C17F);
    expect_register(ADDRESS_NP_COEF, 32'h8040_C17F);
    write_register(ADDRESS_EST_MU, 32'hFFFF_FFF9);
    expect_register(ADDRESS_EST_MU, 32'd9);
    write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFD);
    expect_register(ADDRESS_IRQ_ENABLE, 32'd1);
    write_register(ADDRESS_IRQ_ENABLE, 32'd0);

    // read-only registers keep their values
    write_register(ADDRESS_ID, 32'd0);
    write_register(ADDRESS_BLOCKS, 32'hFFFF_FFFF);
    write_register(ADDRESS_NOISE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, 32'h4644_4531);
    expect_register(ADDRESS_BLOCKS, 32'd0);
    expect_register(ADDRESS_NOISE, 32'd0);

    // unmapped words read 0 and ignore writes, with OKAY
    for (int word = 10; word < 1024; word += 37) begin
      write_register(12'(word * 4), 32'hFFFF_FFFF);
      expect_register(12'(word * 4), 32'd0);
    end
    write_register(12'hFFC, 32'h1234_5678);
    expect_register(12'hFFC, 32'd0);
    expect_register(ADDRESS_MOD, 32'd2);
    expect_register(ADDRESS_NP_COEF, 32'h8040_C17F);
    expect_register(ADDRESS_EST_MU, 32'd9);
  endtask

  task automatic test_errors();
    transfer_t item;
    int count;
    count = transfers_error;
    for (int size = 0; size < 8; size++) begin
      for (int offset = 0; offset < 4; offset++) begin
        for (int write = 0; write < 2; write++) begin
          if (size == 2 && offset == 0) begin
            continue;
          end
          item = make_transfer(1'(write), 12'(ADDRESS_NP_COEF + offset), 32'hDEAD_BEEF);
          item.size         = 3'(size);
          item.expect_error = 1'b1;
          queue.push_back(item);
          // a good transfer right behind each error
          queue.push_back(make_transfer(1'b0, ADDRESS_NP_COEF, 32'd0));
        end
      end
    end
    ahb_run();
    if (transfers_error - count != 62) begin
      fail($sformatf("%0d ERROR responses, expected 62", transfers_error - count));
    end
    expect_register(ADDRESS_NP_COEF, 32'h8040_C17F);
  endtask

  task automatic test_back_to_back();
    // each read follows the write to its address directly
    for (int i = 0; i < 20; i++) begin
      logic [31:0] value;
      value = $urandom;
      queue.push_back(make_transfer(1'b1, ADDRESS_NP_COEF, value));
      queue.push_back(make_transfer(1'b0, ADDRESS_NP_COEF, 32'd0));
      queue.push_back(make_transfer(1'b1, ADDRESS_MOD, value));
      queue.push_back(make_transfer(1'b0, ADDRESS_MOD, 32'd0));
      queue.push_back(make_transfer(1'b1, ADDRESS_EST_MU, value));
      queue.push_back(make_transfer(1'b1, ADDRESS_IRQ_ENABLE, 32'd0));
      queue.push_back(make_transfer(1'b0, ADDRESS_EST_MU, 32'd0));
    end
    ahb_run();
  endtask

  task automatic test_idle_and_other_slave();
    transfer_t item;
    int count;
    count = transfers_done;

    // IDLE and BUSY transfers are not taken
    item = make_transfer(1'b1, ADDRESS_NP_COEF, 32'h1111_1111);
    item.trans = 2'd0;
    item.check = 1'b0;
    queue.push_back(item);
    item.trans = 2'd1;
    queue.push_back(item);
    ahb_run();
    expect_register(ADDRESS_NP_COEF, model_coefs);
    if (model_coefs == 32'h1111_1111) begin
      fail("IDLE or BUSY write taken");
    end

    // an address phase held by another slave's wait states is taken once
    for (int waits = 0; waits < 4; waits++) begin
      item = make_transfer(1'b1, ADDRESS_NP_COEF, 32'h2222_0000 + waits);
      item.selected = 1'b0;
      item.waits    = waits;
      queue.push_back(item);
      queue.push_back(make_transfer(1'b1, ADDRESS_NP_COEF, 32'h3333_0000 + waits));
      item = make_transfer(1'b0, ADDRESS_NP_COEF, 32'd0);
      item.selected = 1'b0;
      item.waits    = waits + 1;
      queue.push_back(item);
      queue.push_back(make_transfer(1'b0, ADDRESS_NP_COEF, 32'd0));
    end
    ahb_run();
    if (transfers_done - count != 9) begin
      fail($sformatf("%0d transfers taken, expected 9", transfers_done - count));
    end
  endtask

  task automatic test_hresetn();
    transfer_t item;
    write_register(ADDRESS_NP_COEF, 32'h5555_AAAA);
    write_register(ADDRESS_IRQ_ENABLE, 32'd3);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    model_reset();
    // a transfer during reset is not taken and sees OKAY with no wait
    ahb_sel   = 1'b1;
    ahb_trans = 2'd2;
    ahb_write = 1'b1;
    ahb_size  = 3'd2;
    ahb_addr  = ADDRESS_NP_COEF;
    ahb_wdata = 32'h7777_7777;
    repeat (host_reset_cycles) begin
      @(negedge hclk);
      if (!ahb_readyout || ahb_resp) begin
        fail("response during hresetn");
      end
    end
    @(posedge hclk);
    #0.1;
    ahb_sel   = 1'b0;
    ahb_trans = 2'd0;
    hresetn   = 1'b1;
    expect_register(ADDRESS_NP_COEF, 32'd0);
    expect_register(ADDRESS_IRQ_ENABLE, 32'd0);

    // transfers in the first cycle after the release
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    model_reset();
    repeat (host_reset_cycles) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    queue.push_back(make_transfer(1'b1, ADDRESS_EST_MU, 32'd7));
    queue.push_back(make_transfer(1'b0, ADDRESS_EST_MU, 32'd0));
    item = make_transfer(1'b0, ADDRESS_MOD, 32'd0);
    item.size         = 3'd0;
    item.expect_error = 1'b1;
    queue.push_back(item);
    ahb_run(1'b1);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    model_reset();
    repeat (host_reset_cycles) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    item = make_transfer(1'b1, ADDRESS_MOD, 32'd0);
    item.size         = 3'd1;
    item.expect_error = 1'b1;
    queue.push_back(item);
    queue.push_back(make_transfer(1'b0, ADDRESS_MOD, 32'd0));
    ahb_run(1'b1);
  endtask

  task automatic set_status(input logic [15:0] sent, input logic [15:0] framing_count);
    @(posedge clk_smp);
    #0.1;
    sent_value    = sent;
    framing_value = framing_count;
    wait_status_loads(2);
  endtask

  task automatic expect_irq_status(input logic [1:0] expected, input string when);
    logic [31:0] data;
    read_register(ADDRESS_IRQ_STATUS, data);
    if (data !== {30'd0, expected}) begin
      fail($sformatf("IRQ_STATUS %0d after %s, expected %0d", data, when, expected));
    end
  endtask

  task automatic test_events();
    write_register(ADDRESS_IRQ_STATUS, 32'd3);
    write_register(ADDRESS_IRQ_ENABLE, 32'd0);
    set_status(16'd100, 16'd200);
    write_register(ADDRESS_IRQ_STATUS, 32'd3);
    expect_irq_status(2'd0, "clear");

    set_status(16'd101, 16'd200);
    expect_irq_status(2'd1, "blocks sent + 1");
    if (irq) begin
      fail("irq while disabled");
    end
    write_register(ADDRESS_IRQ_ENABLE, 32'd2);
    @(negedge hclk);
    if (irq) begin
      fail("irq from a disabled bit");
    end
    write_register(ADDRESS_IRQ_ENABLE, 32'd1);
    @(negedge hclk);
    if (!irq) begin
      fail("irq low with an enabled bit set");
    end
    write_register(ADDRESS_IRQ_STATUS, 32'd2);
    expect_irq_status(2'd1, "clear of the other bit");
    write_register(ADDRESS_IRQ_STATUS, 32'd1);
    expect_irq_status(2'd0, "clear");
    @(negedge hclk);
    if (irq) begin
      fail("irq after clear");
    end

    set_status(16'd101, 16'd201);
    expect_irq_status(2'd2, "framing + 1");
    write_register(ADDRESS_IRQ_STATUS, 32'd3);

    set_status(16'd50, 16'd100);
    expect_irq_status(2'd0, "decrease");

    set_status(16'd50 + 16'd32767, 16'd100 + 16'd32767);
    expect_irq_status(2'd3, "increase of 32,767");
    write_register(ADDRESS_IRQ_STATUS, 32'd3);

    set_status(16'(50 + 32767 + 32768), 16'(100 + 32767 + 32768));
    expect_irq_status(2'd0, "step of 32,768");

    set_status(16'hFFFF, 16'd0);
    write_register(ADDRESS_IRQ_STATUS, 32'd3);
    set_status(16'd0, 16'd0);
    expect_irq_status(2'd1, "wrap from 65,535 to 0");
    write_register(ADDRESS_IRQ_STATUS, 32'd3);

    // the first transfer after hresetn only loads the reference
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    model_reset();
    @(posedge clk_smp);
    #0.1;
    sent_value    = 16'd7;
    framing_value = 16'd9;
    repeat (host_reset_cycles) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    wait_status_loads(2);
    expect_irq_status(2'd0, "first transfer after hresetn");
    expect_register(ADDRESS_BLOCKS, {16'd0, 16'd7});
    expect_register(ADDRESS_FRAMING, 32'd9);
    set_status(16'd8, 16'd9);
    expect_irq_status(2'd1, "second transfer after hresetn");
    write_register(ADDRESS_IRQ_STATUS, 32'd3);

    // a sample reset from counts above 32,768 sets nothing, since the first
    // transfer after it is measured from zero, where the counters restarted
    set_status(16'd40000, 16'd40000);
    write_register(ADDRESS_IRQ_STATUS, 32'd3);
    pulse_rst_n(smp_reset_cycles);
    wait_status_loads(2);
    expect_irq_status(2'd0, "sample reset from 40,000");
    expect_register(ADDRESS_BLOCKS, 32'd0);
    set_status(16'd1, 16'd1);
    expect_irq_status(2'd3, "increase after the sample reset");
    write_register(ADDRESS_IRQ_STATUS, 32'd3);

    // counts that rise in the first cycle after the release of a sample reset
    // from settled counts are events of the first transfer after it
    set_status(16'd5, 16'd6);
    write_register(ADDRESS_IRQ_STATUS, 32'd3);
    pulse_rst_n(smp_reset_cycles);
    sent_value    = 16'd1;
    framing_value = 16'd1;
    wait_status_loads(2);
    expect_irq_status(2'd3, "counts of 1 in the first cycle after the sample reset");
    expect_register(ADDRESS_FRAMING, 32'd1);
    write_register(ADDRESS_IRQ_STATUS, 32'd3);
  endtask

  // An event in the data phase of a clearing write must leave its bit set.
  int set_wins_hits = 0;
  logic [1:0] set_wins_expect = 2'd0;

  always @(negedge hclk) begin
    if (hresetn && set_wins_expect != 2'd0) begin
      if ((dut.irq_status & set_wins_expect) != set_wins_expect) begin
        fail("a clear in the cycle of an event won");
      end
      set_wins_hits++;
    end
    set_wins_expect = 2'd0;
    if (hresetn && dut.irq_event != 2'd0 && dut.data_write && dut.data_word == 10'h008) begin
      set_wins_expect = dut.irq_event & ahb_wdata[1:0];
    end
  end

  task automatic test_set_wins();
    transfer_t item;
    int hits;
    set_status(16'd300, 16'd300);
    hits = set_wins_hits;
    for (int attempt = 0; attempt < 4; attempt++) begin
      write_register(ADDRESS_IRQ_STATUS, 32'd3);
      fork
        begin
          @(posedge clk_smp);
          #0.1;
          sent_value    = sent_value + 16'd1;
          framing_value = framing_value + 16'd1;
        end
      join_none
      for (int i = 0; i < 120; i++) begin
        item = make_transfer(1'b1, ADDRESS_IRQ_STATUS, 32'd3);
        item.check = 1'b0;
        queue.push_back(item);
      end
      ahb_run();
    end
    if (set_wins_hits - hits != 4) begin
      fail($sformatf("%0d events met a clear, expected 4", set_wins_hits - hits));
    end
    write_register(ADDRESS_IRQ_STATUS, 32'd3);
  endtask

  task automatic test_sample_reset();
    logic [31:0] blocks_before;
    set_status(16'd40, 16'd41);
    @(posedge clk_smp);
    #0.1;
    generation = 16'd12;
    wait_status_loads(2);
    read_register(ADDRESS_BLOCKS, blocks_before);
    write_register(ADDRESS_IRQ_STATUS, 32'd3);
    @(posedge clk_smp);
    #0.1;
    rst_n = 1'b0;
    repeat (40) begin
      @(negedge hclk);
      if (dut.status_sent != 16'd40 || dut.status_started != 16'd36) begin
        fail("status changed during the sample reset");
      end
    end
    // the register block keeps working
    write_register(ADDRESS_MOD, 32'd3);
    expect_register(ADDRESS_MOD, 32'd3);
    expect_register(ADDRESS_BLOCKS, blocks_before);
    @(posedge clk_smp);
    #0.1;
    rst_n = 1'b1;
    wait_status_loads(1);
    expect_register(ADDRESS_BLOCKS, 32'd0);
    expect_register(ADDRESS_FRAMING, 32'd0);
    expect_register(ADDRESS_NOISE, 32'd0);
    expect_irq_status(2'd0, "sample reset");

    // a snapshot requested in the first cycle after the release
    rst_n = 1'b0;
    repeat (smp_reset_cycles) @(posedge clk_smp);
    #0.1;
    rst_n            = 1'b1;
    snapshot_request = 1'b1;
    @(posedge clk_smp);
    #0.1;
    snapshot_request = 1'b0;
    wait_snapshot(400);
    if (cfg_modulation != 2'd3) begin
      fail("snapshot after the sample reset");
    end
  endtask

  task automatic test_snapshot();
    logic seen_first;
    seen_first = 1'b0;
    write_register(ADDRESS_MOD, 32'd2);
    write_register(ADDRESS_NP_COEF, 32'h0102_0304);
    write_register(ADDRESS_EST_MU, 32'd11);
    request_snapshot();
    wait_snapshot(400);
    if (cfg_modulation != 2'd2 || cfg_coefs != 32'h0102_0304 || cfg_mu != 4'd11) begin
      fail("snapshot values");
    end

    // a request while busy is served after the first, with the newer value
    fork
      begin
        request_snapshot();
        request_snapshot();
      end
      begin
        wait (dut.snapshot_ack);
        write_register(ADDRESS_NP_COEF, 32'hF0F0_0F0F);
      end
      begin
        @(negedge clk_smp);
        while (snapshot_busy) begin
          if (cfg_coefs == 32'h0102_0304) begin
            seen_first = 1'b1;
          end
          @(negedge clk_smp);
        end
      end
    join
    wait_snapshot(800);
    if (!seen_first) begin
      fail("first of two requests not served");
    end
    if (cfg_modulation != 2'd2 || cfg_coefs != 32'hF0F0_0F0F || cfg_mu != 4'd11) begin
      fail("second snapshot values");
    end

    // a snapshot asked for during hresetn waits and takes the reset values
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    model_reset();
    request_snapshot();
    repeat (60) @(posedge clk_smp);
    if (!snapshot_busy) begin
      fail("snapshot ended during hresetn");
    end
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    wait_snapshot(400);
    if (cfg_modulation != 2'd1 || cfg_coefs != 32'd0 || cfg_mu != 4'd4) begin
      fail("snapshot after hresetn is not the reset values");
    end
  endtask

  // Each reset is asserted at every 0.5 ns step across a snapshot exchange
  // while the register state changes, so every cycle of the handshake and of
  // the status transfer running beside it is hit.
  task automatic test_reset_sweep(input logic sample_side);
    for (int step = 0; step < 2 * int'(8.0 * (hclk_period + smp_period)); step++) begin
      write_register(ADDRESS_NP_COEF, $urandom);
      write_register(ADDRESS_MOD, $urandom);
      fork
        request_snapshot();
        begin
          #(0.5 * step);
          if (sample_side) begin
            pulse_rst_n(smp_reset_cycles);
          end else begin
            pulse_hresetn(host_reset_cycles);
          end
        end
        begin
          #(0.25 * step);
          @(posedge clk_smp);
          #0.1;
          generation = generation + 16'd1;
          sent_value = sent_value + 16'd1;
        end
      join
      wait_snapshot(2000);
      wait_status_loads(1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------
  logic random_running = 1'b0;

  task automatic random_ahb();
    while (random_running) begin
      transfer_t item;
      int choice;
      if (!hresetn) begin
        @(posedge hclk);
        #0.1;
        continue;
      end
      for (int i = 0; i < 1 + $urandom % 8; i++) begin
        choice = $urandom % 20;
        if (choice < 6) begin
          item = make_transfer(1'b1, 12'(4 * (1 + $urandom % 3)), $urandom);
        end else if (choice < 8) begin
          item = make_transfer(1'b1, ADDRESS_IRQ_STATUS + 12'(4 * ($urandom % 2)), $urandom);
        end else if (choice < 16) begin
          item = make_transfer(1'b0, 12'(4 * ($urandom % 12)), 32'd0);
        end else if (choice < 17) begin
          item = make_transfer(1'($urandom), 12'($urandom), $urandom);
          item.size         = 3'($urandom);
          item.expect_error = (item.size != 3'd2) || (item.address[1:0] != 2'd0);
        end else if (choice < 18) begin
          item = make_transfer(1'($urandom), 12'(4 * ($urandom % 12)), $urandom);
          item.trans = 2'($urandom % 2);
          item.check = 1'b0;
        end else begin
          item = make_transfer(1'($urandom), 12'(4 * ($urandom % 12)), $urandom);
          item.selected = 1'b0;
          item.waits    = $urandom % 3;
        end
        queue.push_back(item);
      end
      ahb_run();
      queue.delete();
      repeat ($urandom % 3) @(posedge hclk);
      #0.1;
    end
  endtask

  task automatic random_requests();
    while (random_running) begin
      repeat (1 + $urandom % 40) @(posedge clk_smp);
      #0.1;
      snapshot_request = rst_n;
      @(posedge clk_smp);
      #0.1;
      snapshot_request = 1'b0;
    end
  endtask

  task automatic random_status();
    while (random_running) begin
      repeat (1 + $urandom % 10) @(posedge clk_smp);
      #0.1;
      if (rst_n) begin
        generation    = generation + 16'(1 + $urandom % 3);
        sent_value    = sent_value + 16'($urandom % 2);
        framing_value = framing_value + 16'($urandom % 2);
      end
    end
  endtask

  task automatic random_resets();
    while (random_running) begin
      #(0.001 * ($urandom % 3_000_000));
      if (!random_running) begin
        break;
      end
      case ($urandom % 3)
        0: begin
          pulse_hresetn(host_reset_cycles + $urandom % 4);
        end
        1: begin
          pulse_rst_n(smp_reset_cycles + $urandom % 4);
        end
        default: begin
          fork
            pulse_hresetn(host_reset_cycles + $urandom % 4);
            begin
              #(0.001 * ($urandom % 60_000));
              pulse_rst_n(smp_reset_cycles + $urandom % 4);
            end
          join
        end
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    transfers_done  = 0;
    transfers_error = 0;
    #0.0005;
    hresetn = 1'b0;
    rst_n   = 1'b0;
    model_reset();
    #(10.0 * hclk_period + 10.0 * smp_period);
    @(posedge clk_smp);
    #0.1;
    rst_n = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;

    $display("%0.1f ns: reset values", $realtime);
    test_reset_values();
    $display("%0.1f ns: read and write", $realtime);
    test_read_write();
    $display("%0.1f ns: error responses", $realtime);
    test_errors();
    $display("%0.1f ns: back-to-back transfers", $realtime);
    test_back_to_back();
    $display("%0.1f ns: IDLE, BUSY and wait states", $realtime);
    test_idle_and_other_slave();
    $display("%0.1f ns: hresetn", $realtime);
    test_hresetn();
    $display("%0.1f ns: status events", $realtime);
    test_events();
    $display("%0.1f ns: set against clear", $realtime);
    test_set_wins();
    $display("%0.1f ns: sample reset", $realtime);
    test_sample_reset();
    $display("%0.1f ns: snapshots", $realtime);
    test_snapshot();
    $display("%0.1f ns: hresetn across a handshake", $realtime);
    test_reset_sweep(1'b0);
    $display("%0.1f ns: sample reset across a handshake", $realtime);
    test_reset_sweep(1'b1);

    $display("%0.1f ns: random traffic and resets", $realtime);
    random_running = 1'b1;
    fork
      random_ahb();
      random_requests();
      random_status();
      random_resets();
      begin
        #(1000.0 * random_us);
        random_running = 1'b0;
      end
    join
    hresetn = 1'b1;
    rst_n   = 1'b1;
    request_snapshot();
    wait_snapshot(2000);
    wait_status_loads(2);

    $display("transfers %0d, error responses %0d, status loads %0d (%0d across a sample reset, %0d unchecked), %0s",
             transfers_done, transfers_error, status_loads, reset_loads, unchecked_loads,
             $sformatf("snapshot loads %0d, busy ends %0d", snapshot_loads, busy_falls));
    if (status_loads < 100 || snapshot_loads < 100) begin
      fail("too few handshakes");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // The bench stops when no transfer has ended for 100 us.
  initial begin
    forever begin
      #100000.0;
      if ($realtime - progress_time > 100000.0) begin
        $display("FAIL: watchdog");
        $finish;
      end
    end
  end

endmodule
