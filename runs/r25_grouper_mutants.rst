Grouper mutants: reset values and table traffic
===============================================

R19 left the grouper's ``mutants`` check at 25 of 30 (bar 26), with 18 of 20 in control logic.
We first placed each survivor from the command's notes, then made three attempts unlike the earlier table sweep and table monitor.
Two are new runs of the top's bench. The third is a bench of the grouper's own ports, and it brings the check to 26 of 30.
The RTL is unchanged, and no seed or kept module was used.

Survivors
---------

The baseline run on the committed sources gave the same five survivors as R19.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 288 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
     note: survivor 4 (all): rtl/grouper_targets.v:33: u_match.entry_valid[3] stuck at 1 in 'left[0] & right[0]', in the logic of u_match.u_targets.flush
     note: survivor 7 (all): rtl/grouper_token_fifo.v:48: u_issue.g_bank[0].u_tokens.rst_n stuck at 1 in '~rst_n', in the logic of u_issue.g_bank[2].u_tokens.g_entry[5].u_gate.enable
     note: survivor 8 (all): rtl/grouper_query_queue.v:96: '~rst_n' stuck at 0, in the logic of u_query_queue.g_entry[8].u_gate.enable
     note: survivor 26 (all): rtl/grouper_decode.v:80: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_decode.tile_begin_data (Yosys's $mux, pin A, bit 0 of 10)
     note: survivor 27 (all): rtl/grouper_targets.v:89: '~entry_valid[j]' stuck at 0, in the logic of u_match.u_targets.target
     note: survivor 107 (control): rtl/grouper_issue.v:145: '~rst_n' stuck at 1 in 'issue | ~rst_n', in the logic of u_issue.u_output_gate.enable

The mutated netlist shows where the two table survivors act, with eight entries.

* Survivor 4 makes the flush count of entries 4 to 7 read entry 2 alone where it should read entries 2 and 3 together. It needs entry 2 valid, entry 3 free and a higher entry valid at a flush step.
* Survivor 27 drops ``~entry_valid[1]`` from the place of entry 6, which then counts a free entry 1 ahead of it only by age. It needs a free entry 1 that is younger than a valid entry 6 at a quad step.
* Survivors 7 and 8 drop the reset of entry 5 of bank 2's token FIFO and of entry 8 of the query queue.
* Survivor 26 resets ``tile_begin_data`` to 1 instead of 0.
* Control survivor 107 opens the clock gate of the query and record-message registers in every cycle.

Reset values at the top (attempt 1)
-----------------------------------

The specification said nothing of ``ray_q_data`` and ``shd_data`` between a reset and the first transfer.
We measured the RTL and added the result to the Reset section of the Palisade-SVM interface: both clear at E4, one edge after the valids, and read zero until the first query and the first retire word.
The top's bench now checks this after every reset of every run, the power-up reset from the simulator's start state included.
The new run ``+test=restart`` places nine resets where the block holds most state:

* with a retire word held by shading and the query queue full behind held credits, at the minimum length and at 5 to 12 cycles,
* right behind the first query after a reset, and right behind the first retire word,
* at a random cycle of random traffic with configuration writes.

Each reset is followed by a tile offered from the first cycle after it ends.
The run judged ``ray_q_data`` in 240 cycles and ``shd_data`` in 4,148 cycles before their first transfer.

It cannot reach any survivor.
``tile_begin_data`` enters only the retire sequencer's tile list, and only with ``tile_begin_valid``, so its reset value never reaches a port of the top.
At the top, control survivor 107 changes ``ray_q_data`` only while ``ray_q_valid`` is low. After a reset it could show only if the first group waited at the head of the queue, and the banks' tokens and the 32 credits are always ready before it.

The run fails on bad inputs.
On the mutated bench of the final run it caught 32 of the 43 drawn mutants that any run catches.
A copy of the RTL without the reset of ``shd_data`` failed it, and the workload run too, just after the power-up reset from the simulator's all-ones start:

.. code-block:: text

   BENCH FAIL restart: cycle 7: shd_data ffffffffffffffffffff is not zero between the reset and the first retire word

Table traffic with resets (attempt 2)
-------------------------------------

The new run ``+test=table`` is a small constrained-random generator.
A second model follows the words as they are queued, so that each quad is built from the table as it will then stand.
Each of 80 tiles fills the table to a chosen number of valid entries, evicts from a full table with 0 to 4 misses a quad, and ends by a tile end or by a tile begin.
About a third of the tile ends, and a few evicting quads, are followed by a reset at 0 to 15 cycles after the link takes them, while quads of the next tile stream in.

.. code-block:: text

   table: tile ends by valid entries 0 to 8: 6 3 3 7 4 2 1 2 45; full-table quads by misses 0 to 4: 67 62 47 59 64; resets by cycles after their word 0 to 15: 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 1
   table: 172 flush steps, 50 with free entries below valid ones, 0 with entry 2 valid below a free entry 3, 0 quads with a free entry younger than a valid one

The only table with free entries below valid ones is the second step of a tile end, with entries 4 and up still valid.
No input can make the states of survivors 4 and 27:

* Entries become free only at a tile end. A tile end holds the match stage until every valid entry has left, four lowest first, so no quad steps in between. A reset clears every entry.
* Between tile ends, allocation takes free entries in ascending index and eviction reuses a valid entry. At a quad step the valid entries are therefore 0 to m-1, and at a flush step 0 to m-1 or 4 to m-1. Neither has entry 2 valid below a free entry 3.
* An allocation makes the new entry younger than every other entry, free or valid. A free entry 1 younger than a valid entry 6 must have been allocated after entry 6 and then freed, and the tile end that frees it frees entry 6 too.

The run caught 35 of the same 43 drawn mutants.

Grouper's own bench (attempt 3)
-------------------------------

The top's bench sees the grouper only through the top's ports, and the command judges the grouper's own outputs in every cycle.
Survivor 26 and control survivor 107 show only at those outputs, so we wrote a bench of the grouper's ports, listed as an extra bench in the grouper's sign-off configuration.
It emulates the banks' tokens, the ray unit's credits, the tile slot returns and the configuration registers, and runs 13 resets from power-up and at random places in traffic.
After some resets the banks hold their tokens back for 20 to 80 cycles, so that the first group waits at the head of the queue.

It checks the record write against each query, the record index against the bank's oldest token, the tile begin and the tile-end message against their slots, and each data output against its reset value until its first transfer.
We added those reset values to the grouper's port table in the Palisade-SVM interface, with the two outputs that do not hold one: ``ray_q_data`` loads at tile-end messages too, and ``bk_kind`` and ``bk_bank`` follow the head of the queue.

On copies of the RTL with survivor 26's and survivor 107's change made by hand, it failed at once:

.. code-block:: text

   BENCH FAIL grouper: cycle 7: tile_begin_data 001 is not zero before the first tile begin
   BENCH FAIL grouper: cycle 25: ray_q_data 0000000044306d546228c4c01ec67670a4a4a45600 is not zero before the first record message

Survivors 7 and 8 stay out of reach of any bench.
Queue and token entries are read only while their FIFO is not empty, in order from pointers that reset to zero, so every entry is written before it is read.
The head register loads only on a pop, and a query uses a token only while its bank's FIFO holds one.

Run list
--------

The top's bench may have twelve runs, and the grouper's list was full.
``+test=restart`` and ``+test=table`` take the places of ``+test=latency`` and ``+test=random +seed=3`` in the grouper's list only.
We first ran every one of the 14 runs against every drawn mutant on the mutated bench. Every mutant that the old list caught is still caught by the new list, and only ``+test=review`` catches any mutant alone (0, 18 and 24).
The lists of the top and of the bank are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - grouper sign-off
     - before
     - after
   * - ``mutants``, all
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - ``mutants``, control
     - 18 of 20
     - 19 of 20
   * - ``mutants`` by the top's bench alone
     - 25 of 30
     - 25 of 30
   * - ``coverage``, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - ``bench``
     - 12 runs pass
     - 12 runs pass
   * - ``bench_quad_rate_pct``
     - 99.89
     - 99.89

The final run fails ``mutants`` only on the pending row for the grouper's mutants, under which nothing fails now:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 552 s
     fail pending/*: nothing fails under the pending row grouper:mutants: remove the row
     note: all: 83.3% by the design's own bench alone, which is what binds at a release

Survivors 4, 7, 8 and 27 remain, with control survivor 90, which delays a tile begin behind a flushing tile end and changes no value.
An extra bench does not count at a release, where the top's bench alone gives 25 of 30.

What was run
------------

* ``signoff run signoff/grouper.toml --only mutants`` on the committed sources (baseline, 288 s)
* the same with the checks after every reset and the two new tests in the bench, old run list (25 of 30, 18 of 20)
* all 14 runs against all 50 drawn mutants on that mutated bench, and the two new runs against them again on the final one
* ``signoff run signoff/grouper.toml --only design,bench,coverage,mutants`` on the final sources
* the grouper's bench by hand on seeds 1 to 10, and on the two hand-made copies of the RTL
* ``+test=restart`` on a copy of the RTL without the reset of ``shd_data``

Not run: ``gatesim`` of the new runs and of the grouper's bench on the netlists, and the sign-off of the top and the bank.
