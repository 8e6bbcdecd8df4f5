source flow/tcl/corners.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives the macros a tree of their own, clocked well apart from the registers. Their clock pins
# leave the clock net here, and get leaf buffers of their own on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_clocks $inst $iterm
    $iterm disconnect
  }
}
puts "CTS [dict size $macro_clocks] macros set aside"

# CLOCK GATES
# Every clock gate and clock buffer takes the fastest flavour. With the tree in LVT the grouper's registers saw
# 332.6 ps of insertion at SS in R19, over the specification's 300 ps, and SLVT took its estimate after the tree
# from 340 to 282 ps and its skew from 34 to 25 ps.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    $inst swapMaster [[ord::get_db] findMaster [regsub {_75t_\w+$} $master _75t_SL]]
  }
}

# CLOCK TREE
# The platform's clock wire (51 ohm/um) is far above M5's, where the trunk runs.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# MACRO CLOCKS ON THE LEAVES
# Each macro clock pin gets a buffer of its own, driven by the net that feeds the nearest register leaf, so that it
# is clocked with the registers. The pin channel has no rows, so the buffer stands at the nearest row and one
# buffer for each 25 fF pin keeps the slew across the channel low.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} continue
  lappend leaves [list [[$inst findITerm A] getNet] {*}[$inst getLocation]]
}
set index 0
dict for {macro iterms} $macro_clocks {
  set bbox [$macro getBBox]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - [$bbox xMax]) < abs($x - [$bbox xMin])} {
      set x [expr {[$bbox xMax] + $dbu}]
    } else {
      set x [expr {[$bbox xMin] - $dbu}]
    }
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    set pin "[$macro getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins $pin] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
    puts "CTS $pin on a leaf buffer below [$best getName]"
    incr index
  }
}

# CLOCK PORT BUFFER
# A level may put a strong buffer beside its clock pin (clock_port_buffer), so that the port's driver sees one short
# wire instead of the wires to the tree's root buffers. In the final drop's grouper (R42) those wires carried
# 16.3 fF against the base's 9.9 fF, and a BUFx12f beside the pin brought every register's clock arrival at SS
# 24 to 26 ps earlier (tree-stage database, placement parasitics), from 296.4 to 341.9 ps down to 270.3 to 317.6 ps.
if {[info exists clock_port_buffer]} {
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -net [get_nets clk] -buffer_cell [lindex [get_lib_cells $clock_port_buffer] 0] -location [list $x $y] \
    -buffer_name clkbuf_port -net_name clknet_port
  puts "CTS $clock_port_buffer beside the clock pin at ($x, $y), placed into the nearest row"
}
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_skew

source flow/tcl/post_tree.tcl

write_db $::env(STAGE_OUT)
