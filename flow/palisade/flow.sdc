# Scan enable left free for hold repair on the shift paths
set ::scan_enable_free 1
source [file join [file dirname [info script]] .. sdc palisade_func.sdc]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
source [file join [file dirname [info script]] .. sdc palisade_$revision.sdc]

# Functional mode holds scan_en low, and shifting runs at 10 ns, so setup from the enable at the main clock is no
# path of any mode. It is cut here for repair only. Hold from it stays, so that shift paths get their buffers.
set_false_path -setup -from [get_ports scan_en]

# Flat timing counts the port budgets from the mean of every register, the partitions' included, and read the
# top's port paths up to 15 ps worse than the partitions' views do. The flow repairs with that much more setup
# uncertainty.
set_clock_uncertainty -setup 42 [get_clocks clk]

# The partitions' views give their pins no transition limit, although a library cell with the 320 ps limit stands
# behind each, and the top's long wires reached 450 ps there (R20). The estimate before extraction also read the
# top's own worst pins 15 ps low. The flow holds every pin of the top, the partitions' included, to 290 ps.
set_max_transition 290 [current_design]
