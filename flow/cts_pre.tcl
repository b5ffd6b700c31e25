source $::env(FLOW_DIR)/setup.tcl

# LEGALIZATION REACH
# The read FIFO of the engine is placed at nearly full density. Clones and tree buffers that land
# in it found no free site within the legalizer's default reach of 500 sites and 100 rows
# (DPL-0036 on 154 FIFO flops), so every legalization of this stage may move a cell as far as it
# must (the limit is in um).
if {[info commands ::kemi_legalize] eq ""} {
  rename detailed_placement ::kemi_legalize
  proc detailed_placement {args} {
    ::kemi_legalize -max_displacement {2000 300} {*}$args
  }
}

# CLOCK GATE SPLIT
# The tree builder times a clock gate like a flop and does not count the buffers that it puts
# behind a gate. A gate with more flops than fit one leaf would then clock them a level or more
# after the free flops. Each gate over the limit is cloned, and its flops are shared among the
# clones by location, so that every gated flop is one gate from the register tree.
set block [ord::get_db_block]
set limit 8
set split 0
set added 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks $iterm
    }
  }
  set parts [expr {([llength $sinks] + $limit - 1) / $limit}]
  if {$parts < 2} {
    continue
  }
  set groups [split_by_location $sinks $parts]
  incr split
  for {set part 1} {$part < $parts} {incr part} {
    set clone [odb::dbInst_create $block $master "[$gate getName]_clone$part"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_clone$part"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink [lindex $groups $part] {
      $sink disconnect
      $sink connect $net
      lassign [[$sink getInst] getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set count [llength [lindex $groups $part]]
    $clone setLocation [expr {$x / $count}] [expr {$y / $count}]
    $clone setPlacementStatus PLACED
    incr added
  }
}
utl::report "$split clock gates split, $added clones added"

# CLOCK GATE SIZE
# The tree builder is given only the root nets, so each gate drives its flops directly. The gate's
# drive follows its load, so that every gated branch sees about the same delay and slew.
set sizes {2 ICGx2_ASAP7_75t_L 4 ICGx3_ASAP7_75t_L 6 ICGx5_ASAP7_75t_L 8 ICGx8DC_ASAP7_75t_L}
set db [ord::get_db]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set load [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
  foreach {most cell} $sizes {
    if {$load <= $most} {
      break
    }
  }
  if {[[$gate getMaster] getName] ne $cell} {
    $gate swapMaster [$db findMaster $cell]
  }
}
detailed_placement
