# ==============================================================================
#  extraction.tcl  Via resistance for extraction
# ==============================================================================

# The technology LEF gives the vias no resistance, so extraction would count
# none. Each cut takes the typical resistance of the kit's device models.
proc set_cut_resistance {} {
  set models [open $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice]
  set text [read $models]
  close $models
  foreach layer {mcon via via2 via3 via4} parameter {rcl1 rcvia rcvia2 rcvia3 rcvia4} {
    if {![regexp "\\+ $parameter=(\[0-9.\]+)" $text -> ohms]} {
      error "no $parameter in the kit's resistance models"
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
