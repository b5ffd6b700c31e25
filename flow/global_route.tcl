utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/setup.tcl
# The stock stage scripts bar the flow's cells themselves, and this one must do the same, or repair
# takes the weak xp cells and non-LVT flops that keep_sequential_lvt then swaps back after timing.
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL ROUTE
# The stock stage reroutes after each repair with no leave for overflow, and stops on the few
# overflows that remain. This stage leaves the overflow to the detailed router, and repairs once
# on the routed estimate (below).
apply_routing_layer_adjustments

# CLOCK RULES
# The tree builder gives its root nets and the clock port's buffers double spacing. With a few
# overflows left, the router then takes the rule off one of those nets at a time and starts five
# more rounds, about 15 minutes for each of the nine nets. The rules are taken off beforehand.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# The router's extra rounds (GRT_ROUNDS) move nets off overflowed cells. The route is written
# before the repair, and with GRT_RESUME=1 a later run reads it back instead of routing again.
set segments $::env(RESULTS_DIR)/5_1_grt_rounds.segments
if {[info exists ::env(GRT_RESUME)] && $::env(GRT_RESUME) == 1} {
  if {![file readable $segments]} {
    utl::error FLW 931 "GRT_RESUME is set, but $segments is missing"
  }
  read_global_route_segments $segments
} else {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -congestion_iterations $::env(GRT_ROUNDS) -allow_congestion -verbose
  write_global_route_segments $segments
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_routed

# REPAIR ON THE ROUTED ESTIMATE
# Placement estimates miss the detours of the global route. Hold repair after the tree put a
# delay cell (HB4xp67) ahead of a long net to two segment macros, which the global route then
# made 23 fF: 530 ps of slew and the worst setup path, -160 ps (trial v5 of runs/09). Design
# rules are repaired on the routed estimate, then setup without removing buffers, so that the
# hold buffers stay, then hold; the changed nets are routed again. As in the stock stage, repair
# runs before the incremental route is opened: inside it, each parasitic update searched the
# congested nets again, and repair_design had not passed 6,000 nets after 25 minutes.
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal
repair_hold_with_scan_margin
keep_sequential_lvt 5_1_grt
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# REPAIR ON THE REROUTED ESTIMATE
# The incremental route can send a net that the repair changed on a detour that the repair never
# saw. On run lay2 an AND5x1 then drove 31 fF at 502 ps of slew, and core setup fell from -70 ps
# before the repair to -156 ps after it. The repair and the incremental route are run again, at
# most twice, until setup and hold are met on the new estimate with no slew or capacitance miss.
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -global_routing
  report_stage_timing 5_1_grt_pass$pass
  set setup_worst [sta::worst_slack -max]
  set hold_worst [sta::worst_slack -min]
  set rule_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "grt pass %d: setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" $pass \
    [sta::time_sta_ui $setup_worst] [sta::time_sta_ui $hold_worst] $rule_misses]
  if {$setup_worst >= 0 && $hold_worst >= 0 && $rule_misses == 0} {
    break
  }
  repair_design_helper
  repair_timing_helper -setup -skip_buffer_removal
  repair_hold_with_scan_margin
  keep_sequential_lvt 5_1_grt_pass$pass
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair$pass.rpt
}
estimate_parasitics -global_routing
report_stage_timing 5_1_grt

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
