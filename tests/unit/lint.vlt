// ============================================================================
// lint.vlt : lint waivers for the unit builds
// ============================================================================

`verilator_config

// A unit alone uses only part of the package.
lint_off -rule UNUSEDPARAM -file "*fde_pkg.sv"
