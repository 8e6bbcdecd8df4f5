# CELLS
# Share of SLVT among the level's own standard cells
set slvt_share_limit 0.35

# UTILIZATION
# Repair only adds area, so from the start less the outline's rounding to the row grid up to the placer's density
set utilization_range {
  grouper    {0.465 0.62}
  match_bank {0.505 0.64}
}

# CHANNELS
set channel_limit 12.0
set partitions {u_grouper u_bank0 u_bank1 u_bank2 u_bank3}

# The north band above the banks and the space below the grouper are open regions for the top's own logic, so the
# partition sides that face them are not channels.
set open_sides {
  u_grouper south
  u_bank0   north
  u_bank1   north
  u_bank2   west
}

# KEEP-OUT
set keepout {169.776 218.160 199.776 248.160}
set keepout_lowest_layer M5

# PIN SIDES
# Pattern, side, and where along the side: anywhere, the lower half, or over the span of the named instances
set port_sides {
  palisade {
    dr_*       west  {}
    ray_q_*    north {over u_grouper}
    ray_credit north {over u_grouper}
    ray_hit*   north {over u_bank0 u_bank1 u_bank2 u_bank3}
    shd_*      east  {}
    clk        south {}
    scan_clk   south {}
    rst_n      south {}
    scan_*     south {}
  }
  grouper {
    dr_*       west  {}
    ray_q_*    north {}
    ray_credit north {}
    bk_*       east  lower
    tok_*      east  lower
    tile_*     east  lower
    cfg_*      east  lower
    clk        south {}
    rst_n      south {}
    scan_*     south {}
  }
  match_bank {
    hit_*      east  lower
    bk_*       east  lower
    tok_*      east  lower
    ret_*      south {}
    clk        south {}
    rst_n      south {}
    scan_*     south {}
  }
}

# LAYERS
# Highest layer for supply pins and wires. The top's grid runs on M7 to M9. Signal nets and pins are held to M6 and
# M7 by the sign-off routing check.
set supply_top_layer {
  grouper    M6
  match_bank M6
  palisade   M9
}

# CLOCK TREE
# Spread and latest arrival at the register clock pins in ps, slow corner, func mode. At the top a partition's pin
# counts with its own tree from its timing model.
set clock_limits {
  grouper    {skew 40 insertion 300}
  match_bank {skew 40 insertion 300}
  palisade   {skew 60 insertion 400}
}
