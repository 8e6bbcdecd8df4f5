Top floorplan and first placement
=================================

The die follows from the partitions' outlines and the channel rule.
Its width is the grouper plus two bank columns, with channels of at most 12 um between them and about 6 um to the die edges.
The square then sets the height, which leaves a north band of about 100 um over the banks for the hit port registers, the configuration registers and the keep-out.

.. list-table::
   :header-rows: 1

   * - run
     - grouper view
     - die (um)
     - WNS (ps)
     - hold (ps)
     - own cells
   * - R08
     - 86.778 x 171.45 (``OPEN_GROUPS`` = 12)
     - 291.6
     - +22.1
     - +42.0
     - 9,672
   * - R09
     - 77.49 x 152.82 (``OPEN_GROUPS`` = 8)
     - 282.15
     - +30.5
     - +42.2
     - 9,647

In R09 the partitions lie 5.1 to 6.8 um from the die edges and 11.77 to 11.93 um apart across the channels, with the banks R0, MY, MX and R180.
The keep-out is at (170.208, 218.970) to (200.208, 248.970) um, above the channel between the bank columns and under the ``ray_hit*`` pins, with a hard placement blockage and obstructions on M1 to M4 and V1 to V4.
The first power grid failed ``check_power_grid``, because the bottom rail and the rows beside the keep-out had no vias. The core was moved two rows in and those rows were cut, and the grid then passed.

The worst setup path is ``shd_ready`` (410 ps budget) through its input buffer to the enables of the ``shd_data`` register.
The hit path from the port registers to the banks has +484 ps and the retire path from the banks to the retire buffer +109 ps.

What was not run or is still open:

* The top's own scan chain is not stitched, so its 1,035 scan flops have floating scan inputs and ``check_setup`` lists them as unconstrained.
* ``check_setup`` also lists 20 ``ray_q_data`` bits that the grouper drives as constants and 32 ``bk_data`` pins of the banks whose views carry no arc.
* The views come from placed databases without a clock tree, and the picture shows rows and blockages rather than the top's cells clearly.
* Clock tree, routing and IR drop have not been run at the top.
