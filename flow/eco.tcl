utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_clock.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/setup.tcl
# The stock stage scripts bar the flow's cells themselves, and this one must do the same, or repair
# takes the weak xp cells and non-LVT flops that keep_sequential_lvt then swaps back after timing.
set_dont_use $::env(DONT_USE_CELLS)
apply_routing_layer_adjustments
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The parasitics come from flow/eco_extract.tcl, which extracted the wires of this database after
# writing it. Each corner reads them on its own, since one read serves only the first corner and
# leaves fast-corner hold a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
set clock_changed {}
set clock_file [open $::env(RESULTS_DIR)/5_4_eco_clock_changed.txt r]
foreach name [split [string trim [read $clock_file]] "\n"] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend clock_changed $inst
  }
}
close $clock_file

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
