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

* Each pixel of a tile is sent at most once. A pixel sent twice is not an error, but the order in which its hits land is then free, and a block with more than 31 groups in flight gets an undefined retire word.
* The quads of a tile should come in Morton order, as defined in *Palisade-SVM design specification*, section Morton quad order. The four quads of a block are then consecutive.
* Any order gives correct words. Raster order roughly doubles the query rate, because the two quad rows of a block arrive 32 quads apart and its groups are evicted in between.
* Background samples are sent with ``live`` at 0, and reserved bits are sent as 0.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

The configuration is written in band, as link words between other words.
A write takes effect exactly at its place in the sequence.
It costs 5 cycles of link throughput, so writes are best placed between tiles, although any place is correct.

Throughput
~~~~~~~~~~

The link takes one word a cycle while the ray unit returns credits and shading keeps up.
A tile end costs one more cycle for every four open groups that it flushes.

In the final drop a split group sends two queries on the one query port.
The link then keeps one word a cycle only while the queries, with a split group counted twice, average at most one a cycle.
Above that it takes 1/q quads a cycle, where q is the average number of queries for each quad, so a workload in which every quad makes one group of its own and every group splits runs at half a quad a cycle.
The loss depends on the scene and on ``SPLIT_THRESHOLD``, and at the reset value there is none.
The final drop's sustained run at thresholds 0 and ``32'h00010000`` will give the measured rate with the share of groups split, and has not been made yet because its RTL is not written.

Ray unit
--------

Queries and credits
~~~~~~~~~~~~~~~~~~~

Queries leave on ``ray_q_*`` under a credit link with no ready.

* The block holds 32 credits after reset. The ray unit must be able to take 32 queries that it has not yet returned credits for.
* The ray unit returns one credit, as one ``ray_credit`` pulse, for each query that it takes on. It sends no credit pulses after reset to announce its empty buffer.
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
