# SCAN CHAINS
# Chains are stitched by placement. The scan flops are cut into equal vertical stripes, one chain each, and each
# stripe is walked in columns, up and down in turn, so that a chain starts and ends near the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]

# Port bits of the chains, 0 to n-1 unless the level names them
if {![info exists scan_bits]} {
  set scan_bits {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_bits $chain
  }
}
proc scan_port {stem bit} {
  if {[$::block findBTerm $stem] ne "NULL"} {
    return $stem
  }
  return "$stem\[$bit\]"
}

# Feed-through buffers that the RTL leaves between scan_in and scan_out
# Where synthesis joins the two ports on one net, the output gets a net of its own.
foreach bit $scan_bits {
  set in_term [$block findBTerm [scan_port scan_in $bit]]
  set out_term [$block findBTerm [scan_port scan_out $bit]]
  set out_net [$out_term getNet]
  if {$out_net eq [$in_term getNet]} {
    $out_term disconnect
    set out_net [odb::dbNet_create $block "scan_out_${bit}_chain"]
    $out_term connect $out_net
    continue
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set column_width [expr {12 * $dbu}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_name [scan_port scan_in [lindex $scan_bits $chain]]
  set out_name [scan_port scan_out [lindex $scan_bits $chain]]
  set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set left [lindex $stripe 0 0]
  set right [lindex $stripe end 0]
  set columns [expr {max(2, 2 * int(ceil(($right - $left) / double(2 * $column_width))))}]
  set width [expr {max(1, ($right - $left + 1) / double($columns))}]

  # Column by column, upward in even columns and downward in odd ones
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach flop $stripe {
      if {min($columns - 1, int(([lindex $flop 0] - $left) / $width)) == $column} {
        lappend members $flop
      }
    }
    set members [lsort -integer -index 1 $members]
    if {$column % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
  }

  set previous [[$block findBTerm $in_name] getNet]
  foreach flop $ordered {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The chain's last QN drives the scan output through a buffer placed beside the flop
  set last [lindex $ordered end 2]
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect [[$block findBTerm $out_name] getNet]
  $out_buffer setLocation {*}[$last getLocation]
  $out_buffer setPlacementStatus PLACED
  lappend lengths [llength $ordered]
}
puts "SCAN chains [llength $lengths], lengths $lengths"
global_connect
