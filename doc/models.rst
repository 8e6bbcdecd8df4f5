Protocol models
===============

The match and retire protocol of Palisade-SVM is checked in two Murphi models before its RTL is relied on.
The message model (``model/murphi/messages.m``) holds the grouper, two match banks, the ray unit, the retire sequencer and shading as independent agents that exchange messages in any interleaving.
The bank pipeline model (``model/murphi/bank_pipeline.m``) holds one match bank cycle by cycle, with its tables and with only the stalls and bypasses that the specification states.
Both are run at the smallest sizes at which requests still collide on a record, a slot, a tile slot and a retire buffer entry.
The message model also holds the final drop's split groups, at the smallest size at which the two queries of one group collide.

Running
-------

``make model`` runs ``model/murphi/run.sh`` from the repository root.
The script generates each verifier with rumur (Debian package ``rumur``, version 2025.02.02), compiles it with ``cc -O2 -mcx16``, runs it with 4 threads and a limit of 300 s, and writes everything under ``build/model/``.
It then builds broken variants of the models and requires the checker to report an error on each.
It exits non-zero if rumur is missing, a model fails or runs past the limit, a cover of a model is never reached, or a broken variant is not caught.
A cover names a collision that the model must reach, so that a model cut down too far cannot pass without it.
Rumur's deadlock detection is set to ``stuck``, so a state with no enabled rule is an error.

Idle fields are undefined in both models (empty queue entries, free records, empty buffer entries, expected data of a tile that is not in flight), so they do not multiply the state count.

Results
-------

Measured with ``make model`` on the 15-core build machine, 4 verifier threads, with the split groups in the message model.
The whole run took 179 s.
The time includes the liveness proof.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages
     - 4,172,186
     - 16,619,882
     - 129 s
     - no error, cover reached 168,144 times
   * - bank_pipeline
     - 612,778
     - 1,733,202
     - 29 s
     - no error, cover reached 3,648 times
   * - messages, tile end ahead of record writes
     - 704
     - 1,119
     - below 1 s
     - error ``record write after its tile end``
   * - messages, far query of a split group not counted
     - 311
     - 479
     - below 1 s
     - error ``query count wraps below zero``
   * - bank_pipeline, eligibility without the count
     - 263
     - 333
     - below 1 s
     - error ``retire read before the last hit's write landed``

The state counts of the broken variants change from run to run, because the four threads find an error trace in different orders.
With ``SPLITS`` set to false the message model has 2,085,914 states, as before the split groups were added, and takes 15 s.
The script then fails on the cover that is not reached, which is how we saw the cover check fail once.

Message model
-------------

Contents
~~~~~~~~

* The grouper opens tiles in slot order, lets groups of the open tile leave its open-group table, and queues a tile-end message behind them.
  A group is a block and a coverage mask over pixels that no earlier group of the tile covered.
* A group that covers two pixels may leave split, with either pixel as its near anchor. It stays at the head of the query queue while its near query issues, and leaves after its far query. Each part is the pixels nearer its own anchor, ties to the near part.
* Query issue takes a credit and a record token of the block's bank, and sends the query to the ray unit and the record write to the bank in one step.
  A tile-end message goes to every bank on the same per-bank record link, behind the record writes.
* The ray unit answers pending queries in any order. Its hit bit is the group's first pixel, a fixed function of the query as in the testbench's ray model.
* Each bank holds its record table, per slot a query count, a fresh bit and the visibility bits, per tile slot a closed bit, and a retire queue answered in order.
  A hit frees its record and returns it as a token, lowers the count and writes visibility with the first-write rule (zeros outside the coverage on a fresh slot).
  A retire answer reads zeros from a fresh slot, sets the slot fresh, and clears the tile's closed bit on the last block of the tile in that bank.
* The retire sequencer walks the oldest tile in raster order, reserves a retire buffer entry for each request, and shading takes the oldest entry once it is filled.
  The tile slot returns to the grouper after the tile's last word is taken.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - tile slots
     - 2
     - 4
   * - blocks of a tile
     - 2, one in each bank
     - 256 over 4 banks
   * - pixels of a block, lights
     - 2, 1
     - 16, 4
   * - records of a bank, tokens out
     - 2, 2
     - 256, 8
   * - ray credits
     - 2
     - 32
   * - retire buffer entries
     - 2
     - 8
   * - grouper query queue
     - 1
     - open-group table and query queue
   * - queries of a split group
     - 2, one pixel each
     - 2, one to fifteen pixels each
   * - record messages on the way to a bank
     - 2
     - pipeline registers
   * - retire queue of a bank
     - 2
     - 8

Two groups of one block, two slots of one bank and two tiles sharing the retire buffer all occur at these sizes.
So do both queries of one split group at the ray unit together, answered in either order, with the near query's hit landing before the far query's record write, and with a split group holding the only credits and records of its bank.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Grouping itself. Groups leave the grouper in any order and with any coverage, and each pixel of a tile is covered at most once. The case of one pixel sent twice is left to the testbench, because its outcome order is free.
* The split decision. Depth codes, ``SPLIT_THRESHOLD`` and the merging of the depth fields are not modelled, so any group of two pixels may split. With two pixels on a line the division by distance gives one pixel to each part, and the 16-pixel division is left to the reference model and the bench. A configuration write of the threshold is left to the bench (*Palisade-SVM design review*, R12).
* Configuration writes, malformed input (a tile begin while a tile is open, a quad with no tile open) and reset.
* A block with more groups in flight than its count holds. Groups cover disjoint pixels, so a count never saturates and every hit of a block is written before the block retires.
  The late hits of a saturated block, which the bank drops once the block's slot has been released (*Palisade-SVM design review*, B1), are left to the testbench runs ``+test=saturate_reuse`` and ``+test=saturate_sweep``.
* The two return ports, the hit queue and hit room. A hit goes from the ray unit straight to its bank's lookup. Two hits a cycle and the hit queue are covered by the bank pipeline model.
* Timing. A hit is looked up only once its record write has left the record link, which stands for the timing margin that the bank pipeline model checks.
* Credit and token timing. A credit returns with the hit, and a freed record goes back to the grouper as a token in the same step. Early credit pulses and the token limit are left out.
* A retire request carries the last-block flag, but with one block of each tile in each bank every request is the last. The bank pipeline model covers two blocks of a tile in one bank.
* Visibility of a retired slot is kept as all ones, the value that a missed clear would show, instead of its old contents.

With three blocks a tile (two in bank 0) the model passed 30 million states in 150 s without finishing, so it was cut to two blocks.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - A record is in exactly one place (token at the grouper, record write on the link, or held in the table). A record write never finds its record held. A freed record never has its token out already. A query tag is never in flight twice. A tile slot is never opened while its words are outstanding. Credits plus queries in flight equal 2. Every query covers at least one pixel.
   * - data
     - Every retire word equals the expected bits of its block, which are the hit bits of the group that covers each pixel and 0 for an uncovered pixel. The stale all-ones contents make any missed clear visible.
   * - order
     - Words leave in raster order and tile order. A record write never arrives after its tile's tile end. A retire read never happens while a group of its block is queued, on the link, at the ray unit or held in the table. A retire answer always finds its reserved entry.
   * - deadlock
     - no state without an enabled rule, and from every state a state with no tile open and every tile slot returned can be reached (rumur ``liveness``)
   * - collision reached
     - cover ``both parts of a split group in flight``

The data check covers the split, because the ray unit's hit bit is the query's first pixel, so the two parts of a split group get different bits and a part written with the other's hit shows in the word.

An unexpected message is an assertion failure: a record write for a closed or retired tile, a tile end for a closed tile, a hit for a record that holds no group, and a retire answer without a reserved entry.

Bank pipeline model
-------------------

Contents
~~~~~~~~

Each rule is one rising edge of ``clk``.
Its parameters are what the neighbours present in the cycle before the edge: the record message (none, a record write with block and coverage, or a tile end) and a hit on each of the two inputs.
The retire sequencer requests every block in raster order as soon as its tile has begun.
The stages follow the hit-to-word table of the specification.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - model
   * - 1
     - input registers
     - ``message_in``, ``hits_in[0..1]``
   * - 2
     - record table port
     - A record write wins. Otherwise the head of the hit queue is looked up, or a lone hit with the queue empty goes straight to the lookup. Other hits enter the hit queue, input 0 first. A looked-up hit whose record has no holding bit is dropped with no table access. Otherwise the record is read and its holding bit clears, which frees the record.
   * - 3
     - record out
     - The record comes out, the count is lowered and visibility is written (first-write rule).
   * - 4
     - retire read
     - The head request is eligible when its tile is closed and its count is zero, both as registered before the edge. The read returns zeros for a fresh slot, sets the slot fresh, and the last block clears the tile's closed bit.
   * - 5
     - ``ret_rsp``
     - the answer is checked against the expected bits

The tables are the free map, the holding bits, the record table, the per-slot count and fresh bit, the per-tile closed bit, the visibility bits, the hit queue and the retire queue.
The bank sends a token from the free map while fewer than the token limit are unused.
A hit enters the hit input register no earlier than two edges after its record write entered the record input register, which is the margin given in Palisade-SVM interface, Ordering and collisions.
Up to one stray hit at a time is sent on input 0 to a record that is in the free map.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - tile slots, blocks of a tile in the bank
     - 2, 2
     - 4, 64
   * - pixels of a block, lights
     - 2, 1
     - 16, 4
   * - records, token limit
     - 2, 1
     - 256, 8
   * - hit queue
     - 2
     - 16
   * - retire queue
     - 2
     - 8

A token limit of 1 leaves one record in the free map, so a stray hit can meet a record that is given out again.
With two records at most two hits are in flight, so a deeper hit queue adds no state.

The final drop does not change the bank, so this model is unchanged apart from a cover.
The two queries of a split group reach the bank as two record writes of one block with disjoint coverage, issued on two edges before the tile end, and their hits can meet on both inputs in one edge.
The model already sends every such sequence, because it chooses a record write of any block and coverage on any edge and any sendable hit on either input.
The cover ``two hits of one block on both inputs in one cycle`` shows that the collision is reached.

What it leaves out
~~~~~~~~~~~~~~~~~~

* ``hit_room`` and the top's ready logic. The neighbours send hits only while the hit queue and input registers have room, taken as exact.
* Retire request timing. Requests are issued as early as possible, because an eligible slot is read in the same cycle whether its request arrived early or just in time.
* Reset, scan and the SRAM timing beyond the one-cycle read.
* Saturated counts. As in the message model, groups cover disjoint pixels, so no hit arrives after its slot has been released.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - assertion
   * - ownership
     - A record is in exactly one place (free map, token, input register or holding bit). A record write never finds its record held or in the free map. A token is never issued twice. A record is never freed twice. A query tag is never reused while in flight.
   * - no early read
     - a retire read never finds a record write or a held record of its slot
   * - no read and write of one address
     - the retire read and the visibility write of one edge never name the same slot
   * - counts
     - a count never exceeds the groups of a block and never goes below zero
   * - write before hit
     - a hit never reaches the record table before its record write
   * - stray hit
     - a stray hit never finds a record that holds a group
   * - data and order
     - answers leave in request order with exactly the expected bits
   * - deadlock
     - No state without an enabled rule, and from every state a retire answer can be reached. Answers leave in request order, so every block of every tile is answered.
   * - collision reached
     - cover ``two hits of one block on both inputs in one cycle``

Broken variants
---------------

``run.sh`` builds each variant with ``sed`` into ``build/model/`` and requires an error.

.. list-table::
   :header-rows: 1

   * - variant
     - error
     - trace in brief
   * - messages: the tile-end message enters each record link ahead of the queued record writes
     - ``record write after its tile end``
     - the groups of blocks 0 and 1 are issued, then the tile end, which bank 0 takes ahead of block 0's record write
   * - messages: the far query's record write does not raise the slot's count, as if the bank counted groups instead of queries
     - ``query count wraps below zero``
     - block 1's group leaves split with its near anchor at pixel 1, both queries issue and bank 1 takes both record writes with a count of 1; the near query's hit lowers it to 0 and the far query's hit takes it below zero. With the tile end taken between the two hits, the slot would be read before the far query's hit
   * - bank_pipeline: eligibility is the closed bit alone
     - ``retire read before the last hit's write landed``
     - a tile with one group is closed while its hit is still in flight

We also ran four more variants by hand, and each was caught: no zeros outside the coverage on a first write (``retire word data``), no fresh bit set by a retire (``retire word data``), a closed bit left set by the last answer (``record write after its tile end`` when the slot is reused), and a fresh slot read without returning zeros (``retire answer data``).

Findings
--------

F1. A stray hit can take a live record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``STRAY_REISSUE`` set to true the bank pipeline model fails with ``stray hit took a live record`` after 149 states.

1. Record 0 goes out as a token. Record 1 stays in the free map because of the token limit.
2. The grouper's record write of record 0 enters the record input register. A stray hit to record 1 enters hit input 0. Record 1 goes out as a token on the same edge.
3. The record write takes the record table port, so the stray hit enters the hit queue. The grouper's record write of record 1 enters the record input register.
4. Record 1 is written and now holds a group. The stray hit is still queued.
5. The stray hit reaches the lookup and finds record 1's holding bit set, so it frees record 1 and writes its own hit bits. The genuine hit of record 1 will later be dropped as stray.

The bank cannot tell a stray hit from a genuine one, because both carry the same 10-bit tag.
We keep the design as it is, because stray hits come only from queries issued before a reset, and the integration rule that the ray unit is reset with the block removes them.
The intended model therefore gives no record out again while a stray hit to it is queued (``STRAY_REISSUE`` false).
The specification must state that a stray hit is dropped if its record holds no group when it is looked up. If the record has been given out again, the hit is taken as that record's hit and the hit bits of the block's retire word are undefined.

Bench test. After reset, one stray hit to an idle bank with no record write for 16 cycles, then a full tile, checking every word and that all 256 records still circulate.

F2. Eligibility must come from the registered count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A variant that takes eligibility from the count after the same edge's decrement fails with ``retire read before the last hit's write landed``.
The last hit's visibility write and the retire read of its slot would then be issued in one cycle.
The specification must state that a slot becomes eligible in the cycle after its last visibility write, which is cycle 4 of the hit-to-word table, and that the count is never bypassed into the eligibility check.

Bench test. A block whose last hit arrives while its retire request already waits at the head of the bank's queue, checking the word and the 9-cycle limit.

F3. Each query of a split group must be counted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The intended message model passes with split groups, and no error was found in the protocol as specified.
The variant that counts a split group once fails within a few hundred states (311 in the run above), as in `Broken variants`_.
The specification therefore states that every record write raises the count and every hit lowers it, whether or not the query is one of two, and that a split group issues its far query before anything behind it leaves the queue.

Bench tests.

* A split group whose two hits come in one cycle, the far query's on port 0 and the near query's on port 1, checking the word and the 9-cycle limit.
* A split group whose near query's hit lands before its far query's record write, with the tile end directly behind the group, checking that the block waits for the far hit.
* A split group at the head of the queue with one credit left, or one token of its bank left, checking that nothing issues between its two queries.
* A block of 8 groups that all split, 16 queries in flight, checking that the count reaches 16 and the word is exact.

Decisions the specification must carry
--------------------------------------

* A stray hit is dropped only if its record holds no group at lookup (F1).
* Eligibility is tile closed and count zero, both from registers, so the retire read follows the last visibility write by one cycle (F2).
* The lone-hit bypass applies only when the hit queue is empty, no record write holds the port and exactly one hit is in the input registers. Two hits in one cycle both enter the queue, input 0 first, and the first is read one cycle later.
* The tile-end message travels on the same per-bank record path as the record writes and is never reordered with them. The closed bit is set at the stage where record writes raise the count.
* Every retire answer sets its slot fresh, and the answer to the last block of a tile in a bank clears that tile's closed bit before the slot can be reused.
* The tile slot returns to the grouper only after the tile's last word has been taken by shading, not when its last answer is received.
* A split group takes one queue entry and issues its near query, then its far query, each with its own credit, token and record write. Nothing else leaves the queue in between (F3).
* The bank counts queries, not groups. Each query of a split group raises the slot's count with its record write and lowers it with its hit (F3).
* The two parts of a split group are disjoint and non-empty, so every query covers at least one pixel and a block has at most 16 queries in flight while each pixel is sent once.
* The record write reaches the record table at least one cycle before its hit could be looked up. The bank pipeline model also passes with the hit allowed one edge earlier (690,938 states), so the stated margin of two cycles has one cycle to spare.
