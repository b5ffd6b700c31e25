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
