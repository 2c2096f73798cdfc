# ==============================================================================
#  func.sdc  Functional mode constraints of stint_fde
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

# sample clock
create_clock -name clk_smp -period 12.5 [get_ports clk_smp]
set_clock_uncertainty -setup 0.375 [get_clocks clk_smp]

# The divided clocks are gated pulses of clk_smp, high for 6.25 ns. The gates
# pass the edges at which the phase counter becomes 0 or 2 (clk_eq) and 0
# (clk_blk), so both are generated clocks on the gate outputs. The clock tree
# clones each gate at every tap that serves its registers, and the pattern
# takes the copies too.
create_generated_clock -name clk_eq -source [get_ports clk_smp] -edges {1 2 5} \
    [get_pins {u_clocks.u_gate_eq.u_cell*/GCLK}]
set_clock_uncertainty -setup 0.75 [get_clocks clk_eq]

# clk_blk, see clk_eq
create_generated_clock -name clk_blk -source [get_ports clk_smp] -edges {1 2 9} \
    [get_pins {u_clocks.u_gate_blk.u_cell*/GCLK}]
set_clock_uncertainty -setup 1.5 [get_clocks clk_blk]

# fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------

# Functional mode: the clock gates and the hclk mux take their functional
# inputs, and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# The timer's check for registers on several clocks ignores the case analysis
# on the hclk mux select, so the clk_smp input of the mux is also cut by name.
set_disable_timing -from A1 -to X [get_cells u_clocks.u_hclk_mux.u_cell]

# ------------------------------------------------------------------------------
#  Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays get a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
# typical view only, see above
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ------------------------------------------------------------------------------
#  Drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM Liberty views are characterised to 0.04 ns of input slew, which no
# driver reaches. Their inputs are held to this limit instead.
set_max_transition 0.75 [current_design]

# ------------------------------------------------------------------------------
#  AXI4-Stream input (front end, clk_smp)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_smp]

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser}]
set_input_delay  {*}$sample_clock -min 0.0  $stream_inputs
set_input_delay  {*}$sample_clock -max 5.6  $stream_inputs
set_output_delay {*}$sample_clock -min 0.0  [get_ports s_axis_tready]
set_output_delay {*}$sample_clock -max 5.6  [get_ports s_axis_tready]

# ------------------------------------------------------------------------------
#  AXI4-Stream output (demapper, clk_smp)
# ------------------------------------------------------------------------------

set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$sample_clock -min 0.0  $stream_outputs
set_output_delay {*}$sample_clock -max 6.25 $stream_outputs
set_input_delay  {*}$sample_clock -min 0.0  [get_ports m_axis_tready]
set_input_delay  {*}$sample_clock -max 6.25 [get_ports m_axis_tready]

# ------------------------------------------------------------------------------
#  AHB-Lite (fabric, hclk)
# ------------------------------------------------------------------------------

set fabric_clock [at_mean_arrival hclk]

set fabric_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*]
                              ahb_prot[*] ahb_mastlock ahb_ready ahb_wdata[*]}]
set fabric_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp irq}]
set_input_delay  {*}$fabric_clock -min 0.0  $fabric_inputs
set_input_delay  {*}$fabric_clock -max 11.0 $fabric_inputs
set_output_delay {*}$fabric_clock -min 0.0  $fabric_outputs
set_output_delay {*}$fabric_clock -max 11.0 $fabric_outputs

# ------------------------------------------------------------------------------
#  Resets
# ------------------------------------------------------------------------------

set_input_delay {*}$sample_clock 0.0 [get_ports rst_smp_n]

# rst_smp_n is asserted asynchronously and released through a synchronizer in
# clk_smp. Its paths end at that synchronizer and are bounded by one clk_smp
# period.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_smp_n]
# asynchronous input, no hold relation
set_false_path -hold -from [get_ports rst_smp_n]

# hresetn is released synchronously to hclk, as AHB-Lite requires, and is
# timed as an input of the fabric.
set_input_delay  {*}$fabric_clock -min 0.0  [get_ports hresetn]
set_input_delay  {*}$fabric_clock -max 11.0 [get_ports hresetn]

# ------------------------------------------------------------------------------
#  Test ports
# ------------------------------------------------------------------------------

# test_mode and scan_en are held by case analysis above. The scan ports only
# shift in scan mode, but carry the shift budget here too so that no scan path
# is left unconstrained. Chains 0 to 6 hold sample-clock registers and chain 7
# the hclk registers, so each port is timed on its chain's clock.
set sample_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$sample_clock -min 0.0  $sample_scan_in
set_input_delay  {*}$sample_clock -max 2.5  $sample_scan_in
set_output_delay {*}$sample_clock -min 0.0  $sample_scan_out
set_output_delay {*}$sample_clock -max 2.5  $sample_scan_out

# hclk chain, see above
set_input_delay  {*}$fabric_clock -min 0.0  [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_clock -max 2.5  [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -min 0.0  [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -max 2.5  [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
#  Crossings between hclk and the sample clocks
# ------------------------------------------------------------------------------

# Configuration snapshots and status cross by four-phase handshakes whose data
# comes from holding registers that are stable before the request. Each path
# is bounded by one clk_smp period.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp]
# handshake data, see above
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks hclk]
# handshakes have no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_smp]
# handshakes, see above
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks hclk]
