utl::set_metrics_stage "eco_extract__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/setup.tcl
apply_routing_layer_adjustments
set_propagated_clock [all_clocks]

# CLOCK DRIVERS
# A clock buffer that legalization left far from its sinks is moved back to them and its nets
# routed again, before the timing that repair reads is extracted.
remove_fillers
set before [snapshot_cells]
global_route -start_incremental
set moved [pull_clock_drivers 40]
utl::report "[llength $moved] clock drivers moved"
if {[llength $moved] > 0} {
  settle_changed_cells $before
  set clock_changed $::changed_insts
} else {
  set clock_changed {}
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_5_4_eco_clock.rpt

set clock_file [open $::env(RESULTS_DIR)/5_4_eco_clock_changed.txt w]
foreach inst $clock_changed {
  puts $clock_file [$inst getName]
}
close $clock_file
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_clock.odb

# EXTRACTION
# The database is written first, because extract_parasitics reorders the wires in memory, and a
# database written after it stopped the router with DRT-0206.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
report_stage_timing 5_4_eco_before
