# FLOORPLAN
# Core fixed at RTL freeze, since finding B1 added cells after it
set core_size {81.702 81.810}
set utilization 0.51
set aspect 1.0
set macros {fakeram7_256x32 fakeregfile_128x64}

# PLACEMENT
set place_density 0.64

# SCAN
set scan_chains 1

# PIN SIDES
set pin_sides {
  hit_*  east
  bk_*   east
  tok_*  east
  ret_*  south
  clk    south
  rst_n  south
  scan_* south
}

# MACRO ORIENTATIONS
set macro_orients {
  fakeregfile_128x64 MY
  fakeram7_256x32    R0
}
