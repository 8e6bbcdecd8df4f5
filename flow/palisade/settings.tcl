# FLOORPLAN
# The partitions' views are read by the top's own stages, so no kit macro is listed here.
set macros {}

# PLACEMENT
set place_density 0.60
