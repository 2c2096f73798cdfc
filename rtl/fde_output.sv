// ============================================================================
// fde_output.sv : soft output stream in time order
// ============================================================================

module fde_output
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  phase,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        send_start,
  input  logic        send_enable,
  input  logic [8:0]  soft_ready,

  output logic        time_rd_en,
  output logic [7:0]  time_rd_addr,
  input  logic [31:0] time_rd_data,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  output logic        drained,
  output logic [15:0] blocks_sent
);

  localparam logic [7:0] LAST_SYMBOL    = 8'd223;
  localparam logic [7:0] ADDRESS_OFFSET = 8'(EXCESS_SPAN);

  // ---------------------------------------------------------------------------
  // Block
  // ---------------------------------------------------------------------------
  logic        sending;
  logic        reads_left;
  logic [7:0]  read_symbol;
  logic        read_issue;
  logic        pop;
  logic        block_done;

  assign pop        = m_axis_tvalid && m_axis_tready;
  assign block_done = pop && m_axis_tlast;

  logic block_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      reads_left  <= 1'b0;
      read_symbol <= 8'd0;
      blocks_sent <= 16'd0;
      block_sent  <= 1'b0;
    end else begin
      block_sent <= block_done;
      if (send_start && send_enable) begin
        sending     <= 1'b1;
        reads_left  <= 1'b1;
        read_symbol <= 8'd0;
      end else begin
        if (block_done) begin
          sending <= 1'b0;
        end
        if (read_issue) begin
          read_symbol <= read_symbol + 8'd1;
          if (read_symbol == LAST_SYMBOL) begin
            reads_left <= 1'b0;
          end
        end
      end
      // counted a cycle late, so that m_axis_tready does not reach the counter
      if (block_sent) begin
        blocks_sent <= blocks_sent + 16'd1;
      end
    end
  end

  assign drained = !sending;

  // ---------------------------------------------------------------------------
  // u_time reads
  // ---------------------------------------------------------------------------
  // u_time port 1 is the output's in odd phases, and in every cycle once the
  // slicer has written back the whole block, since the sweep then reads no
  // more. A read is issued only while the stream register and the skid
  // buffer can take it along with every symbol in flight, so a read a cycle
  // keeps going while the demapper is ready.
  localparam int          SKID_DEPTH = 3;
  localparam logic [2:0]  HELD_LIMIT = 3'(SKID_DEPTH + 1);
  localparam logic [8:0]  ALL_READY  = 9'(LAST_SYMBOL) + 9'd1;

  logic        sweep_done;
  logic        read_pending;
  logic        read_pending_user;
  logic        read_pending_last;
  logic        captured_valid;
  logic        captured_user;
  logic        captured_last;
  logic [31:0] captured_data;
  logic [1:0]  skid_count;
  logic [2:0]  held;

  assign sweep_done = soft_ready == ALL_READY;
  assign held       = 3'(m_axis_tvalid) + 3'(skid_count) + 3'(read_pending) + 3'(captured_valid);

  assign read_issue   = reads_left && (phase[0] || sweep_done) && (9'(read_symbol) < soft_ready) && (held < HELD_LIMIT);
  assign time_rd_en   = read_issue;
  assign time_rd_addr = read_symbol - ADDRESS_OFFSET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending      <= 1'b0;
      read_pending_user <= 1'b0;
      read_pending_last <= 1'b0;
      captured_valid    <= 1'b0;
      captured_user     <= 1'b0;
      captured_last     <= 1'b0;
    end else begin
      read_pending      <= read_issue;
      read_pending_user <= (read_symbol == 8'd0);
      read_pending_last <= (read_symbol == LAST_SYMBOL);
      captured_valid    <= read_pending;
      captured_user     <= read_pending_user;
      captured_last     <= read_pending_last;
    end
  end

  // The read data is valid only around the rising edge that ends the cycle
  // after the read, so it is captured there without other logic in the path.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      captured_data <= time_rd_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream register and skid buffer
  // ---------------------------------------------------------------------------
  // Entry 0 of the skid buffer is the oldest. A captured symbol goes to the
  // stream register when it is free and nothing waits, else to the buffer.
  logic        out_free;
  logic        skid_pop;
  logic        skid_push;
  logic [33:0] captured_entry;
  logic [33:0] skid [SKID_DEPTH];

  assign out_free       = !m_axis_tvalid || m_axis_tready;
  assign skid_pop       = out_free && skid_count != 2'd0;
  assign skid_push      = captured_valid && (!out_free || skid_count != 2'd0);
  assign captured_entry = {captured_user, captured_last, captured_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser  <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tdata  <= 32'd0;
      skid_count    <= 2'd0;
    end else begin
      if (skid_pop) begin
        m_axis_tvalid                              <= 1'b1;
        {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= skid[0];
      end else if (out_free) begin
        m_axis_tvalid <= captured_valid;
        if (captured_valid) begin
          {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= captured_entry;
        end
      end
      skid_count <= skid_count - 2'(skid_pop) + 2'(skid_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (skid_push && 2'(i) == skid_count - 2'(skid_pop)) begin
        skid[i] <= captured_entry;
      end else if (skid_pop && i < SKID_DEPTH - 1) begin
        skid[i] <= skid[i + 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The checks read the reset directly, so that they stay off from the first
  // edge whatever state the registers start in.
  // verilator lint_off SYNCASYNCNET
  always @(posedge clk) begin
    if (rst_n && send_start) begin
      start_drained : assert (!sending)
        else $error("send_start while a block is being sent");
    end
    if (rst_n && skid_push) begin
      skid_room : assert (skid_pop || skid_count != 2'(SKID_DEPTH))
        else $error("skid buffer overflow");
    end
    if (rst_n && read_issue && !phase[0]) begin
      sweep_finished : assert (sweep_done)
        else $error("u_time read in a slicer cycle before the sweep ended");
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
