utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/setup.tcl

# GLOBAL ROUTE
# The stock stage reroutes after each repair with no leave for overflow, and stops on the few
# overflows that remain. This stage routes once, leaves the overflow to the detailed router, and
# repairs nothing: timing was repaired after the tree, and again in the ECO stage.
source $::env(FASTROUTE_TCL)

# CLOCK RULES
# The tree builder gives its root nets and the clock port's buffers double spacing. With a few
# overflows left, the router then takes the rule off one of those nets at a time and starts five
# more rounds, about 15 minutes for each of the nine nets. The rules are taken off beforehand.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 5 -allow_congestion -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing 5_1_grt

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
