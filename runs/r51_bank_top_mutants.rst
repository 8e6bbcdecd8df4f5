R51: surviving mutants of the bank, the top and the grouper's control logic
===========================================================================

R49's sign-off left the bank's ``mutants`` check at 27 of 30 (control 18 of 20), the top's at 28 of 30 (control 19
of 20) and the grouper's control mutants at 19 of 20. All pass their bars, but no record had placed these survivors. We placed each from the command's notes and
the mutated netlists, made the RTL faults by hand in a copy of the checkout, and ran them on the bench built with the
command's Verilator settings. Two new checks came out of it. The RTL is unchanged.

Survivors
---------

.. code-block:: text

   match_bank (mutated instance dut.u_bank0)
     survivor 5 (all): rtl/record_ram.v:11: u_hit_queue.table_busy stuck at 1 at pin we_in of u_record_ram.u_macro
     survivor 12 (all): rtl/match_bank_records.v:165: 'over_valid && over_record == r[7:0]' stuck at 0 as the condition of 'over_map[r] <= over_bit;', in the logic of u_records.over_map
     survivor 20 (all): rtl/match_bank_records.v:164: 'over_record == r[7:0]' stuck at 1 in 'over_valid && over_record == r[7:0]', in the logic of u_records.over_map
     survivor 91 (control), survivor 98 (control): the same condition stuck at 1
   palisade
     survivor 1 (all): rtl/match_bank_retire.v:68: u_bank2.u_retire.read_enable[1] stuck at 1
     survivor 7 (all): rtl/hit_ports.v:66: bit 3 of 'bank_ok[k] = ...' inverted, in the logic of u_hit_ports.bank_ok
     survivor 102 (control): rtl/match_bank_records.v:164: u_bank2.u_records.over_valid stuck at 0

Over bits (bank 12, 20, 91, 98 and top 102)
-------------------------------------------

The over map marks a record that was written into a full count, so that its hit is dropped (design review, B1). Each
bank survivor acts on one record number ``r``. Survivor 12 never marks ``r``, survivor 91 and 98 clear its mark one
cycle after it is set, and survivor 20 copies every record write's over bit into ``r``. The top's survivor 102 never
marks any record of bank 2.

``+test=saturate_reuse`` saturates one block in bank 0 and one in bank 1, once, from an empty record table. Its 9
records past the count are then always the same few record numbers, and no other record is live while they are
written. ``+test=crowd`` saturates a block in every bank, but its late hits land before its tile closes.

The new test ``+test=saturate_sweep`` gives every bank a saturated block in each of 16 tiles. A random crowd of up to
11 blocks stands behind it in raster order, and half of the tiles give out every record of the bank. In even tiles
the crowd comes first on the link with its hits held, so the saturated block's records past the count follow the
crowd's and the crowd is live while they are written. In odd tiles the crowd's hits come back between the
saturated block's 31st and 32nd groups, so that its later records reuse the crowd's, which are the lowest numbers.
Each saturated block retires on its first 31 hits, its late hits must be dropped, and the crowd then gets its hits.
Every tile slot is used again four tiles later, and four empty tiles end the run.

.. code-block:: text

   saturate_sweep: 9131 late hits of saturated blocks dropped
   summary saturate_sweep seed 1: 29251 cycles, 4000 link words, 20 tiles, 13828 queries, 13828 hits, 0 stray hits, 5120 words, 0 resets

Sign-off allows twelve runs a level, and the bank's and the tops' lists were full. The sweep therefore runs in
``+test=saturate_reuse`` after that run's own case, and stays a test of its own for direct runs. A first CI run
with the sweep as a thirteenth run failed the ``design`` check (``bench/runs: 13 runs (at most 12)``) at those three
levels.

.. code-block:: text

   saturate_reuse: blocks 10,1 and 13,10 took 9 hits each after their retire
   saturate_sweep: 8550 late hits of saturated blocks dropped
   summary saturate_reuse seed 1: 31840 cycles, 4039 link words, 27 tiles, 14000 queries, 14000 hits, 0 stray hits, 6912 words, 0 resets

The hand-made faults, each on one record number in every bank (survivor 102 on every record), against the final run
alone and the case of ``+test=saturate_reuse`` before the sweep was added to it:

.. list-table::
   :header-rows: 1

   * - fault
     - the sweep
     - the case of ``saturate_reuse``
   * - never marks record 3
     - fails, word 1288 gets bits ``f0``
     - passes
   * - never marks record 40
     - fails, word 1288 gets bits ``0b``
     - passes
   * - never marks record 130
     - fails, word 1030 gets bits ``20``
     - passes
   * - never marks record 250
     - fails, word 1030 gets bits ``0c``
     - passes
   * - record 3 takes every over bit
     - fails, watchdog with a crowd block's hit dropped
     - fails
   * - record 130 takes every over bit
     - fails, watchdog
     - passes
   * - record 3 follows the over bit each cycle
     - fails, word 1288
     - passes
   * - record 250 follows the over bit each cycle
     - fails, word 1030
     - passes
   * - no record of any bank marked
     - fails, word 1030
     - fails

Two earlier versions of the run missed some of them. With the crowd always first on the link and at most 240
records a bank, record 3 passed, since the first records given out from an empty table cannot lie past a count. With
the odd tiles added, record 250 still passed, since the last records were never given out. The full banks of the
final version reach it.

Hit ready (top 7)
-----------------

Survivor 7 adds 8 to bank 0's sum of hits in flight in the ready rule, so ready falls with 8 more free entries than it
needs. No hit is lost and no word changes, and ``+test=hits`` only checked that ready falls at all. The interface's
rule is that a bank of 16 entries holds 8 waiting hits before ready falls. ``+test=hits`` now sends its stray hits a
bank at a time into an empty queue, two a cycle, and fails if ready falls before 16 have been taken. Unmutated, 24
are taken at every bank. With the fault made by hand, and on the command's own mutated netlist (mutant 7 selected):

.. code-block:: text

   BENCH FAIL hits: cycle 9058: hit ready fell after 8 hits to bank 0's empty queue, expected at least 16

The same netlist with no mutant selected, and with mutant 1, passes.

Tile begin behind a flush (grouper 90)
--------------------------------------

.. code-block:: text

   survivor 90 (control): rtl/grouper_decode.v:51: '~tile_open' stuck at 0 in '~tile_open | stage_ready', in the logic of u_decode.open_tile

With the fault, a tile begin waits for the match stage even when no tile is open. That state exists only just after
a tile end, while the end still flushes its groups, so the begin opens its tile later and every word after it is one
cycle late. Data and order do not change. The interface gives a flush of V groups floor(V/4) + 1 cycles at the
match stage and makes a tile begin wait only while all four tile slots are in flight, so a begin behind the flush of
eight groups may stall the link for one cycle. The bench checked words and order but not this timing, and
``+test=table``, which reaches the state, only changes its ports' digest, which no check of that run compares.

``+test=malformed`` now sends, after a drained point, a tile of two quads with eight groups, its end, and a tile begin
with six quads behind it, and fails if ``dr_ready`` was low for more than one cycle while they were offered. On the
command's own mutated netlist:

.. code-block:: text

   BENCH FAIL malformed: cycle 3322: link stalled 2 cycles for a tile begin behind a flush of eight groups, expected 1

With no mutant selected the run passes, and control mutants 98 and 104 fail it. The message now reads
"expected at most 1".

Equivalent survivors (bank 5, top 1)
------------------------------------

* Bank 5 turns every hit lookup's read of the record RAM into a read and a write of the lookup's record number. The
  macro reads before it writes, so the lookup gets the stored record. The word written is never read by a hit that
  holds. A holding lookup releases its record one edge later (and ``just_released`` covers the edge between), a
  lookup that does not hold finds no group, and a record gains its group only by a record write, which writes the
  RAM word at the same edge. ``record_out`` is used only behind ``hit_live``.
* Top 1 keeps the read enable of bank 2's second visibility RAM high, so the macro reads its head slot every cycle.
  The retire sequencer takes the read data only with its response valid, which follows the enable that the fault
  leaves unchanged, and the writes and addresses do not change.

Both faults were made by hand and run on the level's twelve bench runs of R49 with the command's settings, and the
ports' digest matched the unmutated design's in every run. The command's run with the two new checks leaves both
alive as well. The command's own equivalence step does not settle them, since it
treats the macros as black boxes.

Sign-off
--------

``signoff run ... --only design,bench,mutants`` with the bench of this commit, on R50's top netlists and R49's
partition netlists (lines in ``excerpts/mutants_r51.txt``). The groupers' lines come from the run just before the
sweep moved into ``+test=saturate_reuse``, which the groupers' lists do not hold.

.. list-table::
   :header-rows: 1

   * - level
     - mutants (all)
     - control
     - survivors
   * - ``match_bank``
     - 29 of 30 (96.7%), was 27
     - 20 of 20, was 18
     - 5
   * - ``palisade``
     - 29 of 30 (96.7%), was 28
     - 20 of 20, was 19
     - 1
   * - ``palisade``, final drop
     - 29 of 30 (96.7%)
     - 20 of 20
     - 1
   * - ``grouper``
     - 26 of 30 (86.7%), as before
     - 20 of 20, was 19
     - 4, 7, 8, 27 (``r25_grouper_mutants.rst``, ``r19_threshold_eco.rst``)
   * - ``grouper``, final drop
     - 27 of 30 (90.0%), as before
     - 20 of 20
     - 6, 9, 28 (``r42_final_drop_closure.rst``)

Every bench run passes at the five levels. The specification's statements of hit ready and of a stray hit's table
read were inexact, and now follow the RTL. The command notes that the base grouper's bench alone catches 83.3% of its
mutants, below the bar of 85% that binds at a release.

``signoff run ... --only gatesim,coverage`` passes at the five levels: gate-level simulation of every run on each
level's netlist (24 items), and line coverage 100% with branch coverage 100% at the partitions, 99.15% at the base
top and 99.36% at the final drop's top. The bank's and the tops' runs used the bench of this commit, the groupers'
the one before the sweep moved.

``.ci/run`` on a fresh clone of commit ec91f99 (``env -i`` with an empty home folder): 18 passed, 0 failed, in 762 s.

Full sign-off
-------------

At commit e47a76b, ``signoff run`` of every level of both revisions (without ``--record``, so that the record check
compares with ``runs/signoff.csv`` and ``runs/split/signoff.csv``), on R49's partition databases and R50's tops, at 3
threads each, all five side by side:

.. code-block:: text

   SIGNOFF PASS match_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grouper: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS grouper: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults   (final drop)
   SIGNOFF PASS palisade: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS palisade: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults   (final drop)

The tops' record checks pass against R50's figures (base +28.976 ps setup, +4.028 ps hold) and R48's (final drop
+22.261 ps, +5.922 ps). The tops took about 70 minutes.
