source $::env(FLOW_DIR)/setup.tcl

# SETUP REPAIR
# Hold waits for the clock tree.
repair_timing_helper -setup
keep_sequential_lvt 3_place
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TIMING AT SS
report_stage_timing 3_place
report_column_crossings $::env(REPORTS_DIR)/3_place_crossings.rpt

# PICTURE
# Cell outlines by unit, macros and signal pins, for flow/picture.py.
set block [ord::get_db_block]
set cells [open $::env(RESULTS_DIR)/3_place_cells.txt w]
set die [$block getDieArea]
puts $cells "outline die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $cells "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } elseif {[$master getName] ne $::env(TAP_CELL_NAME)} {
    puts $cells "cell [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  puts $cells "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $cells
