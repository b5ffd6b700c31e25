foreach path $::env(HANDOFF_LIBERTY) {
  read_liberty $path
}
read_db $::env(HANDOFF_DB)

if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
}

# Port delays are written with the reference pin that the constraints choose on this database, so
# the written file no longer needs the procedures of the sign-off command that they source.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)
