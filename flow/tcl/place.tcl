source flow/tcl/open.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

# PORT BUFFERS
# Every port that switches gets its own buffer, so the partition's views and the top see one driver and one load.
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_io -density $place_density

source flow/tcl/stitch.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 50
report_worst_slack -max

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

write_db $::env(STAGE_OUT)
