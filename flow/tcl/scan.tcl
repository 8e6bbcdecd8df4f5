source flow/tcl/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP REPLACEMENT
# The kit's scan_replace crashes on asap7, so each DFFHQNx* becomes the SDFHx* of the same drive and Vt here.
# The reset retiming stages stay plain flops and stay out of the chains.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  if {[string match u_reset_retime.* $name]} continue

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "SCAN swapped $swapped flops"

global_connect

write_db $::env(STAGE_OUT)
