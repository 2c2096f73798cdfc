// ============================================================================
// fde_input.sv : input stream framing and ring writes
// ============================================================================

module fde_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       phase,

  input  logic [23:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tuser,

  output logic             ring_wr_en,
  output logic [8:0]       ring_wr_addr,
  output logic [23:0]      ring_wr_data,

  output logic             snapshot_request,
  input  logic             snapshot_busy,
  input  logic [1:0]       cfg_modulation,
  input  logic [31:0]      cfg_coefs,
  input  logic [3:0]       cfg_mu,

  input  logic [1:0]       release_low,
  input  logic [1:0]       release_high,
  output logic [1:0]       block_ready,
  output logic [1:0][1:0]  block_cfg_modulation,
  output logic [1:0][31:0] block_cfg_coefs,
  output logic [1:0][3:0]  block_cfg_mu,
  input  logic [1:0]       block_taken,

  output logic [15:0]      framing
);

  localparam logic [7:0] WORD_START = 8'd224;
  localparam logic [7:0] LAST_INDEX = 8'd255;

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------
  logic       active;
  logic       block_open;
  logic       slot;
  logic [7:0] index;
  logic [1:0] low_free;
  logic [1:0] high_free;
  logic       space;
  logic       accept;
  logic       accept_start;
  logic       accept_sample;
  logic       accept_last;
  logic       discard;

  // Without an open block the next sample can only be kept as index 0.
  assign space = (block_open && index >= WORD_START) ? high_free[slot] : low_free[slot];

  assign s_axis_tready = active && (phase != 2'd3) && space;

  assign accept        = s_axis_tvalid && s_axis_tready;
  assign accept_start  = accept && s_axis_tuser;
  assign accept_sample = accept && !s_axis_tuser && block_open;
  assign accept_last   = accept_sample && (index == LAST_INDEX);
  assign discard       = accept && (s_axis_tuser ? block_open : !block_open);

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active           <= 1'b0;
      block_open       <= 1'b0;
      slot             <= 1'b0;
      index            <= 8'd0;
      framing          <= 16'd0;
      snapshot_request <= 1'b0;
    end else begin
      active           <= 1'b1;
      snapshot_request <= accept_start;
      if (discard) begin
        framing <= framing + 16'd1;
      end
      if (accept_start) begin
        block_open <= 1'b1;
        index      <= 8'd1;
      end else if (accept_last) begin
        block_open <= 1'b0;
        index      <= 8'd0;
        slot       <= !slot;
      end else if (accept_sample) begin
        index <= index + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring write
  // ---------------------------------------------------------------------------
  // A sample accepted in a phase-2 cycle is held over phase 3, which belongs
  // to the estimator's reads. tready is low in phase 3, so one register is
  // enough.
  logic        write_pending;
  logic [8:0]  write_address;
  logic [23:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (accept_start || accept_sample) begin
      write_pending <= 1'b1;
    end else if (phase != 2'd3) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_start || accept_sample) begin
      write_address <= {slot, accept_start ? 8'd0 : index};
      write_data    <= s_axis_tdata;
    end
  end

  assign ring_wr_en   = write_pending && (phase != 2'd3);
  assign ring_wr_addr = write_address;
  assign ring_wr_data = write_data;

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  logic [1:0] complete;
  logic [1:0] snapshot_wait;
  logic [1:0] cfg_latched;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic arrived;
    logic latch;

    // A block's snapshot has arrived once the busy flag raised by its request
    // falls. The configuration is latched a cycle after the last sample at the
    // earliest, which keeps the ready flag behind the last ring write.
    assign arrived = !snapshot_wait[s] || !snapshot_busy;
    assign latch   = complete[s] && !cfg_latched[s] && arrived;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_free[s]      <= 1'b1;
        high_free[s]     <= 1'b1;
        complete[s]      <= 1'b0;
        snapshot_wait[s] <= 1'b0;
        cfg_latched[s]   <= 1'b0;
        block_ready[s]   <= 1'b0;
      end else begin
        if (accept_last && slot == s) begin
          low_free[s]  <= 1'b0;
          high_free[s] <= 1'b0;
        end else begin
          if (release_low[s]) begin
            low_free[s] <= 1'b1;
          end
          if (release_high[s]) begin
            high_free[s] <= 1'b1;
          end
        end

        if (accept_start && slot == s) begin
          snapshot_wait[s] <= 1'b1;
        end else if (!snapshot_busy) begin
          snapshot_wait[s] <= 1'b0;
        end

        if (block_taken[s]) begin
          complete[s]    <= 1'b0;
          cfg_latched[s] <= 1'b0;
        end else begin
          if (accept_last && slot == s) begin
            complete[s] <= 1'b1;
          end
          if (latch) begin
            cfg_latched[s] <= 1'b1;
          end
        end

        block_ready[s] <= complete[s] && cfg_latched[s] && !block_taken[s];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        block_cfg_modulation[s] <= 2'd0;
        block_cfg_coefs[s]      <= 32'd0;
        block_cfg_mu[s]         <= 4'd0;
      end else if (latch) begin
        block_cfg_modulation[s] <= cfg_modulation;
        block_cfg_coefs[s]      <= cfg_coefs;
        block_cfg_mu[s]         <= cfg_mu;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The checks read the reset directly, so that they stay off from the first
  // edge whatever state the registers start in.
  // verilator lint_off SYNCASYNCNET
  for (genvar s = 0; s < 2; s++) begin : g_check
    always @(posedge clk) begin
      if (rst_n && block_taken[s]) begin
        taken_ready : assert (block_ready[s])
          else $error("block taken from slot %0d before it was ready", s);
      end
      if (rst_n && release_low[s]) begin
        low_once : assert (!low_free[s])
          else $error("samples 0 to 223 of slot %0d released twice", s);
      end
      if (rst_n && release_high[s]) begin
        high_once : assert (!high_free[s])
          else $error("samples 224 to 255 of slot %0d released twice", s);
      end
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
