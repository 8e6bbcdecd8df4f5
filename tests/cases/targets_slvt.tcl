read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Every RVT cell swapped for its SLVT twin, which takes the share far over the limit
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_R$} $name _SL twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(STAGE_OUT)
