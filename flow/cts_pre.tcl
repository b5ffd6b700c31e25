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
# A channel's gated flops can lie far apart, and one gate then drove 7 flops through 27 fF with a
# 139 ps slew, 226 ps after the free flops at FF (clock-tree run of commit 15e096c). A gate's
# flops are therefore also split until each group spans at most CLOCK_GATE_SPREAD (20 um).
set block [ord::get_db_block]
set limit $::env(CLOCK_GATE_LIMIT)
set spread [dbu $::env(CLOCK_GATE_SPREAD)]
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
  set groups [split_by_spread $sinks $limit $spread]
  set parts [llength $groups]
  if {$parts == 0} {
    continue
  }

  # The gate itself keeps the first group and moves to its centre. Gates that are not split move
  # too: placement puts a gate near its enable logic, and after the split 40 gates of run v4
  # still stood more than 20 um outside their flops' box, up to 73 um (one of them drove the
  # slowest clock pins of run v4c, 108 ps at TT).
  set x 0
  set y 0
  foreach sink [lindex $groups 0] {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength [lindex $groups 0]]
  $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
  if {$parts < 2} {
    continue
  }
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

# SCAN ENABLE OF THE CLONES
# A clone shares its gate's scan-enable net, a leaf of the tree that the stitch script built.
# Repair leaves that tree alone, since case analysis holds scan_en constant, and the leaves of the
# clones then drove their loads with up to 5.6 ns of slew at SS (sign-off run on the layout of
# run v4c). Each leaf that now has more loads than the stitch script allowed gets a tree of its
# own. The clock enables that the clones share are repaired after the tree.
set leaves {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    set net [[$gate findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict set leaves [$net getName] $net
    }
  }
}
set rebuilt 0
dict for {name net} $leaves {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 24} {
    build_buffer_tree $net [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] 24 scan_enable_clones_$rebuilt
    incr rebuilt
  }
}
utl::report "$rebuilt scan-enable leaves rebuilt for the clones"

# CLOCK GATE SIZE
# The tree builder is given only the root nets, so each gate drives its flops directly. The gate's
# drive follows its load, so that every gated branch sees about the same delay and slew. The
# ICGx8DC clock pin takes 6.8 fF against 2.5 for the others, and a leaf of twelve of them drove
# 81 fF in 137 ps, so the gates stop at ICGx5, which their flops within 20 um allow.
set sizes {2 ICGx2_ASAP7_75t_L 4 ICGx3_ASAP7_75t_L 8 ICGx5_ASAP7_75t_L}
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
