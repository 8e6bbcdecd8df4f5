# The pins gather at the south-east corner, which faces the bank array's center in the R0 copy.

# HITS, RECORDS AND TOKENS
spread_pins [ports {hit_* bk_* tok_*}] east 0.02 0.40

# RETIRE
spread_pins [ports {ret_*}] south 0.62 0.98

# CLOCK, RESET AND TEST
spread_pins [ports {clk rst_n scan_*}] south 0.52 0.60
