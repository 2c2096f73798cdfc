# ==============================================================================
#  config.mk  ORFS synthesis settings for stint_fde
# ==============================================================================

# FLOW_ROOT, FLOW_RTL and FLOW_VIEWS come from flow/flow.mk, which runs ORFS
# from its own folder and so passes absolute paths.

export DESIGN_NAME         = stint_fde
export PLATFORM            = sky130hd

export VERILOG_FILES       = $(FLOW_RTL)
export SDC_FILE            = $(FLOW_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND  = slang

# SRAM views with pin antenna areas and without the 0.04 ns slew limit
export ADDITIONAL_LEFS     = $(foreach name,$(FLOW_MACROS),$(FLOW_VIEWS)/$(name).lef)
export ADDITIONAL_LIBS     = $(foreach name,$(FLOW_MACROS),$(FLOW_VIEWS)/$(name).lib)
export ADDITIONAL_GDS      = $(foreach name,$(FLOW_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

# Flat synthesis keeps the dotted instance names (u_ring.u_macro) that the
# constraints and the stages look up.
export SYNTH_HIERARCHICAL  = 0

# ABC sizes against the typical library, which is about twice as fast as
# ss_100C_1v60, so it is given half the clk_smp period.
export ABC_CLOCK_PERIOD_IN_PS = 6250

# The platform's adder map builds ripple chains of full adders (1.2 ns a bit
# at ss_100C_1v60). Without it, and with the ABC script that maps for delay,
# a 16-bit add and register stage went from -2.9 to +1.8 ns of slack for 1.3
# times the cells and no more area.
export ADDER_MAP_FILE      =
export ABC_AREA            = 1

# The flow maps with its own ABC call, so the one inside Yosys's synth is
# skipped. The transform rotator's worst path then went from -1.35 to -0.09 ns
# at ss_100C_1v60 (unplaced) for 4% more area, and synthesis took 4 minutes
# instead of 17.
export SYNTH_ARGS          = -noabc

# The twiddle table, 256 words of 32 bits, is a case ROM that Yosys infers as
# a memory and maps to logic. The platform's guard stops at 4,096 bits.
export SYNTH_MEMORY_MAX_BITS = 8192

# Register arrays keep the RTL's element names
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/synth_names.tcl

export SKIP_REPORT_METRICS = 1
