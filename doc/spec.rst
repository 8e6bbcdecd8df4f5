Palisade-SVM design specification
=================================

Palisade-SVM merges the shadow visibility of one shader array.
One copy sits behind the depth resolve in each of the GPU's 24 shader arrays.
It takes one 2x2 quad a cycle from the depth resolve and gathers the samples by primitive and 4x4 coarse block.
For each group it sends one shadow query to the ray unit, with the sample nearest the block center as the group's representative.
The hit masks that come back are written to the pixels of their group, and finished blocks leave for shading in raster order.

At 1.1 GHz one quad a cycle is 4.4 Gsamples/s.
Up to four tiles are in flight, and the retire port takes up to one block a cycle.

The ports, word formats, configuration registers and every outcome seen from outside are fixed in *Palisade-SVM interface*.
We do not repeat them here.
This document gives the structure behind them, the sizes and how we derived them, and the physical plan.
Where the two could be read differently, the interface document governs what is seen at the ports.

Levels and instances
--------------------

The design is built in three levels.
The grouper and the match bank are hardened partitions, and the bank is one block placed four times.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - planned cells
     - macros
     - outline
   * - ``palisade`` (top)
     - 1
     - 10,000 of its own
     - none of its own
     - square
   * - ``grouper``
     - ``u_grouper``
     - 22,000
     - none
     - 2:1 (height to width), west side
   * - ``match_bank``
     - ``u_bank0`` to ``u_bank3``
     - 18,500 each
     - 1 ``fakeram7_256x32``, 2 ``fakeregfile_128x64``
     - square
   * - total
     -
     - 106,000
     - 12
     -

The first synthesis (ORFS, CORNER = WC, before scan) gave these counts.

.. list-table:: First synthesis
   :header-rows: 1

   * - level
     - planned
     - ``OPEN_GROUPS`` = 12
     - ``OPEN_GROUPS`` = 8
   * - ``grouper``
     - 22,000
     - 49,686
     - 38,264
   * - ``match_bank`` (each)
     - 18,500
     - 20,536
     - 20,536
   * - top, own cells
     - 10,000
     - 9,857
     - 9,862
   * - total
     - 106,000
     - 141,687
     - 130,270

We set ``OPEN_GROUPS`` to 8, the value in the accepted range that comes nearest the planned sizes.
The planned size is corrected to the measured one at that value: about 128,400 cells at synthesis and 145,700 when finished (partitions of R19, top of R24), against the 106,000 first estimated.
Scan, the clock trees and timing repair add the difference after synthesis.
The ``cells`` figure of each level's limits is a ceiling, set at twice the first estimate because synthesis settings alone move a count by half, and is no planned size.
The grouper stays far above its estimate for reasons that no setting of the table removes: the 594-bit input register and skid buffer, the 16-entry query queue of 147-bit groups, and the synchronous reset on every data register.

The top instantiates both partitions with no parameter override.
Every size is therefore a default in the RTL.

The sizing parameter is ``OPEN_GROUPS``, the number of entries of the grouper's open-group table.
We planned 12, and any value from 8 to 16 is accepted. The design uses 8, as derived under the first synthesis below.
A smaller table stays correct and only issues more queries, because a group evicted early is opened again by the next quad of its block and primitive.

.. list-table:: Fixed sizes
   :header-rows: 1

   * - name
     - value
     - where it is derived
   * - ``OPEN_GROUPS``
     - 8 (12 planned, 8 to 16 accepted)
     - this section
   * - ``RAY_CREDITS``
     - 32
     - `Ray credits`_
   * - record tokens held for each bank
     - 8
     - `Record tokens`_
   * - query queue
     - 16 entries
     - `Query queue depth`_
   * - hit queue of a bank
     - 16 entries
     - `Hit ready`_
   * - hit ready threshold
     - 8 free entries in every bank
     - `Hit ready`_
   * - retire queue of a bank
     - 8 requests
     - `Retire buffer`_
   * - retire buffer
     - 8 entries
     - `Retire buffer`_
   * - tile slots
     - 4
     - `Geometry and words`_
   * - query count of a slot
     - 5 bits
     - `Counts and closed bits`_

Geometry and words
------------------

A tile is 64 x 64 pixels, that is 16 x 16 coarse blocks of 4 x 4 pixels.
Four tiles in flight are 1,024 open blocks, 256 in each bank.
The mapping of a block to its bank and slot is given in *Palisade-SVM interface*, section Geometry.

We chose the bank ``{by[0] ^ bx[1], bx[0]}`` so that four neighbouring blocks in a raster row, and the four blocks of a Morton step, fall in four different banks.
A row of blocks then spreads its hits and retire reads over the whole array.

Inside a bank the slot also addresses visibility.
Slot bit 7 selects one of the two visibility macros and bits 6:0 are the address in it.

Morton quad order
~~~~~~~~~~~~~~~~~

We expect the quads of a tile in Morton order.
The quad at pixel ``(qx, qy)`` has coordinates ``x = qx[5:1]`` and ``y = qy[5:1]``, and its place in the order is ``{y[4], x[4], y[3], x[3], y[2], x[2], y[1], x[1], y[0], x[0]}``.
The four quads of a block are then consecutive, in the order (0,0), (1,0), (0,1), (1,1) inside the block, and the blocks follow each other in Morton order too.

Grouping is correct for any order.
In raster order the two quad rows of a block arrive 32 quads apart. The 16 blocks of a row need more than the table holds, so groups are evicted before the block's second row comes, and each block and primitive costs about two queries.
The integration rule that asks for Morton order is in *Palisade-SVM integration notes*, section Depth resolve.

Word layouts
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - defined in *Palisade-SVM interface*
   * - link word (quad, configuration write, tile begin, tile end)
     - 640
     - Link words
   * - sample
     - 160
     - Quad
   * - shadow query
     - 166
     - Shadow query
   * - hit mask
     - 14
     - Hit mask
   * - group record
     - 32
     - Record
   * - record message (``bk_data``)
     - 40
     - Partition ports
   * - retire word
     - 80
     - Retire word

Inside the array a hit travels as 12 bits (record index and hit bits), because the top has already used the bank field to pick the bank.

Grouper
-------

The grouper turns the link words into groups and issues the groups as queries.
It takes one word a cycle in five steps. Decode and quad merge share one stage of about 15 logic levels.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - G0
     - input
     - input register and skid buffer
   * - G1
     - decode and quad merge
     - word kind, tiles, configuration writes, quad position, masked primitives, one to four candidates with coverage and representative
   * - G2
     - match and allocate
     - compare with the open-group table, merge, allocate, evict, flush
   * - queue
     - query queue
     - up to four groups in a cycle, one out
   * - G3
     - query issue
     - credit and token, then query and record write

Input
~~~~~

The 640-bit link word is taken into the input register.
A skid buffer of one word sits beside it, so that ``dr_ready`` comes straight from a register.
``dr_ready`` is high while the skid buffer is empty and the grouper is out of reset.
When decode stalls, the word already on its way lands in the skid buffer and ``dr_ready`` falls in the next cycle.

Decode
~~~~~~

Decode reads the kind in ``dr_data[159:158]`` and keeps the tile state.
The tile state is an open flag, the open tile's slot and the number of slots in flight (0 to 4).
``tile_free`` pulses from the top lower that number.

* A tile begin takes the next slot and sends ``tile_begin_valid`` with the slot and the tile tag to the retire sequencer. It waits while four slots are in flight.
* A tile begin while a tile is open first passes down a tile end for the open tile, and opens the new one in the same cycle when a slot is free.
* A tile end passes down the pipeline in order and clears the open flag.
* A quad or tile end with no tile open is dropped here.
* For a quad, decode takes the position from sample 0, derives each sample's pixel index and rank, and applies ``PRIM_MASK`` to the four primitive IDs.

A configuration write is held in decode until every older word has left the match stage.
It then goes out on ``cfg_wr_*``, and younger words wait until the new value is back at the grouper's ``cfg_*`` input register.
A write thus takes effect at its place in the word sequence, whatever the back pressure.

The write leaves on ``cfg_wr_*`` from a register, the top's configuration register takes it at the next edge, and the new value is back at the grouper one edge later.
When the pipeline is moving this costs 3 cycles, which *Palisade-SVM interface* states under Latency.
``PRIM_MASK`` is used in decode and ``SPLIT_THRESHOLD`` in match, so both see the new value from the first younger word on.

Quad merge
~~~~~~~~~~

Quad merge compares the masked primitives of the live samples pairwise (six 24-bit comparators).
A sample joins the candidate of the first earlier sample with the same masked primitive, or starts a new candidate.
Each candidate gets its 16-bit coverage and its representative, which is its sample of lowest rank.
The rank table is in *Palisade-SVM interface*, section Candidates of a quad.

Match and allocate
~~~~~~~~~~~~~~~~~~

This stage holds the open-group table of ``OPEN_GROUPS`` entries in flip-flops.
Only the valid bits, the ages and the keys are written inside the match loop.
Coverage, rank and sample data are written one cycle later from registered selects, and every reader takes the stored value with that pending write applied, so the loop carries no wide data mux.

.. list-table:: Open-group entry
   :header-rows: 1

   * - field
     - bits
   * - valid
     - 1
   * - block ``{by, bx}``
     - 8
   * - masked primitive
     - 24
   * - coverage
     - 16
   * - representative position
     - 96
   * - representative normal
     - 24
   * - representative rank
     - 4

The table holds groups of one tile only, since a tile end flushes it before the next tile's first quad arrives.
The tile slot is therefore kept once, beside the table, and is not part of the compare.

For each quad, in one cycle:

1. Each candidate is compared with every valid entry on block and masked primitive (4 x 12 compares of 32 bits).
2. A candidate that hits merges into its entry. Coverage is ORed and the lower rank keeps the representative.
3. Four allocation targets are formed from the registered valid bits and the allocation-age matrix, in parallel with the compare. Free entries come first in ascending index, then valid entries from oldest to youngest.
4. The k-th candidate that missed takes target k. A valid target is evicted to the query queue. Its group is taken from the same merge path that writes the table, so a merge of the same cycle goes with it.
5. New entries become the youngest, in candidate order.

The age matrix holds one bit for each pair of entries (entry i allocated before entry j).
The rank of an entry among the valid ones is the count of older valid entries, so the four oldest are found without a sort.

A tile end flushes the valid entries in ascending index, four a cycle, and then puts its tile-end message in the queue.
It reaches this stage behind the tile's last quad, so no quad of the tile can open a group after the flush.

The stage advances only while the query queue has at least four free entries, read from the queue's registered count.
The new table contents are in the flip-flops at the edge where the next quad enters the stage, so no bypass is needed.
Timing of this loop is in `Match loop`_.

Query queue
~~~~~~~~~~~

The queue holds groups and tile-end messages in order.
It takes up to four entries a cycle and gives one.

A group entry carries the bank, block slot, coverage, representative position and normal, and the refinement decisions made at match time.
In the base revision those decisions are empty.

Query issue
~~~~~~~~~~~

The queue's head issues when it can.

* A group needs one ray credit and one record token of its bank. It leaves as a query on ``ray_q_*`` and, in the same cycle, as a record write on ``bk_*``.
* A tile-end message needs neither, and leaves on ``bk_*`` with ``bk_kind`` set. The top sends it to all four banks.

The credit count runs from 0 to ``RAY_CREDITS`` and resets to 32.
A ``ray_credit`` pulse, taken through an input register, adds one unless the count is already 32.
Tokens of each bank wait in a queue of 8 indexes, filled from ``tok_valid`` and ``tok_index`` through an input register.

``ray_q_valid``, ``bk_valid`` and ``tile_begin_valid`` come from registers, and ``ray_q_valid`` is also gated by the local reset.

Match bank
----------

Each bank owns 256 block slots and 256 group records.
It stores records, counts the queries in flight for each slot, writes the returning hits into visibility, and answers retire requests in order.

Records and tokens
~~~~~~~~~~~~~~~~~~

The record table is the 256x32 macro behind the ``record_ram`` wrapper.
Two maps of 256 bits in flip-flops track each record.
The holding bit says that the record holds a group.
The granted bit says that the record has been sent to the grouper as a token and not yet used.

The bank sends a token for the lowest record with neither bit set, while fewer than 8 of its tokens are granted.
A record write sets the holding bit, clears the granted bit and writes the record.

The table has one port, so one access a cycle.
A record write always wins it, and a hit lookup waits for the next free cycle.

Hits
~~~~

Hits arrive on two lanes into an input register and a hit queue of 16 entries, lane 0 first.
The queue gives one hit a cycle to the record table.
``hit_room`` is a register that counts the free entries, the input register included.

A hit whose record has no holding bit is a stray hit. It reads the record table like any other hit and is then dropped.
Otherwise the lookup reads the record and clears the holding bit in the same cycle.
A second hit for the same record in the next cycle therefore counts as stray.

When the record comes out of the macro, the bank lowers its slot's count and writes visibility.
If the record is marked as over its slot's count, the hit is dropped at this point as a stray hit would be, but its record is still freed (see `Counts and closed bits`_).

Counts and closed bits
~~~~~~~~~~~~~~~~~~~~~~

Each slot has a 5-bit count of queries in flight and a fresh bit.
Each tile slot has a closed bit.

* A record write raises its slot's count when it arrives, before any later message on ``bk_*``.
* A hit lowers the count when its record comes out.
* A tile-end message sets its tile's closed bit. It arrives behind the tile's last record write to this bank, so the count already holds every query of the tile.

A block cannot have more than 16 queries in flight while each pixel is sent at most once, because every group covers at least one pixel of its own.
The count holds up to 31, which also covers the final drop (see `Final drop`_).
A record write that finds its slot's count at 31 does not raise it, so a block whose pixels are sent repeatedly cannot hang the bank. The record is marked as over the count instead, in a flag beside the group map. The hit bits of its retire word are then undefined, as *Palisade-SVM interface* states under Ordering and collisions.

A count that only saturated would reach zero after 31 hits, and the block could retire while more of its hits were in flight.
Such a late hit would write the released slot and clear its fresh bit, and the next tile in that slot would retire the old bits instead of zeros (*Palisade-SVM design review*, B1).
The hit of a marked record therefore frees its record, but lowers no count and writes no visibility.
The count stays exact for the records that it holds, the block retires only after their hits have landed, and a malformed block affects only its own word.

* A raise and a lower of a full count in one cycle leave it at 31, and the raised record is counted.
* The over flag depends on the late lowering slot, so it is written one cycle after its record. A lookup of that record in the same cycle takes the flag from its holding register.

Visibility
~~~~~~~~~~

Visibility is kept in two 128x64 macros behind the ``visibility_ram`` wrapper, written with the bit mask and never read back to be modified.
A hit writes bit ``4*p + l`` as hit bit ``l`` ANDed with coverage bit ``p``.

* On a fresh slot the mask is all ones, so the pixels outside the group's coverage are written as zeros. The write clears the fresh bit.
* On any other slot the mask is the coverage repeated for the four lights.

A reset sets every fresh bit, so no retire word can show old macro contents.

Retire
~~~~~~

Retire requests enter a queue of 8 and are answered in order, one a cycle.
The head is eligible once its tile's closed bit is set and its slot's count is zero.

* An eligible head reads visibility, or answers zeros if the slot is still fresh.
* Every answer sets the slot fresh again.
* A request flagged as the tile's last block in this bank also clears the tile's closed bit.

The answer is registered on ``ret_rsp_valid`` and ``ret_rsp_data``.
A retire read and a hit write never meet on one slot, because the slot is eligible only after its last write has landed, and a late hit of a saturated block writes nothing.
They can meet on one macro at different addresses, which the 1R1W macro allows.

Top
---

The top holds the logic that joins the partitions and drives the block's own ports.

* Hit ports. Two port registers take ``ray_hit0_*`` and ``ray_hit1_*``. Each hit's bank field drives that bank's ``hit_valid`` bit directly, and all four banks share the 24 bits of ``hit_data``. No other register lies between the port and the bank.
* Hit ready. One register drives both ``ray_hit0_ready`` and ``ray_hit1_ready``. It is set while the free entries that every bank reports on ``hit_room`` cover the hits still on their way to it, which is at most 8 (see `Hit ready`_).
* Record fan-out. ``bk_bank`` selects the bank that sees ``bk_valid`` for a record write, and a tile end goes to all four. ``bk_kind`` and ``bk_data`` go to every bank. The decode is a few gates on the wire between the partitions.
* Token return. Each bank's ``tok_valid`` and ``tok_index`` go to their bit and byte of the grouper's token ports.
* Retire sequencer (``retire_seq``), described below.
* Configuration (``config``). The registers of *Palisade-SVM interface*, section Configuration registers, written from ``cfg_wr_*`` and driven to the grouper's ``cfg_*`` inputs.
* Reset synchronizer and reset tree (see `Reset`_).
* Scan clock multiplexer at the clock root (see `Clocks and modes`_).

Retire sequencer
~~~~~~~~~~~~~~~~

The sequencer keeps the tiles in flight in the order of their tile begins, with each tile's slot and tag.
It walks the oldest tile's 256 blocks in raster order and sends at most one request a cycle to the owning bank.

* A request first reserves the next entry of the eight-entry retire buffer. With no free entry, it waits.
* The request carries the slot and the last-block flag. The last block of a tile in each bank is one of the tile's last four blocks (``by`` = 15, ``bx`` = 12 to 15).
* Each bank answers in request order, so a small list for each bank gives the entry that its next answer fills.
* The oldest entry drives ``shd_*`` once it is filled. ``shd_valid`` is that entry's filled flag gated by the local reset, and the entry holds still while ``shd_ready`` is low.
* When the tile's 256th word has been taken by shading, the sequencer pulses ``tile_free`` to the grouper and starts on the next tile.

Words therefore leave in raster order, and no answer is lost while shading stalls, because every answer has its entry before its request is sent.

Flow control sizes
------------------

Each size below covers the loop that it serves at full rate.
Edges are counted from the first event, and every partition port is registered.

Ray credits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - query in the grouper's ``ray_q`` register, credit count lowered
   * - 1
     - query taken by the ray unit
   * - 1 + T
     - ray unit pulses ``ray_credit`` after holding the query for T cycles (T at least 0)
   * - 2 + T
     - grouper's ``ray_credit`` input register
   * - 3 + T
     - credit count raised
   * - 4 + T
     - a query can issue on that credit

A credit comes back after 4 + T cycles.
With ``RAY_CREDITS`` = 32 the grouper can issue one query every cycle while the ray unit returns each credit within T = 28 cycles.
The shortest loop (T = 0) needs only 4 credits, so the rest is the ray unit's room to hold queries before it takes them on.

Record tokens
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - record write in the grouper's ``bk`` register, token used
   * - 1
     - bank's ``bk`` input register
   * - 2
     - record written, granted bit cleared, granted count lowered
   * - 3
     - next token in the bank's ``tok`` register
   * - 4
     - grouper's ``tok`` input register
   * - 5
     - token in the grouper's token queue
   * - 6
     - a query to this bank can issue on that token

One query a cycle to a single bank needs 6 tokens in flight.
It lasts while the bank has free records, because its record writes hold off its hit lookups. After that one bank takes about one query every two cycles.
We hold 8 for each bank, which leaves two cycles of margin and keeps the count a 4-bit value.
The grouper's token queue has 8 entries and cannot overflow, because the bank counts every granted token until its record write arrives.

Hit ready
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - hit accepted into the top's port register
   * - 1
     - bank's hit input register
   * - 2
     - bank's ``hit_room`` register counts the hit
   * - 3
     - the top's ready register sees it

The ready register set at edge e reads ``hit_room`` as it stood after edge e - 1.
That value misses the hits accepted at edges e - 2 to e + 1, four edges with two hits each.
Ready is therefore set only while the free entries of each bank cover the hits for it in the top's port registers and in its input register, two for the current ready and two more, because a new ready acts one cycle late.
With every stage full that is 8 entries, so a bank of 16 entries can hold 8 waiting hits before ready falls.
No accepted hit is ever lost, even when record writes hold the record table for many cycles.

Retire buffer
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - entry reserved, request in the sequencer's register
   * - 1
     - bank's retire queue input register
   * - 2
     - visibility read (head eligible)
   * - 3
     - answer in the bank's ``ret_rsp`` register
   * - 4
     - retire buffer entry filled
   * - 5
     - word taken by shading, entry free

One block a cycle needs 5 entries.
With 8 the sequencer keeps issuing while a bank's head waits up to three cycles longer than its neighbours.
A bank never holds more than 8 requests, so its retire queue of 8 needs no back pressure.

Query queue depth
~~~~~~~~~~~~~~~~~

The query queue has 16 entries.
That holds a whole flush of the planned table (12 groups) and the four candidates of the next tile's first quad, so a tile end followed by a new tile does not stall the link while issue keeps up.

Configuration
-------------

The registers, their addresses and reset values are listed in *Palisade-SVM interface*, section Configuration registers.
They are written only from the link, through the hold in `Decode`_, and sit in the top's ``config`` unit.
``SPLIT_THRESHOLD`` is stored in the base revision and read only in the final drop.

Reset
-----

``rst_n`` at the top is asynchronous and active low.
It passes a reset synchronizer behind the ``reset_sync`` wrapper (asynchronous assertion, synchronous release, bypassed while ``scan_mode`` is high).
A top register drives the reset tree, and each level retimes it in two local stages behind the ``reset_retime`` wrapper.
The top's own logic has the same two stages, so every level enters and leaves reset on the same edges.

Every other register resets synchronously and clears in one cycle, because the ASAP7 scan flops have no asynchronous reset.
The ready outputs, ``shd_valid`` and ``ray_q_valid`` are their registers ANDed with the local reset stage, so no port accepts or offers a transfer once that stage is low.

There is one functional clock and one reset.
A reset of one clock domain alone is thus the reset of the whole block, and scan shift has no reset of its own.

Minimum length
~~~~~~~~~~~~~~

Each register must be reset while ``rst_n`` is still low, so that the ray unit, reset by the same signal, leaves reset no earlier than the block has cleared.
If ``rst_n`` falls after edge E0, the assertion reaches the registers as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - after E0
     - synchronizer output low (asynchronous, no edge)
   * - E1
     - top register low
   * - E2
     - first local stage low
   * - E3
     - second local stage low, ready and valid outputs low
   * - E4
     - every register reset

The minimum reset is therefore ``rst_n`` low for 4 cycles of ``clk``, with ``clk`` running.
Release takes the two synchronizer stages, the top register and the two local stages, so the logic leaves reset 5 edges after ``rst_n`` rises.
The edge-by-edge outcome at the ports is given in *Palisade-SVM interface*, section Reset.

A reset frees every record, sets every slot fresh with no tile open, empties every queue, sets the configuration registers to their reset values and the credit count to 32.
Macro contents are not cleared, and none is read before it has been written (see `Visibility`_).

Latency
-------

*Palisade-SVM interface*, section Latency, states the limit at the ports.
From the edge that accepts the last hit of a block to the first edge at which ``shd_valid`` is high for its word, at most 9 cycles may pass.
We aim at 7.
The cycles below assume the conditions given there.

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - what
   * - 0
     - top, north band
     - hit accepted into the port register, bank decoded
   * - 1
     - bank
     - hit input register
   * - 2
     - bank
     - record-table read
   * - 3
     - bank
     - record out, visibility written with its mask, count lowered
   * - 4
     - bank
     - slot eligible, visibility read
   * - 5
     - bank
     - answer registered on ``ret_rsp``
   * - 6
     - top
     - retire buffer entry filled, ``shd_valid`` rises
   * - 7
     - shading
     - first edge with ``shd_valid`` high
   * - 8 to 9
     -
     - margin

The path from the hit port registers to any bank and back to the retire buffer runs around the keep-out, and each leg must fit one cycle.
The bench run ``+test=latency`` prints the figure as ``FIGURE hit_to_word_cycles``.
The bench measures 7 cycles (``FIGURE hit_to_word_cycles 7``, signoff bench run at ``OPEN_GROUPS`` = 8).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 909 ps (1.1 GHz)
     - the shader array's clock
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - test, asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clock at the registers
   * - ``func``
     - 0
     - 0
     - ``clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``

A clock multiplexer behind the ``scan_clock_mux`` wrapper at the top's clock root selects ``scan_clk`` while ``scan_mode`` is high.
Every register of every level is on that one root.

Each mode has its own SDC for each level, arranged by clock and then by interface, and holds ``scan_mode`` and ``scan_en`` by case analysis.
A partition has one clock port, ``clk``.
In its shift SDC the clock created on that port is named ``scan_clk``, so that flat timing of the whole block sees one name in each mode.
No mode times ``clk`` against ``scan_clk``.

Timing is closed at SS (0.63 V, 100 C), FF and TT.
Uncertainty is 27 ps for setup and 8 ps for hold in both modes.
Cells and nets carry 5% OCV, and the macros 10%, because they have only a typical view.

Timing plan
-----------

Every path is one cycle, and no path has a multicycle exception.
The asynchronous ``rst_n`` input keeps a bound of one ``clk`` period to the synchronizer, with its reason written in the SDC.

Match loop
~~~~~~~~~~

The match and allocate stage is the critical loop.
An allocation must reach the next quad's compare one cycle later.
We keep the free-entry pick and the victim choice out of the loop by forming the targets from registered state, in parallel with the compare.
The loop then holds the compare, the hit resolution, the target select and the write enables.

.. list-table:: Match loop, gate levels (estimate)
   :header-rows: 1

   * - step
     - levels
   * - 32-bit equality, candidate against entry
     - 5
   * - hit resolution (any hit for each candidate, hitting candidates for each entry)
     - 4
   * - miss order of each candidate and target select
     - 4
   * - coverage OR and representative select (rank compares run beside the equality)
     - 3
   * - write enables and table data select
     - 3
   * - total
     - 19

This stays inside the 20 to 25 levels that one cycle allows with scan flops, OCV and uncertainty at SS.
The loop is built this way in the RTL and not left to the flow.

Other paths
~~~~~~~~~~~

* Bank, record to visibility. The record comes out 218 ps after the edge (240 ps with 10% OCV), and the visibility macro needs 50 ps of setup. The mask and data logic and the pin channel between the macros have about 590 ps.
* Bank, visibility to ``ret_rsp``. The macro output, a select between the two macros and the zero for a fresh slot.
* The macro inputs need about 50 ps of hold repair at every corner.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers.
The top's budgets are the requirements' and are listed in *Palisade-SVM integration notes*, section Port budgets.

Every partition port is registered inside its partition.
Inside a partition a port path is one register and a buffer, for which 30% of the period (273 ps) is enough.
The rest, 70% (636 ps), is given to the outside in each direction.
A top wire between two partitions thus has 100% - 30% - 30% of the period, 364 ps.

Where a grouper port meets a top port directly, the outside is the top's budget plus 35 ps for the wire across the channel between the partition and the die edge.

.. list-table:: Partition port budgets (``func``)
   :header-rows: 1

   * - level
     - ports
     - outside, in and out
     - from
   * - ``grouper``
     - ``dr_*``
     - 400 ps
     - 365 ps at the top plus 35 ps
   * - ``grouper``
     - ``ray_q_*``, ``ray_credit``
     - 535 ps
     - 500 ps at the top plus 35 ps
   * - ``grouper``
     - every other port
     - 636 ps
     - 70% of the period
   * - ``match_bank``
     - every port
     - 636 ps
     - 70% of the period

The same shares apply to the 10 ns period in ``shift``.
A partition's ``scan_in`` and ``scan_out`` connect straight to top ports, and take the top's 25% of the shift period plus 5% for the top's wire.

These budgets are fixed with the pins at RTL freeze, and the final drop keeps them.

Floorplan
---------

The floorplan follows the data flow.
Quads enter on the west into the grouper, queries leave north, hits come down from the north into the bank array in the south-east, and words leave east.

::

        north: ray_q_* above the grouper, ray_hit* above the bank array
     +--------------------------------------------------------------+
     | GROUPER      |  north band: hit port registers, hit ready,   |
     |              |  config, [ 30 x 30 um keep-out ]              |
     |              +-----------------------+---+-------------------+
     |              | BANK 0 (R0)           | c | BANK 1 (MY)       |
   W |              |                       |   |                   | E
     +--------------+-----------------------+---+-------------------+ shd_*
     | reset, scan  |  channel: retire sequencer, record fan-out    |
     | clock mux,   +-----------------------+---+-------------------+
     | decap        | BANK 2 (MX)           | c | BANK 3 (R180)     |
     +--------------------------------------------------------------+
        south: clk, scan_clk, rst_n, scan_*

Outlines
~~~~~~~~

* The top is square. The grouper is 2:1 (height to width) on the west side. The banks are square.
* The starting utilization is 47% for the grouper and 51% for the bank, counting macros.
* At 0.11 um2 a cell this gives about 51 x 102 um for the grouper and 76 x 76 um for the bank, and a die of about 250 um. These are estimates.
* Gaps between neighbouring partitions, and between a partition and the die edge, are channels of at most 12 um. The open region (north band and the space below the grouper) holds the top's own logic, the keep-out and decap.

RTL freeze
^^^^^^^^^^

The RTL is frozen at commit f1f2c6f, the tree on which every level was taken to GDS (runs R15 to R19).
After freeze an RTL change needs a reason from a report, a review finding or a failing test.
Before the release such a change is made in the RTL itself, and every level is rebuilt from it.
Review finding B1 (*Palisade-SVM design review*, Findings from the bench) is such a change, made in the match bank.
The patch form in ``eco/`` is only for a change asked for as an ECO on a signed-off database, where the frozen RTL and scripts stay as they are and ``make`` applies the patch to a copy.

The outlines are fixed at freeze.
Each partition's core is its measured cell and macro area after synthesis, over its starting utilization, at the aspect of the rules above and rounded up to the site and row grid.
The die adds 1.08 um on every side.
A partition whose RTL changes after freeze names its frozen core in its flow settings, so that the change moves its utilization and not its outline. The bank does so since the fix of finding B1, and starts at 54.6% (R27).
The top's die holds the grouper and two bank columns with channels of at most 12 um, and its core stands two rows in from the die edge.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1

   * - level
     - cell and macro area (um2)
     - utilization
     - core (um)
     - die (um)
     - die area (um2)
   * - ``grouper``
     - 5,333.5
     - 47%
     - 75.330 x 150.660
     - 77.490 x 152.820
     - 11,842
   * - ``match_bank``
     - 3,403.9
     - 51%
     - 81.702 x 81.810
     - 83.862 x 83.970
     - 7,042
   * - ``palisade``
     - partitions and 9,594 own cells
     -
     - 280.260 x 280.260
     - 281.340 x 281.340
     - 79,152

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
   * - ``u_grouper``
     - north-west, against the west edge
     - R0
   * - ``u_bank0``
     - bank array, north-west
     - R0
   * - ``u_bank1``
     - bank array, north-east
     - MY
   * - ``u_bank2``
     - bank array, south-west
     - MX
   * - ``u_bank3``
     - bank array, south-east
     - R180

The banks form a 2 x 2 array in the south-east.
The mirrored orientations turn every bank's hit, record and retire pins toward the array center.

The keep-out for the array's thermal sensor is 30 x 30 um, off center in the north band, between the hit pins and the bank array.
It holds no cell, and no wire or via below M5.
The hit path is planned around it.
It lies at (169.776, 218.160) to (199.776, 248.160) um on the 281.34 um die, above the channel between the bank columns.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
   * - ``palisade``
     - west
     - ``dr_*``
   * - ``palisade``
     - north
     - ``ray_q_*`` and ``ray_credit`` above the grouper, ``ray_hit*`` above the bank array
   * - ``palisade``
     - east
     - ``shd_*``
   * - ``palisade``
     - south
     - ``clk``, ``scan_clk``, ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - ``grouper``
     - west
     - ``dr_*``
   * - ``grouper``
     - north
     - ``ray_q_*``, ``ray_credit``
   * - ``grouper``
     - east, lower part
     - ``bk_*``, ``tok_*``, ``tile_*``, ``cfg_*``, nearest the channel between the bank rows
   * - ``grouper``
     - south
     - ``clk``, ``rst_n``, ``scan_*``
   * - ``match_bank`` (R0)
     - east, lower part
     - ``hit_*``, ``bk_*``, ``tok_*``, nearest the array center
   * - ``match_bank`` (R0)
     - south
     - ``ret_*``, ``clk``, ``rst_n``, ``scan_*``, toward the channel between the bank rows

Bank macros
~~~~~~~~~~~

The three macros of a bank cannot share one edge, since their long sides add to 42.0 + 33.6 + 33.6 = 109 um against a side of about 76 um.
In the bank's own R0 view:

* The two visibility macros are stacked against the west edge, flush with it and with the south edge (67.2 um of height). They are mirrored so that their pins face east, into the bank.
* The record macro stands east of them, flush with the north edge, with its pins facing theirs across a pin channel of about 12 um. The record-to-visibility path of edge 3 in `Latency`_ is then short.
* Every macro touches the core edge, because short rows beside a macro get no tap cells.

Macro pins are on M4 along one long side.

Routing layers
~~~~~~~~~~~~~~

* Partitions route signals and supply up to M6, and their supply pins are on M6.
* The top routes signals up to M7 and crosses partitions only on M7.
* The top's grid uses M7 to M9 and joins the partitions on M6.

Power
-----

Static IR drop is shared between the levels, since their drops add.
Each partition may drop 1.5% per rail and the top 1.5% per rail, so the two add to at most 3%.

.. list-table::
   :header-rows: 1

   * - level
     - static IR drop per rail
     - grid
   * - ``palisade``
     - 1.5%
     - M7 to M9 straps, rails for its own rows, joined to partitions on M6
   * - ``grouper``
     - 1.5%
     - rails and straps up to M6, supply pins on M6
   * - ``match_bank``
     - 1.5%
     - rails and straps up to M6, macros joined from M5, supply pins on M6

The top's rails and straps below M5 stop at the edge of the keep-out.
The top's straps stand at a pitch of 5.4 um on M7 and 10.8 um on M8 and M9, since the partitions draw about 136 mW through them.
At twice those pitches the drop into the banks was 2.7% (R21).

For IR analysis each macro is taken at a fixed power.

.. list-table::
   :header-rows: 1

   * - macro
     - power
     - in each bank
     - whole block
   * - ``fakeram7_256x32``
     - 2 mW
     - 2 mW
     - 8 mW
   * - ``fakeregfile_128x64``
     - 3 mW
     - 6 mW
     - 24 mW

The cells' power comes from the activity of the bench's sustained workload.
Sign-off reads each partition's power from its own run: 31.1 mW for each bank and 12.2 mW for the grouper (R19).

Clock trees
-----------

Each level has one tree of BUFx12 cells, built with the clock wires' resistance taken at M5, where the trunk runs.
The tree builder would give the SRAMs a macro tree of their own, clocked well away from the registers.
Each SRAM clock pin therefore leaves the clock net before the tree is built and gets its own buffer on the nearest register leaf afterwards.

At the top the partitions are sinks of the top's tree.
The top's own registers lie in a band across the middle of the die and a column between the banks, far from the quadrant taps at which the tree builder places its branch buffers.
Each branch buffer of the register tree is therefore moved to the centre of its loads, and a register net that still arrives more than 20 ps from the median is mended: a late one takes its clock one tree level higher, an early one gets a buffer of its own.
Each partition's Liberty view gives its own insertion delay as the clock pin's clock tree path.
After the tree is built, each partition gets its own feed from the root or delay buffers, so that its registers meet the mean arrival of the top's own.
In the final drop a late partition's feed buffer drives its clock pin itself, without the pin's own buffer, since the final drop's grouper has 231.6 ps of tree inside (the base's 201.0 ps) and sets the balance point (run R48).
Buffers that the register-net rounds leave without loads are removed.
The base revision keeps the tree with which it was signed off, in which the grouper carries one delay buffer that a fault of the balancing step gave it (*Runs*, R48).
The balancing reads every wire at M7's resistance and capacitance, because the platform's estimate put the grouper's registers 31 ps early against extraction, while M7's figures came within 7 ps at every partition.
Each view is written from the routed partition in a session for its corner only.

Port budgets count from the mean clock arrival at the registers, so every level reads its SDC again between the tree and timing repair.
A view is written with an ideal clock pin, while a bank's clock pin at the top sees the slew of a long wire, so flat timing reads bank-to-top paths about 24 ps worse than the views (R22).
The top's ECO therefore swaps thresholds until the views show 30 ps of setup slack.
Hold is repaired with a margin of 15 ps, because flat timing reads hold inside a partition a few ps worse than the partition alone.

.. list-table:: Clock tree limits at SS
   :header-rows: 1

   * - level
     - skew at the registers
     - insertion delay
   * - ``grouper``, ``match_bank``
     - 40 ps
     - 300 ps
   * - ``palisade``
     - 60 ps
     - 400 ps

Test
----

* Scan flops are ASAP7 ``SDFHx*``, swapped in after synthesis by the project's own script and stitched by location within each level.
* The block has 8 chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. The grouper has 3, each bank 1, and the top 1 for its own flops. Chains are of about equal length. After insertion the grouper's chains hold 2,368, 2,368 and 2,366 flops and each bank's chain 2,885. The top's own flops form chain 7, stitched by the same script.
* Each chain lies within one level, so every chain is on one clock tree and needs no lockup latch.
* The partitions declare their scan ports in the RTL, so that their RTL and LEF agree.
* Clock gates are ``ICGx*`` cells behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``, so every gate is open during shift.
* The reset synchronizer's two stages stay out of the chains, and no chain ends on one of them.
* ``SDFHx*`` has only an inverted output, so chains invert. The shift simulation allows for that.
* Functional state is undefined after shift. A reset is applied before functional use.

Verification
------------

A reference model written from this specification and *Palisade-SVM interface* gives every shading word from the link words and the configuration.
The bench's ray unit answers each query with a hit mask that is a fixed function of the query's position, normal and coverage, after a random latency, so the expected output is exact.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``+test=review``
     - the directed cases of *Palisade-SVM design review*
   * - ``+test=reset``
     - resets mid-traffic, at the minimum length, and an access in the first cycle after each reset
   * - ``+test=backpressure``
     - long ``shd_ready`` stalls, hit ready, late blocks
   * - ``+test=latency``
     - ``FIGURE hit_to_word_cycles``, at most 9
   * - ``+test=malformed``
     - broken tile framing, stray hits, unknown configuration addresses, a tile begin behind the flush of eight groups with at most one cycle of link stall, and five tiles of one group each with every hit held, of which exactly four send their query: four slots in flight, the fifth tile begin waiting
   * - ``+test=raster``
     - raster quad order, same words, more queries
   * - ``+test=workload``
     - ``FIGURE quad_rate_pct``, the link words accepted a cycle in percent, from the first accepted word to the last with the depth resolve always offering, at least 99, and the activity for power
   * - ``+test=crowd``
     - record exhaustion and return at each bank (more than 256 groups with hits held), more than 31 groups in flight for one block, and 17 groups in flight in every tile slot of every bank
   * - ``+test=saturate_reuse``
     - two blocks of 40 groups that retire before their last 9 hits land, the next tile in their slots (no group and one group), and every record of their banks given out again
   * - ``+test=saturate_sweep``, also run by ``+test=saturate_reuse`` after its own case
     - in 16 tiles, a saturated block in every bank whose records past the count fall on other record numbers each time (behind a crowd whose hits are held, or on the crowd's records freed in the middle of the block), its late hits dropped after its retire, the crowd's hits after them, and every tile slot used again
   * - ``+test=hits``
     - full hit queues at one and two hits a cycle, twin hits in one cycle, a stray hit to every record with at least 16 taken at two a cycle before ready falls on each bank's empty queue, and a record write and hit lookup in the same cycle

The bench runs in Verilator, whose two-state values read a bit that nothing drives as 0.
``make four-state`` runs each level's RTL in Icarus instead, with every input unknown until the reset, then idle, then under one tile of eight one-sample quads of eight primitives, and fails on any unknown control output.
The tile leaves six groups and more open while quads still miss, so that every eviction target of a quad step is judged.
It runs on each revision's own file list.

The match and retire protocol (tokens, record writes, credits, out-of-order hits, tile close, raster-order retire) is model-checked by ``make model``.
One model covers the messages between grouper, banks, ray unit and retire sequencer, and one covers the bank pipeline cycle by cycle.
What the models find, and what they leave out, is in *Protocol models*.

Final drop
----------

The final drop adds depth-split refinement.
A group whose depth range exceeds ``SPLIT_THRESHOLD`` issues a second query with its own coverage.
Both revisions build from one checkout and sign off with the same limits, pins and port budgets.
The sections above describe the base revision, and they hold for the final drop except where this section says otherwise.
The rule itself (depth codes, the depth fields of a group, the split decision, the division of the coverage and the fields of each query) is given in *Palisade-SVM interface*, section Depth split.

With ``SPLIT_THRESHOLD`` at its reset value the final drop sends the same words on every port as the base revision, cycle for cycle.
The bench therefore runs unchanged on both, and its runs with a threshold set cover the split.

The final drop is held back until the engine partner approves its image quality, so both revisions ship.
The depth that the rule splits on is world ``pos_z``, as *Palisade-SVM interface* states under Depth split, and that definition is part of what the partner approves.

Revision selection
~~~~~~~~~~~~~~~~~~

A hardened partition is instantiated with no parameter override, so the revision cannot be a parameter.
It is chosen by a revision include file, named ahead of the RTL in each revision's design file (the flow's file list, the sign-off configuration and the bench's file list).

.. list-table::
   :header-rows: 1

   * - revision
     - include file
     - ``PALISADE_DEPTH_SPLIT``
   * - base
     - ``rtl/revision_base.vh``
     - not defined
   * - final drop
     - ``rtl/revision_split.vh``
     - defined

Each change below sits in an ```ifdef PALISADE_DEPTH_SPLIT`` branch, and its ```else`` branch, where there is one, holds the frozen text.
The base include defines nothing, so the preprocessed base RTL is the frozen RTL, and the base's netlists and sign-off stay as they are.
A build that names neither file therefore builds the base.
Synthesis reads its files as one unit (``--single-unit``), so that the macro reaches the files after the include.

Only the grouper changes.
The match bank, the top's own logic and every port are the same in both revisions, so one bank netlist serves both.

Grouper changes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - base revision
     - final drop
   * - decode and quad merge
     - one representative for each candidate
     - also the depth code of each of the four samples, passed on with the candidates
   * - match, deferred write
     - coverage, rank and sample written one cycle late
     - near and far depth and pixel written in the same way, each candidate's taken from the codes of its samples
   * - match, eviction path
     - leaving groups with the same step's merge
     - also their depth fields, then the range, the threshold compare and the pixel compare for each of the four leaving groups
   * - query queue
     - 147-bit entries
     - 160 bits, adding the split flag and the near, far and representative pixels
   * - query issue
     - one query for each entry
     - a split entry issues its near query, stays at the head, then issues its far query; the coverage is divided from the two anchor pixels at issue
   * - match loop
     - ``queue_room`` gates the candidates before the compare
     - the step enables the state registers at the end of the loop (see `Match loop in the final drop`_)

The depth fields are written with coverage, rank and sample in the deferred write, and every reader takes them with that write applied.
No depth field feeds the compare, the hit resolution or the allocation, so the match loop carries no depth logic.

The split decision is made on the eviction register's cycle, from the same merged values that go to the queue.
The threshold comes through an input register on ``cfg_split_threshold``, like ``PRIM_MASK``.
A configuration write is held in decode until every older word has left the match stage, as in `Decode`_.
The write can leave on ``cfg_wr_*`` at the edge where the last older word steps. The older group is judged in the next cycle, and the new value reaches the input register only at the edge after that, so every group is judged by the threshold in force for the word that made it leave. This leaves no cycle of margin, and the bench's configuration race case covers it.
A group already in the queue keeps its decision.

The representative's pixel comes from its stored rank through the inverse of the rank table, so the table gains no field for it.

Issue of a split group
~~~~~~~~~~~~~~~~~~~~~~

A split group takes one queue entry.
At the head it issues its near query with one credit and one token of its bank, and sets a second-query bit.
It issues its far query in a later cycle with another credit and token, and only then leaves the queue.
Nothing else issues in between, so a tile-end message behind the group follows both record writes to the bank.

A split group thus holds the query port for two cycles at least.
The credit and token loops of `Flow control sizes`_ are unchanged, because each query still takes one credit and one token.
The queue keeps its 16 entries and its room rule.

The query port carries one query a cycle and the ports are frozen, so the final drop takes one quad a cycle only while the queries, with a split group counted twice, average at most one a cycle.
Beyond that the queue fills to its room limit and the stage steps at the query rate.
When every quad makes one group of its own and every group splits, the link takes half a quad a cycle.
The rate loss for the neighbouring blocks is in *Palisade-SVM integration notes*, section Throughput, and the sustained run that measures it is in `Verification of the final drop`_.

Match bank in the final drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank does not change.
Each query of a split group has its own record and tag, and the bank counts, writes and frees it like the query of a group of its own.

* Each record write raises the slot's count, so a split group adds two, and each hit lowers it by one. The slot is eligible only after both hits have been written.
* The first of the two hits to land on a fresh slot writes all 64 bits, with zeros on the other part's pixels. The second writes its own part under its coverage mask. Either order gives the same word.
* The two hits can come in one cycle on both return ports. The hit queue takes them port 0 first, as for any two hits to one bank.
* The two parts are disjoint and non-empty, so every query covers at least one pixel that no other query of the block covers. While each pixel is sent once, a block has at most 16 queries in flight, and the 5-bit count with its saturation at 31 stays as in `Counts and closed bits`_.
* A block whose pixels are sent repeatedly can now reach the saturation with half as many groups. The hit bits of its retire word are undefined, as before.

The record's refinement byte (record bits 31:24, ``bk_data[39:32]`` at the grouper) stays zero in the final drop, because the bank needs nothing to tell a part from a whole group.
The query's fields 155:146 are driven in the final drop and 165:156 stay zero in both revisions.

Size of the final drop
~~~~~~~~~~~~~~~~~~~~~~

The requirements put the refinement at about 8% more logic, mostly in the match loop, taking the grouper to about 53% and the bank to about 54% utilization inside the same outlines.
Our count for the rule above, at ``OPEN_GROUPS`` = 8, is below.
Areas are estimates at the base's synthesis mix (0.29 um2 a flip-flop before scan, about 0.3 um2 for each bit of a four-way select).

.. list-table::
   :header-rows: 1

   * - item
     - flip-flops
     - area (um2, estimate)
   * - sample depth codes in the stage and late registers (2 x 128)
     - 256
     - 210, with the candidates' near and far selects and six code compares
   * - depth fields of the table (8 x 72)
     - 576
     - 470, with their deferred-write selects and compares
   * - eviction path, four groups (select, merge, range, threshold), and the threshold's input register
     - 32
     - 310
   * - query queue (16 x 13)
     - 208
     - 70
   * - query issue (division, second query, fields)
     - about 30
     - 40
   * - total
     - about 1,100
     - about 1,100

That is about 20% of the grouper's 5,333.5 um2 at freeze, which takes its starting utilization from 47% to about 57% in the frozen core of 11,349 um2, against the requirements' 53%.
The bank takes nothing, against the requirements' 54%.
In total this is less than the requirements foresee (about 680 um2 in the grouper and 200 um2 in each bank, 1,480 um2), but all of it lands in the grouper.
The routed base grouper already stands at 59.4% (R16), so the final drop's placement density is the main physical risk, and the first synthesis of the final drop replaces these estimates.

Measured, the final drop's grouper synthesizes to 7,807 um2 and 58,502 cells (run R33), 2,474 um2 above the base and 68.8% of the frozen core, where the estimate above gave about 57%.
It places at 76% and stands at 83% after the tree, and its global route overflows in the core's north-west corner (R34, ``runs/r31_final_drop.rst``), so the final drop does not yet fit the frozen core.

We give both queries of a split group the representative's position, as *Palisade-SVM interface* states under Depth split.
A stored position for the far query (96 bits and a pixel in each table entry and each queue entry, about 2,400 flip-flops and 1,200 um2 with their selects) would take the grouper to about 68% and was left out for that reason.

Match loop in the final drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The added cells sit in the match stage beside the loop, in the deferred write and the eviction path, so the loop keeps its logic but its wires grow with the stage's area.
The base's worst routed path runs from ``u_query_queue.queue_room`` through the step logic into ``u_match.age`` (-3.8 ps routed in R16 before the threshold swaps), so the loop has no margin for longer wires.

In the final drop the step moves to the end of the loop.
The compare, hit resolution and allocation run from ``cand_valid`` alone, and ``cand_valid`` is 0 for every word that is not a quad, so a tile end in the stage drives no compare, miss order or victim pick.
The step is ``quad_step`` or ``end_step``, the flush's own step for each batch of four entries, and both are gated by ``queue_room``.

Only the state registers take the step as their enable: the valid bits, keys and ages of the table, and the stage register.
The late sample registers load in every cycle, since they are read only through the deferred-write selects and the eviction register's hits, which are empty after a cycle without a step.
The deferred-write valid bit and the valid bits of the eviction register load the step ANDed with their new value in every cycle, as in the base, so they clear in a cycle without a step.
Held with the step instead, the eviction register would queue its group again in every stalled cycle, and the deferred write would repeat with the next word's samples.
A stage that does not step therefore makes no table write and evicts nothing.

``queue_room`` then reaches the register enables through a buffer tree, instead of entering at the compare and passing through the hit resolution, miss order and target select.

Eviction path in the final drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placement of the final drop (run R31) showed the match loop within reach and the split decision 601 ps short: one path ran from the late depth codes through the candidates' anchors, the merge's compares, a subtraction and the threshold compare into the query queue's split bit.
The decision keeps its cycle and its threshold, and three changes shorten that path without changing any port's words:

* The candidates' anchors are found in the step's own cycle, from the stage's coverage and depth codes, and registered with the late sample registers in place of the late codes.
* The leaving groups are known in the step's cycle from registered state alone (the targets, or the flush), so their stored depth fields are selected then, from the values that the table takes at the cycle's end, and registered for the eviction cycle.
* The merged range of a group is the largest difference between a far anchor and a near anchor of the entry and of the step's hits, because each side's far is at least its near. Each of the four pairs is compared with the threshold by itself, as the sign of one three-operand sum, so no subtraction waits for the merge.
* The anchors of the candidate that hits each leaving group are also selected in the step's cycle and registered (run R41). Before that, each bit of the eviction register's hits drove 89 loads in the decision through six buffers (235 ps after the tree in R40).

These add 160, 288 and 288 flip-flops, in that order. The figures of each placement are in the run records.

Verification of the final drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final drop runs every run of `Verification`_, and these in addition.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - every run at the reset threshold, in lockstep with the base revision
     - the same words on every port in every cycle, the base's tile-end cases included, with ray credits withheld so that ``queue_room`` falls in the cycle after an evicting step, and an assertion that each group enters the query queue exactly once
   * - ``+test=review``
     - a tile end directly behind a quad that merges into a group that then leaves split, with both record writes and then the tile end at the bank, in that order, the configuration race case with ray credits exhausted and with credits plentiful, and a group of pixels 0 and 15 whose quad of pixel 15 covers no other pixel of its corner, with pixel 15 as the far anchor of the group it opens and as the near anchor of a group opened by pixel 0
   * - ``+test=threshold``
     - ranges one below, at and one above the threshold, code order with signed zeros, infinities and NaN, ties, and a group evicted in the step where the evicting quad merges into it, as each of the three groups that such a step can evict, with the hit's far anchor deciding the split and then the far pixel, then a range at and one over the threshold across depth 2.0 held by each of the four pairs of entry and hit anchors in turn, and a threshold of 2^27
   * - ``+test=workload`` at ``SPLIT_THRESHOLD`` 0 and ``32'h00010000``
     - quads a cycle, queries a cycle and the share of groups that split, at each threshold
   * - reference model
     - cases A and B of *Palisade-SVM interface*, section Depth split

A threshold of ``32'h00010000`` is a depth range of about 1/128 of the depth within one binade.
