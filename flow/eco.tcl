utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Master and location of every cell, to find what a round changed.
proc snapshot_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Cells that kept their master are locked, so that legalization moves only what the round made
# or moved. A net then loses its detailed wires when one of its cells is new, resized or moved,
# and the router connects it again from fresh guides.
proc settle_changed_cells {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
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

  set changed {}
  set ::changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    lappend ::changed_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  set cut 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cut
    }
  }
  utl::report "[dict size $changed] nets touched, $cut detailed wires removed"
}

# Each corner reads the extracted parasitics on its own, since one read serves only the first
# corner and leaves fast-corner hold a few ps off.
proc extract_both_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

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

extract_both_corners $::env(RESULTS_DIR)/5_4_eco_before.spef
report_stage_timing 5_4_eco_before

# REPAIR
# The scan ports are joined to their chains after the flow has buffered the ports, so they meet
# a flop with no buffer between. Each gets a buffer of its own, so that the flop's functional
# loads keep their wire. Slew and capacitance are repaired next, then setup without removing
# buffers, so that the hold buffers stay, then hold.
set before [snapshot_cells]
global_route -start_incremental
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {![string match scan_* $port] || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  regsub -all {\W+} $port _ stem
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$stem]
  set new_net [odb::dbNet_create $block port_buffer_${stem}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  } else {
    $bterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  }
  lassign [box_centre [$bterm getBBox]] x y
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getBBox] getDX])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getBBox] getDY])}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
global_connect
utl::report "$port_buffers port buffers added"
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal
repair_hold_with_scan_margin
keep_sequential_lvt 5_4_eco
settle_changed_cells $before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_5_4_eco.rpt

# The detailed route runs in a process of its own (flow/eco_route.tcl). Beside this session's
# timing graph and both corners' parasitics, its first round outgrew the machine's memory.
set changed_file [open $::env(RESULTS_DIR)/5_4_eco_changed.txt w]
foreach inst [concat $clock_changed $::changed_insts] {
  puts $changed_file [$inst getName]
}
close $changed_file
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_repaired.sdc
