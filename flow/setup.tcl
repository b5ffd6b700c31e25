# FLOORPLAN, WEST TO EAST
# A region holds the logic of the units listed with it, each unit with the share of its cells that
# goes there: a fraction, or a range of a register array whose part of that array sets the share.
# Each half of the slot reader is a block of its status entries, for the channels of its segment pair.
# A column holds macros stacked from the north edge down, each with its orientation. The macro
# pins are on the west edge, so R0 faces west and MY faces east.
set ::floorplan_columns {
  {column {u_ctx0 MY u_ctx1 MY}}
  {region host {u_host 1.0 u_context 1.0} 52}
  {column {u_fb0 MY}}
  {region channel {u_engine 1.0 u_bridge 1.0 u_pages 1.0 u_refill 1.0}}
  {column {u_fb1 R0}}
  {column {u_seg0 MY}}
  {region half_a {u_reader/u_half_a 1.0}}
  {column {u_seg1 R0}}
  {column {u_seg2 MY}}
  {region half_b {u_reader/u_half_b 1.0}}
  {column {u_seg3 R0}}
}

# Named spans along the north and south edges, for pins. Each runs from the east edge of its
# first macro to the west edge of its second, so the slot span is the line where u_seg1 meets u_seg2.
set ::floorplan_spans {
  host    {u_ctx0 u_fb0}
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

# The unit that owns an instance: the first level of its name, or top for the top level's cells.
proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# Nets with pins on both sides of each macro column, counted by the units that own their pins.
# Over a column only M6 runs east to west, so these nets decide the horizontal demand there.
proc report_column_crossings {path} {
  set block [ord::get_db_block]
  set columns {}
  foreach entry $::floorplan_columns {
    lassign $entry kind contents
    if {$kind ne "column"} continue
    set west {}
    set east {}
    set names {}
    foreach {wrapper orientation} $contents {
      set box [[find_macro $wrapper] getBBox]
      lappend west [$box xMin]
      lappend east [$box xMax]
      lappend names $wrapper
    }
    lappend columns [list [join $names +] [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$east] \
      [tcl::mathfunc::min {*}[lmap wrapper $names { [[find_macro $wrapper] getBBox] yMin }]]]
  }

  # Macros that touch are one obstacle.
  set merged {}
  foreach column $columns {
    lassign $column name west east south
    if {[llength $merged] > 0 && abs($west - [lindex $merged end 2]) <= 1} {
      lassign [lindex $merged end] last_name last_west last_east last_south
      lset merged end [list $last_name+$name $last_west $east [expr {min($south, $last_south)}]]
    } else {
      lappend merged $column
    }
  }
  set columns $merged

  # East-west tracks for a net that crosses a column: M4 and M6 in the strip below it, and M6 over
  # it. The M6 straps take 0.672 um of every 5.4 um.
  set core [$block getCoreArea]
  set m6_free [expr {1 - 0.672 / 5.4}]
  set totals {}
  set owners {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set units {}
    foreach iterm [$net getITerms] {
      # A macro pin counts just outside the edge that it faces, so that a net that must go round
      # the column to reach it is counted.
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set x [lindex [box_centre [$iterm getBBox]] 0]
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 1000 : [$box xMax] + 1000}]
      } else {
        lappend xs [lindex [box_centre [[$iterm getInst] getBBox]] 0]
      }
      dict set units [unit_of [[$iterm getInst] getName]] 1
    }
    foreach bterm [$net getBTerms] {
      lappend xs [lindex [box_centre [$bterm getBBox]] 0]
      dict set units port 1
    }
    if {[llength $xs] < 2} continue
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set key [join [lsort [dict keys $units]] +]
    foreach column $columns {
      lassign $column name west east
      if {$low < $west && $high > $east} {
        dict incr totals $name
        dict incr owners [list $name $key]
      }
    }
  }
  set report [open $path w]
  puts $report [format "%-14s %10s %10s %8s %8s %6s  %s" column "west um" "east um" nets tracks use "owners of the pins"]
  foreach column $columns {
    lassign $column name west east south
    set strip [microns [expr {$south - [$core yMin]}]]
    set over [microns [expr {[$core yMax] - $south}]]
    set tracks [expr {int($strip / 0.048 + ($strip + $over) / 0.064 * $m6_free)}]
    set total [expr {[dict exists $totals $name] ? [dict get $totals $name] : 0}]
    set mine {}
    dict for {pair count} $owners {
      if {[lindex $pair 0] eq $name} {
        lappend mine [lindex $pair 1] $count
      }
    }
    set top {}
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $mine] {
      if {[llength $top] >= 16} break
      lappend top "$key $count"
    }
    puts $report [format "%-14s %10.2f %10.2f %8d %8d %5.1f%%  %s" $name [microns $west] [microns $east] $total $tracks \
      [expr {100.0 * $total / $tracks}] [join $top ", "]]
  }
  close $report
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

# Pins split into groups of at most count pins whose locations span at most span dbu (width plus
# height), by halving each group along its longer side.
proc split_by_spread {pins count span} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || ([llength $pins] <= $count && $width + $height <= $span)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [[$pin getInst] getLocation] $axis] $pin]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set cut [expr {[llength $sorted] / 2}]
  return [concat [split_by_spread [lrange $sorted 0 [expr {$cut - 1}]] $count $span] \
    [split_by_spread [lrange $sorted $cut end] $count $span]]
}

# West and east edge of each region, in dbu, from the macro columns on either side.
proc region_edges {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set edges {}
  set east [$core xMin]
  set open ""
  foreach entry $::floorplan_columns {
    lassign $entry kind contents
    if {$kind eq "region"} {
      set open $contents
      continue
    }
    set west [$core xMax]
    set column_east [$core xMin]
    foreach {wrapper orientation} $contents {
      set box [[find_macro $wrapper] getBBox]
      set west [expr {min($west, [$box xMin])}]
      set column_east [expr {max($column_east, [$box xMax])}]
    }
    if {$open ne ""} {
      dict set edges $open [list $east $west]
      set open ""
    }
    set east $column_east
  }
  if {$open ne ""} {
    dict set edges $open [list $east [$core xMax]]
  }
  return $edges
}

# The cells of a unit that go to a region: all of them, or those of a register array's range.
proc region_members {unit share} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || ![string match "${unit}/*" $name]} continue
    if {[llength $share] == 1} {
      lappend members $inst
    } else {
      lassign $share array first last
      if {[regexp "^${unit}/${array}\\\\?\\\[(\\d+)\\\\?\\\]" $name -> index] && $index >= $first && $index <= $last} {
        lappend members $inst
      }
    }
  }
  return $members
}

# Fences that span several regions and columns: the west end (the core or a macro's west edge),
# the east end (a macro's east edge or the core) and the units inside. Over a macro the fence only
# keeps other units' cells away from the macro's neighbours.
set ::fence_spans {
  reader {u_seg0 core {u_reader 1.0}}
}

# Exclusive fences over the region columns. The host and channel fences take the full core height.
# The fences of the two halves stop at the foot of the macros, so that the slot reader's own
# pipeline, which belongs to neither half, has the strip below them, next to the slot pins.
set ::fences_above_strip {half_a half_b}

proc build_fences {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set strip_top [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
    }
  }
  set edges [region_edges]
  set fenced [split [expr {[info exists ::env(KEMI_FENCES)] ? $::env(KEMI_FENCES) : ""}] ", "]
  foreach entry $::floorplan_columns {
    lassign $entry kind name units
    if {$kind ne "region" || $name ni $fenced} continue
    lassign [dict get $edges $name] west east
    set south [expr {$name in $::fences_above_strip ? $strip_top : [$core yMin]}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $west $south $east [$core yMax]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach {unit share} $units {
      foreach inst [region_members $unit $share] {
        $group addInst $inst
        incr count
      }
    }
    utl::report [format "fence %-8s x %.2f to %.2f um, %d cells" $name [microns $west] [microns $east] $count]
  }
  dict for {name span} $::fence_spans {
    if {$name ni $fenced} continue
    lassign $span from to units
    set west [expr {$from eq "core" ? [$core xMin] : [[[find_macro $from] getBBox] xMin]}]
    set east [expr {$to eq "core" ? [$core xMax] : [[[find_macro $to] getBBox] xMax]}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $west [$core yMin] $east [$core yMax]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach {unit share} $units {
      foreach inst [region_members $unit $share] {
        $group addInst $inst
        incr count
      }
    }
    utl::report [format "fence %-8s x %.2f to %.2f um, %d cells" $name [microns $west] [microns $east] $count]
  }
}

# The fences guide global placement only. Legalization inside them failed (DPL-0017 on a channel
# flop, and 340 buffers over the macros out of its reach), and later buffers join no group.
proc remove_fences {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# A buffer tree for a net that repair leaves alone because case analysis holds it constant. Each
# level splits the loads by location into groups of at most the fanout, each behind one buffer at
# the group's centre, until the root drives no more than the fanout.
proc build_buffer_tree {net master fanout prefix} {
  set block [ord::get_db_block]
  set level 0
  set added 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $fanout} break
    set parts [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set part 0
    foreach group [split_by_location $loads $parts] {
      set name "${prefix}_${level}_$part"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      set x 0
      set y 0
      foreach load $group {
        $load disconnect
        $load connect $output
        lassign [box_centre [[$load getInst] getBBox]] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr part
      incr added
    }
    incr level
  }
  utl::report "[$net getName]: $added buffers in $level levels"
}

# Clock buffers that drive several sinks but stand far outside their sinks' box, moved to the
# sinks' centre for the next legalization. Legalization after the tree pushed two level-7
# drivers out of the frame-buffer macro onto its far edge, 80 um from their 13 leaves each, and
# their slow leaves then carried most of the hold misses.
proc pull_clock_drivers {distance} {
  set limit [dbu $distance]
  set moved {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set driver_x $x
        set driver_y $y
      } else {
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver eq "NULL" || [llength $xs] < 2 || ![string match clkbuf_* [$driver getName]]
        || [$driver getPlacementStatus] ne "PLACED"} {
      continue
    }
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set south [tcl::mathfunc::min {*}$ys]
    set north [tcl::mathfunc::max {*}$ys]
    set off [expr {max($west - $driver_x, $driver_x - $east, 0) + max($south - $driver_y, $driver_y - $north, 0)}]
    if {$off <= $limit} {
      continue
    }
    set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set box [$driver getBBox]
    $driver setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    utl::report "clock driver [$driver getName] moved [format %.1f [microns $off]] um to its [llength $xs] sinks"
    lappend moved $driver
  }
  return $moved
}

# Hold repair with a smaller margin on the scan inputs. An SI pin takes its chain neighbour's
# output over a short local wire, yet with the 10 ps margin nearly every hold buffer of trial v5c
# (13,749 of 14,249) stood in front of one. Functional paths are repaired to the full margin first,
# with the SI pins set aside by a hold exception that is taken off right after; then every endpoint
# is repaired to SCAN_HOLD_SLACK_MARGIN. A miss left after routing goes to the ECO stage.
proc repair_hold_with_scan_margin {args} {
  set scan_inputs [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SI"]
  set_false_path -hold -to $scan_inputs
  repair_timing_helper -hold {*}$args
  unset_path_exceptions -hold -to $scan_inputs
  set margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(SCAN_HOLD_SLACK_MARGIN)
  repair_timing_helper -hold {*}$args
  set ::env(HOLD_SLACK_MARGIN) $margin
}

# The plan keeps every flop, latch and clock gate LVT. DONT_USE_CELLS bars the other flavours, yet
# the clean build of commit d0d1a9a ended with one RVT scan flop (u_host/stop_valid, SDFHx2_R),
# from a repair step that did not honour the list. After each repair, any sequential cell of
# another flavour is put back on its LVT twin, which has the same footprint and pins, and each one
# is named in the log so that the step is known.
proc keep_sequential_lvt {step} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^((?:SDF|DFF|DLL|DHL|ICG)[A-Za-z0-9]*_ASAP7_75t_)(R|SL)$} $name -> stem flavour]} {
      continue
    }
    set twin [$db findMaster ${stem}L]
    if {$twin eq "NULL"} {
      error "keep_sequential_lvt: no LVT twin of $name for [$inst getName]"
    }
    puts "keep_sequential_lvt $step: [$inst getName] $name -> ${stem}L"
    $inst swapMaster $twin
    incr swapped
  }
  puts "keep_sequential_lvt $step: $swapped sequential cells put back on LVT"
  return $swapped
}

# Clock path of a flop from the root down, as a sort key: each driver's x position and name, and
# the flop's own x last. With descending set, positions count from the east.
proc clock_path_key {flop descending} {
  set key {}
  set net [[$flop findITerm CLK] getNet]
  set seen 0
  while {$net ne "NULL" && $seen < 40} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    lassign [$driver getLocation] x y
    set position [expr {$descending ? 10000000 - $x : $x}]
    set key [linsert $key 0 [format %08d $position] [$driver getName]]
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} break
    set net $input
    incr seen
  }
  lassign [$flop getLocation] x y
  lappend key [format %08d [expr {$descending ? 10000000 - $x : $x}]]
  return [join $key " "]
}


# The chains again in an order that keeps neighbours on near branches of the clock tree. Hold on
# a scan input is judged with the clock path that the two flops do not share derated by 5% each
# way, so a link between distant branches of a 600 ps tree missed hold by up to 30 ps and took a
# hold buffer. Within each window of consecutive flops, each half of a chain takes its flops in
# the order of a walk of the tree, with the branches of each node taken west to east (east to
# west on the way back). The last flop of a chain stays last, since the stitch chose it to end
# the chain. The chain report is written again in the new order.
proc restitch_chains_by_clock_tree {path window} {
  set block [ord::get_db_block]
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set report [open $path w]
  set before 0
  set after 0
  foreach line $lines {
    set fields [split $line " "]
    if {[lindex $fields 0] ne "chain" || [lindex $fields 4] ne "flops:"} continue
    lassign $fields - index clock count
    set names [lrange $fields 5 end]
    set flops [lmap name $names { $block findInst $name }]
    set last [lindex $flops end]
    set body [lrange $flops 0 end-1]
    set half [expr {[llength $body] / 2}]
    set order {}
    set position 0
    foreach flop $body {
      set descending [expr {$position >= $half}]
      lappend keyed($descending,[expr {$position / $window}]) [list [clock_path_key $flop $descending] $flop]
      incr position
    }
    for {set group 0} {$group * $window < [llength $body]} {incr group} {
      foreach descending {0 1} {
        if {![info exists keyed($descending,$group)]} continue
        foreach entry [lsort -index 0 $keyed($descending,$group)] {
          lappend order [lindex $entry 1]
        }
      }
    }
    array unset keyed
    lappend order $last

    # Neighbours on one clock net, before and after
    foreach list [list $flops $order] counter {before after} {
      set previous ""
      foreach flop $list {
        if {$previous ne "" && [[$flop findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
          incr $counter
        }
        set previous $flop
      }
    }

    # Each SI moves to the QN net of its new predecessor. A buffer that drove only the old scan
    # input goes with it.
    set source [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $order {
      set si [$flop findITerm SI]
      set old [$si getNet]
      if {$old ne $source} {
        $si disconnect
        $si connect $source
        remove_unloaded_buffers $old
      }
      set source [[$flop findITerm QN] getNet]
    }
    puts $report "chain $index $clock [llength $order] flops: [join [lmap flop $order { $flop getName }] { }]"
  }
  close $report
  utl::report "scan chains in clock-tree order: $before links on one clock net before, $after after"
}

# Buffers left without a load, from the net up.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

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

# Global-route layer adjustments of the platform, then the flow's own (GRT_LAYER_ADJUSTMENTS), for
# every stage that routes globally.
proc apply_routing_layer_adjustments {} {
  source $::env(FASTROUTE_TCL)
  foreach {layer adjustment} [expr {[info exists ::env(GRT_LAYER_ADJUSTMENTS)] ? $::env(GRT_LAYER_ADJUSTMENTS) : {}}] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
