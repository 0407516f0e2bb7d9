# Copy of a database with SWAP_SHARE of its logic cells moved to their SLVT twins
read_db $::env(SWAP_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set logic {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP|SDF|DFF|ICG)} $name]} continue
  if {[string match *_ASAP7_75t_L $name]} { lappend logic $inst }
}

set wanted [expr {int([llength $logic] * $::env(SWAP_SHARE))}]
set swapped 0
foreach inst $logic {
  if {$swapped >= $wanted} break
  set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
  if {$twin eq "NULL"} continue
  if {[$inst swapMaster $twin]} { incr swapped }
}
puts "swapped $swapped of [llength $logic] logic cells"
write_db $::env(SWAP_OUT)
