# ==============================================================================
#  settings.mk  Settings of the floorplan and placement stages
# ==============================================================================

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------

# Core outline (um), fixed at the first flat synthesis's 45% starting
# utilization on a 5:1 strip (die 5,065.98 by 1,030.88 um). The target
# utilization stays for the floorplan check.
export CORE_WIDTH           = 5045.74
export CORE_HEIGHT          = 1009.12
export CORE_UTILIZATION     = 45
export CORE_ASPECT          = 5
export CORE_MARGIN          = 10

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

# one row, west to east, bottom edges aligned, the last macro flush with the
# east edge of the core
export MACRO_ORDER          = u_ring u_dly0 u_dly1 u_freq u_wgt u_chan u_time u_dec
export MACRO_ORIENT         = MX     MX     MX     MX     MX    R0     MX     R0
export MACRO_CHANNEL        = 60
export MACRO_HALO           = 5

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

# share of an edge that counts as its west or east end
export PIN_END_SHARE        = 0.15
# window (um) for clk_smp and rst_smp_n at mid-height of the west edge
export PIN_MIDDLE_SPAN      = 20
export PIN_LAYER_VERTICAL   = met2
export PIN_LAYER_HORIZONTAL = met3

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------

export GRID_RAIL_WIDTH      = 0.48
export GRID_STRAP_WIDTH     = 1.6
export GRID_MET4_PITCH      = 27.14
export GRID_MET5_PITCH      = 27.2

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

# first stages of the synchronizers stay plain flops
export SCAN_PLAIN           = *.stage_meta*

# ------------------------------------------------------------------------------
#  Placement and repair
# ------------------------------------------------------------------------------

# platform cells kept out of repair: probes and low-power cells
export DONT_USE             = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

export PLACE_DENSITY        = 0.55
export PLACE_TIMING_DRIVEN  = 1
export SIGNAL_LAYERS        = met1 met4
export CLOCK_LAYERS         = met3 met4
export TIMING_CORNER        = ss_100C_1v60
export SETUP_MARGIN         = 0.0

# ------------------------------------------------------------------------------
#  Scan stitching
# ------------------------------------------------------------------------------

export SCAN_CHAINS          = 8
# width (um) of the columns that a chain walks through
export SCAN_COLUMN          = 40
export SCAN_LOCKUP_CELL     = sky130_fd_sc_hd__dlxtn_1

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------

# shape of the trunk of each band: htree (band trunk into a balanced H) or
# spine (one straight spine with the taps on stubs)
export CLOCK_TREE_SHAPE     = spine
export CLOCK_ROOT_CELL      = sky130_fd_sc_hd__clkbuf_16
# buffers side by side in the root of a spine
export CLOCK_ROOT_PARALLEL  = 2
export CLOCK_TAP_CELL       = sky130_fd_sc_hd__clkbuf_16
export CLOCK_TRUNK_CELL     = sky130_fd_sc_hd__clkinv_16
# longest trunk wire (um) between two stages, and cells side by side in each
# stage of a band trunk
export CLOCK_TRUNK_SPACING  = 1500
export CLOCK_TRUNK_PARALLEL = 2
# output slew (ns) at ss that widens a trunk stage, and its most cells
export CLOCK_TRUNK_SLEW     = 0.22
export CLOCK_TRUNK_LIMIT    = 4
# Spine: stages (even), the taps on the last stage and the gap (um) left
# between that stage and the first of them; the inverter ahead of a tap
# behind an odd number of stages;
# the buffer that pads a tap, the delay (ns) at ss assumed for a tap's first
# buffer and the least assumed for a later one, and the most rounds.
export CLOCK_SPINE_STAGES   = 4
export CLOCK_SPINE_LAST_TAPS = 3
export CLOCK_SPINE_END_GAP  = 100
export CLOCK_POLARITY_CELL  = sky130_fd_sc_hd__clkinv_16
export CLOCK_PAD_CELL       = sky130_fd_sc_hd__clkbuf_8
export CLOCK_PAD_DELAY      = 0.45
export CLOCK_PAD_LEAST      = 0.15
export CLOCK_PAD_ROUNDS     = 12
# clock wire resistance (kohm/um) and capacitance (pF/um) while a spine is built
export CLOCK_SPINE_WIRE     = 3.0e-4 2.0e-4
export CLOCK_GATE_CELL      = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_TIE_CELL       = sky130_fd_sc_hd__conb_1
export CLOCK_TREE_BUFFERS   = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export HOLD_CORNER          = ff_n40C_1v95
export HOLD_MARGIN          = 0.15

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------

# capacity held back on met1 to met4 at global route
export ROUTE_ADJUSTMENT     = 0.45 0.35 0.1 0.1
export ROUTE_ITERATIONS     = 64
export ANTENNA_DIODE        = sky130_fd_sc_hd__diode_2
# repair at global route: rounds, and the share (percent) kept under the limit
export ANTENNA_ITERATIONS   = 8
export ANTENNA_MARGIN       = 50
# Repair on the routed block: most rounds, the share (percent) kept under the
# limit, and the decap taken out (um) around each sink over the limit. In run
# r12 three rounds cleared every antenna net but left 14 clock tap nets open
# without a router marker; each round is now followed by the connectivity
# check of flow/reroute.tcl, which routes open nets again whole.
export ANTENNA_ROUNDS       = 5
export ANTENNA_ROUTE_MARGIN = 10
export ANTENNA_CLEARANCE    = 3
export FILL_CELLS           = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
export FINAL_FILL_CELLS     = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
# clusters of the hclk tree
export CLOCK_CLUSTER_SIZE   = 20
export CLOCK_CLUSTER_DIAMETER = 60
# most registers on one leaf buffer of a branch gate
# most branch gates on one tap driver
export CLOCK_TAP_LOADS      = 12
export CLOCK_LEAF_CELL      = sky130_fd_sc_hd__clkbuf_16
export CLOCK_LEAF_SIZE      = 20
# most leaf buffers on one branch gate
export CLOCK_GATE_LEAVES    = 4
# widest cluster (um, width and height together) of a leaf and of a gate
export CLOCK_LEAF_SPAN      = 120
export CLOCK_GROUP_SPAN     = 200
# most registers behind one branch gate
export CLOCK_GROUP_LIMIT    = 36
# Cells (and their slow-corner delay in ns) that balance the branches, one a
# round. Clock buffers are inverter pairs, whose delay tracks the trunk's
# across corners, where delay cells slow 2.6 to 3.0 times from ff to ss
# against about 2.1.
export CLOCK_DELAY_CELLS    = sky130_fd_sc_hd__clkbuf_1 0.2 sky130_fd_sc_hd__clkbuf_2 0.15
export CLOCK_BALANCE_ROUNDS = 10
# latest register (ns at ss from the clk_smp pin) that the balance on
# placement estimates pads a branch to
export CLOCK_TREE_LIMIT     = 3.20

# ------------------------------------------------------------------------------
#  ECO
# ------------------------------------------------------------------------------

export ECO_HOLD_MARGIN      = 0.05
export ECO_SETUP_MARGIN     = 0.01
# Balance on extracted wires: the latest register (ns at ss from the clk_smp
# pin) that a branch is padded to, and the buffer with its delay in place at
# ss near the top of its spread (run r23: 0.18 to 0.25 ns, mean 0.20 ns).
export CLOCK_BALANCE_LIMIT  = 3.40
export CLOCK_BALANCE_CELLS  = sky130_fd_sc_hd__clkbuf_2 0.23
# decap (um) taken out around each new or resized cell
export ECO_DECAP_CLEARANCE  = 15
