set level $::env(LEVEL)
set kit /opt/orfs/flow/platforms/asap7
source [file join flow $level settings.tcl]

source $kit/liberty_suppressions.tcl

# SLOW CORNER LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $kit/lib/NLDM/$macro.lib
}

read_db $::env(STAGE_IN)
if {$::env(MODE) eq "flow"} {
  read_sdc [file join flow $level flow.sdc]
} else {
  read_sdc [file join flow sdc ${level}_$::env(MODE).sdc]
}
source $kit/setRC.tcl
