utl::set_metrics_stage "eco_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_4_eco_repaired.sdc
source $::env(FLOW_DIR)/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set ::changed_insts {}
set changed_file [open $::env(RESULTS_DIR)/5_4_eco_changed.txt r]
foreach name [split [string trim [read $changed_file]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 911 "changed cell $name is not in the repaired database"
  }
  lappend ::changed_insts $inst
}
close $changed_file
utl::report "[llength $::changed_insts] changed cells"

# The router can stop on a pin without an access point (DRT-1231) beside a changed cell, on a net
# that kept its wires. The wires of every net of the cells around a changed cell (3 um buckets)
# are then removed as well, and the route runs once more on their guides.
proc route_changed_nets {round} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/${round}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  if {![catch {detailed_route {*}$arguments} message]} {
    return
  }
  utl::warn FLW 910 "detailed route of $round stopped ($message), routing the neighbours' nets again"
  set block [ord::get_db_block]
  set bucket [dbu 3]
  set cells {}
  foreach inst [$block getInsts] {
    lassign [box_centre [$inst getBBox]] x y
    dict lappend cells [list [expr {$x / $bucket}] [expr {$y / $bucket}]] $inst
  }
  set neighbours {}
  foreach inst $::changed_insts {
    lassign [box_centre [$inst getBBox]] x y
    set column [expr {$x / $bucket}]
    set row [expr {$y / $bucket}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {![dict exists $cells $key]} {
          continue
        }
        foreach near [dict get $cells $key] {
          foreach iterm [$near getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set neighbours [$net getName] $net
            }
          }
        }
      }
    }
  }
  set cut 0
  dict for {name net} $neighbours {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cut
    }
  }
  utl::report "[dict size $neighbours] neighbouring nets, $cut detailed wires removed"
  detailed_route {*}$arguments
}

# ROUTE
route_changed_nets 5_4_eco

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  incr antenna_rounds
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Each corner reads the extracted parasitics on its own, since one read serves only the first
# corner and leaves fast-corner hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_stage_timing 5_4_eco
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
