read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x [expr {round(184.776 * $dbu)}]
set y [expr {round(233.160 * $dbu)}]

# A buffer of the top's own moved to the middle of the keep-out
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation $x $y
    puts "moved [$inst getName]"
    break
  }
}

# A VSS strap on M3 across the keep-out
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [[$block getTech] findLayer M3] [expr {$x - 36}] [expr {$y - 20 * $dbu}] [expr {$x + 36}] \
  [expr {$y + 20 * $dbu}] STRIPE

write_db $::env(STAGE_OUT)
