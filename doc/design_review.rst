Palisade-SVM design review
==========================

Palisade-SVM groups quads by primitive and block, queries the ray unit once per group, and retires blocks in raster order.
Before any RTL was written, its design was worked through against the requirements with concrete cases, step by step.
Each row below is a case that failed, with the fix now in *Palisade-SVM design specification* and the test or run that covers it.

Rows R1 to R11 come from the first pass over the design.
R12 comes from a second pass after the depth-split rules were added.
S1 and S2 are cases that the specification closes in its own sizing.

Tests are runs of the one bench (``+test=NAME``), and runs of the flow where the case is physical.
The test column names the run only.
The bench results are from the signoff bench run of every level on the committed RTL, where all twelve runs pass.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - finding
     - severity
     - fix
     - test
   * - R1
     - Block (0,0) has pixels 0 to 14 under one primitive and pixel 15 background. Its only hit writes 60 bits under the coverage mask, and the retire word shows power-up contents for pixel 15, or after slot reuse the bits of the tile that held the slot before.
     - high
     - The first write to a fresh slot writes all 64 bits, with zeros outside the coverage. Later writes use the mask. A reset sets every slot fresh.
     - ``+test=review`` (partly covered blocks after slot reuse), and every run in gate simulation from random memory contents
   * - R2
     - Block (0,0) in bank 0 waits long for its hit while block (1,0) in bank 1 is ready. Its answer has nowhere to go in raster order, and a ``shd_ready`` stall with answers in flight overruns a two-word skid buffer.
     - high
     - Each request reserves an entry of an eight-entry retire buffer before it is sent. Answers fill their entries, words leave from the oldest filled entry, and the tile slot returns after the 256th word.
     - ``+test=backpressure`` (one late block, long ``shd_ready`` stalls)
   * - R3
     - The tile's last quad is in decode when its tile end follows. A flush started at decode empties the table before that quad reaches match, so the quad opens a group after its tile has closed.
     - high
     - The tile end travels in order and flushes at the match stage. Its message is queued behind the flushed groups.
     - ``+test=review`` (tile end directly behind a quad of a new primitive)
   * - R4
     - With the table full, a block's first quad with primitives A, A, B, C needs three victims in one cycle. In another case quad P hits an entry in the same cycle that quad Q's candidate takes it as victim, and P's new pixels are lost.
     - high
     - Four allocation targets are formed from registered state. An evicted group carries the merge of the same cycle. The query queue takes four groups a cycle.
     - ``+test=review`` (both cases), ``+test=workload`` (``quad_rate_pct`` at least 99)
   * - R5
     - At 51% a bank is about 76 um square, but the long sides of its three macros add to 109 um, so they cannot share one edge.
     - high
     - The visibility macros are stacked on the bank's outer side edge. The record macro stands beside them, its pins facing theirs across a pin channel.
     - flow run of ``match_bank`` through placement, with the layout picture, and the floorplan check on macro orientation
   * - R6
     - Record 17 of bank 2 holds a query when ``rst_n`` is asserted. After release its old hit is accepted, the slot's count wraps from 0 to 31, and the record's token is issued twice. Old credit pulses overrun a credit count that resets to full.
     - high
     - The ray unit is reset with the block (integration rule). The credit count resets to 32 and the ray unit sends no initial pulses. A hit to a free record is dropped.
     - ``+test=reset`` (mid-traffic reset with the ray model reset alongside), ``+test=malformed`` (stray hits)
   * - R7
     - Tile 4 reuses slot 0 while the slot's closed bit is still set from tile 0. The sequencer overtakes the input and retires blocks of tile 4 whose groups are still open, as zeros.
     - medium
     - Each retire request carries a last-block flag, and answering it clears the tile's closed bit.
     - ``+test=review`` (more than four tiles, with the input slower than retirement)
   * - R8
     - A tile's tile end is lost. The tile never closes, retirement waits on its first block, and after three more tiles ``dr_ready`` stays low until reset. A stray tile end closes whichever tile reused the slot.
     - medium
     - A tile begin while a tile is open ends it first. A quad or tile end with no tile open is dropped. Each outcome is stated in the interface.
     - ``+test=malformed``
   * - R9
     - The grouper's local reset falls after edge k, but ``dr_ready`` is a register that clears only at edge k+1, so a quad is accepted in the cycle its logic enters reset. The hit readies and ``shd_valid`` do the same.
     - medium
     - Each ready and valid output is its register ANDed with the local reset stage.
     - ``+test=reset`` (every port checked in the first cycle of each reset)
   * - R10
     - With a router register and an output register, a hit takes nine or ten cycles from the port to the word on ``shd_*``, against a limit of 9.
     - medium
     - The hit port register drives the bank inputs directly, the retire buffer entry drives ``shd_*``, and the limit is stated at the ports. We aim at 7 cycles.
     - ``+test=latency`` (``hit_to_word_cycles`` at most 9), and the top's flow run timing the hit and return legs around the keep-out
   * - R11
     - In raster quad order the two quad rows of a block arrive 32 quads apart, a row of 16 blocks needs more than 12 entries, and each block and primitive costs two queries. A bank of ``{by[0], bx[0]}`` also puts a block row on only two banks.
     - medium
     - Morton quad order is an integration rule, and any order stays correct. The bank is ``{by[0] ^ bx[1], bx[0]}``. ``quad_rate_pct`` counts every accepted link word.
     - ``+test=workload``, ``+test=raster`` (same words, only the query count changes)
   * - R12
     - A configuration write could overtake older quads and queued groups. With a depth-split threshold, the number of queries of a group waiting in the queue would then depend on when a ray credit comes back.
     - high
     - The write is held in decode until every older word has left the match stage, and younger words wait until it has taken effect. Each queued group carries the split decision made at match time.
     - ``+test=review`` (configuration race case)
   * - S1
     - The top's hit ready reacts four edges late through the bank's input and room registers. With both ports sending to one bank while record writes hold its table, up to 8 hits arrive that the ready did not count, and the queue overflows.
     - high
     - Ready is set only while every bank's free entries cover the hits that the ready has not yet counted, at most 8 of its 16.
     - ``+test=backpressure`` (both hit ports on one bank, with record writes holding the table)
   * - S2
     - In the final drop a split group issues two queries. If one part could be empty, every group could issue two, and a block of 16 groups would have 32 queries in flight and wrap the 5-bit count.
     - medium
     - The two parts of a split are disjoint and non-empty, so a block has at most 16 queries in flight.
     - ``+test=review`` (16 primitives in one block, count reaches 16)

Checked and found sound: the field widths, the partition outlines at 47% and 51%, a record write reaching its bank before any hit for it, the 5-bit query count, the port budgets, the pin count on the west edge, the split of the IR drop between levels, and shift timing at 100 MHz.

Findings from the bench
-----------------------

B1 was found by the bench while it was being extended for the bank's saturating counts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - case
     - finding
     - severity
     - status
     - test
   * - B1
     - A block with more than 31 groups in flight saturates its query count, and the hit bits of its word are undefined by the interface. If its retire comes before its last hits land, those hits write its slot after the slot has been released. The next tile that uses the slot then retires the old bits instead of zeros.
     - medium
     - Fixed in the bank. A record raised into a full count is not counted but marked, and its hit frees the record and is otherwise dropped, so the count stays exact, the block retires only after its counted hits, and a malformed block affects only its own word.
     - ``+test=saturate_reuse`` (two blocks of 40 groups that retire before their last 9 hits, then the next tile in their slots, then ``+test=saturate_sweep`` with saturated blocks in every bank whose late records fall on every record number)

Final drop
----------

The final drop's changed plan, with the depth split and its new match loop, was reviewed in the same way before its RTL was written.
D1 to D4 are the cases that failed, and their fixes are in *Palisade-SVM design specification*, section Final drop, and in *Palisade-SVM interface*, section Depth split.
These tests were named before the final drop's RTL was written. They now run in the final revision's bench, where all of them pass (runs R32 and R33 in ``runs/runs.rst``, and ``runs/r31_final_drop.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - finding
     - severity
     - fix
     - test
   * - D1
     - The plan made the step the load enable of the eviction register and the deferred-write selects. At the reset threshold, with the table full, 8 groups queued and no ray credits coming back, quads Q1 and Q2 each evict a group (A, then B), and the queue room falls in the cycle after Q2's step. Q3 stalls, but the eviction register still holds B, so B enters the queue again in every stalled cycle and the ray port no longer matches the base. The held deferred write repeats its write in the same way.
     - high
     - Only state registers take the step as their enable (valid bits, keys, ages, the stage and the late sample registers). The deferred-write valid bit and the eviction register's valid bits load the step ANDed with their value in every cycle, so they clear in a cycle without a step. A stage that does not step makes no table write and evicts nothing.
     - the final drop at the reset threshold in lockstep with the base, with ray credits withheld so that ``queue_room`` falls in the cycle after an evicting step, with an assertion that each group enters the queue exactly once, and ``+test=review`` (configuration race case with credits exhausted and with credits plentiful)
   * - D2
     - The only enable that the plan named was ``quad_step``, which is 0 while a tile end is in the stage. A tile end behind a split group could then neither clear the table's valid bits nor load the eviction register, so no group was flushed. With no stall at the head of the compare, a tile end's stale candidate fields also reached the compare, miss order and victim pick.
     - medium
     - The enable is ``quad_step`` or ``end_step``, the flush's own step for each batch of four entries, and both are gated by ``queue_room``. ``cand_valid`` is 0 for every word that is not a quad.
     - the base bench's tile-end cases on the final drop at the reset threshold, in lockstep with the base, and ``+test=review`` (tile end directly behind a quad that merges into a group that then leaves split, with both records and then the tile end at the bank)
   * - D3
     - Every quad is a new primitive in a block of its own, every group's range exceeds the threshold, and credits and tokens are plentiful. Each group needs two cycles of the one query port, the queue fills to its room limit, and the link takes half a quad a cycle. The plan gave no throughput for the final drop and no sustained run with splitting.
     - medium
     - None in the block, because the frozen ports carry one query a cycle. The specification states one quad a cycle while the queries, with a split group counted twice, average at most one a cycle, and the integration notes give the rate loss.
     - ``+test=workload`` on the final drop at ``SPLIT_THRESHOLD`` 0 and ``32'h00010000``, giving quads a cycle, queries a cycle and the share of groups split
   * - D4
     - The depth is world ``pos_z``, so the rule splits on world z, not on view depth. A floor at world z = 0 seen at a grazing angle spans view depths of 10 to 100 in one block, but every code is ``32'h80000000`` and it never splits. A wall facing the camera at a view depth of 10 that spans world z from 0 to 2 has a range of 2^30 and splits at any lower threshold. When the view looks down -z, the near anchor is the farthest sample.
     - medium
     - The rule is kept, because no pin can be added to the frozen ports. An axis select would serve only axis-aligned views, and a true view depth needs a dot product for each sample. The definition is stated as an interface condition, and it is part of the image quality that the engine partner must approve before the final drop is released.
     - reference-model cases A (grazing floor) and B (facing wall)

Checked and found sound: a threshold write around queued groups apart from D1, a split group evicted by a miss or flushed by a tile end apart from D2, the two hits of a split group in either order or in one cycle, a block of 16 split queries, a reset between the near and far queries, the query, record and queue field layouts, the pins and port budgets, and the queue bound of 16 entries.
