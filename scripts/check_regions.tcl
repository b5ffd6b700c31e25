set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {![info exists ::env(REGIONS_DB)] || ![file readable $::env(REGIONS_DB)]} {
  puts "FAIL check-regions: database [expr {[info exists ::env(REGIONS_DB)] ? $::env(REGIONS_DB) : {unset}}] is missing"
  exit 1
}
read_db $::env(REGIONS_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(u_\w+)[./]} [$inst getName] -> wrapper]} {
    set macro($wrapper) $inst
  }
}

# UNIT REGIONS
# The logic of each unit stands in its column between the macros (the plan, section Macro
# placement): the host units between the context column and u_fb0, the channel units between the
# frame buffers, and each half of the status entries between its segment macros. A cell counts by
# its centre, with 1 um of play. Buffers that timing repair made on a unit's nets carry its name
# too, but stand where their nets run, so they are counted and not judged.
set regions {
  host    {u_ctx0 u_fb0}  {u_host u_context}                   {}
  channel {u_fb0 u_fb1}   {u_engine u_pages u_refill u_bridge} {}
  half_a  {u_seg0 u_seg1} {u_reader}                           u_half_a
  half_b  {u_seg2 u_seg3} {u_reader}                           u_half_b
}
set play [expr {round([$block getDbUnitsPerMicron])}]
foreach {region edges units entries} $regions {
  lassign $edges left right
  if {($left ne "" && ![info exists macro($left)]) || ![info exists macro($right)]} {
    fail "macros of region $region are missing"
    continue
  }
  set region_west [expr {$left eq "" ? [$core xMin] : [[$macro($left) getBBox] xMax]}]
  set region_east [[$macro($right) getBBox] xMin]
  set held 0
  set strays 0
  set repair_outside 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![regexp {^(u_\w+)/} $inst_name -> unit] || $unit ni $units} continue
    if {$entries ne "" && ![string match "u_reader/$entries/*" $inst_name]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set inside [expr {$x >= $region_west - $play && $x <= $region_east + $play}]
    if {[regexp {/(place|rebuffer|split|wire|hold|max_length)\d+$} $inst_name]} {
      incr repair_outside [expr {!$inside}]
      continue
    }
    incr held
    if {!$inside} {
      incr strays
    }
  }
  if {$held == 0} {
    fail "region $region holds no cells of its units"
  } elseif {$strays} {
    fail "$strays of the $held cells of region $region stand outside its column"
  }
  puts [format "region %-8s %6d cells, %d outside, x %.1f to %.1f um, %d repair buffers outside" \
    $region $held $strays [microns $region_west] [microns $region_east] $repair_outside]
}

if {[llength $failures]} {
  foreach message $failures {
    puts "FAIL check-regions: $message"
  }
  exit 1
}
puts "PASS check-regions: every unit cell stands in its column"
