Palisade-SVM integration notes
==============================

Palisade-SVM sits behind the depth resolve of one shader array.
It takes quads from the depth resolve, sends shadow queries to the ray unit and takes back their hit masks, and delivers each finished block to shading.
These notes give the rules that the neighbouring blocks and the chip must keep for it to work as specified.
Ports, word formats and outcomes are in *Palisade-SVM interface*, and the design behind them is in *Palisade-SVM design specification*.

Depth resolve
-------------

The depth resolve sends link words on ``dr_*``, one a cycle while ``dr_ready`` is high.

Tile framing
~~~~~~~~~~~~

Each tile is sent as a tile begin, its quads, and a tile end.

* The tile begin carries the tile tag, which comes back unchanged in every retire word of the tile. Shading uses it to find the tile's place on screen.
* Up to four tiles are in flight. A fifth tile begin waits with ``dr_ready`` low until the oldest tile has retired.
* A tile with no quads is allowed, and retires 256 words of zeros.

Framing errors do not hang the block.
A tile begin while a tile is open ends that tile first, and a quad or tile end with no tile open is dropped.
The outcomes are listed in *Palisade-SVM interface*, section Tiles.

Quads
~~~~~

* Each pixel of a tile is sent at most once. A pixel sent twice is not an error, but the order in which its hits land is then free, and the hit bits of the retire word of a block with more than 31 groups in flight are undefined.
* The quads of a tile should come in Morton order, as defined in *Palisade-SVM design specification*, section Morton quad order. The four quads of a block are then consecutive.
* Any order gives correct words. Raster order roughly doubles the query rate, because the two quad rows of a block arrive 32 quads apart and its groups are evicted in between.
* Background samples are sent with ``live`` at 0, and reserved bits are sent as 0.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

The configuration is written in band, as link words between other words.
A write takes effect exactly at its place in the sequence.
It costs 3 cycles of link throughput, so writes are best placed between tiles, although any place is correct.

Throughput
~~~~~~~~~~

The link takes one word a cycle while the ray unit returns credits and shading keeps up.
A tile end costs one more cycle for every four open groups that it flushes.

In the final drop a split group sends two queries on the one query port.
The link then keeps one word a cycle only while the queries, with a split group counted twice, average at most one a cycle.
Above that it takes 1/q quads a cycle, where q is the average number of queries for each quad, so a workload in which every quad makes one group of its own and every group splits runs at half a quad a cycle.
The loss depends on the scene and on ``SPLIT_THRESHOLD``, and at the reset value there is none.
In the bench's sustained workload (``+test=workload``, 2,114 groups in 8,221 cycles of link traffic, on the RTL of commit e58374a) the final drop took 99.87% of a quad a cycle at thresholds 0 and ``32'h00010000``, with 94.37% and 29.42% of groups split and a query in 49.98% and 33.28% of the cycles, and 99.89% at the reset threshold, as the base revision does.

Ray unit
--------

Queries and credits
~~~~~~~~~~~~~~~~~~~

Queries leave on ``ray_q_*`` under a credit link with no ready.

* The block holds 32 credits after reset. The ray unit must be able to take 32 queries that it has not yet returned credits for.
* The ray unit returns one credit, as one ``ray_credit`` pulse, for each query that it takes on. It sends no credit pulses after reset to announce its empty buffer.
* A credit pulse may come as early as the cycle after the query.
* For one query a cycle the ray unit must return each credit within 28 cycles of receiving the query. The loop is derived in *Palisade-SVM design specification*, section Ray credits.

Hits
~~~~

* The ray unit answers every query exactly once, with one hit mask on either return port.
* An answer comes no earlier than the cycle after the query, and answers may come in any order.
* The hit carries the query's bank and record bits unchanged.
* Both ports are valid/ready. A hit is taken only on an edge at which its port's ready is high.

A hit that arrives for a record with no query outstanding is dropped, but a repeated or invented hit for a record that is in use is taken as its answer.

Reset of the ray unit
~~~~~~~~~~~~~~~~~~~~~

The ray unit is reset together with Palisade-SVM.
A hit carries only 14 bits, which cannot tell a query issued before the reset from one issued after it.
After a reset the records are given out again from the start, so a late answer to an old query would be taken as the answer to a new one.

The rule is therefore:

* The ray unit drops every query that it holds when ``rst_n`` is asserted.
* It presents no hit and no credit pulse for a query from before the reset once the block leaves reset.
* The credit count restarts at 32 with no initial pulses, as above.

Shading
-------

Retire words leave on ``shd_*`` as valid/ready transfers.

* Each tile gives exactly 256 words in raster order (``by`` major), and tiles retire in the order they began.
* ``shd_data`` holds steady while ``shd_valid`` is high and ``shd_ready`` is low.
* Shading may stall for any time. A long stall fills the retire buffer, holds the tile slots, and finally stops the link with ``dr_ready`` low. Nothing is lost.

Reset
-----

``rst_n`` is asynchronous and active low.
It must be held low for at least 4 cycles of ``clk``, with ``clk`` running.
The ray unit must be reset by the same assertion (see `Ray unit`_).

The edges at which the ports go quiet and come back are given in *Palisade-SVM interface*, section Reset.
No port accepts or offers a transfer while the block is in reset, and ``ray_credit`` pulses are ignored then.

After scan shift the functional state is undefined, so a reset must be applied before functional use.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - the shader array's clock, 909 ps (1.1 GHz)
   * - ``scan_clk``
     - 100 MHz shift clock, asynchronous to ``clk``
   * - ``scan_mode``
     - static, 0 in function, 1 in scan shift
   * - ``scan_en``
     - static, 0 in function, 1 in scan shift

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
   * - ``func``
     - 0
     - 0
   * - ``shift``
     - 1
     - 1

``scan_mode`` selects the clock at the block's clock root and bypasses the reset synchronizer.
It must not change while either clock is running into the block.
The block has 8 scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, and each chain inverts the data that it shifts.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers.
They are the time that the outside takes, in each direction, for every port of a group.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - mode
     - outside, in and out
   * - ``dr_*``
     - west
     - ``func``
     - 365 ps
   * - ``ray_*``
     - north
     - ``func``
     - 500 ps
   * - ``shd_*``
     - east
     - ``func``
     - 410 ps
   * - ``scan_in*``, ``scan_out*``
     - south
     - ``shift``
     - 25% of the shift period (2.5 ns)

Every input is driven at the block's pin by a ``BUFx2`` and every output sees a load of 10 fF.

Pins and layout
---------------

.. list-table::
   :header-rows: 1

   * - side
     - pins
   * - west
     - ``dr_*``
   * - north
     - ``ray_q_*`` and ``ray_credit`` toward the west, ``ray_hit*`` toward the east
   * - east
     - ``shd_*``
   * - south
     - ``clk``, ``scan_clk``, ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``

* The block is square. It routes signals up to M7, and its power grid uses M7 to M9.
* Static IR drop inside the block stays within 3% per rail, taken from its M9 straps. The chip's drop up to those straps comes on top.

Thermal sensor keep-out
~~~~~~~~~~~~~~~~~~~~~~~

A 30 x 30 um area off center in the north band of the block is kept for the array's thermal sensor.
The block places no cell in it, and no wire or via below M5.
Its own rails and lower straps stop at its edge, while signal wires on M5 to M7 and the grid on M7 to M9 may pass over it.
Its exact coordinates are given in *Palisade-SVM design specification*, section Floorplan, with the block's outline.

Ports at the chip
-----------------

The chip places Palisade-SVM as one hard macro, 281.34 um square (*Palisade-SVM design specification*, section Outlines).
Every port is constrained in both modes by the block's SDC.
A time in the table is the outside's share in each direction, counted from the mean clock arrival at the block's registers, as in `Port budgets`_.
The minimum outside delay is 0 ps for every port in both modes.

.. list-table:: Port budgets by mode
   :header-rows: 1

   * - ports
     - dir
     - width
     - side
     - ``func``
     - ``shift``
   * - ``clk``
     - in
     - 1
     - south
     - clock, 909 ps
     - not used
   * - ``scan_clk``
     - in
     - 1
     - south
     - not used
     - clock, 10 ns
   * - ``rst_n``
     - in
     - 1
     - south
     - at most 909 ps to the synchronizer, no hold check
     - at most 10 ns, no hold check
   * - ``scan_mode``
     - in
     - 1
     - south
     - held at 0
     - held at 1
   * - ``scan_en``
     - in
     - 1
     - south
     - held at 0, 227 ps
     - held at 1
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     - 227 ps
     - 2,500 ps
   * - ``dr_valid``, ``dr_data``
     - in
     - 1, 640
     - west
     - 365 ps
     - 2,500 ps
   * - ``dr_ready``
     - out
     - 1
     - west
     - 365 ps
     - 2,500 ps
   * - ``ray_q_valid``, ``ray_q_data``
     - out
     - 1, 166
     - north, above the grouper
     - 500 ps
     - 2,500 ps
   * - ``ray_credit``
     - in
     - 1
     - north, above the grouper
     - 500 ps
     - 2,500 ps
   * - ``ray_hit0_valid``, ``ray_hit0_data``, ``ray_hit1_valid``, ``ray_hit1_data``
     - in
     - 1, 14, 1, 14
     - north, above the bank array
     - 500 ps
     - 2,500 ps
   * - ``ray_hit0_ready``, ``ray_hit1_ready``
     - out
     - 1 each
     - north, above the bank array
     - 500 ps
     - 2,500 ps
   * - ``shd_ready``
     - in
     - 1
     - east
     - 410 ps
     - 2,500 ps
   * - ``shd_valid``, ``shd_data``
     - out
     - 1, 80
     - east
     - 410 ps
     - 2,500 ps

The specification's limits fix the budgets of ``dr_*``, ``ray_*`` and ``shd_*`` in ``func`` and of the scan ports in ``shift``, together with the driver, the load, both clock periods and the uncertainty.

.. list-table:: The specification's limits at the ports
   :header-rows: 1

   * - item
     - ``func``
     - ``shift``
   * - clock period
     - 909 ps
     - 10 ns
   * - uncertainty, setup and hold
     - 27 ps, 8 ps
     - 27 ps, 8 ps
   * - ``dr_*``, in and out
     - 365 ps
     -
   * - ``ray_*``, in and out
     - 500 ps
     -
   * - ``shd_*``, in and out
     - 410 ps
     -
   * - ``scan_in*`` in, ``scan_out*`` out
     -
     - 25% of the period
   * - driver of every input
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_R``
   * - load of every output
     - 10 fF
     - 10 fF

The other budgets in the table are our own.
The scan ports carry no data in ``func`` and the functional ports are quiet in ``shift``, so each gets 25% of its mode's period only to keep every path bounded.
``rst_n`` has no clock, because it enters only the reset synchronizer.
Its bound of one period makes both synchronizer stages see it in the same cycle.

Pins on the west and east edges are on M4 and M6, and pins on the north and south edges on M5 and M7.
The supply pins are the ``VDD`` and ``VSS`` straps on M9, at a pitch of 10.8 um.

Each SDC takes the mean clock arrival from a helper of the sign-off command (``at_mean_arrival``, sourced from ``/opt/signoff/sdc.tcl``), so its budgets follow the clock tree of the layout that it is read with.
A tool that reads these SDC files needs that helper.

Clock root and scan
-------------------

Both clocks enter on the south edge and meet at the clock multiplexer behind the ``scan_clock_mux`` wrapper, which is the root of every register in every level.
It is a plain multiplexer on ``scan_mode``, and it cannot glitch while ``scan_mode`` stays static as `Clocks and modes`_ requires.
No mode times ``clk`` against ``scan_clk``.

The multiplexer stands where the channel east of the grouper meets the channel between the bank rows, at (89.1, 95.6) um.
The clock port has a ``BUFx12`` beside it, and so has each partition's clock pin, so that the pin sees the sharp edge that its view assumes (R28, *Closure of the base revision*, section Clock feed of the top).

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
   * - 0 to 2
     - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``u_grouper``
   * - 3 to 6
     - ``scan_in[6:3]``, ``scan_out[6:3]``
     - ``u_bank0`` to ``u_bank3``, one chain each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - the top's own flops

Each chain lies within one level and so on one clock tree, and no chain has a lockup latch.
Every clock gate is open while ``scan_en`` is high.
The chain lengths are given in *Palisade-SVM design specification*, section Test.

For shift, ``scan_mode`` and ``scan_en`` are set high and ``scan_clk`` runs at 100 MHz.
To return to function, both clocks are stopped while ``scan_mode`` and ``scan_en`` go low, and the block is then reset as in `Reset`_.

The shift simulation through every chain passes on every level's final netlist of R30 (``make scan-shift``, ``runs/r30_clean_signoff.rst``).

Reset at the chip
-----------------

``rst_n`` is the only reset at the block's ports.
In ``func`` it passes the reset synchronizer (asynchronous assertion, release through two stages) and a top register, then two local stages in every level, so every level enters and leaves reset on the same edges.
The partitions have no reset of their own at the chip.

The minimum of 4 cycles in `Reset`_ is the time that an assertion takes through the top register and both local stages, and then to clear every register with a synchronous reset (*Palisade-SVM design specification*, section Minimum length).
The edges at which the ports go quiet and come back are in *Palisade-SVM interface*, section Reset.

There is one functional clock, so a reset of one clock domain is a reset of the whole block.
Scan shift has no reset of its own.
While ``scan_mode`` is high the synchronizer is bypassed, and ``rst_n`` is bounded only by one shift period.

Clock insertion
---------------

``make check-targets`` reads the insertion and the skew at SS from each level's finished database.

.. list-table::
   :header-rows: 1

   * - level
     - insertion
     - skew
     - the specification's limits
     - run
   * - ``palisade``
     - 383.5 ps
     - 54.4 ps
     - 400 ps, 60 ps
     - R30
   * - ``grouper``
     - 276.5 ps
     - 36.3 ps
     - 300 ps, 40 ps
     - R30
   * - ``match_bank``
     - 180.5 ps
     - 28.1 ps
     - 300 ps, 40 ps
     - R30

The top's skew runs from ``u_config.cfg_split_threshold[19]`` at 329.0 ps to the grouper's clock pin plus its longest tree path, 383.5 ps.

Each Liberty view gives its level's insertion on ``clk`` as two timing arcs, ``min_clock_tree_path`` for the earliest register and ``max_clock_tree_path`` for the latest.
The views are written with an ideal clock pin, without the SDC's driving cells and with a source latency of 0, so the chip's own source latency and the driver of ``clk`` come on top.
The top reads its partitions' insertion from these arcs when it balances its tree (*Palisade-SVM design specification*, section Clock trees).
At the top, OpenROAD's ``write_timing_model`` picks the latest register with the grouper's own tree counted but writes only the latency up to the grouper's clock pin.
The hand-off script (``flow/views/timing_model_top.tcl``) checks that the arc holds that latency and adds the grouper's ``max_clock_tree_path`` to it.

.. list-table:: The top's clock tree paths in its hand-off views (rise; the base's top from R50, the final drop's from R48)
   :header-rows: 1

   * - revision
     - corner
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
     - as written by OpenROAD
   * - base
     - SS
     - 294.6 ps
     - 367.2 ps
     - 145.6 ps
   * - base
     - FF
     - 197.5 ps
     - 246.5 ps
     - 93.5 ps
   * - final drop
     - SS
     - 294.7 ps
     - 360.3 ps
     - 111.3 ps
   * - final drop
     - FF
     - 195.9 ps
     - 245.2 ps
     - 73.2 ps

The figures in the insertion table above come from the routed databases, not from the views.

Power and IR drop
-----------------

The static IR drop of the block is shared between the levels, since their drops add.
Each partition may drop 1.5% per rail and the top 1.5%, so the block stays within the requirements' 3% from its M9 straps.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - IR drop per rail
     - share
   * - ``palisade``, whole block
     - 148.07 mW
     - 1.20%
     - 1.5%
   * - ``grouper``
     - 13.07 mW
     - 0.27%
     - 1.5%
   * - ``match_bank``, each
     - 32.59 mW
     - 0.76%
     - 1.5%

The figures are from the sign-off reports of R30, where every level passed ``ir`` against its share.
The top's power counts the partitions' power, which sign-off reads from their own runs.
Cell power comes from the activity of the bench's sustained workload.
Each SRAM is taken at a fixed power, 2 mW for ``fakeram7_256x32`` and 3 mW for ``fakeregfile_128x64`` (32 mW in the whole block), so the bank and block figures are estimates.

Base revision and final drop
----------------------------

Both revisions ship, and the final drop is held back until the engine partner approves its image quality.
The final drop adds depth-split refinement in the grouper alone (*Palisade-SVM design specification*, section Final drop).
The outline, the pins, the macros, the keep-out, the grid, the port budgets and the specification's limits are the same in both, and one bank netlist serves both.
Placement and routing inside the partitions may differ.

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - final drop
   * - ``ray_q_data[155:146]`` (``split``, ``part``, ``anchor``, ``rep_pixel``)
     - always 0
     - filled for both queries of a split group, 0 otherwise
   * - ``ray_q_data[165:156]``
     - 0
     - 0
   * - record bits 31:24, inside the block
     - 0
     - 0
   * - ``SPLIT_THRESHOLD``
     - stored, not used
     - splits a group whose depth range exceeds it
   * - queries for each group
     - one
     - two for a split group

The fields are defined in *Palisade-SVM interface*, sections Shadow query and Depth split.
With ``SPLIT_THRESHOLD`` at its reset value the final drop sends the same words on every port as the base revision, cycle for cycle.
The rate at which the final drop takes quads is given in `Throughput`_.

The base revision ties ``ray_q_data[165:146]`` to zero inside the grouper, and its top SDC holds those pins at zero by case analysis.
Its views therefore carry no timing arc on these bits.
The final drop drives bits 155:146 and keeps the same 500 ps budget for them.
The final drop's ECO has the grouper's ``dr_ready`` and ``ray_q_valid`` take the retimed reset from near the root of its buffer tree, so that their paths leave the top its share of their budgets (commit d8857b4, *Runs*, R46d).
In the final drop's views ``dr_ready`` leaves the grouper 400.0, 312.2 and 263.8 ps after the clock at SS, TT and FF at the smallest load, and ``ray_q_valid`` 356.5, 277.7 and 234.9 ps.

The final drop's grouper has 231.6 ps of its own clock tree, against the base's 201.0 ps, so it is the partition that sets the top's balance point.
In the final drop its feed buffer from the root drives its clock pin directly (*Palisade-SVM design specification*, section Clock trees), and the top's latest arrival is 375.0 ps at SS, at the grouper's clock pin plus its longest tree path, with 46.8 ps of skew (*Runs*, R48; R47d read 420.9 ps and 53.9 ps).
The base's top carries one delay buffer on the grouper's feed that its balancing step added by a fault (*Runs*, R48); its insertion of 383.7 ps meets the limit with it, and the base keeps the tree with which it was signed off.

The top's port budgets count from the register nearest the mean clock arrival, which the flow and sign-off may pick differently: on the final drop's top they were 3.4 ps apart at FF.
The final drop's top therefore repairs hold to 10 ps in the flow after its ECO (``flow/palisade/hold_margin.tcl``), and sign-off reads +5.92 ps on the tightest hold path, in shift at FF (R48).

Hand-off views
--------------

``make handoff`` writes the views of every level of each revision into ``build/handoff/<revision>/<level>/``.
It builds no database, so the revision must have been taken to GDS first (``make palisade-gds``, or ``make signoff``).
Each file is built through the flow's stage script, which hashes its inputs, so a second run rebuilds only what has changed.
The revisions are listed in ``REVISIONS`` in ``flow/handoff.mk``, each with its own build folder: ``base`` in ``build`` and ``split`` in ``build/split/build``.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``<level>.gds``
     - the finished layout; the top's holds its partitions' layouts
   * - ``<level>.lef``
     - abstract, pins as placed
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - Liberty at SS, TT and FF, in ``func``
   * - ``<level>_slow.sdc``, ``<level>_typical.sdc``, ``<level>_fast.sdc``
     - the constraints from which each Liberty view was written
   * - ``<level>.v``
     - gate-level netlist; the top's names the partitions as cells
   * - ``<level>.spef``
     - parasitics of the routed level
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of each mode, as sign-off reads them

Each Liberty view is written from the routed database and its SPEF in a session for its corner only, because with several corners loaded every model takes the slow corner's clock-to-output.
It is written from the ``func`` SDC without ``set_driving_cell``, and with ``scan_en`` left free so that the model keeps the shift arcs.
The top's view reads its partitions' hand-off views of the same corner.
The SRAMs have a typical view only, which every corner reads, so timing through them is an estimate.

The flow extracts each level once, with the kit's extraction rules, so each level has one SPEF.
The netlists leave out the fill, tap and decap cells.
The kit's SRAM macros have no layout, so they are empty cells in the GDS.
The top's SDC of each mode is its mode file followed by the revision's own file, in the order in which sign-off reads them.

The abstract blocks every layer that the level uses over its whole outline.
The top's abstract leaves the keep-out open on the implant layers and on M1 to M4, where the thermal sensor's cells and wires go, and blocks it from M5 up.
Its box is read from the top's database, where it stands as the only hard placement blockage.

The delivered databases are these.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - sign-off
     - setup, hold
   * - ``grouper``
     - R39
     - SIGNOFF PASS
     - +16.67 ps, +0.86 ps
   * - ``match_bank``
     - R39
     - SIGNOFF PASS
     - +3.07 ps, +9.19 ps
   * - ``palisade``
     - R50 (commit 106c3bd)
     - SIGNOFF PASS
     - +28.98 ps, +4.03 ps

These are the base revision's databases from one ``make -j4 signoff`` on a clean checkout of commit 79c4d5c (R39, ``runs/r39_clean_signoff.rst``), whose finished databases are byte for byte those of R30 (partitions) and R37 (top).
At commit 2aafa70 the partitions rebuilt byte for byte and signed off with the same figures, and the top rebuilt with R39's netlist and new wires (R47, ``runs/r47_final_drop_signoff.rst``).
The top delivered from commit 106c3bd on is R50's, whose tree stage takes one net's loads in another order (``runs/r50_handoff_tree_order.rst``).

The final drop's databases are these, signed off in its own tree, ``build/split`` (R46d and R48, ``runs/r46_final_drop_top.rst`` and ``runs/r48_release.rst``). Its banks are the base's.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - sign-off
     - setup, hold
   * - ``grouper``
     - R46d (commit 7511bb0)
     - SIGNOFF PASS
     - +3.13 ps, +4.21 ps
   * - ``palisade``
     - R48 (tree of commit 80e4444)
     - SIGNOFF PASS
     - +22.26 ps, +5.92 ps

``make handoff-base`` was run on these databases at commit 2a273b4 and built every file of the three levels (508 MB with the GDS); run again at commit ee12228 on the rebuilt databases, it rewrote the grouper's GDS, SPEF and Liberty (its GDS and SPEF carry their writing date) and the top's GDS, SPEF, LEF and Liberty.
In the grouper's views, ``ray_q_valid`` at the smallest load leaves 471.5, 388.3 and 342.3 ps after the clock at SS, TT and FF, so each corner's view carries its own clock-to-output.
``make handoff-split`` was run on the final drop's databases at commit 2aafa70 and built every file of its three levels (606 MB with the GDS); run again at commit 3f0b2f8 on R48's top, it rewrote the top's GDS, netlist, SPEF, LEF and three Liberty views and left the rest as they were.

Run records
-----------

Every run that decided something has a row in the table of *Runs*, in the repository's ``runs`` folder, with the stage reached, setup and hold, overflow, DRC count and area.
Short records there describe those runs, with the tool's own lines, the diagnosis, the fix and the figures before and after.
The lines that sign-off printed for the delivered databases are kept in the same folder. *Closure of the base revision* describes how R27 and R28 came about, and ``r30_clean_signoff.rst`` the clean run R30 and the top's rerun R37.
