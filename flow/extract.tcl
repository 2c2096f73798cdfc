# ==============================================================================
#  extract.tcl  Extraction of a routed database at one corner
# ==============================================================================

# Run as a session of its own with EXTRACT_DB, EXTRACT_CORNER and
# EXTRACT_SPEF. Extraction splits wires at its nodes, and the detailed router
# stops on the split wires (DRT-1010), so a database that is routed again
# must never have been extracted.
source flow/extraction.tcl
read_db $::env(EXTRACT_DB)
set_cut_resistance
set extraction [dict get {ss max ff min tt nom} [string range $::env(EXTRACT_CORNER) 0 1]]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extraction.calibre
write_spef $::env(EXTRACT_SPEF)
