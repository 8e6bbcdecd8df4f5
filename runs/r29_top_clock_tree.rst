R29: the top's register tree within its skew limit
===================================================

R28 closed the top's insertion (386.1 ps against 400 ps) but missed its skew by more than twice the limit, 129.1 ps against 60 ps, and one register's clock pin saw 119.9 ps of slew at TT against 60 ps.
R29 rebuilds the top from its placement (the R28 placement, on the R27 partitions) with a new register tree balance in ``flow/palisade/cts.tcl``.

Cause
-----

We read the clock path of the earliest and latest registers and of the register with the slow clock in the R28 database.

* ``u_retire_seq.labels[90]`` hangs on ``clknet_leaf_39``, behind the repeater ``wire2946`` (``BUFx16f``) that the tree builder put on the long net toward the configuration registers at the grouper's north-east corner.
* The late-net step of R28 moved the head of each late register net one level up the tree. Four late nets shared ``wire2946`` as their head, so it moved four times and ended on the root's net, and every net behind it, late or not, lost four levels.
* ``u_config.cfg_split_threshold[10]`` sat directly on the repeater's output net, 94 um west and 50 um north of it, which gave the 119.9 ps of slew.
* The balance read the placement estimate at M7's resistance and capacitance. At global route the nets behind the repeater come out about 35 ps later than that estimate says, and the platform's default estimate puts them about 100 ps late.

Changes
-------

* A head moves at most once a round. A head that also serves nets on time keeps them, and a copy of it, one level higher, takes the late ones.
* Registers whose clock slew at SS exceeds 45 ps get a buffer at their centre.
* The register nets, the clock root and the partitions' feeds are balanced on global routes (``global_route -start_incremental`` and ``-end_incremental`` around each round), with four rounds at most and bounds of 15 ps for register nets and 10 ps for partitions.

Trials
------

Each trial ran the tree stage on the R28 placement and then a global route, and we read every register net's latest arrival and each partition's pin arrival plus its view's shortest and longest tree path, as ``make check-targets`` counts them.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - skew at global route
   * - 1
     - one move per head, balance at M7's estimate
     - 67.5 ps, the nets behind ``wire2946`` 35 ps late
   * - 2
     - balance at the platform's estimate
     - not routed; after three rounds the register nets still spread from 437.3 to 493.6 ps
   * - 3
     - register rounds at global route
     - 62.6 ps, ``labels[90]`` early again, since ``wire2946`` carried nets on time up the tree
   * - 4
     - copies for shared heads
     - 58.7 ps, two banks 26 ps ahead of the top's registers under a feed balance at M7's estimate
   * - 5
     - partition feeds balanced at global route, 10 ps bounds
     - 53.6 ps

Trial 5 is the committed script.
Rerun with the final script, which only gathers two repeated blocks into one procedure, the tree stage wrote a database identical to trial 5's (same SHA-256).

Result
------

R29 ran the top's route, ECO, final and GDS stages on the trial 5 tree (4 threads, as in the flow).

.. list-table::
   :header-rows: 1

   * - figure
     - R28
     - R29
     - the specification's limit
   * - clock skew at SS
     - 129.1 ps
     - 54.4 ps
     - 60 ps
   * - clock insertion at SS
     - 386.1 ps
     - 383.5 ps
     - 400 ps
   * - register clock slew at TT
     - 119.9 ps, one pin over
     - ``clocks`` passes, 10 of 10 items
     - 60 ps
   * - setup at SS, flow's final report
     - +6.40 ps
     - +16.25 ps
     -
   * - hold at FF, flow's final report
     - +0.92 ps
     - +7.49 ps
     -

``make check-targets`` printed for the top:

.. code-block:: text

   clock arrival 329.0 ps at u_config.cfg_split_threshold[19]$_SDFFE_PN1P_/CLK, 383.5 ps at u_grouper/clk and its longest tree path, 1044 pins
   PASS clock skew 54.4 ps, limit 60 ps
   PASS clock insertion 383.5 ps, limit 400 ps
   TARGETS CHECK PASSED

``signoff run signoff/palisade.toml --only clocks`` on R29 printed ``PASS clocks 10 of 10 items passed``.
The rest of the sign-off was left to the clean run R30, which builds the same scripts from an empty build folder.

The earliest register is now one of the configuration registers that the copy of ``wire2946`` serves, so the north-east group has turned from the latest to the earliest.
The margin is 5.6 ps, and the grouper's own spread of 41.4 ps between its shortest and longest tree path takes most of the limit.
