# ==============================================================================
#  tree_rc.tcl  Wire estimates once the clock tree is built
# ==============================================================================

# The extraction rules' minimum-spacing figures, which placement uses, gave
# twice the delay of the extracted trunk and local trees, so the balance of
# the branches missed by up to 0.7 ns after routing. From the tree on, the
# platform's figures correlated with extraction are used for signal wires.
# Clock wires take figures fitted to run r14's routed tree. On its final
# placement at ss, the platform's met3 and met4 figures (157 ohm/mm) put the
# latest tap 0.48 ns and the latest register 0.32 ns earlier than the
# extracted wires do; 400 ohm/mm and 0.2 pF/mm, which also cover the routes'
# detours and vias, put the latest tap 0.10 ns early and the latest register
# 0.07 ns late.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -resistance 4.0e-4 -capacitance 2.0e-4
