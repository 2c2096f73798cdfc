// ============================================================================
// transform_tb.sv : cycle testbench of the transform engine
// ============================================================================

module transform_tb;
  import fde_pkg::*;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        in_start = 1'b0;
  frame_kind_t in_kind = FRAME_FORWARD;
  logic [3:0]  in_tag = 4'd0;
  logic [31:0] in_data = 32'd0;
  logic        out_valid;
  logic [7:0]  out_index;
  frame_kind_t out_kind;
  logic [3:0]  out_tag;
  logic [31:0] out_data;

  logic        dly0_csb0;
  logic        dly0_web0;
  logic [7:0]  dly0_addr0;
  logic [31:0] dly0_din0;
  logic        dly0_csb1;
  logic [7:0]  dly0_addr1;
  logic [31:0] dly0_dout1;
  logic        dly1_csb0;
  logic        dly1_web0;
  logic [7:0]  dly1_addr0;
  logic [31:0] dly1_din0;
  logic        dly1_csb1;
  logic [7:0]  dly1_addr1;
  logic [31:0] dly1_dout1;
  logic [31:0] dly0_dout0;
  logic [31:0] dly1_dout0;

  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Engine and delay-line memories
  // --------------------------------------------------------------------------
  fde_transform u_transform (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_start   (in_start),
    .in_kind    (in_kind),
    .in_tag     (in_tag),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_index  (out_index),
    .out_kind   (out_kind),
    .out_tag    (out_tag),
    .out_data   (out_data),
    .dly0_csb0  (dly0_csb0),
    .dly0_web0  (dly0_web0),
    .dly0_addr0 (dly0_addr0),
    .dly0_din0  (dly0_din0),
    .dly0_csb1  (dly0_csb1),
    .dly0_addr1 (dly0_addr1),
    .dly0_dout1 (dly0_dout1),
    .dly1_csb0  (dly1_csb0),
    .dly1_web0  (dly1_web0),
    .dly1_addr0 (dly1_addr0),
    .dly1_din0  (dly1_din0),
    .dly1_csb1  (dly1_csb1),
    .dly1_addr1 (dly1_addr1),
    .dly1_dout1 (dly1_dout1)
  );

  fde_sram_256x32 u_dly0 (
    .scan_en (1'b0),
    .clk0  (clk),
    .csb0  (dly0_csb0),
    .web0  (dly0_web0),
    .addr0 (dly0_addr0),
    .din0  (dly0_din0),
    .dout0 (dly0_dout0),
    .clk1  (clk),
    .csb1  (dly0_csb1),
    .addr1 (dly0_addr1),
    .dout1 (dly0_dout1)
  );

  fde_sram_256x32 u_dly1 (
    .scan_en (1'b0),
    .clk0  (clk),
    .csb0  (dly1_csb0),
    .web0  (dly1_web0),
    .addr0 (dly1_addr0),
    .din0  (dly1_din0),
    .dout0 (dly1_dout0),
    .clk1  (clk),
    .csb1  (dly1_csb1),
    .addr1 (dly1_addr1),
    .dout1 (dly1_dout1)
  );

  // --------------------------------------------------------------------------
  // Stimulus and response files
  // --------------------------------------------------------------------------
  // Inputs change and outputs are sampled on the falling edge. Cycle 0 is the
  // first cycle after reset.
  string       stimulus_name;
  string       response_name;
  int          stimulus;
  int          response;
  int          fields;
  int          cycle;
  logic        start;
  logic [1:0]  kind;
  logic [3:0]  tag;
  logic [31:0] data;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)) begin
      $fatal(1, "usage: +stimulus=FILE +response=FILE");
    end
    stimulus = $fopen(stimulus_name, "r");
    if (stimulus == 0) begin
      $fatal(1, "cannot read %s", stimulus_name);
    end
    response = $fopen(response_name, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_name);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    cycle = 0;
    forever begin
      @(negedge clk);
      if (out_valid) begin
        $fdisplay(response, "%0d %0d %0d %0d %08x", cycle, out_index, out_kind, out_tag, out_data);
      end
      fields = $fscanf(stimulus, "%d %d %d %h\n", start, kind, tag, data);
      if (fields != 4) begin
        break;
      end
      in_start = start;
      in_kind  = frame_kind_t'(kind);
      in_tag   = tag;
      in_data  = data;
      cycle++;
    end

    $fdisplay(response, "end %0d", cycle);
    $fclose(response);
    $fclose(stimulus);
    $finish;
  end

endmodule
