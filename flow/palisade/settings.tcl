# FLOORPLAN
# The partitions' views are read by the top's own stages, so no kit macro is listed here.
set macros {}

# PLACEMENT
set place_density 0.60

# PARTITIONS
# Each corner's stages read these partitions' Liberty views of the same corner.
set partitions {grouper match_bank}

# SCAN
# The partitions stitch chains 0 to 6 themselves, and the top's own flops form chain 7.
set scan_chains 1
set scan_bits {7}

# ROUTING
set top_layer M7
