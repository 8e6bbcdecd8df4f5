# Liberty model of a partition at one corner. Each corner runs in a session of its own, since with several loaded
# every model takes the slow corner's clock-to-output.
set platform $::env(PLATFORM_DIR)
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)

read_db $::env(VIEW_ODB)

# LIBERTY
source $platform/liberty_suppressions.tcl
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
# The kit's second fast SIMPLE library and its single-corner flops are left out.
foreach vt {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_2\[12\]*.lib*] {
    read_liberty $file
  }
}

# The SRAMs have a typical view only, so every corner reads it.
foreach master [list fakeram7_256x32 fakeregfile_128x64] {
  read_liberty $platform/lib/NLDM/$master.lib
}

# A top level also reads its partitions' views of this corner.
if {[info exists ::env(VIEW_LIBERTY)]} {
  foreach file $::env(VIEW_LIBERTY) {
    read_liberty $file
  }
}

# CONSTRAINTS
# The partition's own SDC less set_driving_cell, because the model would otherwise carry the clock port's driver in
# every arc, and the top adds its own driver again.
set source [open $::env(VIEW_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [open $::env(VIEW_DIR)/${design}_${corner}.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $filtered

# Scan enable left free, so the model keeps the shift arcs.
set ::scan_enable_free 1

# The database tells its own stage: clock nets from the tree builder, wires from the router.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
read_sdc $::env(VIEW_DIR)/${design}_${corner}.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The top supplies the clock's source latency.
set_clock_latency -source 0 [all_clocks]

# PARASITICS
source $platform/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# MODEL
write_timing_model -library_name ${design}_${corner} -cell_name $design $::env(VIEW_DIR)/${design}_${corner}.lib
