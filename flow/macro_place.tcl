source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_north [microns [$core yMax]]

# REGION WIDTHS
# The width left beside the macro columns is shared out in proportion to the cell area of each
# region, so that every region starts at the same density.
set columns_width 0
set total_area 0
set region_minimum {}
foreach entry $::floorplan_columns {
  lassign $entry kind contents
  if {$kind eq "column"} {
    set width 0
    foreach {wrapper orientation} $contents {
      set width [expr {max($width, [microns [[[find_macro $wrapper] getMaster] getWidth]])}]
    }
    set columns_width [expr {$columns_width + $width}]
  } else {
    lassign $entry kind name units minimum
    if {$minimum ne ""} {
      dict set region_minimum $name $minimum
    }
    set area 0
    foreach {unit share} $units {
      set area [expr {$area + [unit_share $unit $share] * [unit_area $unit]}]
    }
    dict set region_areas $name $area
    set total_area [expr {$total_area + $area}]
  }
}
if {$total_area <= 0} {
  utl::error FLW 903 "no cells found under the units of the regions"
}
set free_width [expr {[microns [$core dx]] - $columns_width}]

# A region that needs more width than its cells, for its pins, gets its minimum, and the others
# share the rest by area.
set region_widths {}
set shared_width $free_width
set shared_area $total_area
dict for {name area} $region_areas {
  if {[dict exists $region_minimum $name] && $free_width * $area / $total_area < [dict get $region_minimum $name]} {
    dict set region_widths $name [dict get $region_minimum $name]
    set shared_width [expr {$shared_width - [dict get $region_minimum $name]}]
    set shared_area [expr {$shared_area - $area}]
  }
}
dict for {name area} $region_areas {
  if {![dict exists $region_widths $name]} {
    dict set region_widths $name [expr {$shared_width * $area / $shared_area}]
  }
}

# PLACEMENT
# Columns are stacked from the north edge down. place_macro rounds the origin up to the pin
# grid, so each macro is asked for just under a grid step lower and must not stand out.
set x $core_west
foreach entry $::floorplan_columns {
  lassign $entry kind contents
  if {$kind eq "region"} {
    set area [dict get $region_areas $contents]
    set width [dict get $region_widths $contents]
    utl::report [format "region %-8s %8.1f um2 of cells, %6.2f um wide from x %.2f" $contents $area $width $x]
    set x [expr {$x + $width}]
    continue
  }
  set top $core_north
  set column_east $x
  foreach {wrapper orientation} $contents {
    set macro [find_macro $wrapper]
    set height [microns [[$macro getMaster] getHeight]]
    set y [expr {$top - $height - 0.047}]
    # The grid rounding adds up along the row and can take the east column a grid step past the
    # core, so a macro is asked for no further east than its width and a grid step allow.
    set width [microns [[$macro getMaster] getWidth]]
    set x_macro [expr {min($x, [microns [$core xMax]] - $width - 0.047)}]
    place_macro -macro_name [$macro getName] -location [list $x_macro $y] -orientation $orientation
    set box [$macro getBBox]
    if {[$box yMax] > [$core yMax]} {
      utl::error FLW 904 "[$macro getName] stands [microns [expr {[$box yMax] - [$core yMax]}]] um above the core"
    }
    set top [microns [$box yMin]]
    set column_east [expr {max($column_east, [microns [$box xMax]])}]
  }
  set x $column_east
}

if {$x > [microns [$core xMax]] + 0.001} {
  utl::error FLW 905 "macro columns end at x $x, past the core"
}

# FENCES
build_fences
