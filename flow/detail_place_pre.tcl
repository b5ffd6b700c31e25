source $::env(FLOW_DIR)/setup.tcl

# FENCES
remove_fences
