source $::env(FLOW_DIR)/setup.tcl

# CLOCK DRIVERS
# Legalization after the tree can push a tree buffer far from the sinks that it drives: two
# level-7 drivers of run v4 stood 63 and 94 um from their leaves, and those leaves carried most
# of the hold misses. Such drivers go back to their sinks' centre before repair.
if {[llength [pull_clock_drivers 40]] > 0} {
  detailed_placement
}

# SCAN ORDER
restitch_chains_by_clock_tree $::env(REPORTS_DIR)/scan_chains.txt $::env(SCAN_RESTITCH_WINDOW)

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
# DESIGN RULES
# The clock-gate clones share their gates' enable nets, which placement repaired before they
# existed: 4,324 ENA pins were over the slew limit at SS in run v4c. Case analysis holds scan_en
# and test_mode constant in this SDC, so repair would leave their nets alone, though they switch
# in the tester's modes: the port drove the top of the scan-enable tree with up to 1.2 ns of slew,
# and test_mode its reset bypass with 1.4 ns (placement estimate on the tree of trial v5c).
# Repair runs with their case analysis lifted, and the SDC's values come back after it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper -setup
repair_hold_with_scan_margin -max_buffer_percent 30
keep_sequential_lvt 4_cts
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_cts
