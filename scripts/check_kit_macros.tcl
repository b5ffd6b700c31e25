# Master, origin, orientation and placement status of every macro, by instance name
proc read_macros {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set per_micron [expr {double([$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getOrigin] x y
    dict set macros [$inst getName] [list [[$inst getMaster] getName] \
      [format "%.3f %.3f" [expr {$x / $per_micron}] [expr {$y / $per_micron}]] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  odb::dbDatabase_destroy $db
  return $macros
}

set start [read_macros $::env(KIT_START_DB)]
set eco [read_macros $::env(KIT_ECO_DB)]
if {[dict size $start] == 0} {
  puts "FAIL check-kit-macros: no macro in $::env(KIT_START_DB)"
  exit 1
}

set faults 0
dict for {name place} $start {
  if {![dict exists $eco $name]} {
    puts "macro $name: missing from the ECO database"
    incr faults
  } elseif {[dict get $eco $name] ne $place} {
    puts "macro $name: [join $place {, }] at the start, [join [dict get $eco $name] {, }] after the ECO"
    incr faults
  }
}
dict for {name place} $eco {
  if {![dict exists $start $name]} {
    puts "macro $name: not in the start database ([join $place {, }])"
    incr faults
  }
}
if {$faults > 0} {
  puts "FAIL check-kit-macros: $faults of [dict size $start] macros differ between the start and the ECO database"
  exit 1
}
puts "PASS check-kit-macros: [dict size $start] macros keep master, origin, orientation and status"
