# Holds the placed block and the flow settings to the floorplan and scan targets of the
# specification. Run in openroad with CHECK_FLOORPLAN (the floorplan database before taps),
# CHECK_PLACED (a placed database), CHECK_CONFIG (flow/config.mk) and CHECK_PIN_ORDER set.
set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# FLOW SETTINGS
set settings {}
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
foreach {name expected} {DIE_AREA {0 0 484.875 124.219} CORE_AREA {2.052 2.160 482.868 122.040} MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    fail "setting $name is [expr {[dict exists $settings $name] ? [dict get $settings $name] : {unset}}], expected $expected"
  }
}
set halo_x [expr {[dict exists $settings MACRO_ROWS_HALO_X] ? [dict get $settings MACRO_ROWS_HALO_X] : 0}]
set halo_y [expr {[dict exists $settings MACRO_ROWS_HALO_Y] ? [dict get $settings MACRO_ROWS_HALO_Y] : 0}]
if {$halo_x < 1.0 || $halo_y < 1.0} {
  fail "macro keep-out is $halo_x x $halo_y um, expected at least 1 um each way"
}

# UTILIZATION AT FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
set block [[$floorplan_db getChip] getBlock]
set per_micron [expr {double([$block getDbUnitsPerMicron])}]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $per_micron / $per_micron}]
}
set core [$block getCoreArea]
set utilization [expr {100 * $area * $per_micron * $per_micron / ([$core dx] * [$core dy])}]
# The outline is fixed since the freeze, so the design may only fill it further.
if {$utilization < 50.5} {
  fail [format "utilization at floorplan is %.1f%%, so the fixed outline is larger than 52%% at the freeze needs" $utilization]
}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - 4) > 0.1} {
  fail [format "core outline is %.2f:1, expected 4:1" $ratio]
}
set die [$block getDieArea]
set die_area [expr {[$die dx] * [$die dy] / $per_micron / $per_micron}]
if {$die_area > 60300} {
  fail [format "die area is %.0f um2, at most 60,300 um2" $die_area]
}
puts [format "floorplan: die %.0f um2, core %.1f x %.1f um, utilization %.1f%%" $die_area [expr {[$core dx] / $per_micron}] [expr {[$core dy] / $per_micron}] $utilization]

read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# MACROS, WEST TO EAST
# Each group stands flush with the north edge, stacked from the top, and touches the next group
# where the plan has them back to back. u_ctx0 is flush with the west edge and u_seg3 with the east edge.
set plan {
  {{u_ctx0 MY} {u_ctx1 MY}}
  {{u_fb0 MY}}
  {{u_fb1 R0}}
  {{u_seg0 MY}}
  {{u_seg1 R0}}
  {{u_seg2 MY}}
  {{u_seg3 R0}}
}
set back_to_back {{u_fb1 u_seg0} {u_seg1 u_seg2}}
set tolerance 50
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(u_\w+)[./]} [$inst getName] -> wrapper]} {
    set macro($wrapper) $inst
  }
}
set west [$core xMin]
foreach group $plan {
  set top [$core yMax]
  foreach entry $group {
    lassign $entry wrapper orientation
    if {![info exists macro($wrapper)]} {
      fail "macro $wrapper is missing"
      continue
    }
    set box [$macro($wrapper) getBBox]
    if {[$macro($wrapper) getOrient] ne $orientation} {
      fail "macro $wrapper is [$macro($wrapper) getOrient], expected $orientation"
    }
    if {abs([$box yMax] - $top) > $tolerance} {
      fail "macro $wrapper top is [microns [expr {$top - [$box yMax]}]] um below its place at the north edge"
    }
    if {[$box xMin] < $west} {
      fail "macro $wrapper is out of the west to east order"
    }
    set top [$box yMin]
    set east [$box xMax]
  }
  set west $east
}
foreach pair $back_to_back {
  lassign $pair left right
  if {[info exists macro($left)] && [info exists macro($right)]} {
    set gap [expr {[[$macro($right) getBBox] xMin] - [[$macro($left) getBBox] xMax]}]
    if {abs($gap) > $tolerance} {
      fail "macros $left and $right stand [microns $gap] um apart, expected back to back"
    }
  }
}
if {[info exists macro(u_ctx0)] && abs([[$macro(u_ctx0) getBBox] xMin] - [$core xMin]) > $tolerance} {
  fail "macro u_ctx0 is not flush with the west edge"
}
if {[info exists macro(u_seg3)] && abs([$core xMax] - [[$macro(u_seg3) getBBox] xMax]) > $tolerance} {
  fail "macro u_seg3 is not flush with the east edge"
}

# KEEP-OUTS
# No row and no cell may come closer to a macro than the keep-out.
set keep_x [expr {round($halo_x * [$block getDbUnitsPerMicron]) - 1}]
set keep_y [expr {round($halo_y * [$block getDbUnitsPerMicron]) - 1}]
foreach wrapper [lsort [array names macro]] {
  set box [$macro($wrapper) getBBox]
  set zone [odb::Rect]
  $zone init [expr {[$box xMin] - $keep_x}] [expr {[$box yMin] - $keep_y}] [expr {[$box xMax] + $keep_x}] [expr {[$box yMax] + $keep_y}]
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $zone]} { incr rows }
  }
  # Global placement does not honour keep-outs, so cells are held to them only once legalized.
  set cells 0
  if {[info exists ::env(CHECK_LEGAL)]} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [$inst getBBox] $zone]} { incr cells }
    }
  }
  if {$rows || $cells} {
    fail "$rows rows and $cells cells enter the keep-out of $wrapper"
  }
}

# PIN SIDES
# Every port belongs to one group of the plan, on its side and within its span.
proc side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set groups {
  slot     south {slot_* clk_core rst_core_n}
  host     north {qm_*}
  channel  north {axi_* clk_fabric rst_fabric_n}
  test     west  {scan_* test_mode}
}
if {[info exists macro(u_ctx0)] && [info exists macro(u_fb0)] && [info exists macro(u_fb1)] && [info exists macro(u_seg1)] && [info exists macro(u_seg2)]} {
  set span(host) [list [[$macro(u_ctx0) getBBox] xMax] [[$macro(u_fb0) getBBox] xMin]]
  set span(channel) [list [[$macro(u_fb0) getBBox] xMax] [[$macro(u_fb1) getBBox] xMin]]
  set span(slot) [list [[$macro(u_seg1) getBBox] xMin] [[$macro(u_seg2) getBBox] xMax]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName], expected M9"
        }
      }
    }
    continue
  }
  set group ""
  foreach {label edge patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set group $label; set expected $edge }
    }
  }
  if {$group eq ""} {
    fail "port $name belongs to no pin group"
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  if {[side $bterm] ne $expected} {
    fail "port $name is on the [side $bterm] side, expected $expected"
    continue
  }
  lappend members($group) $bterm
  if {[info exists span($group)]} {
    set box [$bterm getBBox]
    lassign $span($group) x0 x1
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$group ne "slot" && ($middle < $x0 || $middle > $x1)} {
      fail "port $name lies outside the $group span"
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        fail "port $name has a shape on [[$box getTechLayer] getName], above M7"
      }
    }
  }
}
if {[info exists span(slot)] && [info exists members(slot)]} {
  set low [$die xMax]
  set high [$die xMin]
  foreach bterm $members(slot) {
    set low [expr {min($low, [[$bterm getBBox] xMin])}]
    set high [expr {max($high, [[$bterm getBBox] xMax])}]
  }
  set offset [expr {($low + $high) / 2 - [lindex $span(slot) 0] - ([lindex $span(slot) 1] - [lindex $span(slot) 0]) / 2}]
  if {abs($offset) > 2000} {
    fail "slot pins are centred [microns $offset] um off the line between u_seg1 and u_seg2"
  }
}

# PIN ORDER
# Along each edge the ports keep the order of the committed pin order file.
set channel [open $::env(CHECK_PIN_ORDER)]
set order {}
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "group"} {
    set edge [lindex $line 1]
    continue
  }
  foreach word $line {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend order $edge "$bus\[$bit\]"
      }
    } else {
      dict lappend order $edge $word
    }
  }
}
close $channel
dict for {edge names} $order {
  set previous ""
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "pin order names $name, which is no port"
      continue
    }
    set box [$bterm getBBox]
    set position [expr {$edge eq "west" ? [$box yMin] : [$box xMin]}]
    if {$previous ne "" && $position <= $previous} {
      fail "port $name is out of the pin order on the $edge edge"
    }
    set previous $position
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through the scan inputs to its scan_out port, passing
# buffers and lockup latches. Chains 0 to 11 shift on clk_core and 12 to 15 on clk_fabric.
proc passes {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|HB)} $name] ? {A Y} : [regexp {^DLL} $name] ? {D Q} : {}}]
}
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst]
    } elseif {[llength [passes $inst]] && $pin eq [lindex [passes $inst] 0]} {
      set out [[$inst findITerm [lindex [passes $inst] 1]] getNet]
      if {$out ne "NULL"} { lappend found {*}[next_stage $out] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
  }
  return $found
}
proc clock_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
set chained 0
for {set index 0} {$index < 16} {incr index} {
  set expected [expr {$index < 12 ? "clk_core" : "clk_fabric"}]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  while 1 {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      fail "chain $index forks or stops after $length flops ([llength $stages] next stages)"
      break
    }
    lassign [lindex $stages 0] kind stage
    if {$kind eq "port"} {
      if {[$stage getName] ne "scan_out\[$index\]"} {
        fail "chain $index ends at [$stage getName]"
      }
      break
    }
    incr length
    dict incr clocks [clock_of [[$stage findITerm CLK] getNet]]
    set net [[$stage findITerm QN] getNet]
  }
  incr chained $length
  if {$length == 0} {
    fail "chain $index holds no flop"
  } elseif {[dict keys $clocks] ne [list $expected]} {
    fail "chain $index is clocked by [dict keys $clocks], expected $expected only"
  }
  puts "chain $index: $length flops on [dict keys $clocks]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} {
  fail "chains hold $chained flops of $scan_flops scan flops"
}

# LAYERS
# Only the supply nets use M8 and M9, and no signal wire lies above M7.
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 7} {
          fail "signal net [$net getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  set levels {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict incr levels [[$box getTechLayer] getName] }
    }
  }
  foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $levels $layer]} {
      fail "supply $net has no straps on $layer"
    }
  }
}
if {[$block getMaxRoutingLayer] > 7} {
  fail "the database allows signal routing up to level [$block getMaxRoutingLayer]"
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 29] {
    puts "FLOORPLAN CHECK FAIL: $failure"
  }
  if {[llength $failures] > 30} {
    puts "FLOORPLAN CHECK FAIL: [expr {[llength $failures] - 30}] more"
  }
  exit 1
}
puts "FLOORPLAN CHECK PASS"
