# ==============================================================================
#  detail_place.tcl  Legal placement
# ==============================================================================

source flow/stage.tcl

# conb_1 beside some cells breaks npc.2 once legalized
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies 1

report_stage
save_stage
