source $::env(FLOW_DIR)/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chains_per_clock {clk_core 12 clk_fabric 4}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# The net that a port drives or is driven by inside the block, past the port buffer.
proc inner_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] && [$iterm isInputSignal] && [$bterm getIoType] eq "INPUT"} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The pin that drives an output port: the port itself, or the input of its port buffer.
proc output_sink {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  return $bterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY CLOCK
set ::scan_domain {}
set ::scan_cells {}
foreach {clock count} $chains_per_clock {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set ::scan_domain [$inst getName] $clock
      dict set ::scan_cells [$inst getName] $cell
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $::scan_domain [$inst getName]]} {
    utl::error FLW 910 "scan flop [$inst getName] is clocked by neither clk_core nor clk_fabric"
  }
}

# A flop whose data starts at a flop of the other clock is a synchronizer's first stage.
proc first_stage {name} {
  set clock [dict get $::scan_domain $name]
  foreach pin [get_pins -of_objects [dict get $::scan_cells $name]] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    foreach cell [get_fanin -to $pin -startpoints_only -only_cells -flat] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} continue
      set start [$inst getName]
      if {[dict exists $::scan_domain $start] && [dict get $::scan_domain $start] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

# CHAIN ORDER
# Each clock's flops are cut into bands of equal count from south to north. A chain starts at its
# scan_in pin on the west edge, runs east through the lower half of its band and comes back west
# through the upper half to its scan_out pin.
set chains {}
foreach {clock count} $chains_per_clock {
  set flops {}
  dict for {name flop_clock} $::scan_domain {
    if {$flop_clock eq $clock} {
      lappend flops [list $name {*}[centre [$block findInst $name]]]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order [lmap flop [concat $outward $homeward] { lindex $flop 0 }]

    # A chain may not end on a synchronizer's first stage, so such an end moves up the chain.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [first_stage [lindex $order $end]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }
    lappend chains [list $clock $order]
  }
}

# STITCHING
# The scan flops of ASAP7 have only QN, so every chain inverts at each stage. A lockup latch,
# open while its clock is low, sits wherever a rising-edge flop feeds a falling-edge one, since the
# falling-edge flop would otherwise take the new value in the same cycle.
set lockups 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set source [inner_net [$block findBTerm "scan_in\[$index\]"]]
  set previous ""
  foreach name $order {
    set flop [$block findInst $name]
    if {$previous ne "" && [string match SDFH* [[$previous getMaster] getName]] && [string match SDFL* [[$flop getMaster] getName]]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_net_$lockups"]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[centre $flop]
      $latch setPlacementStatus PLACED
      set source $latch_net
      incr lockups
    }
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    set previous $flop
  }

  set sink [output_sink [$block findBTerm "scan_out\[$index\]"]]
  set tie_net [$sink getNet]
  $sink disconnect
  $sink connect $source
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $index $clock [llength $order] flops: [join $order { }]"
  utl::report "scan chain $index on $clock: [llength $order] flops, ends at [lindex $order end]"
  incr index
}
close $report
global_connect
utl::report "$index scan chains, $lockups lockup latches"

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Its loads were taken off the net for global
# placement, and come back here behind a tree built from their placed locations.
set scan_enable [inner_net [$block findBTerm scan_en]]
if {[info exists ::scan_enable_loads]} {
  foreach iterm $::scan_enable_loads {
    $iterm connect $scan_enable
  }
}
build_buffer_tree $scan_enable [$db findMaster BUFx4_ASAP7_75t_R] 24 scan_enable_tree
global_connect
