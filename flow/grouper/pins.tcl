# DEPTH RESOLVE
spread_pins [ports {dr_*}] west 0.02 0.98

# RAY UNIT
spread_pins [ports {ray_*}] north 0.05 0.95

# BANKS, TILES AND CONFIGURATION
# Lower part of the east edge, nearest the channel between the bank rows
spread_pins [ports {bk_* tok_* tile_* cfg_*}] east 0.03 0.45

# CLOCK, RESET AND TEST
spread_pins [ports {clk rst_n scan_*}] south 0.40 0.60
