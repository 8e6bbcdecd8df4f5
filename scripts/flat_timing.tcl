set started [clock seconds]

proc stop {reason} {
  puts "flat timing $::mode $::corner: FAIL, $reason"
  exit 1
}

# The tool's messages from a step, which also stops on an error
proc messages {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    stop "$step: $result"
  }
  return $log
}

# SESSION
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_SPEF)
set blocks $::env(FLAT_BLOCKS)
set macros $::env(FLAT_MACROS)
set sdc $::env(FLAT_SDC)
set report $::env(FLAT_REPORT)

foreach file [concat $netlists $top_spef [dict values $blocks] $sdc] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# LIBRARIES
# One corner a session, so that no clock latency mixes corners. The SRAMs have a typical view only, which serves both.
set kit /opt/orfs/flow/platforms/asap7
# The kit's cells have timing groups on output pins (STA-1212), which is harmless.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*]
    if {[llength $found] != 1} {
      stop "expected one $group $vt $corner library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $macros {
  if {![file readable $kit/lib/NLDM/$macro.lib]} {
    stop "cannot read $kit/lib/NLDM/$macro.lib"
  }
  read_liberty $kit/lib/NLDM/$macro.lib
}
set_cmd_units -time ps -capacitance fF

# NETLISTS
# A port that a block lacks is only a warning at link, so every warning stops the check.
set log [messages "reading the netlists" {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  set linked [link_design -no_black_boxes $top]
}]
if {!$linked} {
  stop "$top does not link"
}
if {[regexp -line {^Warning.*$} $log line]} {
  stop "netlists do not match ($line)"
}

# Each block instance must be a netlist of its own, with its own SPEF.
set hierarchical {}
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical]} {
    lappend hierarchical [get_full_name $instance]
  }
}
foreach instance [dict keys $blocks] {
  if {$instance ni $hierarchical} {
    stop "$instance is not a block instance of $top"
  }
}
foreach instance $hierarchical {
  if {![dict exists $blocks $instance]} {
    stop "block instance $instance has no SPEF"
  }
}

# PARASITICS
# The top's SPEF goes first. OpenSTA then joins each block's share of a net that crosses the boundary to the top's
# network, and read the other way round or with timing run in between, the block's share is lost without a warning.
# A SPEF net or pin that the netlist lacks is only a warning in read_spef, so every warning stops the check.
set log [messages "reading the SPEF" {
  set read_all [read_spef $top_spef]
  dict for {instance file} $blocks {
    set read_all [expr {[read_spef -path $instance $file] && $read_all}]
  }
}]
if {!$read_all} {
  stop "read_spef failed"
}
if {[regexp -line {^Warning.*$} $log line]} {
  stop "SPEF does not match the netlist ($line)"
}

# A driver without loads has no wire, so the extractor writes no net for it.
set annotation [messages "annotation report" {
  report_parasitic_annotation -report_unannotated
}]
if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation -> listed]
    || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partial]} {
  stop "report_parasitic_annotation gave no driver counts"
}
set unannotated {}
set unloaded {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    stop "report_parasitic_annotation names $name, which is not a pin"
  }
  # A top port has its net on its terminal
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
    lappend unannotated $name
  } else {
    lappend unloaded $name
  }
}
if {[llength $unannotated] + [llength $unloaded] != $listed + $partial} {
  stop "report_parasitic_annotation lists [expr {[llength $unannotated] + [llength $unloaded]}] drivers of [expr {$listed + $partial}]"
}
if {[llength $unannotated]} {
  stop "[llength $unannotated] drivers with loads have no parasitics, the first [lindex $unannotated 0]"
}

# CONSTRAINTS
# The port budgets count from the mean register arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's SDC sees the blocks as views, so the SRAMs' derate for a typical-only view is set here.
foreach macro $macros {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# CLOCK GATES
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1 (SE in shift), which leaves every
# register behind it untimed. Those pins are set to unknown, so that the clock passes as it does in the cell.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
set freed {}
foreach name {ENA SE} {
  foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == $name"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend freed $pin
    }
  }
}
if {[llength $freed]} {
  suppress_msg 1521
  set_logic_dc $freed
}

# CLOCKS
set clocks [all_clocks]
if {![llength $clocks]} {
  stop "$sdc defines no clock"
}
foreach clock $clocks {
  if {[$clock is_virtual]} {
    stop "clock [get_name $clock] has no source in $top"
  }
}

# A register that no clock edge reaches leaves its data pins and the paths that it starts unconstrained. check_setup
# also lists an endpoint that a set_max_delay alone bounds, because it has no hold check (rst_n in shift), so only
# endpoints without a constrained setup path count. The freed clock gate pins are held by a constant port.
set log [messages "check_setup" {
  check_setup -verbose -unconstrained_endpoints
}]
set allowed [lmap pin $freed {get_full_name $pin}]
set listed 0
set unconstrained {}
foreach line [split $log \n] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  incr listed
  if {$name in $allowed} continue
  set worst [lindex [find_timing_paths -to [sta::find_pin $name] -path_delay max] 0]
  if {$worst eq "" || [$worst is_unconstrained]} {
    lappend unconstrained $name
  }
}
set counted 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $log -> counted
if {$counted != $listed} {
  stop "check_setup counts $counted unconstrained endpoints and lists $listed"
}
if {[llength $unconstrained]} {
  stop "[llength $unconstrained] endpoints are unconstrained, the first [lindex $unconstrained 0]"
}

# SLACK
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
if {$setup_wns > 1e20 || $hold_wns > 1e20} {
  stop "no constrained path"
}

# REPORT
set out [open $report w]
puts $out "Flat timing of $top, mode $mode, corner $corner"
puts $out "netlists: $netlists"
puts $out "SPEF: $top_spef"
dict for {instance file} $blocks {
  puts $out "SPEF $instance: $file"
}
puts $out "SDC: $sdc"
puts $out "cells: [llength [get_cells -hierarchical *]], registers: [llength [all_registers]]"
puts $out "drivers without loads and without parasitics: [llength $unloaded]"
puts $out "clock gate pins held at 1 and set to unknown: [llength $freed]"
puts $out ""
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts $out "port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}
puts $out ""
puts $out [format "setup WNS %.2f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts $out [format "hold worst %.2f ps, TNS %.1f ps" $hold_wns $hold_tns]
foreach {side check} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  puts $out "worst $check endpoint: [get_full_name [$worst pin]]"
}
puts $out ""
close $out
report_clock_properties >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report

# SUMMARY
set result [expr {$setup_wns < 0 || $hold_wns < 0 ? "FAIL" : "PASS"}]
puts [format "flat timing %s %s: %s, setup WNS %.2f ps, TNS %.1f ps, hold worst %.2f ps, TNS %.1f ps, %d s" \
  $mode $corner $result $setup_wns $setup_tns $hold_wns $hold_tns [expr {[clock seconds] - $started}]]
exit [expr {$result eq "PASS" ? 0 : 1}]
