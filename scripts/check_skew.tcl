foreach path $::env(CHECK_LIBERTY) {
  read_liberty $path
}
read_db $::env(CHECK_DB)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

set insertion_budget $::env(CHECK_INSERTION_PS)
set interfaces {
  slot clk_core slot_*
  qm clk_core qm_*
  axi clk_fabric axi_*
}

# The nominal arrival of a rising clock edge, midway between the early and the late derate.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    puts "FAIL check-skew: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean]
}

# INSERTION DELAY
# Flops and latches only, as in the mean arrival that the port budgets count from
set failures {}
set register_clock_pins {}
foreach clock [dict keys $insertion_budget] {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    dict set register_clock_pins [get_full_name $pin] $clock
    lappend times [arrival $pin]
  }
  if {[llength $times] == 0} {
    puts "FAIL check-skew: no registers on $clock"
    exit 1
  }
  lassign [summary $times] first last mean
  dict set clock_mean $clock $mean
  dict set insertion $clock $last
  puts [format "%s: %d registers, insertion %.0f to %.0f ps, mean %.0f ps, budget %d ps" \
    $clock [llength $times] $first $last $mean [dict get $insertion_budget $clock]]
  if {$last > [dict get $insertion_budget $clock]} {
    lappend failures [format "insertion on %s %.0f ps, above %d ps" $clock $last [dict get $insertion_budget $clock]]
  }
}

# PORT REGISTERS
# The first registers behind the inputs of an interface and the last ones ahead of its outputs.
set worst_offset 0
foreach {name clock pattern} $interfaces {
  set inputs {}
  set outputs {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set pins {}
  foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $endpoint is_port]} continue
    foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
      if {[dict exists $register_clock_pins [get_full_name $pin]]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  set input_count [dict size $pins]
  foreach startpoint [get_fanin -to $outputs -startpoints_only -flat] {
    if {[dict exists $register_clock_pins [get_full_name $startpoint]]} {
      dict set pins [get_full_name $startpoint] $startpoint
    }
  }
  if {$input_count == 0 || [dict size $pins] == $input_count} {
    puts "FAIL check-skew: no input or no output registers found for $pattern"
    exit 1
  }
  set times {}
  dict for {pin_name pin} $pins {
    if {[dict get $register_clock_pins $pin_name] ne $clock} {
      lappend failures "$pin_name at the $name ports is clocked by [dict get $register_clock_pins $pin_name], not $clock"
    }
    lappend times [arrival $pin]
  }
  lassign [summary $times] first last mean
  set offset [expr {max(abs($first - [dict get $clock_mean $clock]), abs($last - [dict get $clock_mean $clock]))}]
  set worst_offset [expr {max($worst_offset, $offset)}]
  puts [format "%s: %d registers on %s, arrival %.0f to %.0f ps, spread %.0f ps, mean %.0f ps, at most %.0f ps from the clock's mean" \
    $name [dict size $pins] $clock $first $last [expr {$last - $first}] $mean $offset]
}

if {[llength $failures] > 0} {
  puts "FAIL check-skew: [join $failures {, }]"
  exit 1
}
puts [format "PASS check-skew: insertion %.0f ps on clk_core and %.0f ps on clk_fabric, within %d and %d ps; port registers at most %.0f ps from their clock's mean" \
  [dict get $insertion clk_core] [dict get $insertion clk_fabric] \
  [dict get $insertion_budget clk_core] [dict get $insertion_budget clk_fabric] $worst_offset]
