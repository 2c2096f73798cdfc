# ==============================================================================
#  stint_fde.toml  Sign-off configuration of the stint_fde block
# ==============================================================================

include = "signoff/stint_fde.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/stint_fde.gds"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/scan.sdc"]

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

# LEF copies made by the flow, with a gate area on every input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tests/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# ------------------------------------------------------------------------------
#  Ports and pins
# ------------------------------------------------------------------------------

# budgets of the ports that the specification adds to the locked ones
[[timing.port]]
name      = "m_axis_tready"
modes     = ["func"]
input_ns  = [0.0, 6.25]

[[timing.port]]
name      = "s_axis_tready"
modes     = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name      = "hresetn"
modes     = ["func"]
input_ns  = [0.0, 11.0]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 11.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 2.5]

# the tester, in scan mode
[[timing.port]]
name      = "*"
modes     = ["scan"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "*"
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.macro_pin]]
name   = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM views limit these inputs to 0.04 ns of slew, the top of their characterised range, which no driver meets; they are held to the SDC's 0.75 ns"

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are replaced by scan flops before placement and stitched after it; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches join scan chains across clock branches, open while the launching branch's clock is low"

[[allow]]
what   = "drivers"
names  = ["clock_*"]
reason = "clock trunk stages are inverters or buffers side by side, with one input net and one output net, so they switch together and never drive against each other"

[[allow]]
what   = "unread_input"
names  = ["ahb_burst", "ahb_prot", "ahb_mastlock", "ahb_trans[0]"]
reason = "the register block answers every AHB-Lite transfer alike in one cycle, so burst, protection and lock carry nothing for it, and HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE"

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_smp_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through u_clocks.u_rst_smp_sync"

[[crossing]]
scheme = "other"
from   = ["rst_smp_n"]
modes  = ["scan"]
reason = "test mode bypasses the reset synchronizer, and the tester drives the reset on the test clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.snapshot_req", "u_registers.snapshot_ack", "u_registers.status_req", "u_registers.status_ack"]
modes  = ["func"]
reason = "requests and acknowledges of the four-phase snapshot and status handshakes between hclk and clk_smp"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.snapshot_hold_*", "u_registers.status_hold_*"]
modes  = ["func"]
reason = "holding registers, loaded on a newly synchronized request and read only after its acknowledge is synchronized"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "held by case analysis in each mode"

