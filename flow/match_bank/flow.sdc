# Scan enable left free for hold repair on the shift paths
set ::scan_enable_free 1
source [file join $::env(PROJECT_DIR) flow sdc match_bank_func.sdc]

# scan_en is static while the clock captures, so only its hold paths are worth repairing in the flow.
set_false_path -setup -from [get_ports scan_en]
