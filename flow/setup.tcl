# FLOORPLAN, WEST TO EAST
# A region holds the logic of the units listed with it, each unit with the share of its cells that
# goes there: a fraction, or a range of a register array whose part of that array sets the share.
# The halves of the slot reader split its status entries as the segment pairs split the channels.
# A column holds macros stacked from the north edge down, each with its orientation. The macro
# pins are on the west edge, so R0 faces west and MY faces east.
set ::floorplan_columns {
  {region host {u_host 1.0 u_engine 1.0 u_context 1.0}}
  {column {u_ctx0 R0 u_ctx1 R0}}
  {column {u_fb0 MY}}
  {region channel {u_pages 1.0 u_refill 1.0 u_bridge 1.0}}
  {column {u_fb1 R0}}
  {column {u_seg0 MY}}
  {region half_a {u_reader {g_entry 0 255}}}
  {column {u_seg1 R0}}
  {column {u_seg2 MY}}
  {region half_b {u_reader {g_entry 256 511}}}
  {column {u_seg3 R0}}
}

# Named spans along the north and south edges, for pins. Each runs from the east edge of its
# first macro to the west edge of its second, so the slot span is the line where u_seg1 meets u_seg2.
set ::floorplan_spans {
  host    {core u_ctx0}
  channel {u_fb0 u_fb1}
  half_a  {u_seg0 u_seg1}
  half_b  {u_seg2 u_seg3}
  slot    {u_seg1 u_seg2}
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The one macro instance under a wrapper, found by name and by its master being a block.
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "wrapper $wrapper holds [llength $found] macros, expected one"
  }
  return [lindex $found 0]
}

# Standard-cell area of a unit, from the unit's instance prefix.
proc unit_area {unit} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [string match "${unit}/*" [$inst getName]]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# A unit's share as given, or the part of a register array's flops with an index in the range.
proc unit_share {unit share} {
  if {[llength $share] == 1} {
    return $share
  }
  lassign $share array first last
  set inside 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${unit}/${array}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index]} {
      incr total
      if {$index >= $first && $index <= $last} { incr inside }
    }
  }
  if {$total == 0} {
    utl::error FLW 909 "no flops of $unit/$array found"
  }
  return [expr {double($inside) / $total}]
}

# West and east end of a named span, in microns, once the macros are placed.
proc span_edges {name} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [dict get $::floorplan_spans $name] west east
  if {$west eq "core"} {
    set x0 [microns [$core xMin]]
  } else {
    set x0 [microns [[[find_macro $west] getBBox] xMax]]
  }
  if {$east eq "core"} {
    set x1 [microns [$core xMax]]
  } else {
    set x1 [microns [[[find_macro $east] getBBox] xMin]]
  }
  return [list $x0 $x1]
}

# Pin groups of the pin order file: edge, span, pitch and the pin names in order.
proc read_pin_order {path} {
  set groups {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "group"} {
      if {[info exists group]} { lappend groups $group }
      set group [list [lindex $line 1] [lindex $line 2] [lindex $line 3] {}]
      continue
    }
    foreach word $line {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lset group 3 end+1 "$bus\[$bit\]"
        }
      } else {
        lset group 3 end+1 $word
      }
    }
  }
  close $channel
  if {[info exists group]} { lappend groups $group }
  return $groups
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Setup at the slow corner and hold at the fast one for each clock, with the worst paths, into
# the stage's reports.
proc report_stage_timing {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]
  foreach clock {clk_core clk_fabric} {
    foreach {check side corner} {setup max slow hold min fast} {
      set worst [[lindex [find_timing_paths -path_group $clock -path_delay $side -corner $corner] 0] slack]
      set ends [find_timing_paths -path_group $clock -path_delay $side -corner $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      set tns 0
      foreach end $ends {
        set tns [expr {$tns + [$end slack]}]
      }
      puts $report [format "%-10s %-5s %-4s worst %8.1f ps  tns %10.1f ps  violations %d" $clock $check $corner \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $tns] [llength $ends]]
    }
  }
  close $report
  set paths $::env(REPORTS_DIR)/${stage}_paths.rpt
  report_checks -path_group clk_core -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $paths
  report_checks -path_group clk_fabric -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $paths
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $paths
}

# Pins split into parts of near equal size by recursive bisection of their cells' locations.
proc split_by_location {pins parts} {
  if {$parts == 1} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [[$pin getInst] getLocation] $axis] $pin]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set first_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $pins]) * $first_parts / $parts)}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_by_location [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}
