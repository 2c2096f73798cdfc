// ============================================================================
// fde_registers.sv : AHB-Lite registers, snapshot and status handshakes
// ============================================================================

module fde_registers (
  // AHB-Lite (hclk)
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_trans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic        ahb_mastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        irq,

  // sample side (clk_smp)
  input  logic        clk_smp,
  input  logic        rst_n,
  input  logic        snapshot_request,
  output logic        snapshot_busy,
  output logic [1:0]  cfg_modulation,
  output logic [31:0] cfg_coefs,
  output logic [3:0]  cfg_mu,
  input  logic [15:0] blocks_sent,
  input  logic [15:0] blocks_started,
  input  logic [15:0] estimates,
  input  logic [15:0] framing,
  input  logic [31:0] noise
);

  // ---------------------------------------------------------------------------
  // Register map (word addresses)
  // ---------------------------------------------------------------------------
  localparam logic [9:0]  WORD_ID         = 10'h000;
  localparam logic [9:0]  WORD_MOD        = 10'h001;
  localparam logic [9:0]  WORD_NP_COEF    = 10'h002;
  localparam logic [9:0]  WORD_EST_MU     = 10'h003;
  localparam logic [9:0]  WORD_BLOCKS     = 10'h004;
  localparam logic [9:0]  WORD_ESTIMATES  = 10'h005;
  localparam logic [9:0]  WORD_NOISE      = 10'h006;
  localparam logic [9:0]  WORD_FRAMING    = 10'h007;
  localparam logic [9:0]  WORD_IRQ_STATUS = 10'h008;
  localparam logic [9:0]  WORD_IRQ_ENABLE = 10'h009;

  localparam logic [31:0] ID_VALUE        = 32'h4644_4531;
  localparam logic [1:0]  MOD_RESET       = 2'd1;
  localparam logic [31:0] NP_COEF_RESET   = 32'd0;
  localparam logic [3:0]  EST_MU_RESET    = 4'd4;

  // ---------------------------------------------------------------------------
  // AHB-Lite address phase
  // ---------------------------------------------------------------------------
  logic transfer_taken;
  logic transfer_bad;

  assign transfer_taken = ahb_sel && ahb_ready && ahb_trans[1];
  assign transfer_bad   = (ahb_size != 3'b010) || (ahb_addr[1:0] != 2'b00);

  // ---------------------------------------------------------------------------
  // AHB-Lite data phase
  // ---------------------------------------------------------------------------
  logic       data_read;
  logic       data_write;
  logic [9:0] data_word;
  logic       error_first;
  logic       error_second;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_read    <= 1'b0;
      data_write   <= 1'b0;
      data_word    <= 10'd0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_read    <= transfer_taken && !transfer_bad && !ahb_write;
      data_write   <= transfer_taken && !transfer_bad && ahb_write;
      error_first  <= transfer_taken && transfer_bad;
      error_second <= error_first;
      if (transfer_taken) begin
        data_word <= ahb_addr[11:2];
      end
    end
  end

  assign ahb_readyout = !error_first;
  assign ahb_resp     = error_first || error_second;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  logic [1:0]  modulation;
  logic [31:0] coefficients;
  logic [3:0]  estimator_mu;
  logic [1:0]  irq_enable;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      modulation   <= MOD_RESET;
      coefficients <= NP_COEF_RESET;
      estimator_mu <= EST_MU_RESET;
      irq_enable   <= 2'd0;
    end else if (data_write) begin
      case (data_word)
        WORD_MOD: begin
          modulation <= ahb_wdata[1:0];
        end
        WORD_NP_COEF: begin
          coefficients <= ahb_wdata;
        end
        WORD_EST_MU: begin
          estimator_mu <= ahb_wdata[3:0];
        end
        WORD_IRQ_ENABLE: begin
          irq_enable <= ahb_wdata[1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot responder (hclk)
  // ---------------------------------------------------------------------------
  logic        snapshot_req;
  logic        snapshot_request_sync;
  logic        snapshot_ack;
  logic [1:0]  snapshot_hold_modulation;
  logic [31:0] snapshot_hold_coefs;
  logic [3:0]  snapshot_hold_mu;

  fde_sync u_snapshot_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (snapshot_req),
    .q     (snapshot_request_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_sync;
    end
  end

  // The holding registers have no reset and change only on a new request, so
  // the sample side reads stable data whatever either reset does.
  always_ff @(posedge hclk) begin
    if (snapshot_request_sync && !snapshot_ack) begin
      snapshot_hold_modulation <= modulation;
      snapshot_hold_coefs      <= coefficients;
      snapshot_hold_mu         <= estimator_mu;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot requester (clk_smp)
  // ---------------------------------------------------------------------------
  // The acknowledge synchronizer leaves reset showing an acknowledge, so a new
  // request waits until the hclk side is seen idle.
  logic snapshot_ack_sync;
  logic snapshot_pending;
  logic snapshot_wanted;
  logic snapshot_start;
  logic snapshot_load;

  fde_sync #(
    .RESET_VALUE (1'b1)
  ) u_snapshot_ack_sync (
    .clk   (clk_smp),
    .rst_n (rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  assign snapshot_wanted = snapshot_request || snapshot_pending;
  assign snapshot_start  = snapshot_wanted && !snapshot_req && !snapshot_ack_sync;
  assign snapshot_load   = snapshot_req && snapshot_ack_sync;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_req     <= 1'b0;
      snapshot_pending <= 1'b0;
      cfg_modulation   <= MOD_RESET;
      cfg_coefs        <= NP_COEF_RESET;
      cfg_mu           <= EST_MU_RESET;
    end else begin
      snapshot_pending <= snapshot_wanted && !snapshot_start;
      if (snapshot_start) begin
        snapshot_req <= 1'b1;
      end else if (snapshot_load) begin
        snapshot_req <= 1'b0;
      end
      if (snapshot_load) begin
        cfg_modulation <= snapshot_hold_modulation;
        cfg_coefs      <= snapshot_hold_coefs;
        cfg_mu         <= snapshot_hold_mu;
      end
    end
  end

  // Busy is high in the request cycle itself, so a requester can take its
  // fall in any later cycle as the arrival of its snapshot.
  assign snapshot_busy = snapshot_wanted || snapshot_req || snapshot_ack_sync;

  // ---------------------------------------------------------------------------
  // Status responder (clk_smp)
  // ---------------------------------------------------------------------------
  logic        status_req;
  logic        status_request_sync;
  logic        status_ack;
  logic        status_done;
  logic        status_hold_first;
  logic [15:0] status_hold_sent;
  logic [15:0] status_hold_started;
  logic [15:0] status_hold_estimates;
  logic [15:0] status_hold_framing;
  logic [31:0] status_hold_noise;

  fde_sync u_status_request_sync (
    .clk   (clk_smp),
    .rst_n (rst_n),
    .d     (status_req),
    .q     (status_request_sync)
  );

  // status_done records a completed transfer since rst_n. The first transfer
  // after a reset of this side is marked, so that the hclk side measures its
  // counts from zero, where the counters restarted.
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      status_ack  <= 1'b0;
      status_done <= 1'b0;
    end else begin
      status_ack <= status_request_sync;
      if (status_ack && !status_request_sync) begin
        status_done <= 1'b1;
      end
    end
  end

  // no reset, see the snapshot holding registers
  always_ff @(posedge clk_smp) begin
    if (status_request_sync && !status_ack) begin
      status_hold_first     <= !status_done;
      status_hold_sent      <= blocks_sent;
      status_hold_started   <= blocks_started;
      status_hold_estimates <= estimates;
      status_hold_framing   <= framing;
      status_hold_noise     <= noise;
    end
  end

  // ---------------------------------------------------------------------------
  // Status requester (hclk)
  // ---------------------------------------------------------------------------
  logic status_ack_sync;
  logic status_load;

  fde_sync #(
    .RESET_VALUE (1'b1)
  ) u_status_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  assign status_load = status_req && status_ack_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_req <= 1'b0;
    end else if (status_load) begin
      status_req <= 1'b0;
    end else if (!status_ack_sync) begin
      status_req <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Status registers and events
  // ---------------------------------------------------------------------------
  logic [15:0] status_sent;
  logic [15:0] status_started;
  logic [15:0] status_estimates;
  logic [15:0] status_framing;
  logic [31:0] status_noise;
  logic        status_reference;
  logic [15:0] sent_step;
  logic [15:0] framing_step;
  logic [1:0]  irq_event;

  // A step of 1 to 32,767 is an increase. The first transfer after a reset
  // of the sample side is measured from zero, since its counters restarted
  // there. The first transfer after hresetn only loads the reference.
  assign sent_step    = status_hold_sent - (status_hold_first ? 16'd0 : status_sent);
  assign framing_step = status_hold_framing - (status_hold_first ? 16'd0 : status_framing);

  assign irq_event[0] = status_load && status_reference && (sent_step != 16'd0) && !sent_step[15];
  assign irq_event[1] = status_load && status_reference && (framing_step != 16'd0) && !framing_step[15];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_sent      <= 16'd0;
      status_started   <= 16'd0;
      status_estimates <= 16'd0;
      status_framing   <= 16'd0;
      status_noise     <= 32'd0;
      status_reference <= 1'b0;
    end else if (status_load) begin
      status_sent      <= status_hold_sent;
      status_started   <= status_hold_started;
      status_estimates <= status_hold_estimates;
      status_framing   <= status_hold_framing;
      status_noise     <= status_hold_noise;
      status_reference <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------
  logic [1:0] irq_status;
  logic [1:0] irq_clear;

  assign irq_clear = (data_write && data_word == WORD_IRQ_STATUS) ? ahb_wdata[1:0] : 2'd0;

  // an event in the cycle of a clear wins
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= 2'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
    end
  end

  assign irq = |(irq_status & irq_enable);

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (data_word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_MOD: begin
        read_value = {30'd0, modulation};
      end
      WORD_NP_COEF: begin
        read_value = coefficients;
      end
      WORD_EST_MU: begin
        read_value = {28'd0, estimator_mu};
      end
      WORD_BLOCKS: begin
        read_value = {status_started, status_sent};
      end
      WORD_ESTIMATES: begin
        read_value = {16'd0, status_estimates};
      end
      WORD_NOISE: begin
        read_value = status_noise;
      end
      WORD_FRAMING: begin
        read_value = {16'd0, status_framing};
      end
      WORD_IRQ_STATUS: begin
        read_value = {30'd0, irq_status};
      end
      WORD_IRQ_ENABLE: begin
        read_value = {30'd0, irq_enable};
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  assign ahb_rdata = data_read ? read_value : 32'd0;

endmodule
