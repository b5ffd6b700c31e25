# SCAN ENABLE
# Timing-driven placement calls repair_design, which would buffer scan_en and its 32,000 loads
# one Steiner tree of the whole net at a time, for hours. The loads are taken off the net while
# the cells are placed and come back behind a tree of their own in the stitch script.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set ::scan_enable_loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ::scan_enable_loads $iterm
  }
}
foreach iterm $::scan_enable_loads {
  $iterm disconnect
}
utl::report "[llength $::scan_enable_loads] loads off scan_en for placement"

# STRIP UNDER THE u_fb1 AND u_seg0 COLUMN
# Every net between the channel region and the slot reader or the segment macros crosses this
# column, through the strip under it or over it on M6. In run cand the slot reader spread into the
# strip, and 80% of the first global route's overflow lay there (x 300 to 340 um, below y 60 um).
# A soft blockage over the strip keeps global placement out of it, so that its tracks serve the
# crossing nets; legalization and the repair buffers of later stages may still use it. In run
# bksoft it took the first global route's overflow from 476 to 154 (runs/25_congestion_closure.rst).
# A partial blockage (at most 30% of cells) stopped legalization instead: the detailed placer
# takes it for a hard one (DPL-0034 on 11 slot-reader cells, run bk30). STRIP_BLOCKAGE=0 turns it
# off.
if {$::env(STRIP_BLOCKAGE)} {
  source $::env(FLOW_DIR)/setup.tcl
  set block [ord::get_db_block]
  set west [[[find_macro u_fb1] getBBox] xMin]
  set east [[[find_macro u_seg0] getBBox] xMax]
  set north [tcl::mathfunc::min [[[find_macro u_fb1] getBBox] yMin] [[[find_macro u_seg0] getBBox] yMin]]
  set core [$block getCoreArea]
  set region [list [microns $west] [microns [$core yMin]] [microns $east] [microns $north]]
  create_blockage -region $region -soft
  utl::report "soft blockage over the strip under u_fb1 and u_seg0: $region"
}
