read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# Hold buffers in place of the clock tree's trunk, which delays every register, and of the leaf buffers in the
# west half, which delays half of them further
set slow [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_macro* $name]} continue
  if {[string match clkbuf_leaf* $name] && [lindex [$inst getLocation] 0] >= $middle} continue
  if {[$inst swapMaster $slow]} {
    incr swapped
  }
}
puts "swapped $swapped clock buffers"

write_db $::env(STAGE_OUT)
