Late hits of a saturated block (B1)
===================================

A match bank counts the queries in flight of each block slot in 5 bits, and the count saturates at 31.
A block with more than 31 groups in flight, which only repeated pixels can give, therefore reaches zero after its 31st hit.
Its retire word is undefined by *Palisade-SVM interface*, so the bank may retire it then.
The hits that are still in flight land after the slot has been released.
On the committed RTL they write the slot and clear its fresh bit, and four tiles later the next tile in the same tile slot retires those old bits instead of zeros, or its own group's bits with old bits around them.
This is review finding B1 (*Palisade-SVM design review*, Findings from the bench).

Rule
----

A malformed input affects at most the words of its own block, never those of a later tile.
The bank keeps its counts exact instead of letting them saturate.
A record write that finds its slot's count at 31 leaves the count alone and marks the record as over the count.
The hit of a marked record frees its record, as a stray hit does, but lowers no count and writes no visibility.
A block therefore retires only after its counted hits have landed, and its marked hits never reach a released slot.
This costs one flag a record (256 flops) beside the group map, where a released flag kept for each held record would have needed each record's slot in flops as well.
The reference model already gave this outcome, because it builds each tile's words from that tile's groups alone.
Its comment now states the rule, and *Palisade-SVM interface* states it under Hit mask and under Ordering and collisions.

Test
----

``+test=saturate_reuse`` drives the case at the top level:

* Tile 0 holds two blocks of 40 single-pixel groups, one in bank 0 and one in bank 1, with every hit held.
* 31 hits of each block are let out. Each block retires, and the run checks that hits of the block are still held at that point.
* The other 9 hits of each block are let out and land on the released slots.
* Three empty tiles follow, then tile 4 in tile slot 0 again, with no group in the first block and one group in the second. Both words are checked exactly against the model.
* Both banks are then filled with hits held, and each must give out all 256 records, so a dropped late hit that kept its record would fail here.

The saturated blocks' own words in tile 0 are not checked.
The run replaces ``+test=random +seed=3`` in the bench runs of ``match_bank`` and ``palisade``, because the command allows at most twelve runs a bench.
The grouper's list is unchanged.

Results
-------

On the committed RTL (``ec18e93``), ``signoff run signoff/match_bank.toml --only design,bench`` gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   FAIL  bench        14 of 15 items passed, 130 s
           fail run/test=saturate_reuse: BENCH FAIL saturate_reuse: cycle 1170: retire word 1050 (tile 4 block 10,1) mismatch: got c21a60a060000a300a80, expected c21a0000000000000000, care ffffffffffffffffffff; see build/signoff/match_bank/bench/run.test=saturate_reuse.log

``signoff run signoff/palisade.toml --only design,bench`` failed on the same line, with the other eleven runs passing at both levels.
Word 1050 is block (10,1) of tile 4, which has no group and must be zeros.
Its hit bits hold the late hits of tile 0 in the same slot.
Run by hand with ``+seed=2`` to ``+seed=8``, the bench fails in the same way on other blocks.
In a copy of the bench that gives the first block one group in tile 4 as well, the same seed fails on that block with the group's own pixel right and old bits in the other pixels:

.. code-block:: text

   BENCH FAIL saturate_reuse: cycle 1170: retire word 1050 (tile 4 block 10,1) mismatch: got c21a60a060000a30ca80, expected c21a000000000000c000, care ffffffffffffffffffff

We also built the bench by hand with Verilator 5.046 on a scratch copy of the RTL in which the bank keeps a released flag for each held record and drops a flagged hit after freeing its record.
Every run passed there, ``+test=saturate_reuse`` with seeds 1 to 5 as well.
A second scratch copy that dropped the late hits without freeing their records failed in the record check:

.. code-block:: text

   BENCH FAIL saturate_reuse: cycle 2022: 247 queries to bank 0 left with its hits held, expected its 256 records

These scratch copies only show that the run can pass and what it catches. They are not the fix.

With the fix in ``rtl/match_bank_records.v`` and ``rtl/match_bank_slots.v``, the same command passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        15 of 15 items passed, 185 s
   figures: bench_quad_rate_pct=99.89 bench_hit_to_word_cycles=7

In that run the test's 31 released hits are those of the first 31 records, so each block is counted down and retires, and its last 9 hits are the marked ones.

Not run
-------

Coverage, mutants and the rebuilt bank's sign-off are recorded with the closure runs in ``runs/runs.rst``.
The Murphi models do not reach this case, because their groups cover disjoint pixels and no count saturates (*Protocol models*).
