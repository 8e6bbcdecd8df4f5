# Scan enable left free for hold repair on the shift paths
set ::scan_enable_free 1
source [file join [file dirname [info script]] .. sdc palisade_func.sdc]

# Functional mode holds scan_en low, and shifting runs at 10 ns, so setup from the enable at the main clock is no
# path of any mode. It is cut here for repair only. Hold from it stays, so that shift paths get their buffers.
set_false_path -setup -from [get_ports scan_en]
