# Scan enable left free for hold repair on the shift paths
set ::scan_enable_free 1
source [file join [file dirname [info script]] .. sdc palisade_func.sdc]
