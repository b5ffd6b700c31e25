source $::env(FLOW_DIR)/setup.tcl

# OUTLINE
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::report [format "core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area $utilization]

# MACRO FIT
# Every column stands flush with the north edge, and the strip under it carries the slot nets.
set tallest 0
set columns_width 0
foreach entry $::floorplan_columns {
  lassign $entry kind contents
  if {$kind ne "column"} continue
  set height 0
  set width 0
  foreach {wrapper orientation} $contents {
    set master [[find_macro $wrapper] getMaster]
    set height [expr {$height + [microns [$master getHeight]]}]
    set width [expr {max($width, [microns [$master getWidth]])}]
  }
  set tallest [expr {max($tallest, $height)}]
  set columns_width [expr {$columns_width + $width}]
}
if {$core_height - $tallest < 10 || $core_width - $columns_width < 100} {
  utl::error FLW 902 [format "macros do not fit: columns %.1f x %.1f um in a core of %.1f x %.1f um" \
    $columns_width $tallest $core_width $core_height]
}
utl::report [format "strip under the macros %.2f um, logic width %.2f um" \
  [expr {$core_height - $tallest}] [expr {$core_width - $columns_width}]]
