# ==============================================================================
#  eco_resize.tcl  ECO pass: setup at the slow corner by sizing
# ==============================================================================

# The setup pass times the nets that its repair creates on global-route
# estimates only. On run r17 it put two clkbuf_4 repeaters on a 2.6 mm net
# from m_axis_tready's logic to u_output.block_sent, which read 0.23 and
# 0.18 pF once extracted and left setup at -1.36 ns. This pass reads the
# extraction of the setup pass's routing and sizes drivers up, adding no net
# but a buffer against an SRAM output over its load, so that the nets keep
# the wires they were timed on.
set ::env(DONT_USE) [concat $::env(DONT_USE) sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 \
                       sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2]

# The setup branch of flow/eco.tcl runs with repair_design left out and
# repair_timing held to sizing and pin swaps.
rename repair_design repair_design_full
proc repair_design {args} {}
rename repair_timing repair_timing_full
proc repair_timing {args} {
  repair_timing_full {*}$args -skip_buffering -skip_gate_cloning -skip_buffer_removal
}

set eco_mode   func
set eco_corner $::env(TIMING_CORNER)
set eco_repair setup
source flow/eco.tcl
