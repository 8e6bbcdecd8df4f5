# CONSTRAINTS AFTER THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc [file join flow $level flow.sdc]
estimate_parasitics -placement
report_corners "before repair"

# REPAIR
# Hold keeps a margin for extraction and for flat timing at the top.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
source flow/tcl/hold.tcl
repair_timing -setup -setup_margin 5 -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_corners final
