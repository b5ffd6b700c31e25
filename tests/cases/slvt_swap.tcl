read_db $::env(CASE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# Ten scan flops and one clock gate move to their SLVT twins, and so does every RVT cell that
# has one, which lifts the SLVT share well past a third of the instances.
set flops 0
set gates 0
set others 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  if {[string match SDF* $base] && $flops < 10} {
    $inst swapMaster $twin
    incr flops
  } elseif {[string match ICG* $base] && $gates < 1} {
    $inst swapMaster $twin
    incr gates
  } elseif {$flavour eq "R"} {
    $inst swapMaster $twin
    incr others
  }
}
write_db $::env(CASE_OUTPUT)
puts "swapped to SLVT: $flops scan flops, $gates clock gate, $others RVT cells"
