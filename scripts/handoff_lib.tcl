foreach path $::env(HANDOFF_LIBERTY) {
  read_liberty $path
}
read_db $::env(HANDOFF_DB)

# Parasitics from the routed layout, or estimated on a database that is not routed yet
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
}

# The constraints come without set_driving_cell, so that the input arcs of the model follow the
# slew of the integrator's own driver rather than the one assumed for the block.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name kemi_txbm_$::env(HANDOFF_CORNER) -cell_name kemi_txbm $::env(HANDOFF_OUTPUT)
