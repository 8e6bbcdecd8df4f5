R52: three one-line faults that passed every CI check
=====================================================

Three one-line faults in the grouper's RTL passed every check of ``make ci`` at commit fbe46bd. Each was made by hand
in a copy of the checkout and run with ``signoff run CONFIG --only design,bench`` at the levels named, on the bench
before and after the change. The RTL of the checkout is unchanged; each fault gets the check that it lacked.

The faults
----------

.. list-table::
   :header-rows: 1

   * - fault
     - what it changes
     - what now fails on it
   * - ``rtl/grouper_anchors.v`` line 40: ``quad_cover`` declared ``[15:1]`` instead of ``[15:0]``
     - The OR of the four candidates' coverage is cut to its low 15 bits, so pixel 15 is lost. ``corner_x`` and
       ``corner_y`` then read 0 for a quad whose only covered pixel is 15, the quad's samples are looked up in the
       block's first corner, no candidate has a member, and its anchors come out as code 0 at pixel 0. Only the final
       drop uses the anchors.
     - ``+test=review`` at the final drop's grouper and top, in its new case: a group of pixels 0 and 15 at threshold 0
       whose quad of pixel 15 covers no other pixel of its corner (``query 4248 mismatch``, tile 58, block 7,7).
       ``+test=malformed`` fails as well, in a random tile after the new four-tile case (tile 14, block 8,14).
   * - ``rtl/grouper_decode.v`` line 62: ``slots_busy`` reset to 1 instead of 0
     - The tile state counts one slot in flight that is not, so a fourth tile begin waits until a tile retires. The
       words on every port stay the same and only the link stalls; every run of the bench before this record passed
       with it.
     - ``+test=malformed`` at both groupers and both tops: five one-group tiles with every hit held give 3 queries in
       400 cycles where four tiles in flight give 4.
   * - ``rtl/grouper_match.v`` line 118: ``assign take[8] = 1'b0;`` removed
     - ``take[8]`` is then driven by nothing. Verilator, which runs every bench run, gives it the value 0 that the line
       gave, so no bench run can show it: ``+test=review``, ``+test=malformed`` and every other run pass with it at
       the base's grouper and top, on the bench of this record. In a four-state simulation it is unknown, and so is
       ``take_any[2]``, which enables eviction target 2 whenever fewer than three entries are free.
     - ``make four-state``, which now sends a tile after its idle cycles: at the grouper ``ray_q_valid`` and
       ``bk_valid`` are unknown from traffic cycle 21 (374 unknown samples), at the top ``ray_q_valid`` from traffic
       cycle 30 (187), in both revisions. ``make four-state-fails`` keeps this fault as its second bad input.

The new checks
--------------

* ``+test=review`` (``review_split`` in ``tb/palisade_tb.sv``) sends, at threshold 0, a group of one primitive on
  pixels 0 and 15 of a block, pixel 15 in a quad of its own. In the first pass pixel 15's quad opens the group at depth
  2.0 and pixel 0 merges at 1.0, so pixel 15 is the far anchor; in the second pixel 0 opens the group at 2.0 and pixel
  15 merges at 1.0 as the near anchor, through the hits' anchors. The second reference model holds both queries to the
  rule of *Palisade-SVM interface*, section Depth split (near and far parts, anchors, representative pixel 0), and the
  scoreboard holds the block to the first model. In the base revision the same group leaves whole.
* ``+test=malformed`` sends five tiles of one group each with every hit held, so that no tile retires, and fails
  unless exactly four queries leave within 400 cycles: four slots give four tiles in flight, and the specification's
  tile state waits while four slots are in flight (*Palisade-SVM design specification*, section Decode). It then drains.
* ``make four-state`` (``tb/four_state_tb.v``) keeps its 64 idle cycles after the minimum reset and then, at the grouper
  and the top, sends one tile of eight quads with one live sample each, of eight primitives along the first block row,
  and its end, with eight record tokens to each bank at the grouper. The table then holds six and more groups while
  quads still miss. Control outputs are judged in all 264 cycles, and the run fails unless all ten link words are
  taken. Data inputs are unknown whenever their valid is low, as before.
* ``scripts/four_state.tcl`` reads ``designs/LEVEL_split.json`` when ``REVISION`` is ``split``. Before, it read
  ``designs/LEVEL.json`` in the final drop's tree too (the script's folder resolves to the base tree), so the four-state
  runs recorded for the final drop (R47d) judged the base's RTL.
* ``scripts/ci.sh`` runs the four-state check at every level of both revisions and ``make four-state-fails`` in a lane
  of its own.

Results
-------

Without a fault, on the bench of commit 3ce9b90, ``signoff run --only design,bench`` passes every run at both groupers
and both tops. Run one after another on an idle machine, the twelve runs of a level take 12.0 s at the base's top,
9.5 s at the final drop's top, 8.3 s at the base's grouper and 6.2 s at the final drop's, inside the 40 s that
sign-off allows.

``make four-state`` passes at every level of both revisions (0 unknown in 1,320 samples at the grouper and the top,
792 at the bank, ten link words taken), and ``make four-state-fails`` fails both bad inputs with status 1.

``.ci/run`` on a fresh clone with an empty home folder (``env -i``), at the tree of commit 0af676d: 24 passed, 0
failed, in 1,023 s. The mutants and coverage figures are R51's at every level (excerpt in
``excerpts/ci_r52.txt``): mutants 26 of 30 at the base's grouper, 27 of 30 at the final drop's, 29 of 30 at the bank
and at both tops, control 20 of 20 at every level; coverage 100% of lines at every level.

Not run
-------

Gate-level simulation (``gatesim``) runs every bench run on each level's synthesized and final netlists, and the
bench's two new cases have not yet run there: this machine held no built netlists. A ``make -j4 signoff`` from an
empty build folder of the same tree started for it.
