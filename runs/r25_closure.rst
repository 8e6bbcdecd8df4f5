Closure of the base revision
============================

These runs close the misses that R19 and R24 left: the clock trees over their limits, the top's 52 constant
depth-split endpoints, the grouper's mutants and review finding B1.
Each back-end stage ran with 8 threads, and the top's front stages with 4.

Clock trees of the partitions (R25)
-----------------------------------

The grouper's routed tree of R19 was read gate by gate.
Its 52 clock gates were ICGx1 in RVT, each within 13 um of the centre of its registers, and every buffer of the tree was BUFx12 in LVT.
The gates' clock inputs sat at 161 to 165 ps, and the four largest gates (``u_link`` main and skid, 594 and 600 registers) had three buffer levels below them, which put their registers at 315 to 333 ps.
The token gates of eight registers each were held back to 228 ps at their inputs so as to land with the rest.
The tree, not the gates' places, set the insertion.

Three trees were built from the same placement and judged after the tree with the flow's estimate (M5 wires for the clock, SS, the port's driver included).

.. list-table::
   :header-rows: 1

   * - tree
     - earliest register (ps)
     - latest register (ps)
     - spread (ps)
     - setup after repair (ps)
   * - R19 (LVT buffers, RVT gates)
     - 306.9
     - 340.5
     - 33.5
     - +2.51
   * - SLVT buffers and gates
     - 257.5
     - 282.4
     - 25.0
     - +15.76
   * - SLVT, gates over 150 registers split into copies at their registers' centres
     - 269.7
     - 309.3
     - 39.6
     - +8.06

Splitting the large gates put a copy beside each part of its registers, but the tree builder then balanced the copies against the other gates less well, and the spread grew.
The SLVT tree alone went into ``flow/tcl/cts.tcl`` for both partitions.
It adds about 1,000 SLVT cells to the grouper, whose share rose from 11.4% to 13.7%.

On the routed grouper of R25, ``make check-targets`` read a skew of 36.3 ps and an insertion of 276.5 ps, against the specification's 40 and 300 ps.
The flow's own setup at SS after the ECO went from +4.28 ps (R19) to +16.67 ps, where one threshold swap took the routed -7.44 ps to the next path.

Clock feed of the top
---------------------

In R24 the placer had left the clock multiplexer in the middle of the bank channel (157, 96 um), 171 um of wire from the clock port at (83, 0).
The grouper's feed then ran 145 um back west, and its clock pin saw its edge 226 ps after the port with 141 ps of slew.

``flow/palisade/cts.tcl`` now stands the multiplexer where the channel east of the grouper meets the channel between the bank rows, at (89.1, 95.6) um.
The tree builder moved it back to the centre of its sinks in a first trial, so it stays FIRM until the tree is built.
The clock port gets a BUFx12 beside it, since the 100 um wire behind the port's driver took 50 ps with 92 ps of slew, and each partition's clock pin gets a BUFx12 beside it, so that the pin sees the sharp edge that its view assumes.

On the placement of R24 with the partitions' views of R19, the tree stage's estimate (M7 wires) gave these arrivals at the grouper's pin.

.. list-table::
   :header-rows: 1

   * - tree
     - grouper pin (ps)
     - top registers' mean after balance (ps)
   * - R24
     - 306.7 (platform estimate)
     - 527.3 (platform estimate)
   * - multiplexer FIRM at the crossing, pins buffered
     - 208.6
     -
   * - and a buffer beside the clock port
     - 181.1 (209.7 platform estimate)
     - 420.7 (459.0 platform estimate)

Constant depth-split pins
-------------------------

The base revision ties ``ray_q_data[165:146]`` and the record's ``bk_data[39:32]`` to zero inside the grouper, and the grouper's timing view cannot carry the tie.
``flow/sdc/palisade_base.sdc`` holds those 28 pins of ``u_grouper`` at zero by case analysis, in both modes, and the sign-off configuration names it through its ``revision`` variable.
On the routed top of R24, ``signoff run signoff/palisade.toml --only constrained`` then passed every item and failed only on the four pending rows, which no longer had anything under them:

.. code-block:: text

   FAIL  constrained  19 of 21 items passed, 254 s
           fail pending/endpoints/func: nothing fails under the pending row palisade:constrained:endpoints/func: remove the row
           fail pending/endpoints/shift: nothing fails under the pending row palisade:constrained:endpoints/shift: remove the row

The rows were removed.

The bank's fix through the flow (R25, R26)
------------------------------------------

The first form of the B1 fix (``r25_b1_late_hits.rst``) computed the over-count flag as a 256-input OR of each slot's raise, full and not-lower terms.
The routed bank of R25 missed by 3.1 ps at SS on that OR, from the record macro's read data through the lowering slot's decode:

.. code-block:: text

   Startpoint: u_record_ram.u_macro
   Endpoint: u_records.over_bit$_SDFF_PN0_
        427.0 v u_record_ram.u_macro/rd_out[5] (fakeram7_256x32)
        ...    six AND and OR stages of the 256-input OR
       1014.8 v u_records.over_bit$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
          -3.1   slack (VIOLATED)

The full bit is now selected by the early raise slot, and the late lowering slot meets it only in one 8-bit compare.
R26 and R27 build every level with that form.

Shared scripts
--------------

The post-tree constraints and repair, which ``flow/palisade/cts.tcl`` repeated from ``flow/tcl/cts.tcl``, are one file, ``flow/tcl/post_tree.tcl``.
The router's marker count, written twice in ``flow/tcl/route.tcl`` and ``flow/tcl/eco.tcl``, is one procedure in ``flow/tcl/markers.tcl``, which fails on a missing report.
It was seen failing on a missing file, and read 1 marker and its net from R22's report and 0 from a clean one.
``make signoff`` runs the top's sign-off only after both partitions' runs have written their reports.

Clean build (R26) and its resumption (R27)
------------------------------------------

R26 was ``make -j2 signoff`` on a clean checkout of 4da2300 with an empty build folder.
Both partitions reached GDS and their views, and the grouper's route took 51 minutes.
The top stopped in detailed placement:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire2958
   [ERROR DPL-0036] Detailed placement failed.

The bank's floorplan had derived its core from the new cell area (3,652.2 um2 with the B1 fix, against 3,403.9 at freeze) at 51%, so its view grew to 86.832 x 86.940 um.
The top's floorplan then moved every partition, and a repair buffer on the grouper's net toward the north band stood over the grouper, out of reach of a legal site.
A partition whose RTL changed after freeze now names its frozen core, so the bank keeps 83.862 x 83.970 um and starts at 54.6%.
The grouper still derives its core, which came out byte-identical.

R27 continued R26 in the same checkout after that fix, so it is not the single clean run that the sign-off asks for.
The bank was rebuilt from synthesis, and the grouper's stages were all found up to date.
Sign-off of the bank failed on ``electrical`` only:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 457 s
           fail slew/func/SS: 6 pins over; worst _26032_/A 0.3259 ns (at most 0.32), _25320_/A 0.3253 ns (at most 0.32)

All six pins are loads of one scan flop, ``u_retire.queue[2]``, with nine loads.
The ECO now gives the driver of every load pin over the limit its fastest flavour, and leaves the rest to ``repair_design``.
On the bank that was one swap and no pin over, and the grouper's ECO database came out byte-identical.
With the lock copied again and that swap, both partitions gave SIGNOFF PASS (``excerpts/grouper_signoff_r27.txt`` and ``excerpts/match_bank_signoff_r27.txt``).

.. list-table::
   :header-rows: 1

   * - level
     - R19 setup / hold (ps)
     - R27 setup / hold (ps)
     - R19 verdict
     - R27 verdict
   * - ``grouper``
     - +4.28 / +2.85
     - +16.67 / +0.86
     - OPEN (mutants)
     - PASS
   * - ``match_bank``
     - +3.01 / +8.77
     - +3.07 / +9.19
     - PASS
     - PASS

The grouper's hold of 0.86 ps, at FF in both modes, is the least margin of any level, against 2.85 ps in R19. The paths were not read.
The top's first placement on these partitions then also stopped on DPL-0036, with a buffer 9 um inside the bank's north edge, and the placement now moves such cells just outside the partition before legalizing.

The top on the R27 partitions (R28)
-----------------------------------

R28 continued the same checkout after the placement fix.
Its ECO stage first ran without arguments, since a line of ``flow/palisade/palisade.mk`` had lost its continuation, and then stopped in the setup swaps on a partition's output pin, which has no cell pin in the database.
It had also counted 32 partition input pins as slow loads, although they carry no limit of their own.
The slow-load rule now leaves partition pins to the top's SDC, and the swaps skip a pin without a cell pin.
The partitions' ECO databases came out byte-identical with the changed script.

The top's ECO swapped one driver and needed no setup swap.
After the tree, the feed reached the grouper's pin at 209.8 ps (platform estimate), against 306.7 ps in R24.

.. list-table::
   :header-rows: 1

   * - figure
     - R24
     - R28
   * - clock insertion, ``make check-targets`` (ps)
     - 489.5
     - 386.1
   * - clock skew, ``make check-targets`` (ps)
     - 55.4
     - 129.1
   * - flat timing, func SS setup (ps)
     - +3.01
     - +3.12
   * - flat timing, func FF hold (ps)
     - +7.41
     - +9.19
   * - the top's own cells
     - 13,068
     - 10,791

Insertion now passes, but the skew misses, from ``u_retire_seq.labels[90]`` at 257.1 ps to ``u_retire_seq.words[255]`` at 386.1 ps.
The tree stage's estimate already put the top's registers between 306 and 432 ps, so register nets that stay early after the median mending are the likely cause; their paths were not read.
``make four-state`` passed at every level on this checkout.
The top's scan shift simulation (about an hour) was not run on R28.

A full ``signoff run`` of the R28 top passed 28 groups, ``drc``, ``lvs``, ``ir`` and ``levels`` among them, and failed only ``clocks``, whose two failing items are one register's clock pin:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 701 s
           fail slew/func/TT: 119.89 ps (at most 60), u_config.cfg_split_threshold[10]$_SDFFE_PN1P_/CLK; 1 of 1039 pins over

That pin goes with the skew miss above, and it stands in ``signoff/pending``.
The run ended SIGNOFF FAIL, since the row was added after it; with the row, the top stays open on ``clocks`` alone. The lines that the run printed are in ``excerpts/palisade_signoff_r28.txt``.
