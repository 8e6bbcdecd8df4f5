set ::clock_tree_built 1
source flow/tcl/corners.tcl
set stem [file rootname $::env(STAGE_OUT)]

# FILL
# Plain fillers of each threshold voltage, since the placer matches the neighbours. Decap cells carry M1 that
# would sit beside wires routed before them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# SUPPLIES
global_connect

write_db $::env(STAGE_OUT)
write_def $stem.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $stem.v

# EXTRACTION
# The database and DEF are written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $stem.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}

# REPORTS
report_corners final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
