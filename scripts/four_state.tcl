#!/usr/bin/env tclsh
package require json

proc cannot_run {message} {
  puts stderr "four_state: cannot run: $message"
  exit 2
}

cd [file dirname [file dirname [file normalize [info script]]]]

set level [lindex $argv 0]
set edit [lindex $argv 1]
set platform [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set defines {grouper LEVEL_GROUPER match_bank LEVEL_MATCH_BANK palisade LEVEL_PALISADE}
if {![dict exists $defines $level] || [llength $argv] > 2} {
  cannot_run "usage: scripts/four_state.tcl grouper|match_bank|palisade ?SED_SCRIPT?"
}

# TOOLS
foreach tool {iverilog vvp sed timeout} {
  if {[auto_execok $tool] eq ""} {
    cannot_run "$tool not found"
  }
}

# FILE LIST
# REVISION (base or split, as make exports it) names the design file; the bank is the same in both.
set revision [expr {[info exists env(REVISION)] ? $env(REVISION) : "base"}]
if {$revision ni {base split}} {
  cannot_run "REVISION is $revision, not base or split"
}
set design designs/$level.json
if {$revision eq "split" && $level ne "match_bank"} {
  set design designs/${level}_split.json
}
if {![file readable $design]} {
  cannot_run "missing $design"
}
if {[catch {json::json2dict [read [open $design]]} config]} {
  cannot_run "cannot parse $design: $config"
}
if {![dict exists $config files] || ![dict exists $config top] || [dict get $config top] ne $level} {
  cannot_run "$design has no file list for $level"
}
set sources {}
foreach pattern [dict get $config files] {
  set matches [lsort [glob -nocomplain -- $pattern]]
  if {$matches eq ""} {
    cannot_run "$pattern in $design matches no file"
  }
  lappend sources {*}$matches
}
set includes {}
if {[dict exists $config inc]} {
  foreach directory [dict get $config inc] {
    lappend includes -I$directory
  }
}

# MODELS
# Clock gates are the kit's ICG cell and the banks hold the kit's memories. The copies drop the
# edge paths with ifnone and the memory's specify block, which Icarus does not accept.
set seq_cells $platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
set record_memory $platform/verilog/fakeram7_256x32.v
if {$edit ne "" && ![file readable $edit]} {
  cannot_run "missing $edit"
}
foreach file [list {*}$sources $seq_cells $record_memory model/fakeregfile_128x64.v tb/four_state_tb.v] {
  if {![file readable $file] || [file size $file] == 0} {
    cannot_run "missing $file"
  }
}

set work build/sim/four_state_$level
if {$design ne "designs/$level.json"} {
  set work ${work}_$revision
}
if {$edit ne ""} {
  set work ${work}_[file rootname [file tail $edit]]
}
file delete -force $work
file mkdir $work
if {[catch {
  exec sed {/^\s*ifnone (\(pos\|neg\)edge/d} $seq_cells > $work/seq_cells.v
  exec sed {/^\s*specify/,/^\s*endspecify/d} $record_memory > $work/fakeram7_256x32.v
} message]} {
  cannot_run "cannot copy the kit models: $message"
}

# BAD INPUT
# An edit script is applied to copies of the sources, and must change at least one of them.
if {$edit ne ""} {
  file mkdir $work/rtl
  set edited {}
  set changed 0
  foreach file $sources {
    set copy $work/rtl/[file tail $file]
    if {[catch {exec sed -f $edit $file > $copy} message]} {
      cannot_run "sed -f $edit failed on $file: $message"
    }
    if {[exec cat $file] ne [exec cat $copy]} {
      puts "four_state: $edit changes $file"
      incr changed
    }
    lappend edited $copy
  }
  if {$changed == 0} {
    cannot_run "$edit changes no source of $level"
  }
  set sources $edited
}

# COMPILE AND RUN
set define [dict get $defines $level]
if {[catch {
  exec iverilog -g2012 -o $work/four_state.vvp -s four_state_tb -D$define {*}$includes \
    $work/seq_cells.v $work/fakeram7_256x32.v model/fakeregfile_128x64.v {*}$sources tb/four_state_tb.v \
    > $work/compile.log 2>@1
} message]} {
  cannot_run "iverilog failed (see $work/compile.log)"
}
if {[catch {exec timeout 300 vvp -n $work/four_state.vvp > $work/run.log 2>@1} message]} {
  cannot_run "vvp failed: $message (see $work/run.log)"
}

# RESULT
set log [read [open $work/run.log]]
if {![string match {*$finish called*} $log]} {
  cannot_run "simulation did not finish (see $work/run.log)"
}
foreach line [split $log \n] {
  if {[regexp {^(UNKNOWN|LAST|CHECKED) } $line]} {
    puts $line
  }
}
if {![regexp {^CHECKED \d+ outputs} [lsearch -inline -regexp [split $log \n] {^CHECKED }]]} {
  cannot_run "no summary line in $work/run.log"
}
if {[regexp -line {^FOUR STATE PASS$} $log] && ![regexp {FOUR STATE FAIL} $log]} {
  puts "FOUR STATE PASS $level ($design)"
  exit 0
}
puts "FOUR STATE FAIL $level ($design, see $work/run.log)"
exit 1
