First full pass to GDS
======================

Every level went from the RTL of commit f1f2c6f through clock tree, routing, an ECO on the routed database, fill and GDS in the committed flow, and then through a full ``signoff run``.
All runs used 8 threads for the back end and 4 for the front stages.

Partitions
----------

The bank (R15) repeated R14 exactly up to routing: setup +0.04 ps at SS and hold +6.1 ps at FF in the flow's own extraction.
The grouper (R16) came out of detailed routing at -3.80 ps, on one endpoint of the match loop, with 34 ps of clock skew against the path.

.. code-block:: text

   u_query_queue.queue_room$_SDFF_PN1_/CLK   306.2  clock network delay
   _54263_/Y (AOI211x1_ASAP7_75t_SL)          931.4  slew 236.0, fanout 10
   u_match.age[21]$_SDFFE_PN0P_/CLK          1181.2  clock network delay
                                               -3.8  slack (VIOLATED)

Router iterations went 17,883, 3,213, 2,576, 128, 25 and 0 violations, with no overflow at global route.
We added an ECO stage between routing and finish (``flow/tcl/eco.tcl``) that reads parasitics extracted from the routed database and repairs what misses.
It took four tries to get right, and each failure is worth keeping:

* Extraction in the same session drops the router's patches, and the ECO's detailed route then saw 1.36 M violations at 70%. Extraction now runs in a session of its own (``flow/tcl/extract.tcl``).
* A clone and a pin swap moved two cells by 0.5 um, and the router stopped with DRT-1231 on ``u_match.entry_payload[696]$_SDFFE_PN0P_/SE``, a net that was not touched. Threshold swaps now come first, and a DRT-1231 stop strips that pin's net and routes again.
* Threshold swaps alone brought the grouper to +5.24 ps, but sign-off found three open nets. The resizer strips the wires of every cell it swaps, and our list of nets to route left out cells whose footprint had not changed. The ECO now routes every net left without wires.
* Sign-off also found three output pins over the 320 ps slew limit (``ray_q_data[4]`` at 368 ps), whose port buffers stand over 130 um from their pins. A general ``repair_design`` in the ECO resized 42 bank cells and cost the bank 6 ps of setup (+3.95 to -2.20 ps), so only the port buffers near the limit are swapped for stronger ones.

The last try on the grouper swapped the three port buffers for BUFx4f and routed 18 nets again.
The router stopped three times with DRT-1231 on untouched flops (``SE``, ``SI`` and ``D`` pins), each time after a full pass of about 9 minutes, and after the third restart it settled at 1,103 markers (1,076 of them metal spacing on M1 and M2) for 64 iterations, 73 minutes in all.
The grouper therefore stays at its R16 database, and the ECO stage now fails when its route leaves any marker.
The next attempt is a full detailed route from the guides with every wire removed, which took about 35 minutes in the grouper's own route stage.

Top clock
---------

The tree builder puts all five partitions on one macro tree with the same depth, although the grouper's own tree is 246 ps deep and the bank's 144 ps (views' clock tree paths at SS).
The first top tree (R17) clocked the grouper's registers 94 ps after the top's mean and the banks' up to 26 ps before it, and the placed top missed setup by 11.9 ps after repair, worst on ``ray_q_valid`` straight out of the grouper.
The clock multiplexer also came out of synthesis as AO21x1, at 120 ps.

``flow/palisade/cts.tcl`` now upsizes the multiplexer, gives a late partition its clock straight from the root through a buffer of its own, moves the register tree four buffers later when a partition is still late, and adds delay buffers beside the drivers of early partitions.

.. list-table::
   :header-rows: 1

   * - registers
     - first tree, from the top's mean (ps)
     - balanced (ps)
   * - ``u_grouper``
     - +94.1
     - -6.0
   * - ``u_bank0`` to ``u_bank3``
     - -26.1 to -1.8
     - -5.6 to +4.2
   * - placed top setup after repair
     - -11.9
     - +4.6

The cost is insertion delay: the top's registers see the clock 571 to 649 ps after the port at SS.

First routed top (R18)
----------------------

The top routed with no overflow (3.2% of the resources) and 0 violations after 17 router iterations, at +3.92 ps setup and +8.61 ps hold at FF in the flow, 41,661 um2 of cells and 53% utilization.
Its full sign-off, on the partitions before their last ECO, passed 29 groups and failed these:

* ``drc``: 20,444 V6 spacing markers, in the stacked vias from the top's rails to its M7 straps. That connection now takes a cut pitch of 0.078 um, as the partitions' M6 to M7 vias do.
* ``setup/func/SS``: -2.0 ps from ``shd_ready`` to ``u_retire_seq.shd_data``, 6 endpoints. The top's flow now repairs with 15 ps more setup uncertainty, see flat timing below.
* ``crossings``: the 28 constant depth-split bits out of the grouper were taken as asynchronous sources. They are listed as static, with that reason.
* ``constrained``: the same 52 constant endpoints as at early sign-off, listed in ``signoff/pending``.
* ``levels``: the grouper's own run had failed, and the bank's GDS had changed since its run.

Flat timing
-----------

``scripts/flat_timing.tcl`` read the top and both partition netlists with their SPEF files, each bank by its own instance path: 144,686 cells and 19,703 registers, 145 s for the four sessions.
On the R18 top with the grouper from before its ECO, func SS missed by 11.03 ps, TNS -312.4 ps, worst from ``shd_ready`` to ``u_retire_seq.shd_data``.
The flat run counts the port budgets from the mean of all 19,703 registers, which lies about 8 ps after the top's own 1,039, while the top's flow counts from its own.
The other three sessions passed (func FF hold +8.17 ps, shift SS and FF).

Not run or not checked
----------------------

* The top's sign-off of R18 ran on partition databases that were rebuilt during it, so its ``levels`` result says nothing about the final partitions.
* The TT corner is timed by sign-off only. Flat timing covers SS and FF.
