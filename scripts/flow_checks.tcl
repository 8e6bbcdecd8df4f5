set level $::env(LEVEL)
set kit /opt/orfs/flow/platforms/asap7
source [file join flow $level settings.tcl]
source $kit/liberty_suppressions.tcl
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Output of a command, with its error, while keeping the redirection balanced
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set said [sta::redirect_string_end]
  if {$code} {
    append said "\nerror: $message"
  }
  return $said
}

if {[catch {
  # LIBRARIES AND DATABASE
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
  }
  read_db $::env(STAGE_IN)
  set block [ord::get_db_block]

  # CONSTRAINTS THAT MATCH NOTHING
  # OpenSTA only warns about a name that matches no object, so the warnings are caught here.
  set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [file join flow sdc ${level}_func.sdc]}]
  set said [captured {read_sdc $sdc}]
  puts -nonewline $said
  foreach line [split $said "\n"] {
    if {[regexp {not found|matches nothing|no objects|^error} $line]} {
      fail "constraint matches nothing: $line"
    }
  }

  # UNCONSTRAINED ENDPOINTS
  source $kit/setRC.tcl
  estimate_parasitics -placement
  set said [captured {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}]
  if {[string trim $said] ne ""} {
    fail "check_setup reports:\n$said"
  }

  # MACROS
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro [$inst getName] lies outside the core"
    }
  }
  set said [captured {check_placement -verbose}]
  if {[regexp {error|violation} $said]} {
    fail "check_placement: $said"
  }

  # SUPPLIES
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
} message]} {
  fail "check could not run: $message"
}

if {$failures > 0} {
  puts "FLOW CHECKS FAILED: $failures"
  exit 1
}
puts "FLOW CHECKS PASSED"
