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

# FINAL DROP
# The final drop is rebuilt inside the base revision's core (R27: 5,333.5 um2 of cells at 47.0%), so it starts
# denser and places at a higher density.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "split"} {
  set core_size {75.330 150.660}
  set place_density 0.72

  # The kit's hold buffers give more delay for their area than BUFx2, which the tree stage's hold repair used
  # 6,121 times (R34). They serve hold repair only.
  set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set scan_hold_margin 5

  # The wires from the clock pin to the tree's root buffers are longer in the denser core (R42), so a strong buffer
  # beside the pin drives them, for the clock insertion target.
  set clock_port_buffer BUFx12f_ASAP7_75t_SL
}
