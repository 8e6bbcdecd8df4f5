# SLOW CORNER LIBERTY
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach file [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*.lib*] {
    read_liberty $file
  }
}
read_liberty $::env(VIEWS_DIR)/grouper_slow.lib
read_liberty $::env(VIEWS_DIR)/match_bank_slow.lib
