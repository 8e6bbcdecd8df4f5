R47: the final drop's top on the finished grouper, its hold at sign-off, and the hold-margin stage
=================================================================================================

The final drop's grouper of R46d (``runs/r46_final_drop_top.rst``) passed sign-off with ``--record``. Its views
were written from that database, one corner a session, and the top was built on them in ``build/split``.

R47: the top on the finished grouper
------------------------------------

``make split-palisade-gds`` at commit 7b1ca64 (log lines from ``/var/cache`` copies of the make output, stage
logs in ``build/split/build/palisade/logs``). The bank's synthesis ran again in the shared bank folder, since its
stage hashes the revision include, and wrote the same database (every later bank stage was up to date).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - views of the grouper (LEF, SS, TT, FF)
     - 12 + 80 to 92 s each
     - ``dr_ready`` clock-to-output 422.4 ps rising, 429.5 ps falling at 11.52 fF (SS)
   * - placement
     - 285 s
     -
   * - tree (``4_cts``)
     - 327 s
     - top registers 413.0 to 454.9 ps, banks -7.4 to +9.2 ps and the grouper +3.2 ps from the top's mean;
       setup -25.42 ps before repair and +5.65 ps after 11 resizes, 298 hold buffers
   * - route (``5_route``)
     - 3,491 s
     - no global-route overflow (3.40% of the resources); detailed-route violations by iteration
       4,733 / 1,144 / 1,016 / 61 / 23 / 20 / 20 / 2 / 2 / 0; setup +11.40 ps and FF hold +15.01 ps after repair
       at global route
   * - ECO (``5_eco``)
     - 47 s
     - no swap and no net routed again: setup +12.94 ps at SS, hold +2.86 ps at FF on the extracted wires
   * - finish and GDS
     - 97 + 56 s
     -

``signoff run signoff/palisade.toml -D revision=split -j 8 --record`` in ``build/split`` (commit 7b1ca64):
27 checks passed, drc among them (169 of the die's 841 windows), with func setup at SS +21.5 ps, power 153.63 mW
and 106,600 um of wire; it failed slack alone (``runs/excerpts/palisade_split_signoff_r47.txt``):

* hold in func at FF -0.55 ps, ``ray_hit1_data[8]`` to ``u_hit_ports.bank_hit_valid[1]``, one endpoint of 3,054;
* hold in shift at FF -3.1 ps on the same path, and -1.2 ps to ``bank_hit_valid[5]``, two endpoints of 3,053.

The cause
---------

The port budgets count from the register nearest the mean clock arrival, which the SDC finds with
``at_mean_arrival``. The flow's session (both corners, its own extraction) takes
``u_retire_seq.shd_data[10]``, at 226.17 ps at FF; sign-off takes ``u_retire_seq.words[145]``, at 222.8 ps. The
input paths from the ray unit therefore start 3.4 ps earlier at sign-off, and the flow's +2.86 ps becomes -0.55 ps.
In shift the scan clock reaches the two registers through the clock multiplexer, 2.6 ps further apart again; the
flow does not time the scan clock. The hit port registers sit 29 ps after the reference register in the tree (the
register-net rounds of commit b09f85d stop once the nets lie within 30 ps), and the shortest input path is a port
buffer, an OR4 and an inverter (41 ps at FF).

The ECO's hold swaps (``flow/tcl/eco.tcl``) run only where the flow's hold misses, so they did nothing here. Run by
hand on the routed top with a 10 ps margin, they refused the OR4 on that path: after a swap that follows slack
queries on pins, ``sta::worst_slack_cmd`` read the worst setup slack as -1,104.9 ps, where ``report_checks`` and
``find_timing_paths`` in the same session read +12.94 ps, and the swap failed its setup floor.

A first fix in ``flow/tcl/eco.tcl`` (a margin and a setup floor read from the paths) made ``make
split-palisade-gds`` start the final drop's grouper ECO again, since every ECO stage hashes that script, and its
full route takes about 2 h 30 min. It was stopped six minutes in, before it wrote any database; ``eco.tcl`` went
back to its committed content, and the grouper ECO's stored hash was written again from the same inputs as in R46d
(commit 7511bb0), so that ``9_eco.odb``, untouched since 09:28, stands as built. That start overwrote R46d's stage
log in ``build/split/build/grouper/logs/9_eco.log``; the figures in the R46d record were read from it before.

R47d: the hold-margin stage
---------------------------

Commit 2aafa70 adds a stage of its own after the top's ECO (``flow/palisade/hold_margin.tcl``, ``make
palisade-hold``): on the ECO's database and its own extraction, every endpoint under ``HOLD_MARGIN`` ps of hold at
FF takes slower threshold flavours on its worst hold path, the last stage first, where the stage keeps 30 ps of
setup and the worst setup slack, read from the paths, does not fall. The final drop sets 10 ps
(``HOLD_MARGIN_palisade_split``); the base's top, which held by 4.03 ps at sign-off in R39, has no margin and goes
through unchanged. Its ``slower_flavours`` has the same shape as ``slower_twins`` in ``flow/tcl/eco.tcl``, which
stays as it is until the grouper's ECO runs again.

On the final drop's top it swapped nine cells to RVT: two port buffers, the two OR4 gates of ``bank_hit_valid[1]``
and ``[5]``, and five scan-launching flops of ``u_retire_seq``. The flow's hold at FF went from +2.86 to +10.91 ps,
setup stayed +12.94 ps at SS.

``make split-palisade-gds`` at commit 2aafa70 ran the new stage (48 s), the finish (98 s) and the GDS (69 s); the
earlier stages were up to date. ``signoff run signoff/palisade.toml -D revision=split -j 8 --record`` in
``build/split`` (commit 2aafa70, 4,948 s, drc the longest): **SIGNOFF PASS**, 28 checks passed
(``runs/excerpts/palisade_split_signoff_r47d.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - R47
     - R47d
   * - func setup at SS (worst, ``u_grouper/ray_q_data[8]`` to its port)
     - +21.5 ps
     - +21.49 ps
   * - func hold at FF (``ray_hit1_data[8]`` to ``bank_hit_valid[1]``)
     - -0.55 ps
     - +7.50 ps
   * - shift hold at FF (same path)
     - -3.1 ps
     - +4.94 ps
   * - static IR drop, worst rail
     - 1.20% (VDD)
     - 1.20% (VDD)
   * - power
     - 153.63 mW
     - 153.63 mW
   * - wire length
     - 106,600 um
     - 106,600 um

With the grouper's sign-off of R46d, both of the final drop's own levels give SIGNOFF PASS; its banks are the
base's, whose databases rebuild byte for byte (R47's bank ECO at this session's commit gave the same ``10_final``).
The sign-off's figures are in ``runs/split/signoff.csv``.

The project's checks on the final drop
--------------------------------------

Run in ``build/split`` on R46d's grouper, R47d's top and the shared banks, while sign-off and routes ran beside
them (commit 2aafa70):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make split-flat-timing``
     - all four pass: func SS setup +3.12 ps, func FF hold +4.21 ps, shift SS and FF pass (403, 406, 169 and
       181 s)
   * - ``make split-four-state``
     - passes at all three levels, no control output unknown after reset
   * - ``make split-scan-shift``
     - grouper 8,897 flops on 3 chains (1,764 s) and bank 3,152 flops on 1 chain (1,015 s) pass; the top's run,
       started at 12:58 with every other run of this record beside it, stopped at its 5,400 s limit, which the
       script counts as a failure to run; it took 4,692 s in R39. Started again at 14:31 with
       ``SCAN_SHIFT_SECONDS=9000``, it passed: 22,540 flops on 8 chains, all 22,540 SDFH cells of the netlists,
       in 4,900 s.
   * - ``make split-check-targets``
     - fails at two levels. Grouper: utilization 80.3% against 46.5% to 62.0% (listed since R45); SLVT 19.1%,
       skew 29.9 ps and insertion 276.4 ps pass. Top: clock insertion 420.9 ps at ``u_bank1`` against 400 ps, and
       one clock driver without parasitics, ``clkbuf_3_3_0_clk_root_regs/Y``; SLVT 27.6%, channels, keep-out,
       pin sides and skew (53.9 ps) pass. Bank: passes.

The unloaded buffer: ``clknet_3_3_0_clk_root_regs`` has its driver and no load, already in the tree stage's
database (``4_cts.odb``). The register-net rounds of ``flow/palisade/cts.tcl`` move a late leaf head one tree level
up; here every load of that level-3 buffer moved, and the buffer stayed. Its net has no wire, so the SPEF has no
parasitics for it, which the check flags; timing is not affected, since it drives nothing, and sign-off passes. The
base's top has no such buffer (same probe on its ``4_cts.odb``). A step in ``cts.tcl`` that removes clock buffers
left without loads would cure it; it was not made, since it reruns both revisions' tops from the tree stage.

The insertion: the final drop's grouper has 231.6 ps of its own tree (the base's 201.0 ps), the top's own
registers' mean went from 393.6 to 428.7 ps at the tree stage, and the top balances the partitions to that mean, so
the banks' pins are fed later and ``u_bank1``'s registers end at 420.9 ps.

``make compare-revisions`` at commit 2aafa70 on the finished abstracts (the base's grouper and bank views, whose
databases R47's rebuild gave byte for byte, and R46d's grouper view): every pin, outline, obstruction and budget is
identical, and the base's SDC holds ten more pins at zero by case analysis (the depth-split fields that the base
ties off) (``runs/excerpts/compare_revisions_r47.txt``).

``make handoff-split`` at commit 2aafa70 built every view of the three levels (606 MB with the GDS); in the
grouper's views ``dr_ready`` leaves 400.0, 312.2 and 263.8 ps after the clock at SS, TT and FF at the smallest
load.

``make ci`` on a fresh clone of commit 2aafa70, with an empty home folder, on six cores at the lowest priority
beside these runs: 18 passed, 0 failed (89 minutes).

The base revision rebuilt
-------------------------

The base grouper's route stage had lost its stored hash in the previous session. ``make gds-grouper`` at commit
7b1ca64 routed it again (6,002 s) and its ECO made the one setup swap of R39 (+16.67 ps); its views came out
byte for byte as before, so the top's placement stayed up to date. ``make gds-match_bank`` ran the bank's ECO on the
changed script and wrote the same ``10_final``. ``make palisade-gds`` at commit 2aafa70 ran the top from its tree
stage: the tree (280 s) with 914 hold buffers, the route (3,738 s), and the ECO (1,528 s), which made R37's
choices (``place1749`` and ``place1755`` to SLVT, ``place1755`` to BUFx4f, two nets routed again); the hold-margin
stage has no margin for the base and passed the database on.

The layout pictures drawn from the rebuilt base databases (``flow/palisade/picture.py`` on DEFs written from
``10_final.odb`` and ``6_final.odb``) are byte for byte the committed ``runs/grouper_final.png``,
``runs/match_bank_final.png`` and ``runs/palisade_final.png`` of R30. The final drop's are
``runs/grouper_split_final.png`` (R46d) and ``runs/palisade_split_final.png`` (R47; the hold-margin stage swapped
flavours only, which the picture does not show).

Sign-off of the rebuilt base partitions at commit 2aafa70 (``runs/excerpts/partitions_signoff_r47.txt``):
``signoff run signoff/match_bank.toml -j 4 --record`` gave SIGNOFF PASS (28 checks; setup +3.07 ps, hold
+9.19 ps) and ``signoff run signoff/grouper.toml -D revision=base -j 4 --record`` SIGNOFF PASS (27 checks; setup
+16.67 ps, hold +0.86 ps), each with R39's figures, so their rows in ``runs/signoff.csv`` did not change.
``signoff run signoff/palisade.toml -D revision=base -j 8 --record`` on the rebuilt top (commit 2aafa70, started at
15:26): SIGNOFF PASS, 29 checks passed, with setup +28.97 ps and hold +5.20 ps (R39: +29.17 and +4.03 ps on
R37's wires), power 148.07 mW and 106,870 um of wire; its figures replace R37's in ``runs/signoff.csv``
(``runs/excerpts/palisade_signoff_r47.txt``). Every level of both revisions has now given SIGNOFF PASS on the
databases built from this stop's commits, each in its own run; not in one ``make signoff``.

On the rebuilt base (commit 2aafa70): ``make check-targets`` passes at every level (top skew 54.1 ps against 60,
insertion 383.7 ps against 400; R39 read 53.9 and 383.7 ps), and ``make flat-timing`` passes in both modes at SS
and FF (func SS +3.12 ps, func FF hold +9.19 ps, as in R39). The top's final netlist is byte for byte that of R39's
hand-off (``build/handoff/base/palisade/palisade.v``), whose scan shift passed in R39, so the scan shift was not run
again; its SPEF and GDS differ, since the route wrote different wires.

``make handoff-base`` at commit ee12228 on the rebuilt base (5 min 30 s) rebuilt 11 files: the grouper's GDS, SPEF
and three Liberty views, and the top's GDS, SPEF, LEF and three Liberty views; the rest were up to date (508 MB).
