set level $::env(LEVEL)
set kit /opt/orfs/flow/platforms/asap7
source [file join flow $level settings.tcl]
if {![info exists partitions]} {
  set partitions {}
}

source $kit/liberty_suppressions.tcl

# CORNERS
# Setup is repaired at the slow corner and hold at both, so each corner reads its own libraries.
# The macros have a typical view only, which serves both corners under the SDC's wider derate.
define_corners slow fast
foreach {corner flavour} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${flavour}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
  }
  foreach partition $partitions {
    read_liberty -corner $corner [file join build views ${partition}_$corner.lib]
  }
}

read_db $::env(STAGE_IN)
read_sdc [file join flow $level flow.sdc]
source $kit/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

# Worst setup and hold slack at each corner, and the total negative slack
proc report_corners {stage} {
  puts "SLACK $stage"
  foreach corner {slow fast} {
    puts "SLACK $stage $corner setup"
    report_checks -path_delay max -scenes $corner -format slack_only
    puts "SLACK $stage $corner hold"
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns -max
  report_tns -min
}
