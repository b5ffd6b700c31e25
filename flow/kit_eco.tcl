utl::set_metrics_stage "kit_eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/setup.tcl

# START DATABASE
# The first sign-off database is read where its own variant left it. Its banned cells are replaced
# before any Liberty is read, because swapMaster crashes in the timer's callback when the old
# master has no Liberty cell, as a banned cell has none in the updated kit.
read_db $::env(KIT_ECO_START)
apply_routing_layer_adjustments
set block [ord::get_db_block]
set db [ord::get_db]

# Every cell that was added, removed, resized or moved since the snapshot goes to the change list.
proc record_changes {before reason} {
  set after [snapshot_cells]
  set count 0
  dict for {name cell} $after {
    lassign $cell master location
    if {![dict exists $before $name]} {
      puts $::change_list "$name\t-\t$master\t$reason"
    } else {
      lassign [dict get $before $name] old_master old_location
      if {$old_master eq $master && $old_location eq $location} {
        continue
      }
      set why [expr {$old_master eq $master ? "$reason, moved" : $reason}]
      puts $::change_list "$name\t$old_master\t$master\t$why"
    }
    incr count
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      puts $::change_list "$name\t[lindex $cell 0]\t-\t$reason"
      incr count
    }
  }
  utl::report "$reason: $count cells changed"
  return $after
}

# The violation counts are valid only after report_check_types has run.
proc report_kit_timing {stage} {
  puts "kit_eco $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_kit_eco_${stage}_electrical.rpt
  puts "kit_eco $stage: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
    [sta::max_fanout_violation_count] fanout violations"
}

# CHANGE LIST
set change_list [open $::env(RESULTS_DIR)/kit_eco_changes.txt w]
puts $change_list "instance\told_cell\tnew_cell\treason"

# INCREMENTAL SESSION
# Fill is placed again after the route (flow/kit_eco_route.tcl).
remove_fillers
set start [snapshot_cells]
global_route -start_incremental

# BANNED CELLS
set replacements {}
set replacement_file [open $::env(KIT_DIR)/replacements.txt r]
foreach line [split [string trim [read $replacement_file]] "\n"] {
  lassign [split $line "\t"] banned allowed ban rule
  dict set replacements $banned [list $allowed "banned ($ban), $rule"]
}
close $replacement_file

set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $replacements $master]} {
    continue
  }
  lassign [dict get $replacements $master] allowed reason
  set new_master [$db findMaster $allowed]
  if {$new_master eq "NULL"} {
    utl::error FLW 920 "replacement $allowed of [$inst getName] ($master) has no LEF in the database"
  }
  $inst swapMaster $new_master
  puts $change_list "[$inst getName]\t$master\t$allowed\t$reason"
  incr replaced
}
utl::report "$replaced banned cells replaced"

# TIMING WITH THE UPDATED KIT
# Liberty copies of both corners (CORNERS and their lists) and the scaled layer RC
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc [file rootname $::env(KIT_ECO_START)].sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The routed wires of the start are extracted with the scaled rules in a process of their own
# (flow/kit_eco_extract.tcl). Run in this session, extract_parasitics changed the wires in memory,
# and the route of the written database stopped on broken nets (DRT-0206) with 4,708 violations
# on the flow's gcd example, with no cell changed. Repair times untouched nets from the start's
# parasitics and estimates the nets that it makes.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_kit_eco_start.spef
}
set before [snapshot_cells]
report_kit_timing replaced

# REPAIR
# Sizing and buffering only: no pin swaps, no cloned gates, and no buffer removal, so that the
# first sign-off's hold buffers stay.
repair_design_helper
set before [record_changes $before "slew and capacitance repair"]
repair_timing_helper -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set before [record_changes $before "setup repair"]
# The scan margin step needs SI pins, so a block without scan gets plain hold repair.
if {[llength [get_pins -quiet -of_objects [all_registers -cells] -filter "lib_pin_name == SI"]] > 0} {
  repair_hold_with_scan_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
} else {
  repair_timing_helper -hold -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
set before [record_changes $before "hold repair"]
keep_sequential_lvt kit_eco
set before [record_changes $before "sequential cell back to LVT"]
report_kit_timing repaired

# LEGALIZATION
# Cells that kept their master and place are locked, so that only new and changed cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [dict get $before $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set before [record_changes $before "legalization"]
close $change_list

# TOUCHED NETS
# Every net of a new, replaced, resized or moved cell loses its detailed wires and is routed
# again from fresh guides.
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [dict get $before $name]} {
    continue
  }
  lappend changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set cut 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cut
  }
}
utl::report "[llength $changed] changed cells, [dict size $touched] nets touched, $cut detailed wires removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_6_kit_eco.rpt

set changed_file [open $::env(RESULTS_DIR)/6_kit_eco_changed.txt w]
puts $changed_file [join $changed "\n"]
close $changed_file
orfs_write_db $::env(RESULTS_DIR)/6_kit_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_kit_eco_repaired.sdc
