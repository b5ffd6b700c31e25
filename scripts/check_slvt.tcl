foreach path $::env(CHECK_LIBERTY) {
  read_liberty $path
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit_pct 32

# INSTANCES BY THRESHOLD VOLTAGE
# Taps, fillers and decaps are left out of the count, since they carry no logic.
set logic 0
set slvt 0
set flavours {}
set wrong {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    puts "FAIL check-slvt: instance [$inst getName] of $name has no known threshold voltage"
    exit 1
  }
  if {[sta::find_liberty_cell $name] eq "NULL"} {
    puts "FAIL check-slvt: no Liberty view of $name"
    exit 1
  }
  incr logic
  dict incr flavours $flavour
  if {$flavour eq "SL"} {
    incr slvt
  }

  # Flops, latches and clock gates must be LVT.
  if {[$master isSequential] && $flavour ne "L"} {
    lappend wrong "[$inst getName] ($name)"
  }
}
if {$logic == 0} {
  puts "FAIL check-slvt: no standard cells in $::env(CHECK_DB)"
  exit 1
}

set share [expr {100.0 * $slvt / $logic}]
puts [format "instances: %d LVT, %d RVT, %d SLVT" \
  [expr {[dict exists $flavours L] ? [dict get $flavours L] : 0}] \
  [expr {[dict exists $flavours R] ? [dict get $flavours R] : 0}] $slvt]
foreach line [lrange $wrong 0 9] {
  puts "sequential cell not LVT: $line"
}

set failures {}
if {$share > $limit_pct} {
  lappend failures [format "SLVT %.1f%% of instances, above %d%%" $share $limit_pct]
}
if {[llength $wrong] > 0} {
  lappend failures "[llength $wrong] sequential cells or clock gates not LVT"
}
if {[llength $failures] > 0} {
  puts "FAIL check-slvt: [join $failures {, }]"
  exit 1
}
puts [format "PASS check-slvt: SLVT %d of %d instances (%.1f%%, at most %d%%), every sequential cell and clock gate LVT" \
  $slvt $logic $share $limit_pct]
