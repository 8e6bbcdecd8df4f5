R49: the views and the top's stages without a fixed CPU list
=============================================================

Up to commit 80e4444 the partitions' views, the top's front stages (floorplan, grid, scan, placement and its
report), the top's synthesis and the hand-off LEF and Liberty ran under ``taskset -c 11-14``, from a default
``PALISADE_CPUS ?= 11-14`` in ``flow/palisade/palisade.mk``. On a host without CPUs 11 to 14 ``taskset`` stops
before OpenROAD starts, so ``make views``, every top stage after it, ``make signoff`` and ``make handoff-*`` fail
there, and so does CI's views step with the top's synthesis and early sign-off behind it.

Commit 0c1e812 pins nothing by default: ``taskset`` runs only when ``PALISADE_CPUS`` is set, and OpenROAD keeps 4
threads in those stages (``PALISADE_OPENROAD``). The partitions' stages and the top's back end (tree, route, ECO,
hold margin, finish) never ran under ``taskset`` and do not change.

The stage hash (``flow/stage.sh``) holds each stage's command, so at 0c1e812 the views and every top stage from
synthesis on build again; the top's back-end stages then see the same input databases and the same commands as
before, and follow only if those databases change.

CI
--

``.ci/run`` on a fresh clone of commit 0c1e812 (``env -i`` with an empty home folder, beside the rebuild below):
18 passed, 0 failed, in 1,511 s; on a fresh clone of commit a11421f, whose later commits change documents and
records only, 18 passed, 0 failed, in 1,541 s. This machine has CPUs 0 to 14, so that run does not show the mend on a host
without CPUs 11 to 14; the next CI run on such a host shows it.

Pinned and unpinned
-------------------

In a copy of that CI clone, ``make palisade-place VIEW_STAGE=7_place`` built the views from the placed partitions,
the top's synthesis on them and the top's stages to placement, unpinned; ``make palisade-place VIEW_STAGE=7_place
PALISADE_CPUS=11-14`` then built the same stages again under ``taskset -c 11-14`` (the processes' affinity read
11-14 with ``taskset -cp``). Every file came out the same, byte for byte (``cmp``; the first 16 hex digits of each
sha256 below).

.. list-table::
   :header-rows: 1

   * - file
     - sha256, both runs
   * - ``views/grouper.lef``
     - 63c48700d65be316
   * - ``views/grouper_slow.lib``
     - d46f4f72a7fb717f
   * - ``views/grouper_typical.lib``
     - c0631538b07476ed
   * - ``views/grouper_fast.lib``
     - 6dc0ecd3cc7b3ba8
   * - ``views/match_bank.lef``
     - 245fc1ed7ebabdbf
   * - ``views/match_bank_slow.lib``
     - b8551dcb53430ad4
   * - ``views/match_bank_typical.lib``
     - 67c1091456e2c65d
   * - ``views/match_bank_fast.lib``
     - c81513cc9de8ea41
   * - ``palisade/1_synth.v``
     - 457e63b2c22d8485
   * - ``palisade/2_1_floorplan.odb``
     - b2371af82bf4ed30
   * - ``palisade/2_2_pdn.odb``
     - f480b837847d463f
   * - ``palisade/3_1_scan.odb``
     - 2b7fa325af90072f
   * - ``palisade/3_2_place.odb``
     - 9f28c366b3d4769d

The same comparison on the finished partitions of the rebuild below (the base's bank and grouper, ``10_final``,
copied with their stage hashes into a fresh clone of 0c1e812): ``make palisade-place`` built the views with their
parasitics, the top's synthesis and its stages to placement unpinned, and ``make palisade-place
PALISADE_CPUS=11-14`` built them again pinned. Again every file is the same byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - sha256, both runs
   * - ``views/grouper.lef``
     - 63c48700d65be316
   * - ``views/grouper_slow.lib``
     - 65ba7477368311ec
   * - ``views/grouper_typical.lib``
     - a2f2065735589e56
   * - ``views/grouper_fast.lib``
     - 8739d27eb2c9ddd2
   * - ``views/match_bank.lef``
     - ce4c44630e5c2ae5
   * - ``views/match_bank_slow.lib``
     - 0e3bf846f24f96df
   * - ``views/match_bank_typical.lib``
     - 29d89e28ff135988
   * - ``views/match_bank_fast.lib``
     - 587635beaf0339d4
   * - ``palisade/1_synth.v``
     - 0c9a4bfbe3e1de9a
   * - ``palisade/2_1_floorplan.odb``
     - e882880e7b37c594
   * - ``palisade/2_2_pdn.odb``
     - 885aaa27a17fc23c
   * - ``palisade/3_1_scan.odb``
     - 138dc6d5b3f6ab81
   * - ``palisade/3_2_place.odb``
     - bfe2eea3de2e7755

The views and the top's databases to placement are also the rebuild's own, byte for byte; its top netlist differs
from this one only in the source paths that Yosys writes into attributes (1,046 lines, each a ``src`` attribute).

The copy built each partition's Liberty views again although their inputs had not changed: a view's stage lists
the partition's SPEF through ``$(wildcard ...)``, which make reads when it starts, so in a make begun before the SPEF
exists the view's hash leaves the SPEF out, and the next make builds the view again. The view reads the SPEF either
way (``VIEW_SPEF``), and the views built again are the same byte for byte. Left as it is.

The rebuild
-----------

One ``make -j4 signoff`` (the ``--record`` runs) from a fresh clone of commit 0c1e812, with an empty build folder
and ``nice`` 5, started at 08:07:14 UTC on 2026-12-27, to build and sign off every level of both revisions again at
that commit.

The base revision, stage times on this machine beside the final drop's grouper:

.. list-table::
   :header-rows: 1

   * - level
     - route
     - state
   * - ``match_bank``
     - 1,914 s
     - GDS and views
   * - ``grouper``
     - 4,218 s (detailed-route violations 17,275 / 3,188 / 2,783 / 112 / 20 / 4 / 0, as in R39 and R48)
     - GDS and views; ECO 76 s
   * - ``palisade``
     - 1,907 s (4,734 / 1,401 / 1,132 / 79 / 23 / 22 / 22 / 2 / 2 / 1 ... / 0 in 17 iterations)
     - GDS at 10:26 UTC; ECO 795 s (23 violations after the repair, 0 after the fourth iteration)

Sign-off (``signoff run --record``), from the log of the make:

.. code-block:: text

   SIGNOFF PASS match_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grouper: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS palisade: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... wire_length_um=1.0688e+05 power_mw=148.07 period_ns=0.909 setup_slack_ns=0.029169
            hold_slack_ns=0.004028 timed_endpoints=6527 exceptions=10 excepted_endpoints=12 max_delays_ns=10.909

The record runs wrote ``runs/signoff.csv`` again. The bank's and the grouper's figures are the ones recorded before,
digit for digit. The top's differ from R47's in three figures: setup +29.169 ps (R47 +28.969), hold +4.028 ps
(+5.203) and wire 106,876 um (106,873). Every figure of the top is the one recorded for R39 (commit 12bb98e), digit
for digit. R47's top had rebuilt R39's netlist with new wires, and the tree stage's pin order follows memory
addresses (``runs/r48_release.rst``), so the route can lay other wires from one build to the next.

The project's checks on the rebuilt base: ``make check-targets`` passes at every level (the top's skew 53.9 ps,
insertion 383.7 ps; the grouper's 36.3 and 276.5 ps, the bank's 28.1 and 180.5 ps, as in R39), ``make
flat-timing`` passes in all four (func SS setup +3.12 ps, FF hold +9.19 ps), ``make four-state`` passes at every
level, and ``make scan-shift`` passes on the grouper (7,102 flops on 3 chains, 1,346 s) and the bank (3,152 flops,
518 s) and on the top (20,745 flops on 8 chains, 5,617 s, under its 9,000 s limit). The base's verdicts were all
0 by 12:26 UTC: every base level is signed off again at commit 0c1e812, in one make from a clean checkout.

The final drop: its grouper's route stage took 6,823 s (35,698 / 9,153 / 8,671 / 417 / 34 / 4 / 4 / 0, as in R43
and R48) and its ECO with the full route 6,559 s; its top's route stage took 2,263 s (27 iterations, as in R48),
its ECO 25 s, and it had its GDS at about 13:00 UTC. ``make check-targets`` passes at its top (insertion 375.0 ps,
skew 46.8 ps, as in R48) and fails on its grouper's utilization, 80.3% against 46.5% to 62.0%, as listed in the
README. Its sign-off runs then gave SIGNOFF PASS at both its levels (grouper 26 checks, top 28), and the record
runs left ``runs/split/signoff.csv`` unchanged: the grouper's figures are R46d's and the top's R48's, digit for
digit (setup +22.261 ps, hold +5.922 ps, 153.47 mW). Its flat timing passes in all four (func SS setup +3.12 ps,
FF hold +4.21 ps), four-state at every level, and scan shift on its grouper (8,897 flops, 1,311 s), the bank and
its top (22,540 flops on 8 chains, 4,878 s).

The make ended at 14:15:49 UTC, after 6 h 9 min, with status 2: every level of both revisions gives SIGNOFF PASS
and every project check passes except the final drop's ``check-targets`` on its grouper's utilization, so the final
drop's project checks, and with them ``make signoff``, fail, as the README lists.
