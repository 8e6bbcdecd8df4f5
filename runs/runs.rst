Runs
====

One row for every run of the flow that decided something.
Timing is at the SS corner with the sign-off derates (5% on cells and nets, 10% on the SRAMs), 27 ps setup and 8 ps hold uncertainty, ideal clocks and placement parasitics.
Hold is the worst hold slack at SS before any hold repair.
Overflow and DRC count are empty until a run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - R01
     - ``grouper``, ``OPEN_GROUPS`` = 12
     - synthesis
     -
     -
     -
     -
     -
     - 49,686 cells, 6,729 um2
   * - R02
     - ``match_bank``
     - synthesis
     -
     -
     -
     -
     -
     - 20,536 cells, 3,414 um2 with macros
   * - R03
     - ``grouper``, ``OPEN_GROUPS`` = 12, first RTL
     - detailed placement
     - -217
     -
     -
     -
     -
     -
   * - R04
     - ``grouper``, ``OPEN_GROUPS`` = 12, targets by balanced counts
     - detailed placement
     - -6.0
     - -34
     - +1.0
     -
     -
     - 53% utilization
   * - R05
     - ``match_bank``
     - detailed placement
     - -0.7
     - -1.1
     - +13.1
     -
     -
     - 3,755 um2, 56% utilization, 20,804 cells
   * - R06
     - ``grouper``, ``OPEN_GROUPS`` = 8
     - synthesis
     -
     -
     -
     -
     -
     - 38,264 cells
   * - R07
     - ``grouper``, ``OPEN_GROUPS`` = 8
     - detailed placement
     - -22.7
     - -22.7
     - +2.6
     -
     -
     - 6,102 um2, 54% utilization, 38,958 cells
   * - R08
     - ``palisade``, views of R04 and R05
     - detailed placement
     - +22.1
     - 0
     - +42.0
     -
     -
     - 291.6 um die, 9,672 own cells
   * - R09
     - ``palisade``, views of R05 and R07
     - detailed placement
     - +30.5
     - 0
     - +42.2
     -
     -
     - 282.15 um die, 9,647 own cells, 53% utilization
   * - R10
     - ``match_bank``, macros on the 2.16 um grid
     - GDS, extracted
     - -1.4
     - -5.9
     - +10.4 (FF)
     - 0
     - 0
     - 21,809 cells, 57.4% utilization
   * - R11
     - ``grouper``, port buffers
     - detailed placement
     - -6.2
     - -6.2
     - +5.6
     -
     -
     - 6,028 um2, 53% utilization, 39,311 cells
   * - R12
     - ``match_bank``, port buffers, macros on the 2.16 um grid, constant-index hit queue
     - detailed placement
     - -28.4
     - -28.4
     - +28.9
     -
     -
     - 3,676 um2, 55% utilization, 20,340 cells (20,120 at synthesis)
   * - R13
     - ``palisade``, views of R11 and R12
     - detailed placement
     - +17.3
     - 0
     - +42.7
     -
     -
     - 281.34 um die, 9,527 own cells
   * - R14
     - ``match_bank``, R12 through ``make gds-match_bank``, full ``signoff run``
     - GDS, signed-off checks
     - +0.04
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 21,369 cells, 56.9% utilization, 7,042 um2 die
   * - R15
     - ``match_bank``, rebuilt in the committed flow with the ECO stage, full ``signoff run``
     - GDS, SIGNOFF PASS
     - +3.95 (flow, extracted)
     - 0
     - +6.05 (FF)
     - 0
     - 0
     - 21,369 cells, 56.9% utilization
   * - R16
     - ``grouper``, committed flow, full ``signoff run``
     - GDS, SIGNOFF FAIL (open nets, port slew)
     - -3.80 routed, +5.24 after threshold swaps (flow)
     - 0
     - +10.60 (FF, flow), +3.3 (sign-off)
     - 0
     - 0
     - 47,128 cells, 59.4% utilization
   * - R17
     - ``palisade``, first tree, then partitions balanced one by one
     - clock tree
     - -11.9, then +4.6
     - -22.6, then 0
     - +14.5 (FF)
     -
     -
     -
   * - R18
     - ``palisade``, routed on the views of R15 and R16, full ``signoff run``
     - GDS, SIGNOFF FAIL (V6 spacing, setup, levels)
     - +3.92 (flow), -2.0 (sign-off)
     - 0 (flow)
     - +8.61 (FF)
     - 0
     - 0 router, 20,444 V6 spacing in sign-off
     - 12,065 own cells, 41,661 um2, 53% utilization
   * - R19
     - ``grouper`` and ``match_bank``, ECO by threshold swaps on the database, full ``signoff run`` each
     - GDS; bank SIGNOFF PASS, grouper open on mutants only
     - grouper +4.28, bank +3.01 (sign-off)
     - 0
     - grouper +2.85, bank +8.77 (sign-off)
     - 0
     - 0
     - 47,128 and 21,369 cells
   * - R20
     - ``palisade`` on the views of R19, full ``signoff run``
     - GDS, SIGNOFF FAIL (three pins over the slew limit)
     - +29.6 (sign-off)
     - 0
     - +13.2 (sign-off)
     - 0
     - 0 router, 0 judged in sign-off
     - 12,065 own cells
   * - R21
     - ``palisade``, register tree rework, 290 ps flow slew limit, full ``signoff run``
     - GDS, SIGNOFF FAIL (IR drop, one slew pin, hold in shift)
     - +42.4 (sign-off)
     - 0
     - -0.99 (shift FF, sign-off)
     - 0
     - 0 router
     - 12,448 own cells
   * - R22
     - ``palisade``, balance at M7's wire figures, clock multiplexer inputs buffered, straps at half pitch
     - GDS; flat timing -6.96 ps at func SS; sign-off stopped for R23
     - +16.74 (flow, extracted)
     - 0
     - +8.43 (FF, flow)
     - 0
     - 1 router marker (M3 spacing)
     - 13,068 own cells, 41,740 um2, 53% utilization
   * - R23
     - ``palisade``, R22 with the ECO's threshold swaps up to 30 ps in the views, full ``signoff run``
     - GDS, SIGNOFF FAIL (routing: the M3 marker); flat timing passes
     - +51.4 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 1 (M3 spacing, in sign-off's routing check too)
     - 13,068 own cells
   * - R24
     - ``palisade``, R23 with the marker's net routed again in the ECO, full ``signoff run``
     - GDS, SIGNOFF OPEN (constrained, levels); flat timing passes
     - +51.7 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0 router
     - 13,068 own cells
   * - R25
     - ``grouper``, clock gates and tree in SLVT, from the tree on
     - GDS; ``make check-targets`` skew 36.3 ps and insertion 276.5 ps pass
     - +16.67 (flow, extracted)
     - 0
     - +11.03 (FF, flow)
     - 0
     - 0 router
     - 45,981 cells, 58.6% utilization
   * - R25
     - ``match_bank``, first form of the B1 fix (over-count flag through a 256-input OR), SLVT tree
     - GDS; flow misses by 3.1 ps at SS, rebuilt as R26
     - -3.11 (flow, extracted)
     - -3.1
     - +12.02 (FF, flow)
     - 0
     - 0 router
     - 22,179 cells placed
   * - R26
     - every level, ``make -j2 signoff`` from a clean checkout of 4da2300
     - partitions to GDS; the top stopped in detailed placement (DPL-0036, the bank's outline had grown)
     -
     -
     -
     -
     -
     - bank 86.832 x 86.940 um, not the frozen outline
   * - R27
     - ``grouper`` (R26's, unchanged), full ``signoff run``, twice
     - GDS; the first run failed only ``lock`` (locked copy renewed during the run), the second gave SIGNOFF PASS
     - +16.67 (sign-off)
     - 0
     - +0.86 (sign-off)
     - 0
     - 0
     - 45,981 cells, 58.6% utilization
   * - R27
     - ``match_bank``, frozen core, B1 fix in its second form, full ``signoff run``, twice
     - GDS; the first run failed ``lock`` as above and ``electrical`` (six pins up to 325.9 ps); with the ECO's driver swap the second gave SIGNOFF PASS
     - +3.07 (sign-off)
     - 0
     - +9.19 (sign-off)
     - 0
     - 0
     - 23,365 cells, 61.0% utilization
   * - R28
     - ``palisade`` on the R27 partitions: multiplexer at the channel crossing, buffers at the clock port and the partitions' pins, SLVT tree
     - GDS; flat timing passes in both modes at SS and FF; ``make check-targets`` insertion 386.1 ps passes, skew 129.1 ps misses; ``signoff run`` passes 28 groups and fails only ``clocks``, on one register's clock slew (119.9 ps at TT)
     - +6.40 (flow, extracted); flat func SS +3.12
     - 0
     - +0.92 (FF, flow); flat func FF +9.19
     - 0
     - 0 router
     - 10,791 own cells
   * - R29
     - ``palisade`` rebuilt from its tree on the R28 placement: register tree balanced at global route, copies for shared heads
     - GDS; ``make check-targets`` skew 54.4 ps and insertion 383.5 ps pass; ``signoff run --only clocks`` passes (``r29_top_clock_tree.rst``)
     - +16.25 (flow, extracted)
     - 0
     - +7.49 (FF, flow)
     - 0
     - 0 router
     -
   * - R30
     - every level, one ``make -j2 signoff`` from a fresh clone with an empty build folder
     - GDS at every level; ``grouper`` and ``match_bank`` SIGNOFF PASS; ``palisade`` FAIL on ``electrical`` only (one pin's slew); every project check passes
     - grouper +16.67, bank +3.07, top +28.71 (sign-off)
     - 0
     - grouper +0.86, bank +9.19, top +3.93 (sign-off)
     - 0
     - 0
     - 45,981, 23,365 and 10,880 cells
   * - R31
     - ``grouper`` final drop, first RTL, in the base's core
     - detailed placement
     - -595.8
     -
     -
     -
     -
     - 53,422 cells, 7,188 um2 at synthesis, 63.3% of the core; 77.4% at placement
   * - R32
     - ``grouper`` final drop, anchors registered in the step's cycle, range compared pair by pair
     - detailed placement
     - -79.0
     -
     -
     -
     -
     - 58,028 cells, 7,725 um2, 68.1%; 82.7% at placement
   * - R33
     - ``grouper`` final drop, leaving groups' depth fields registered in the step's cycle
     - detailed placement
     - -7.5
     -
     -
     -
     -
     - 58,502 cells, 7,807 um2, 68.8%; 83.8% at placement
   * - R34
     - ``grouper`` final drop, tree and global route probe on R33
     - global route
     - -40.3 (tree stage)
     -
     - +12.6 (FF)
     - 4,024
     -
     - 9,364 um2 after the tree, 83%, 6,121 hold buffers
   * - R35
     - ``grouper`` final drop, R33 with routability-driven global placement (probe)
     - detailed placement
     - -7.5
     -
     -
     -
     -
     - target density set to 0.84, the least that fits; same placement as R33, stopped in the tree stage
   * - R36
     - ``grouper`` final drop, R33 with one compare on the merged range (not committed)
     - detailed placement
     - -186.4
     -
     -
     -
     -
     - 53,988 cells, 7,297 um2, 64.3%; 72% at placement; stopped in the tree stage
   * - R37
     - ``palisade`` from its ECO on R30's databases, with the ECO's driver upsizing
     - GDS; ``electrical`` passes; FAIL on ``levels`` only, the partitions' R30 reports being older than ``rtl/grouper_match.v``
     - +29.17 (sign-off)
     - 0
     - +4.03 (sign-off)
     - 0
     - 0
     - 10,880 own cells
   * - R38
     - partitions and top signed off again on R30's and R37's databases (``make -j2 signoff-palisade``)
     - ``grouper`` and ``match_bank`` SIGNOFF PASS on the current sources; the top's ``drc`` and ``levels`` unfinished at the session's end
     - as R30 and R37
     -
     -
     -
     -
     -
   * - R39
     - every level, one ``make -j4 signoff`` from a fresh clone of 79c4d5c with an empty build folder
     - SIGNOFF PASS at ``grouper``, ``match_bank`` and ``palisade``; every project check passes
     - grouper +16.67, bank +3.07, top +29.17 (sign-off)
     - 0
     - grouper +0.86, bank +9.19, top +4.03 (sign-off)
     - 0
     - 0
     - 45,981, 23,365 and 10,880 cells
   * - R40
     - ``grouper`` final drop, R33's RTL with the scan links' hold repaired to 5 ps and the kit's hold buffers
     - global route with no overflow; detailed route stopped in its second iteration (15,287 violations)
     - -42.4 (tree stage), -51.5 (global route, repaired)
     -
     - +4.95 (FF, global route)
     - 0
     -
     - 9,151 um2 after the tree, 81%, 2,286 hold cells
   * - R41
     - ``grouper`` final drop, the hits' anchors of the leaving groups registered in the step's cycle
     - global route with no overflow; detailed route at 8,689 violations after iteration 1, still running when recorded
     - -43.0 (tree stage), -68.6 (global route, repaired)
     -
     - +4.95 (FF, global route)
     - 0
     -
     - 58,261 cells and 7,773 um2 at synthesis; 9,092 um2 after the tree, 80%
   * - R42
     - ``grouper`` final drop, the split decision's compare as one carry-save row
     - global route with no overflow; detailed route stopped in iteration 0 for R43
     - -20.3 (placement, ``ray_q_valid`` before the tree sets port budgets), -25.9 (tree stage), -9.8 (global route, repaired)
     - -12.5 (global route, repaired)
     - -17.2 (FF, global route, one scan input from its port)
     - 0
     -
     - 57,964 cells and 7,798 um2 at synthesis
   * - R43
     - ``grouper`` final drop, R42 with a ``BUFx12f`` beside the clock pin
     - detailed route with no violation; ECO
     - -19.0 (tree stage), -3.4 (global route, repaired), -35.0 (routed, flow extraction), +3.1 (after the ECO's swaps)
     - -7.6 (global route, repaired)
     - -0.5 (FF, global route)
     - 0
     - 0 after 8 iterations
     - 57,964 cells and 7,798 um2 at synthesis
   * - R44
     - ``grouper`` final drop, R43's ECO with threshold swaps for hold
     - ECO failed: the router's ECO mode stopped at 929 markers after two DRT-1231 restarts
     - +3.06 (routed, flow extraction, after 61 swaps)
     - 0
     - +3.87 (FF, after 114 hold swaps), 5.0 after 5 hold buffers
     -
     - 929
     - 9 cells placed or resized, 18 nets to route again
   * - R45
     - ``grouper`` final drop, R44's repair with every signal net routed again
     - GDS; SIGNOFF FAIL on electrical alone (six pins over the slew limit), 25 checks pass
     - -5.83 (new wires, flow extraction), +2.13 (after 12 swaps, finished), +0.9 (sign-off)
     - 0
     - +4.05 (FF, finished), +4.0 (sign-off)
     -
     - 0 after 9 iterations
     - 9,111 um2 finished, 80.3% of the frozen core

   * - R46
     - ``grouper`` final drop, R45 with the slew margin before the full route; the top's tree stage with commit b09f85d
     - GDS; sign-off passes 26 checks, electrical among them, and fails record (the base's figures); ``dr_ready``
       +2.1 ps against the top's 35 ps share
     - -3.67 (new wires, flow extraction), +3.05 (after 9 swaps, finished), +2.8 (sign-off)
     - 0
     - +3.96 (FF, finished), +4.1 (sign-off)
     -
     - 0 after 8 iterations
     - 9,053.9 um2 of cells (sign-off)
   * - R46d
     - ``grouper`` final drop, R46 with the port paths (commit 7511bb0) before the full route
     - GDS; SIGNOFF PASS (26 checks, ``runs/split/signoff.csv`` written); ``dr_ready`` clock-to-output 429.5 ps
       falling at 11.52 fF in the SS view, against 659.3 ps in R45's view
     - +3.13 (finished, flow extraction), +3.1 (sign-off)
     - 0
     - +4.21 (FF, finished), +4.2 (sign-off)
     -
     - 0 after 9 iterations
     - 9,053.9 um2 of cells (sign-off)

   * - R47
     - ``palisade`` final drop on R46d's views; base levels rebuilt at this session's commits
     - GDS; SIGNOFF FAIL on slack alone: hold at FF -0.55 ps (func) and -3.1 ps (shift) from ``ray_hit1_data[8]``
     - +12.94 (flow), +21.5 (sign-off)
     - 0
     - +2.86 (FF, flow), -3.1 (sign-off, shift)
     - 0
     - 0 after 10 iterations
     - 10,308 cells
   * - R47d
     - ``palisade`` final drop, R47 with the hold-margin stage (10 ps, nine threshold swaps)
     - GDS; SIGNOFF PASS (28 checks); flat timing, four-state and scan shift pass; check-targets fails insertion
       (420.9 ps) and one unloaded clock buffer; the base rebuilt, its top SIGNOFF PASS at +28.97 / +5.20 ps
     - +12.94 (flow), +21.49 (sign-off)
     - 0
     - +10.91 (FF, flow), +4.94 (sign-off, shift)
     - 0
     - 0
     - 10,308 cells, 153.63 mW
   * - R48
     - ``palisade`` final drop, the top's tree with the grouper fed through one buffer and no spurious delay buffer
     - GDS; SIGNOFF PASS (28 checks); check-targets passes at the top (insertion 375.0 ps, skew 46.8 ps); release
       run started (``runs/r48_release.rst``)
     - +12.25 (flow), +22.26 (sign-off)
     - 0
     - +10.54 (FF, flow), +5.92 (sign-off, shift)
     - 0
     - 0
     - 10,301 cells, 153.47 mW
   * - R49
     - views, the top's synthesis and front stages unpinned (commit 0c1e812), and a rebuild of both revisions
     - views and the top to placement the same byte for byte pinned and unpinned, on placed and on finished
       partitions (``runs/r49_unpinned.rst``); CI 18 passed, 0 failed; one ``make -j4 signoff`` from a clean
       checkout: SIGNOFF PASS at every level of both revisions with the recorded figures (R39, R46d, R48); every
       project check passes but the final drop's check-targets (grouper utilization 80.3%)
     - +29.17 (top, sign-off)
     - 0
     - +4.03 (top, sign-off)
     - 0
     - 0
     - 9,704 cells at synthesis, 148.07 mW
   * - R50
     - both tops from the tree stage with loads in database id order (commit 106c3bd), on R49's build folder
     - the final drop's tree stage the same byte for byte, its later stages reused; the base's top routed again (0
       violations); SIGNOFF PASS at both tops; flat timing, scan shift and the top's check-targets pass; the final
       drop's check-targets fails on the grouper's utilization as before (``runs/r50_handoff_tree_order.rst``)
     - +28.98 (base top, sign-off), +22.26 (final drop's top)
     - 0
     - +4.03 (base top, sign-off), +5.92 (final drop's top)
     - 0
     - 0
     - 10,880 cells, 148.07 mW
   * - R51
     - bench runs ``+test=saturate_sweep``, the hit ready check in ``+test=hits`` and the flush stall check in ``+test=malformed``, with ``signoff --only bench,mutants``
     - ``match_bank`` and both tops: 29 of 30 mutants and 20 of 20 control mutants; both groupers 20 of 20 control mutants (``runs/r51_bank_top_mutants.rst``)
     -
     -
     -
     -
     -
     -
   * - R52
     - three one-line grouper faults made by hand, with ``signoff --only design,bench`` and ``make four-state``; the pixel 15 and four-tile bench cases, the four-state tile, and ``.ci/run`` at commit 0af676d
     - each fault fails a check (``+test=review``, ``+test=malformed``, four-state); without a fault every run and check passes; CI 24 passed, 0 failed (``runs/r52_missing_tests.rst``)
     -
     -
     -
     -
     -
     -
   * - R53
     - ``make -j4 signoff`` from an empty build folder of commit 1350e6a, in a clone
     - SIGNOFF PASS at the three base levels with the recorded figures; ``gatesim`` 24 of 24 items at each, R52's
       bench cases on the synthesized and final netlists among them; every base project check passes; the make
       stopped with status 2 on two Yosys runs at once in the bank's synthesis in the final drop's tree, and its
       machine was replaced before the final drop was read (``runs/r53_rebuild.rst``)
     - +16.67 (grouper, sign-off), +28.98 (top, sign-off)
     - 0
     - +0.86 (grouper, sign-off), +4.03 (top, sign-off)
     - 0
     - 0
     -
   * - R54
     - the bank and the final drop from an empty build folder of commit 1350e6a, stage by stage
     - SIGNOFF PASS at the bank and at the final drop's grouper and top with the recorded figures; ``gatesim`` 24 of
       24 items at each, R52's bench cases among them; four-state, flat timing and scan shift pass, and
       ``check-targets`` fails on the final drop's grouper's utilization (80.3%), as listed (``runs/r53_rebuild.rst``)
     - +3.13 (grouper, sign-off), +22.26 (top, sign-off)
     - 0
     - +4.21 (grouper, sign-off), +5.92 (top, sign-off)
     - 0
     - 0
     -
   * - R55
     - ``make -j4 signoff`` from an empty build folder of commit b85f35f (every ORFS make at ``-j1``), then, after
       the kernel killed the final drop's grouper's ECO for memory, ``make -j4 signoff`` again in the same build
       folder at commit 8f9e685
     - one synthesis in every Yosys log; the bank, the final drop's grouper and its top's stages the same as R54's;
       SIGNOFF PASS at all five levels with the recorded figures, ``gatesim`` 24 of 24 items at
       each; every project check passes but the final drop's grouper's utilization (80.3%), as listed (``runs/r55_single_synthesis.rst``)
     - +16.67 (grouper), +28.98 (top), +3.13 and +22.26 (final drop's grouper and top), sign-off
     - 0
     - +0.86 (grouper), +4.03 (top), +4.21 and +5.92 (final drop's grouper and top), sign-off
     - 0
     - 0
     -

Records
-------

* ``r01_sizing.rst``: first synthesis and the choice of ``OPEN_GROUPS`` (R01, R02, R06).
* ``r03_match_loop.rst``: the grouper's match loop from -217 ps to within the placement limit (R03, R04, R07).
* ``r08_top_floorplan.rst``: the top's die and partition placement (R08, R09).
* ``r10_bank_backend.rst``: the bank's first clock tree, routing and GDS, and its sign-off (R10, R14).
* ``r15_first_full_pass.rst``: every level to GDS and full sign-off, the ECO stage, the top's clock balance and flat timing (R15 to R18).
* ``r19_threshold_eco.rst``: the ECO by threshold swaps, the partitions' sign-off, the top's register tree, slew limits at the partitions' pins, the top's grid and flat timing (R19 to R24).
* ``r25_grouper_mutants.rst``: three further attempts on the grouper's surviving mutants, and the grouper's own bench.
* ``r25_b1_late_hits.rst``: finding B1, its failing run and the bank's fix.
* ``r25_closure.rst``: clock trees in SLVT, the top's clock feed, the constant depth-split pins, and the bank's fix through the flow (R25 to R28).
* ``r29_top_clock_tree.rst``: the top's register tree balanced at global route, skew from 129.1 to 54.4 ps (R29).
* ``r30_clean_signoff.rst``: the clean ``make signoff`` (R30) and the top's ECO rerun (R37), with wall times and a before-and-after table against R19 and R24.
* ``r31_final_drop.rst``: the final drop's grouper in the frozen core, its split decision from -595.8 to -7.5 ps at placement, its congestion at global route, its area by item, and the hold repair that removed the congestion (R31 to R36, R40, R41).
* ``r39_clean_signoff.rst``: the second clean ``make signoff``, on commit 79c4d5c (R39).
* ``r42_final_drop_closure.rst``: the final drop's split decision compare, clock port buffer and hold cells from the ECO, its grouper's route in the frozen core, and the ECO's hold swaps and full route (R42 to R45).
* ``r46_final_drop_top.rst``: the top's register-net rounds on the final drop, the grouper's ``dr_ready`` on its reset chain and the port paths step, the grouper's ECO with a slew margin and its sign-off (R46), and the ECO with the port paths and its sign-off (R46d).
* ``r47_final_drop_signoff.rst``: the final drop's top on the finished grouper, its hold miss at sign-off and its cause, the hold-margin stage, sign-off, the project's checks, the comparison, the hand-off views and the base's rebuild (R47, R47d).
* ``r48_release.rst``: the final drop's top tree brought under the insertion limit, the fault that gave the grouper a delay buffer in both revisions, and the release run (R48).
* ``r49_unpinned.rst``: the views and the top's stages without a fixed CPU list, pinned and unpinned builds compared, and the rebuild at that commit (R49).
* ``r50_handoff_tree_order.rst``: the top's hand-off abstract opened over the keep-out, its Liberty's clock tree paths, the views' SPEF input, and the top's tree stage in database id order with both tops signed off again (R50).
* ``r51_bank_top_mutants.rst``: the surviving mutants of the bank, the top and the grouper's control logic, the saturated-block sweep, the hit ready and flush stall checks, and the two survivors that no input reaches (R51).
* ``r52_missing_tests.rst``: three one-line grouper faults that passed CI, the bench cases and the four-state traffic that now fail on them, and the four-state check on the final drop's own RTL (R52).
* ``r53_rebuild.rst``: every level of both revisions built from an empty build folder at commit 1350e6a, with R52's bench cases at gate level, and the two Yosys runs that stopped R53's make (R53, R54).
* ``r55_single_synthesis.rst``: every ORFS make at ``-j1``, one synthesis in each Yosys log, the ECO that the kernel killed for memory, the base's sign-off runs after the final drop's grouper, and the make that signs off every level (R55).

``signoff.csv`` holds the main figures written by the last run of each level with ``--record``, R49 for the partitions and R50 for the top; ``split/signoff.csv`` holds the final drop's.
Layout pictures of each placed level are ``grouper_place.png``, ``match_bank_place.png`` and ``palisade_place.png``, and of each finished level ``grouper_final.png`` and ``match_bank_final.png`` (R27, filler left out) and ``palisade_final.png`` (R28); the final drop's finished grouper is ``grouper_split_final.png`` (R45, ``flow/palisade/picture.py`` on its DEF, logic cells only) and its finished top ``palisade_split_final.png`` (R48).
The sign-off and project-check lines of R49's make are in ``excerpts/palisade_signoff_r49.txt``.
Those of R50 are in ``excerpts/palisade_signoff_r50.txt``.
Worst paths of R11, R12, R13, R16, R24 and R28 (flat), and the sign-off summaries of R10, R14, R15, R16, R18, R19, R24 and R27 are in ``excerpts/``.
In R12 the worst path is ``hit_room`` through its new output buffer against the 636 ps output budget.
