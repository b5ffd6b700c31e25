source $::env(FLOW_DIR)/setup.tcl

# TIMING AFTER THE TREE
# The committed SDC is read again, so that port delays count from the mean arrival at the
# port registers.
set ::clock_tree_built 1
source $::env(KEMI_SDC)
estimate_parasitics -placement
report_stage_timing 4_cts_tree

# A run with KEMI_TREE_ONLY set stops here, so that trees can be compared before repair.
if {[info exists ::env(KEMI_TREE_ONLY)]} {
  exit 1
}
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_cts
