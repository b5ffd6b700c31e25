utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/setup.tcl

# GLOBAL ROUTE
# The stock stage reroutes after each repair with no leave for overflow, and stops on the 150 or
# so overflows that stay in half A. This stage routes once, leaves the overflow to the detailed
# router, and repairs nothing: timing was repaired after the tree.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 5 -allow_congestion -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing 5_1_grt

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
