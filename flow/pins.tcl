source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Each group is centred on its span and laid out at its pitch. place_pin moves each pin onto the
# nearest track of its layer and says so for every pin.
suppress_message PPL 70
foreach group [read_pin_order $::env(PIN_ORDER)] {
  lassign $group edge span pitch pins
  set count [llength $pins]
  if {$edge eq "west"} {
    # The context column stands at the west edge, so the scan pins take the strip below it.
    set strip_top [$core yMax]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
      }
    }
    set centre [expr {([microns [$core yMin]] + [microns $strip_top]) / 2}]
  } else {
    lassign [span_edges $span] x0 x1
    set centre [expr {($x0 + $x1) / 2}]
  }
  set first [expr {$centre - ($count - 1) * $pitch / 2}]
  utl::report [format "pins %-7s %-5s %3d pins from %.2f to %.2f um" $span $edge $count $first \
    [expr {$first + ($count - 1) * $pitch}]]
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      utl::error FLW 906 "pin $pin of the pin order is not a port"
    }
    switch $edge {
      south { place_pin -pin_name $pin -layer M5 -location [list $first [microns [$die yMin]]] -force_to_die_boundary }
      north { place_pin -pin_name $pin -layer M5 -location [list $first [microns [$die yMax]]] -force_to_die_boundary }
      west  { place_pin -pin_name $pin -layer M4 -location [list [microns [$die xMin]] $first] -force_to_die_boundary }
    }
    set first [expr {$first + $pitch}]
  }
}

# Every port must have a place in the pin order.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} {
    utl::error FLW 907 "port [$bterm getName] is missing from the pin order"
  }
}
