R31 to R41: the final drop's grouper in the frozen core
=======================================================

The final drop's grouper was synthesized and placed in the base's outline (75.330 x 150.660 um, 11,349 um2 of core), with the base's pins, grid and port budgets and ``place_density`` 0.72.
The runs build in ``build/split`` (``make split-place-grouper``), and the bench runs are ``signoff run signoff/grouper.toml -D revision=split --only design,bench`` and the same for ``palisade``.

Cause
-----

R31 placed the final drop's first RTL and missed by 595.8 ps.
Its worst path did not run through the match loop, whose step already enables the registers at its end, but through the split decision in the eviction cycle:

.. code-block:: text

   u_match.late_code[47]/QN                      86.7
   ... anchors of the late candidates           507.3
   ... merge compare, hit against entry         758.4
   ... subtraction and threshold compare       1319.8
   ... queue lane select                       1448.4  u_query_queue.g_refine[1].stored[12]/D
   slack                                       -601.3  (estimate at placement, probe script)

The anchors took 420 ps, the merge's compare 250 ps and the serial subtraction and threshold compare 560 ps.
With the decision 600 ps short, the placer's repair spent its effort there, and the match loop (``u_decode.stage_block`` to ``u_match.age``, -300.3 ps) and the stage enables (-183.5 ps) were left with undersized drivers.

Changes
-------

The decision keeps its cycle and the threshold that it reads, so no port's words change (the bench compares every port against the reference model in both revisions).

* R32: the candidates' anchors are found in the step's cycle from the stage's coverage and depth codes and registered in place of the late codes (160 more flip-flops). Each of the four far-near pairs of the entry and the hits is compared with the threshold on its own, as the sign of one three-operand sum.
* R33: the leaving groups' stored depth fields are selected in the step's cycle, from the values the table takes at the cycle's end, and registered (288 flip-flops). R32's worst path had started at ``u_match.evict_source[7]`` with four buffer levels (216 ps) into the eight-way select.

A mutant of the pair compare (the sign taken from bit 32 instead of bit 33) fails three bench runs (``split``, ``review`` and ``table``), so the bench sees the decision.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - cells at synthesis
     - area at synthesis (um2)
     - of the core
     - placement utilization (GPL)
     - WNS at placement (ps)
     - worst endpoint
   * - base, R27
     - 38,264
     - 5,333
     - 47.0%
     - 58.2%
     - (R27 closed)
     -
   * - R31
     - 53,422
     - 7,188
     - 63.3%
     - 77.4%
     - -595.8
     - ``u_query_queue.g_refine[*].stored[12]``
   * - R32
     - 58,028
     - 7,725
     - 68.1%
     - 82.7%
     - -79.0
     - ``u_query_queue.g_refine[*].stored[12]``
   * - R33
     - 58,502
     - 7,807
     - 68.8%
     - 83.8%
     - -7.5
     - ``u_query_queue.g_refine[*].stored[12]``

In R33 the match loop (``u_match.entry_prim``, -8.2 ps) and the split bit (-9.7 ps) are at the base's level at placement (R07 -22.7 ps, R11 -6.2 ps).
Both revisions' benches pass on the R33 RTL: grouper 15 of 15 runs (``quad_rate_pct`` 99.89, ``hit_to_word_cycles`` 7, 29.42% of groups split at ``SPLIT_THRESHOLD`` 32'h00010000) and palisade 16 of 16.

R34: tree and global route
--------------------------

The tree stage on R33 ends at -40.3 ps setup at SS, +38.4 ps hold at SS and +12.6 ps at FF, with 6,121 hold buffers, and a setup skew of 168.5 ps from ``u_query_queue.queue_room`` to the link's clock gate.
The global route of the tree stage's result (the route stage's script up to detailed routing, run as a probe) ends with 4,024 overflows, and no detailed route was started.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        269028   193574      71.95         651
   M3        409987   318695      77.73        1133
   M4        310631   193717      62.36        1165
   M5        302386   160498      53.08         752
   M6        190602    54879      28.79         323
   Total    1482634   921363      62.14        4024

The base's R30 global route uses 40.6% of the same resources with no overflow.
Every overflow lies in the north-west corner, within 30 um of the west edge and 45 um of the north edge, where the depth-resolve pins on the west edge meet the ray unit's pins on the north edge and the link's input registers sit.
The design area after the tree is 9,364 um2 (83%) against the base's 6,640 um2 (59%).
Of the 6,121 hold buffers, 4,713 drive a scan input (the base has 5,618 hold buffers). The tree stage repairs hold with 15 ps of margin over the 8 ps uncertainty, which we take to be why nearly every direct scan link gets a buffer; the scan paths were counted, not read one by one.

R35 placed R33 again with routability-driven global placement, as a probe.
The placer set its target density to 0.84, the least that fits (9,467 um2 of cells, with 964 um2 added for pin density, in 11,292 um2 of free core), so it had no room to spread cells out of the congested corner, and the placement came out at R33's -7.5 ps. It was stopped in the tree stage.

The core has no free area left to trade, so the next runs must take area out: the hold buffers on the scan links, and the final drop's own logic, which is about 1,370 um2 above the specification's estimate.

Area of the final drop
----------------------

We removed one item at a time from a private copy of the R33 RTL and synthesized each with Yosys and ABC's speed script at 909 ps to ASAP7 RVT cells at SS (not the flow's mixed-threshold synthesis, so totals differ by a few percent: base 5,372 um2, final drop 7,785 um2).
Items overlap, so the column does not add up exactly.

.. list-table::
   :header-rows: 1

   * - item removed from the final drop
     - area (um2)
     - flip-flops
   * - the 16 pair compares of the split decision (one compare on the merged range instead: -439)
     - -554
     - 0
   * - the table's depth fields with their deferred write (8 x 72 bits)
     - -538
     - -576
   * - the merge of the hits' anchors in the eviction cycle
     - -246
     - 0
   * - the 16 merge compares of the deferred depth write
     - -200
     - 0
   * - R33's registered depth fields of the leaving groups
     - -194
     - -288
   * - the query queue's split fields
     - -182
     - -208
   * - R32's registered candidate anchors
     - -172
     - -244
   * - the anchor logic
     - about -120
     -
   * - the query issue's split logic
     - -65
     - -18
   * - the stage's depth codes in decode
     - -39
     - -128

R36 put the single compare on the merged range back, behind R33's registers, to win the 510 um2 that the pair compares cost in the flow's synthesis: 53,988 cells and 7,297 um2 (64.3%), 72% at placement, but -186.4 ps at placement, from ``u_match.evict_hit`` through the merge's compare into the sum.
The pair compares stay, and R36's RTL was not committed. Its tree stage was stopped in setup repair.

R40: hold repair on the scan links
----------------------------------

R34's hold buffers were the cheapest area to win, since they follow from a flow setting and not from the function.
At ideal clocks a direct scan link already holds by 22.7 ps at FF (``prim_mask[4]`` to ``prim_mask[10]``, clock-to-QN 32.4 ps against 9.8 ps required), so the buffers came from the tree's skew between neighbours of a chain against the tree stage's 15 ps margin.
That margin covers extraction and flat timing at the top, and a scan link inside a partition sees neither a long wire nor the top's clock.

``flow/tcl/hold.tcl`` now repairs the functional paths to 15 ps first, with a hold exception on every scan input that is removed again before the second pass, and then the scan links to the level's ``scan_hold_margin``.
Scan enable held low by case analysis does not do this, because the scan inputs' hold checks stay in place.
The final drop's grouper sets 5 ps and frees the kit's hold buffers HB1 to HB4 for hold repair only. The base revision sets neither, so its commands are unchanged.

.. list-table::
   :header-rows: 1

   * - after the tree
     - R34
     - R40
   * - hold cells
     - 6,121 BUFx2 (446 um2)
     - 2,229 HB4 and 57 BUFx4 (233 um2)
   * - design area
     - 9,364 um2 (83%)
     - 9,151 um2 (81%)
   * - setup at SS, flow
     - -40.3 ps
     - -42.4 ps
   * - hold at FF, flow
     - +12.6 ps
     - +3.2 ps
   * - global route overflow
     - 4,024
     - 0
   * - global route usage
     - 62.1%
     - 54.6%

With the scan links' buffers gone from the north-west corner, the global route has no overflow, so the final drop fits the frozen core at global route.

R40 then ran the route stage. Its repair at global route took setup from -72.0 to -51.5 ps at SS, with hold at FF +4.95 ps.
Detailed routing did not converge at the base's pace, and we stopped it in its second iteration, after 66 minutes, because its memory (21.6 GB) and the top's route of the clean run beside it left 8 GB free.

.. code-block:: text

   detailed route        base grouper (R39)      final drop (R40)
   iteration 0           17,275 violations       36,061
   iteration 1            3,188                  15,287 at 90% of the iteration (41 min)
   whole route           0 after 6 iterations,   stopped
                         89 min at 8 threads
The worst setup path after the tree starts at ``u_match.evict_hit[10]``, whose flop drives 89 loads in the split decision through six buffers (235 ps), and ends at a query queue entry's split bit.

R41: the hits' anchors registered in the step's cycle
-----------------------------------------------------

The hits' near and far anchors of each leaving group are now selected in the step's cycle from ``step_hit`` and the candidates' anchors and registered (288 flip-flops), so the split decision starts from registers and ``evict_hit`` drives only the coverage merge.
The registers load in every cycle from the same values as ``evict_hit`` and ``cand_near``/``cand_far``, so every port's words are unchanged: both revisions' benches pass with the same figures (grouper ``quad_rate_pct`` 99.89, palisade ``hit_to_word_cycles`` 7).

.. list-table::
   :header-rows: 1

   * - stage
     - R40
     - R41
   * - synthesis
     - 58,502 cells, 7,807 um2
     - 58,261 cells, 7,773 um2
   * - placement WNS
     - -7.5 ps
     - -9.8 ps (``ray_q_valid`` from the reset register, before the tree sets port budgets)
   * - after the tree, setup at SS
     - -42.4 ps
     - -43.0 ps, one endpoint; the next at -31.4 ps
   * - global route before repair, setup at SS
     - -82.7 ps
     - -67.8 ps
   * - global route overflow, usage
     - 0, 54.6%
     - 0, 52.7%
   * - design area after the tree
     - 9,151 um2
     - 9,092 um2

On R41's RTL, ``signoff run signoff/grouper.toml -D revision=split --only mutants,coverage -j 4`` passes both: line and branch coverage 100.0%, and 28 of 30 mutants caught (93.3%), the survivors being 6 and 9, which the final drop does not change (823 s).

R41's route stage ran after the clean run's sign-off (paused for part of it, see runs/r39_clean_signoff.rst). Its detailed route had 33,664 violations after iteration 0 and 8,689 after iteration 1 (the base: 17,275 and 3,188), and was still running when this record was written.

R41's worst path now runs from ``u_match.evict_hit_far[33]`` through the three-operand compare (about 450 ps) and the query queue's lane select into a split bit.

Mutants and coverage
--------------------

``signoff run signoff/grouper.toml -D revision=split --only design,coverage,mutants`` on the R33 RTL passes both: line and branch coverage 100.0%, and 27 of 30 mutants caught (90.0%) by the design's own bench.
Survivors 6 and 9 lie in the target select and in a token FIFO's reset, which the final drop does not change.
Survivor 26 inverts bit 9 of candidate 1's far anchor where it enters a hit's far anchor in the split decision (``rtl/grouper_match.v``, ``hit_far``, R33's RTL).
Matched against the synthesized netlist, the flip lies only in the copy of that select for group 3 (``evict_hit[13]``).
A quad evicts group 3 only when all four candidates miss, and a tile end evicts with no candidates, since decode loads ``cand_valid`` for quads alone, so group 3 never leaves in a step where candidate 1 hits it and no input reaches the mutant.
``+test=threshold`` now evicts a group at each of targets 0 to 2 in the step where the evicting quad's candidate 1 merges into it, with the hit's far anchor deciding the split (a range one above and one equal to the threshold) and then the far pixel.
The same flip made by hand in groups 0, 1 and 2 fails that run (queries 29, 60 and 94 sent split where the model expects them whole), and in group 3 it passes. Mutants on R33's RTL stay at 27 of 30 (6 min 23 s before the test, 7 min 13 s after, at four jobs).
