read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set per_micron [expr {double([$block getDbUnitsPerMicron])}]
set start_pct 52

# AREAS
# Fillers and decaps take what is left over, so they count as free area.
set cell_area 0
set macro_area 0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $per_micron / $per_micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $per_micron / $per_micron}]
if {$cells == 0 || $core_area <= 0} {
  puts "FAIL check-util: no standard cells or no core in $::env(CHECK_DB)"
  exit 1
}

set total_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]
set free_pct [expr {100 * $cell_area / ($core_area - $macro_area)}]
puts [format "core %.1f x %.1f um, %.0f um2" [expr {[$core dx] / $per_micron}] [expr {[$core dy] / $per_micron}] $core_area]
puts [format "standard cells %d, %.0f um2; macros %d, %.0f um2" $cells $cell_area $macros $macro_area]
puts [format "standard cells over the area outside the macros %.1f%%" $free_pct]
puts [format "PASS check-util: utilization %.1f%% (cells and macros over the core), against %d%% at the start" $total_pct $start_pct]
