Palisade-SVM interface
======================

Palisade-SVM is seen from outside through three valid/ready or credit links and a test interface.
Everything here is at the ports of the top level, ``palisade``, unless a partition is named.
All functional signals are synchronous to the rising edge of ``clk``.
A transfer takes place on a rising edge at which both valid and ready are high.
A sender may withdraw or change a word that has not been taken.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - main clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``dr_valid``
     - in
     - 1
     - link word valid, from the depth resolve
   * - ``dr_ready``
     - out
     - 1
     - link word accepted
   * - ``dr_data``
     - in
     - 640
     - link word (see `Link words`_)
   * - ``ray_q_valid``
     - out
     - 1
     - shadow query valid, one cycle per query, no ready
   * - ``ray_q_data``
     - out
     - 166
     - shadow query (see `Shadow query`_)
   * - ``ray_credit``
     - in
     - 1
     - one pulse returns one query credit
   * - ``ray_hit0_valid``, ``ray_hit1_valid``
     - in
     - 1 each
     - hit mask valid on return port 0 or 1
   * - ``ray_hit0_data``, ``ray_hit1_data``
     - in
     - 14 each
     - hit mask (see `Hit mask`_)
   * - ``ray_hit0_ready``, ``ray_hit1_ready``
     - out
     - 1 each
     - hit mask accepted
   * - ``shd_valid``
     - out
     - 1
     - retire word valid
   * - ``shd_ready``
     - in
     - 1
     - retire word taken by shading
   * - ``shd_data``
     - out
     - 80
     - retire word (see `Retire word`_)
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 10 ns, asynchronous to ``clk``
   * - ``scan_mode``
     - in
     - 1
     - selects ``scan_clk`` and bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

In functional mode ``scan_mode`` and ``scan_en`` are low.

Geometry
--------

A tile is 64 x 64 pixels, addressed by pixel column ``px`` and row ``py`` (6 bits each).
It holds 16 x 16 coarse blocks of 4 x 4 pixels.
Block ``(bx, by)`` is ``(px[5:2], py[5:2])``, and the pixel index inside the block is ``p = {py[1:0], px[1:0]}`` (0 to 15, row major).

Each block is owned by one match bank and one slot in it:

* bank = ``{by[0] ^ bx[1], bx[0]}``
* slot = ``{tile_slot[1:0], by[3:1], bx[3:1]}`` (8 bits)

``tile_slot`` is one of four tile slots, taken in order 0, 1, 2, 3, 0 at each tile begin.

Link words
----------

``dr_data`` carries one of four kinds of word, told apart by ``dr_data[159:158]``.

.. list-table::
   :header-rows: 1

   * - ``dr_data[159:158]``
     - kind
   * - ``2'b00``
     - quad
   * - ``2'b01``
     - configuration write
   * - ``2'b10``
     - tile begin
   * - ``2'b11``
     - tile end

Quad
~~~~

A quad carries four 160-bit samples, sample ``i`` in ``dr_data[160*i+159 : 160*i]``.

.. list-table:: Sample layout
   :header-rows: 1

   * - bits
     - field
     - description
   * - 0
     - ``live``
     - the sample belongs to a primitive; background samples are 0
   * - 6:1
     - ``px``
     - pixel column in the tile
   * - 12:7
     - ``py``
     - pixel row in the tile
   * - 36:13
     - ``prim``
     - primitive ID
   * - 68:37
     - ``pos_x``
     - world position x, FP32
   * - 100:69
     - ``pos_y``
     - world position y, FP32
   * - 132:101
     - ``pos_z``
     - world position z, FP32
   * - 156:133
     - ``normal``
     - octahedral normal, two 12-bit signed components (u in 144:133, v in 156:145)
   * - 157
     - reserved
     - sent as 0, not read
   * - 159:158
     - ``kind``
     - word kind in sample 0; reserved in samples 1 to 3, not read

The quad's position is taken from sample 0 alone, with the low bits cleared: ``qx = {px[5:1], 0}``, ``qy = {py[5:1], 0}``.
Sample ``i`` covers pixel ``(qx + i[0], qy + i[1])``.
The position fields of samples 1 to 3 are not read, and the position of sample 0 is read whether or not it is live.
A quad therefore always lies inside one block.
The depth resolve sends a tile's quads in Morton order, so the four quads of a block are consecutive (Palisade-SVM integration notes, section Depth resolve).
Any other order gives the same shading words and only more queries.

Configuration write
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - register address
   * - 39:8
     - write data
   * - 157:40, 639:160
     - reserved, sent as 0, not read

Tile begin
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - ``tile_tag``, returned in every retire word of the tile
   * - 157:8, 639:160
     - reserved, sent as 0, not read

Tile end
~~~~~~~~

A tile end has no fields. Bits other than the kind are reserved.

Configuration registers
-----------------------

Registers are written only by configuration words on the link, and are not readable.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - ``8'h00``
     - ``PRIM_MASK``
     - 23:0
     - ``24'hFFFFFF``
     - primitive ID bits that take part in grouping; bits 31:24 are ignored
   * - ``8'h01``
     - ``SPLIT_THRESHOLD``
     - 31:0
     - ``32'hFFFFFFFF``
     - depth-split threshold (see `Depth split`_); the reset value turns splitting off, and the base revision stores the register and does not use it
   * - other
     - none
     -
     -
     - the write is accepted and has no effect

A configuration write takes effect exactly at its place in the word sequence.
Every quad accepted before it is grouped with the old setting, and every quad after it with the new one, whatever the back pressure.
The grouper holds the write in decode until all older words have passed the match stage, then holds younger words until the new value has come back through the configuration registers (3 cycles in all when the pipeline is moving).

Grouping
--------

Grouping is a function of the link word sequence and the configuration alone.
No grouping decision depends on time, credits, tokens or back pressure.
The rules below define it exactly, and the reference model implements them.

Open-group table
~~~~~~~~~~~~~~~~

The grouper keeps ``OPEN_GROUPS`` entries (8 in this design).
An entry holds a group: its block, its masked primitive ID, its 16-bit coverage, and its representative sample (position, normal and the rank of its pixel).
Each entry has an allocation age. A hit on an entry does not change its age.

Candidates of a quad
~~~~~~~~~~~~~~~~~~~~

The live samples of a quad are taken in order 0 to 3.
The masked primitive is ``prim & PRIM_MASK``, with the mask in force when the quad is grouped.
An open entry keeps the masked primitive that it was opened with, so a change of ``PRIM_MASK`` can leave open entries that no later quad matches until they are evicted or flushed.
A sample whose masked primitive equals that of an earlier sample of the quad joins that sample's candidate; otherwise it starts a new candidate.
A quad thus gives zero to four candidates, in the order of their first samples.
A candidate's coverage has the bits of its samples' pixels, and its representative is its sample of lowest rank.

The rank orders pixels by distance from the block center. Ties are broken by the table, so every pixel has a distinct rank.

.. list-table:: Pixel rank (lower wins)
   :header-rows: 1

   * - pixel ``p``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - rank
     - 12
     - 4
     - 5
     - 13
     - 6
     - 0
     - 1
     - 7
     - 8
     - 2
     - 3
     - 9
     - 14
     - 10
     - 11
     - 15

Match and allocate
~~~~~~~~~~~~~~~~~~

For each quad, in one step:

1. Each candidate is compared with every valid entry on block and masked primitive. A candidate that matches merges into the entry: coverage bits are ORed, and the entry keeps whichever representative has the lower rank (the entry's own on an equal rank).
2. Four allocation targets are taken from the table as it stood before the quad: first the free entries in ascending index, then the valid entries from oldest to youngest.
3. The k-th candidate that matched nothing takes target k. If that target is valid, its group leaves the table for the query queue, with any merge of step 1 applied. Groups that leave in one step enter the queue in target order.
4. A new entry holds the candidate's group and becomes the youngest. Entries allocated by one quad age in candidate order.

Tiles
~~~~~

* A tile begin while no tile is open opens a tile in the next tile slot, and waits in decode while all four slots are in flight. The link buffer can still take the tile begin and up to two more words before ``dr_ready`` falls.
* A tile begin while a tile is open first ends that tile, exactly as a tile end would, then opens the new tile.
* A tile end flushes every valid entry to the query queue in ascending index order, then queues a tile-end message for its tile. The tile is then closed to the grouper.
* A quad or a tile end that arrives with no tile open is accepted and dropped.
* A quad with no live sample is accepted and has no effect.

A tile slot returns to the grouper after the tile's 256th retire word has been sent on ``shd_*``.

Depth split
~~~~~~~~~~~

The depth split is part of the final drop only.
In the base revision every group leaves whole, as if ``SPLIT_THRESHOLD`` were at its reset value.

The depth of a sample is its ``pos_z`` field (sample bits 132:101), taken as it arrives, and only live samples count.
Depths are compared as 32-bit depth codes, which order like the FP32 values, negative ones included:

* ``code = pos_z[31] ? ~pos_z : {1'b1, pos_z[30:0]}``

Infinities and NaNs take their codes like any other value, and -0 is one code below +0.
The difference of two codes counts the FP32 values between the two depths, so within one binade a threshold of T codes stands for a depth range of about T x 2^-23 of the depth.

Every group keeps its shallowest and deepest sample as an anchor.

.. list-table:: Depth fields of a group
   :header-rows: 1

   * - field
     - bits
     - value
   * - near depth
     - 32
     - lowest depth code of the group's samples
   * - near pixel
     - 4
     - pixel of that sample
   * - far depth
     - 32
     - highest depth code of the group's samples
   * - far pixel
     - 4
     - pixel of that sample

* A candidate takes the lowest and highest code among its samples. On equal codes the sample of lower rank gives the pixel.
* A new entry takes its candidate's fields.
* A candidate that merges into an entry replaces the entry's near fields only if its near depth is lower, and the far fields only if its far depth is higher. On equal codes the entry keeps its own pixel, as it does for its representative.
* A group that leaves the table carries its fields with the merge of the same step applied.

The depth range of a group is far depth minus near depth, an unsigned 32-bit value.
A group is split when it leaves the table, by eviction or by a tile end's flush, if both hold:

* its depth range is greater than ``SPLIT_THRESHOLD``, compared unsigned, so a range equal to the threshold does not split;
* its near pixel and far pixel differ.

The threshold is the value in force when the group leaves the table, which is the value set by the configuration writes before the quad or tile end that made it leave.
Later writes do not change the decision.

.. list-table:: Threshold values
   :header-rows: 1

   * - ``SPLIT_THRESHOLD``
     - groups that split
   * - ``32'hFFFFFFFF`` (reset value)
     - none, because no range exceeds it; the queries are those of the base revision
   * - ``32'h00000000``
     - every group whose samples differ in depth
   * - T
     - every group whose depth range exceeds T

The second condition fails only for a group that holds one pixel twice, at two depths, as its shallowest and deepest sample.
Such a group leaves whole.

A split group's coverage is divided between its two anchors.
A covered pixel ``p`` lies at column ``p[1:0]`` and row ``p[3:2]``, and it goes to the anchor at the smaller squared distance.
A tie goes to the near part.
The near part then holds the near pixel and the far part the far pixel, so both are non-empty, and every covered pixel is in exactly one of them.
For example, a group that covers the whole block with its near pixel at 0 and its far pixel at 15 is divided into a near part of ``16'h137F`` (pixels with column plus row at most 3) and a far part of ``16'hEC80``.

A split group issues two queries, the near query first.

.. list-table:: Queries of a group
   :header-rows: 1

   * - group
     - query
     - coverage
     - position and normal
     - refinement fields
   * - not split
     - one
     - the group's coverage
     - representative
     - all 0
   * - split
     - near query, first
     - near part
     - representative
     - split 1, part 0, anchor = near pixel
   * - split
     - far query, second
     - far part
     - representative
     - split 1, part 1, anchor = far pixel

Both queries of a split group carry the representative's position and normal, and each names its own anchor pixel and the representative's pixel, from which the ray unit places the part's rays.
Each query is answered by its own hit mask, and the pixels of each part take the hits of their own query.

The rule splits on world z, not on view depth, and this is a condition of the interface.
The depth figure is ``pos_z`` of the sample as the depth resolve sends it, and the block has no port for a view direction.
A scene whose view depth does not follow world z therefore gets splits that follow world z.
The reference model has these two cases, each of one primitive over one block:

.. list-table:: World z against view depth
   :header-rows: 1

   * - case
     - block
     - depth codes
     - outcome
   * - A
     - floor at world z = 0, seen at a grazing angle, view depths 10 to 100
     - all ``32'h80000000``, range 0
     - never splits
   * - B
     - wall facing the camera at view depth 10, world z 0 to 2
     - ``32'h80000000`` to ``32'hC0000000``, range 2^30
     - splits at every threshold below ``32'h40000000``

When the view looks down -z, the near anchor is the sample farthest from the camera, and a tie in the division goes to that part.
The final drop is held back until the engine partner approves its image quality, and this definition of depth is part of what is approved.

Query issue
~~~~~~~~~~~

Groups and tile-end messages leave the query queue in order.
A group needs one ray credit and one record token of its block's bank.
It then leaves as a query on ``ray_q_*`` and, in the same cycle, as a record write to its bank.
A split group issues its near query and then its far query, in two cycles, each with its own credit, token and record write.
Nothing else leaves the queue between the two.
A tile-end message goes to all four banks and needs neither.
The grouper starts with ``RAY_CREDITS`` = 32 credits, and each cycle with ``ray_credit`` high returns one, so consecutive cycles return one credit each.
A pulse that arrives while the grouper already holds 32 credits is ignored, as is every pulse while the block is in reset.

Shadow query
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - ``record``
     - record index in the bank
   * - 9:8
     - ``bank``
     - bank of the block
   * - 41:10
     - ``pos_x``
     - representative sample's world position
   * - 73:42
     - ``pos_y``
     -
   * - 105:74
     - ``pos_z``
     -
   * - 129:106
     - ``normal``
     - representative sample's normal, as in the sample
   * - 145:130
     - ``coverage``
     - pixels of the group, bit ``p`` for pixel ``p``
   * - 146
     - ``split``
     - 1 for both queries of a split group (see `Depth split`_)
   * - 147
     - ``part``
     - 0 for the near query, 1 for the far query
   * - 151:148
     - ``anchor``
     - pixel of the part's anchor sample
   * - 155:152
     - ``rep_pixel``
     - pixel of the representative sample
   * - 165:156
     - reserved
     - 0

Bits 165:146 are 0 in the base revision and for every query of a group that is not split.

``ray_q_data`` is undefined in cycles with ``ray_q_valid`` low.
Bits 9:0 form the tag. Records are given out by the banks as they free up, so the tag of a query is not a function of the input words.
The ray unit answers each query with exactly one hit mask on either return port, in any order and after any latency of at least one cycle.

Hit mask
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - record index, from the query
   * - 9:8
     - bank, from the query
   * - 13:10
     - hit bits, one per light (bit 10 is light 0); 1 means the light's shadow ray was blocked

``ray_hit0_ready`` and ``ray_hit1_ready`` are driven by one register and are always equal.
They fall when some bank's hit queue is close to full and rise again as it drains, so an accepted hit is never lost.
When both ports carry a hit in one cycle, the hit on port 0 is taken first.
A hit whose record holds no group (a stray hit) is accepted and dropped.
A hit of a query beyond the 31st of its block in flight is also accepted and dropped, and its record is freed (see Ordering and collisions).
Only a block with more than 31 groups in flight can retire before its last hit (see `Ordering and collisions`_).

Retire word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - hit bits of the block: bit ``4*p + l`` for light ``l`` at pixel ``p``
   * - 67:64
     - ``bx``
   * - 71:68
     - ``by``
   * - 79:72
     - ``tile_tag`` from the tile begin

Each tile sends exactly 256 retire words, in raster order (``by`` major, then ``bx``), and tiles retire in the order they began.
The bits of a pixel are the hit bits of the group that covers it, or of the query whose part covers it in a split group, and 0 for a pixel that no group covers.
A tile with no quads retires 256 words of zeros.
``shd_data`` holds steady while ``shd_valid`` is high and ``shd_ready`` low.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two hits for one bank in one cycle
     - both are queued, port 0 first; the bank looks up one hit a cycle
   * - record write and hit lookup for one bank in one cycle
     - the record write takes the record table; the hit waits for the bank's next cycle without a record write
   * - hit for a record whose write has not landed
     - cannot happen; a record write reaches its bank at least two cycles before a hit for it can reach the record table
   * - retire read and hit write on one slot
     - cannot meet; a slot is read only after its tile is closed and its last hit has been written, and a hit of a query beyond the 31st of its block writes nothing
   * - configuration write behind older quads
     - takes effect after them and before every younger quad
   * - tile begin with no free tile slot
     - waits, with ``dr_ready`` low, until the oldest tile has retired
   * - quad or tile end with no tile open
     - accepted and dropped
   * - tile begin with a tile open
     - ends the open tile, then opens the new one
   * - configuration write to an unknown address
     - accepted and dropped
   * - stray hit (record holds no group when the hit is looked up)
     - accepted and dropped; a stray hit that waits in a bank while its record is given out and written again takes that record's group, so the hit bits of its block's retire word are undefined (the ray unit is reset with the block, so a correct ray unit sends no stray hit)
   * - one pixel sent twice in a tile
     - if both samples end in one group, coverage is ORed and the lower rank is kept; if they end in two groups of the block, the pixel takes the bits of whichever hit is written last, and the order is free
   * - more than 31 queries of one block in flight
     - possible only when pixels of the block are sent repeatedly, since every query covers at least one pixel that no other query of the block covers; the bank counts 31 queries of a block in flight and marks the record of every further query as over the count, and the hit of a marked record frees its record and is otherwise dropped. Nothing hangs, the block retires once its counted hits have landed, and the hit bits of its retire word are undefined. The words of every other block, and of the next tile that uses the block's slot, are exactly as stated
   * - ``ray_credit`` pulse with 32 credits held
     - ignored
   * - the two hits of a split group, in either order or in one cycle on both ports
     - each writes its own part; the block retires after both, whichever lands first
   * - ``SPLIT_THRESHOLD`` written while groups wait in the query queue
     - each queued group keeps the decision made when it left the table
   * - split group at the head of the queue with one credit or one token left
     - the near query issues; the far query waits for the next credit and token of the bank, and nothing else issues in between

Latency
-------

Hit to shading: a hit accepted on ``ray_hit0`` or ``ray_hit1`` that is the last outstanding hit of its block gives that block's retire word valid on ``shd_*`` at most 9 cycles later.
This holds without contention: the block's tile has been closed, its retire request waits at the head of its bank's queue, no other hit waits in that bank, and ``shd_ready`` is high.
The cycle count runs from the edge that accepts the hit to the first edge that samples ``shd_valid`` high with the word.

Throughput: the link accepts one word a cycle when credits, tokens and shading keep up.
In the final drop it also needs the queries, with a split group counted twice, to average at most one a cycle, because ``ray_q_*`` carries one query a cycle.
A tile end that flushes V open groups takes floor(V/4) + 1 cycles at the match stage, and a configuration write costs 3 cycles.

Reset
-----

``rst_n`` asserts asynchronously and is released through a two-stage synchronizer, then a top register, then two stages inside each level, so every level enters and leaves reset on the same edges.
The minimum reset is ``rst_n`` low for 4 cycles of ``clk``, with ``clk`` running.

If ``rst_n`` falls after edge E0, the logic enters reset at edge E3: from just after E3, ``dr_ready``, ``ray_hit0_ready``, ``ray_hit1_ready``, ``shd_valid`` and ``ray_q_valid`` are low.
Transfers on edges up to and including E3 are accepted and then lost in the reset.
If ``rst_n`` rises after edge Ek, the logic leaves reset at edge Ek+5. ``dr_ready`` and the hit readies stay low up to and including edge Ek+6 and are high just after it, so the first transfer can be taken at edge Ek+7.
``ray_q_data`` and ``shd_data`` clear one edge after the valids, at E4, and read zero until the first query and the first retire word after the reset.

A reset empties every pipeline and queue, frees every record, opens every slot as fresh with no tile open, sets the configuration registers to their reset values and the credit count to 32.
``ray_credit`` pulses are ignored while in reset.
The ray unit must be reset with the block (Palisade-SVM integration notes, section Reset of the ray unit).

Partition ports
---------------

Every partition port is registered inside its partition.

.. list-table:: ``grouper``
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset from the top, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - scan chains
   * - ``dr_valid``, ``dr_data``, ``dr_ready``
     - in, in, out
     - 1, 640, 1
     - link, as at the top
   * - ``ray_q_valid``, ``ray_q_data``, ``ray_credit``
     - out, out, in
     - 1, 166, 1
     - queries, as at the top
   * - ``bk_valid``
     - out
     - 1
     - record message valid
   * - ``bk_kind``
     - out
     - 1
     - 0 record write, 1 tile end
   * - ``bk_bank``
     - out
     - 2
     - bank of a record write
   * - ``bk_data``
     - out
     - 40
     - record write: record index in 7:0, record in 39:8; tile end: tile slot in 1:0, other bits 0
   * - ``tok_valid``
     - in
     - 4
     - one record token from bank ``b`` on bit ``b``
   * - ``tok_index``
     - in
     - 32
     - bank ``b``'s record index in bits ``8*b+7 : 8*b``
   * - ``tile_begin_valid``
     - out
     - 1
     - a tile opened
   * - ``tile_begin_data``
     - out
     - 10
     - tile slot in 1:0, ``tile_tag`` in 9:2
   * - ``tile_free``
     - in
     - 1
     - one pulse returns the oldest tile slot
   * - ``cfg_wr_valid``, ``cfg_wr_addr``, ``cfg_wr_data``
     - out
     - 1, 8, 32
     - configuration write
   * - ``cfg_prim_mask``
     - in
     - 24
     - ``PRIM_MASK``
   * - ``cfg_split_threshold``
     - in
     - 32
     - ``SPLIT_THRESHOLD``, read in the final drop only

The grouper retimes ``rst_n`` by two stages.
Its valids and ``dr_ready`` are low from the third edge after ``rst_n`` falls, and its data outputs are zero from the fourth.
Each data output then reads zero until its first transfer after the reset: ``ray_q_data`` and ``bk_data`` until the first record message, ``tile_begin_data`` until the first tile begin, and ``cfg_wr_addr`` and ``cfg_wr_data`` until the first configuration write.
``ray_q_data`` loads at every record message, so a tile-end message can change it while ``ray_q_valid`` stays low.
``bk_kind`` and ``bk_bank`` follow the head of the query queue in every cycle and are meaningful only with ``bk_valid``.

.. list-table:: ``match_bank``
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset from the top, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1
     - scan chain
   * - ``bk_valid``, ``bk_kind``, ``bk_data``
     - in
     - 1, 1, 40
     - record message for this bank (the top decodes ``bk_bank``; tile ends go to every bank)
   * - ``tok_valid``, ``tok_index``
     - out
     - 1, 8
     - record token
   * - ``hit_valid``
     - in
     - 2
     - hit 0 and hit 1 for this bank
   * - ``hit_data``
     - in
     - 24
     - hit ``n`` in bits ``12*n+11 : 12*n``: record index in 7:0, hit bits in 11:8
   * - ``hit_room``
     - out
     - 5
     - free entries of the 16-entry hit queue
   * - ``ret_req_valid``, ``ret_req_slot``, ``ret_req_last``
     - in
     - 1, 8, 1
     - retire request; ``last`` marks the tile's last block in this bank
   * - ``ret_rsp_valid``, ``ret_rsp_data``
     - out
     - 1, 64
     - retire answer, in request order

Record
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - block slot
   * - 23:8
     - coverage
   * - 31:24
     - refinement, 0 in both revisions

Token flow
~~~~~~~~~~

Each bank keeps a free map of its 256 records.
It sends a free record to the grouper as a token while fewer than 8 of its tokens are unused, and the grouper holds up to 8 tokens of each bank.
A record write uses the token and marks the record as holding a group.
A hit to a record that holds a group frees it.
