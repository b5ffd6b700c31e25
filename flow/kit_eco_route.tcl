utl::set_metrics_stage "kit_eco_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_kit_eco_repaired.odb 6_kit_eco_repaired.sdc
source $::env(FLOW_DIR)/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set changed {}
set changed_file [open $::env(RESULTS_DIR)/6_kit_eco_changed.txt r]
foreach name [split [string trim [read $changed_file]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "changed cell $name is not in the repaired database"
  }
  lappend changed $inst
}
close $changed_file
utl::report "[llength $changed] changed cells"

# ROUTE
# The router connects the nets that lost their wires and keeps the others, though it may move
# wires beside them. If it stops on a pin without an access point (DRT-1231) beside a changed
# cell, the nets of the cells around each changed cell (3 um buckets) lose their wires too, and
# the route runs once more.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_kit_eco_drc.rpt -verbose 1]
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[catch {detailed_route {*}$route_arguments} message]} {
  utl::warn FLW 922 "detailed route stopped ($message), routing the neighbours' nets again"
  set bucket [dbu 3]
  set cells {}
  foreach inst [$block getInsts] {
    lassign [box_centre [$inst getBBox]] x y
    dict lappend cells [list [expr {$x / $bucket}] [expr {$y / $bucket}]] $inst
  }
  set neighbours {}
  foreach inst $changed {
    lassign [box_centre [$inst getBBox]] x y
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$x / $bucket + $dx}] [expr {$y / $bucket + $dy}]]
        if {![dict exists $cells $key]} {
          continue
        }
        foreach near [dict get $cells $key] {
          foreach iterm [$near getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
              dict set neighbours [$net getName] $net
            }
          }
        }
      }
    }
  }
  dict for {name net} $neighbours {
    odb::dbWire_destroy [$net getWire]
  }
  utl::report "[dict size $neighbours] neighbouring nets lost their wires"
  detailed_route {*}$route_arguments
}

# Rerouted long nets can break antenna rules again.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr antenna_rounds
}
if {![design_is_routed]} {
  utl::error FLW 923 "nets left unrouted after the ECO route"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# FINAL VIEWS
# The database is written ahead of the extraction, which rewrites the wires in memory.
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def

# One extraction with the scaled rules serves both corners, each read on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "kit_eco routed"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_kit_eco_routed_electrical.rpt
puts "kit_eco routed: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
  [sta::max_fanout_violation_count] fanout violations"
