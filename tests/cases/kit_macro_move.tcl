read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The first macro moves one row up and the second is mirrored in place, the two faults that
# legalization or a careless placement step could bring into the ECO database.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved [lindex $macros 0]
set mirrored [lindex $macros 1]
lassign [$moved getOrigin] x y
set status [$moved getPlacementStatus]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
$moved setPlacementStatus PLACED
$moved setOrigin $x [expr {$y + $row_height}]
$moved setPlacementStatus $status
set status [$mirrored getPlacementStatus]
$mirrored setPlacementStatus PLACED
$mirrored setOrient [expr {[$mirrored getOrient] eq "MY" ? "R0" : "MY"}]
$mirrored setPlacementStatus $status
write_db $::env(CASE_OUTPUT)
puts "moved [$moved getName] one row up, mirrored [$mirrored getName]"
