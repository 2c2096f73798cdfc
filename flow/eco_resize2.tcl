# ==============================================================================
#  eco_resize2.tcl  ECO pass: setup at the slow corner by sizing, once more
# ==============================================================================

# The sizing pass runs a second time on the extraction of the first one's
# routing. The first pass's buffers against drivers at their largest size
# (buf_4) can come out over slew on their own nets once routed (run r28:
# place33720_buffer37761/X at 1.475 ns at ss against 0.75), and this pass
# sizes them up like any other driver over slew or load.
source flow/eco_resize.tcl
