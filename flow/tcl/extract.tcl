set level $::env(LEVEL)
set kit /opt/orfs/flow/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_db $::env(STAGE_IN)

# Extraction drops the router's patches from the session's database, so it runs in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(STAGE_OUT)
