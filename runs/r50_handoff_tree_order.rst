R50: the top's hand-off views, and the top's tree in a fixed order
===================================================================

All runs below used R49's build folder (``/var/cache/palisade-rebuild``, a clone that follows this repository), so
every stage whose inputs and command were unchanged was reused. No partition stage was built again.

Hand-off views
--------------

``make handoff`` had not been run on R49's databases. Run there at commit 5cad729, it built every view of both
revisions. Reading the top's views turned up two faults.

* The top's LEF (``write_abstract_lef -bloat_occupied_layers``) obstructed every layer over the whole outline, the
  thermal sensor's keep-out included, so the chip could not place the sensor's cells or route its wires below M5
  there. ``flow/views/abstract_top.tcl`` (commit b4fa8c3) writes the same abstract and cuts the box of the top's hard
  placement blockage out of every layer below M5. Its log reads::

    keep-out 169.776 218.160 to 199.776 248.160 opened on LVTN LVTP M1 M2 M3 M4 RVTN RVTP SLVTN SLVTP

  Both revisions' top LEFs came out the same byte for byte, and OpenROAD read one back with 45 obstructions (ten
  layers in four rectangles, M5 to M9 whole) and 947 pins. On the grouper's database, which has no hard blockage,
  the script stops with an error (exit 1).

* The top's Liberty gave ``max_clock_tree_path`` below ``min_clock_tree_path`` at every corner. In the same session,
  ``report_clock_latency -include_internal_latency`` at SS shows why::

     280.03         network latency u_config.cfg_split_threshold[19]$_SDFFE_PN1P_/CLK
             152.85 network latency u_grouper/clk
       0.00  221.68 internal clock latency

  ``write_timing_model`` takes the grouper's clock pin as the latest sink because of its own tree, but writes only
  the latency up to the pin (145.57 ps is 152.85 ps without the 5% derate). ``flow/views/timing_model_top.tcl``
  (commit abfabaf) checks that each arc holds its sink's network latency within 0.01 ps and adds a partition's own
  clock tree path where the sink is a partition. With a copy of the grouper's view whose ``max_clock_tree_path`` is
  renamed, it stops (exit 1).

.. list-table:: The top's ``max_clock_tree_path`` (rise), before and after
   :header-rows: 1

   * - revision, corner
     - ``min_clock_tree_path``
     - max as written
     - max after the script
   * - base, SS
     - 294.77 ps
     - 145.57 ps
     - 367.25 ps
   * - base, TT
     - 234.39 ps
     - 112.06 ps
     - 289.01 ps
   * - base, FF
     - 197.55 ps
     - 93.52 ps
     - 246.51 ps
   * - final drop, SS
     - 294.72 ps
     - 111.32 ps
     - 360.34 ps
   * - final drop, FF
     - 195.85 ps
     - 73.24 ps
     - 245.22 ps

A partition view's stage now names the routed SPEF among its inputs (commit 5cad729). Make had found it by wildcard
when it started, so R49's make, begun from an empty build folder, had hashed the views without it. ``make views``
wrote the six Liberty views once more, the same bytes as those that R49's sign-off read, and a second run found them
up to date.

The tree stage's order
----------------------

``flow/palisade/cts.tcl`` sorted the loads that move to a copy of a clock head with ``lsort -unique`` on their
handles, whose text follows memory addresses. R48 had seen one net's pin order change between checkouts. Here, the
stage built with the old script in a second folder (``make palisade-cts`` on the same placed top) wrote the same
database as R49's, so the fault did not show on this machine.

Commit 106c3bd takes the loads in the order of their database ids. On the placed base top the stage then wrote the
same database twice, and against the old order the DEF differs in one net only::

    <     - clknet_late_27 ( clkbuf_leaf_21_clk_root_regs A ) ( clkbuf_leaf_20_clk_root_regs A ) ...
    >     - clknet_late_27 ( clkbuf_leaf_20_clk_root_regs A ) ( clkbuf_leaf_22_clk_root_regs A ) ...

The final drop's tree stage wrote its old database byte for byte, so its route and later stages were reused. The
base's top was routed again (route 1,320 s with 0 violations, ECO 526 s). At commit 106c3bd both tops were then
signed off with ``--record``, and the top's project checks were run in both trees.

.. list-table:: The base top, R49 against R50
   :header-rows: 1

   * - figure
     - R49 (commit 0c1e812)
     - R50 (commit 106c3bd)
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks)
   * - setup slack, SS
     - +29.169 ps
     - +28.976 ps
   * - hold slack, FF shift
     - +4.028 ps
     - +4.028 ps
   * - wire length
     - 106,876 um
     - 106,874 um
   * - power
     - 148.07 mW
     - 148.07 mW
   * - clock skew (``make check-targets``)
     - 53.9 ps
     - 54.1 ps
   * - clock insertion
     - 383.7 ps
     - 383.7 ps
   * - flat timing, func SS setup / FF hold
     - +3.12 ps / +9.19 ps
     - +3.12 ps / +9.19 ps
   * - scan shift, 20,745 flops on 8 chains
     - pass, 5,617 s
     - pass, 3,242 s

``make handoff`` on R50's base top wrote the views again with the same clock tree path fix; the top's
``min_clock_tree_path`` at SS went from 294.77 ps to 294.57 ps and its max stayed at 367.25 ps.

The final drop's top gives SIGNOFF PASS with R48's figures (+22.261 ps, +5.922 ps, 153.47 mW). Its flat timing
passes, its scan shift passes (22,540 flops, 3,610 s), and ``make split-check-targets`` fails only on the grouper's
utilization (80.3%), as before. The lines are in ``excerpts/palisade_signoff_r50.txt``.

Not run here: the partitions' sign-off and four-state runs, whose inputs did not change, and a clean ``make
signoff`` from an empty build folder at commit 106c3bd.
