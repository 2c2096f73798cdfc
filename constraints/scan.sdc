# ==============================================================================
#  scan.sdc  Scan shift constraints of stint_fde
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clock
# ------------------------------------------------------------------------------

# One test clock on the clk_smp port. With test_mode high the clock gates pass
# it through their test enable and the hclk mux selects it, so it reaches
# every register.
create_clock -name clk_scan -period 50.0 [get_ports clk_smp]
set_clock_uncertainty -setup 1.5  [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------

# Test mode: dividers and reset synchronizers bypassed, hclk mux on clk_smp.
set_case_analysis 1 [get_ports test_mode]
# shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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

# SRAM inputs are held to this limit, as in functional mode.
set_max_transition 0.75 [current_design]

# ------------------------------------------------------------------------------
#  Scan ports (tester, clk_scan)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival clk_scan]

set_input_delay  {*}$test_clock -min 0.0  [get_ports {scan_in[*]}]
set_input_delay  {*}$test_clock -max 10.0 [get_ports {scan_in[*]}]
set_output_delay {*}$test_clock -min 0.0  [get_ports {scan_out[*]}]
set_output_delay {*}$test_clock -max 10.0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
#  Other ports (tester, clk_scan)
# ------------------------------------------------------------------------------

# The tester drives the functional inputs and both resets, which bypass their
# synchronizers in test mode, and strobes the outputs with the same budget as
# the scan ports. hclk, which the clock mux deselects in test mode, gets the
# same budget, so that no input is left without a delay.
set tester_inputs [get_ports {rst_smp_n hresetn hclk s_axis_tdata[*] s_axis_tvalid s_axis_tuser m_axis_tready
                              ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*]
                              ahb_prot[*] ahb_mastlock ahb_ready ahb_wdata[*]}]
set tester_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast
                               ahb_rdata[*] ahb_readyout ahb_resp irq}]
set_input_delay  {*}$test_clock -min 0.0  $tester_inputs
set_input_delay  {*}$test_clock -max 10.0 $tester_inputs
set_output_delay {*}$test_clock -min 0.0  $tester_outputs
set_output_delay {*}$test_clock -max 10.0 $tester_outputs
