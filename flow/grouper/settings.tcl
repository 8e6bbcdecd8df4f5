# FLOORPLAN
set utilization 0.47
set aspect 2.0
set macros {}

# PLACEMENT
set place_density 0.62

# SCAN
set scan_chains 3

# PIN SIDES
set pin_sides {
  dr_*   west
  ray_*  north
  bk_*   east
  tok_*  east
  tile_* east
  cfg_*  east
  clk    south
  rst_n  south
  scan_* south
}
