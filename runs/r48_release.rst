R48: the final drop's top tree at the specification's insertion, and the release run
====================================================================================

R48 mends the final drop's top clock tree, which R47d had left 20.9 ps over the specification's 400 ps of insertion
and with one branch buffer that drove nothing, and starts release 1.0: one ``make signoff RELEASE=1`` from a clean
checkout of commit 80e4444, with an empty build folder.

The top's tree
--------------

``make split-check-targets`` on R47d read the top's latest clock arrival at 420.9 ps at SS, at ``u_bank1``'s clock
pin plus its longest tree path, against 400 ps. The top balances each partition's registers to the mean arrival of
its own, and the tree stage's log gave the reason for the high balance point:

.. code-block:: text

   BALANCE top registers 1039, clock arrival 368.1 to 409.9 ps, mean 383.7 ps
   CTS 2 buffers ahead of delaybuf_0_clk for a partition 48.1 ps late
   BALANCE top registers 1039, clock arrival 413.0 to 454.9 ps, mean 428.7 ps

The late partition is the grouper, whose tree inside is 231.6 ps in the final drop (the base's 201.0 ps). A probe
of its clock pin's path on R47d's routed database and SPEF (``report_checks -from u_grouper/clk``, slow corner) gave
three buffers between the root and the pin:

.. code-block:: text

   _18170_/Y (AO21x2, the clock multiplexer)           41.2    83.6 ^
   clkbuf_partition_u_grouper/Y (BUFx12)               30.8   114.9 ^
   clkbuf_pin_u_grouper3078/Y (BUFx12)        6.0 +    23.7   144.6 ^
   clkbuf_delay_u_grouper_03085/Y (BUFx12)             21.1   165.8 ^
   u_grouper/clk                                               166.1 ^

Two of them have causes in ``flow/palisade/cts.tcl``:

* The pin's buffer stands beside each partition's clock pin so that a long top wire does not blunt the edge that
  the view assumes (R22, the banks). A late partition then takes its clock from the root through a second buffer
  of its own, and the wire between the two was short (6.0 ps).
* The delay buffer came from a fault. After a late partition took its own feed, the step read its pin's arrival
  before timing was brought up to date, so ``rise_arrival`` returned an empty string, and Tcl compared that string
  as text, less than any target: the grouper took one delay buffer that its arrival did not ask for. The base's
  tree has the same buffer (``clkbuf_delay_u_grouper_02991`` in its ``4_cts``), so the base's insertion of
  383.7 ps also carries it.

Commit 80e4444 changes the step for the final drop only, since the base revision stays as it was signed off: the
late partition's feed buffer drives its clock pin itself, in place of the pin's buffer, timing is brought up to
date before the arrival is read, and the step stops where a pin has no arrival. The same commit removes the clock
buffers that the register-net rounds leave without loads (``clkbuf_3_3_0_clk_root_regs`` in R47), in both
revisions; the base's tree has none. The base's tree stage then wrote its ``4_cts.odb`` byte for byte as before
(``cmp`` against a copy), so none of its later stages ran again.

.. list-table:: Final drop's top at the tree stage (``4_cts``, global-route parasitics)
   :header-rows: 1

   * - figure
     - R47
     - R48
   * - grouper's pin against its target before balancing
     - (read as empty)
     - 152.2 ps against 152.0 ps
   * - buffers ahead of the register tree
     - 2
     - 0
   * - top registers' mean before and after repair
     - 428.7 and 414.9 ps
     - 387.6 and 373.5 ps
   * - partitions from the top's mean after repair
     - -4.2 to +11.9 ps
     - -8.8 to +12.1 ps
   * - setup at SS and hold at FF after repair (flow)
     - +4.66 and +13.00 ps
     - +3.88 and +13.00 ps
   * - hold buffers
     - 298
     - 309

R48: the final drop's top on the new tree
-----------------------------------------

``make split-palisade-gds`` in ``build/split`` on R46d's grouper views, beside the release run (so the times are
long). Its tree stage ran on a working copy of ``flow/palisade/cts.tcl`` that differs from commit 80e4444's only by a
variable fixed at 10 where the commit has the literal 10; every later stage ran on the commit's scripts.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - tree (``4_cts``)
     - 187 s
     - as above
   * - route (``5_route``)
     - 5,188 s
     - no global-route overflow (3.40% of the resources); setup +0.86 ps and FF hold +15.01 ps after repair at
       global route; detailed-route violations 4,701 / 1,234 / 1,017 / 74 / 26 / 21 / 20 / 20 / 5 and then 1 to 5
       for 17 iterations, 0 after the 27th; 106,616 um of wire
   * - ECO (``5_eco``)
     - 55 s
     - no swap and no net routed again: setup +12.25 ps at SS, hold +4.04 ps at FF on the extracted wires
   * - hold margin (``5_hold``)
     - 53 s
     - 7 threshold swaps: FF hold +10.54 ps, setup unchanged
   * - finish and GDS
     - 106 + 63 s
     -

``make split-check-targets`` then reads the top at 375.0 ps of insertion (limit 400 ps; R47d 420.9 ps), with its
latest arrival at the grouper's pin plus its longest tree path, a skew of 46.8 ps (limit 60 ps; R47d 53.9 ps),
and no clock driver without parasitics. The target check still fails on the grouper's utilization (80.3%), which
R48 does not touch.

``signoff run signoff/palisade.toml -D revision=split -j 8 --record`` in ``build/split`` on this top (5,668 s, beside
the release run) gives SIGNOFF PASS, 28 checks passed, with setup +22.26 ps at SS and hold +5.92 ps (shift, FF),
IR drop 1.20%, 153.47 mW and 106,616 um of wire; R47d gave +21.49 ps, +4.94 ps, 1.20%, 153.63 mW and 106,599 um.
Its figures replace R47d's in ``runs/split/signoff.csv`` (``runs/excerpts/palisade_split_signoff_r48.txt``, and the
target check's lines in ``runs/excerpts/targets_split_r48.txt``). They lie within the record check's 2% of R47d's,
which the release run's ``--release`` compares with.

``make split-flat-timing`` on this top and R46d's grouper passes in both modes at SS and FF, with the same worst
paths as on R47d, inside the grouper: func SS setup +3.12 ps, FF hold +4.21 ps. The scan shift and four-state runs
were not repeated on R48's top, whose netlist differs from R47d's in clock buffers only; the release run makes both.

The layout picture ``runs/palisade_split_final.png`` is drawn again from this top's DEF.

Release 1.0
-----------

The release run is one ``make -j4 signoff RELEASE=1`` in a fresh clone of commit 80e4444, whose ``build`` is a
link to an empty folder under ``/var/cache``. ``RELEASE=1`` makes every level's ``signoff run`` use ``--release``
in place of ``--record``, so the record check holds the figures to ``runs/signoff.csv`` and
``runs/split/signoff.csv``, and nothing may be open. The same commit starts the final drop's grouper at once
rather than after the banks' GDS, and leaves the revision include out of the bank's synthesis hash: before it,
each revision's make took the shared bank for changed and synthesised it again in its one folder, and two makes
did so side by side once in this stop, before one was stopped.

The run started at 17:53:45 UTC. A 24 GB swap file was added to the machine beforehand, since the two grouper
routes and the top's runs need more than its 47 GB together. From 19:55 the base's stages ran at ``nice`` 10, so that
the final drop's grouper route, the longest path of the run, had the cores first.

State of the run at 22:47 UTC (stage times from its log; until 21:40 it ran beside R48's top, sign-off and checks in
``build/split`` and a CI run on a fresh clone of the same commit):

.. list-table::
   :header-rows: 1

   * - level
     - state
   * - ``match_bank``
     - GDS and views at 19:35 (detailed route 5,166 s, against 28 min in R39 on a quieter machine)
   * - ``grouper``, base
     - GDS and views at 22:36 (route stage 15,428 s; detailed-route violations 17,275 / 3,188 / 2,783 / 112 / 20 / 4
       / 0, as in R39; ECO 128 s)
   * - ``grouper``, final drop
     - route stage 15,848 s to 22:43 (35,698 / 9,153 / 8,671 / 417 / 34 / 4 / 4 / 0, as in R43); its ECO with the
       full route started at 22:44
   * - ``palisade``, base
     - placement at 22:44, tree stage running
   * - sign-off, project checks, the final drop's top
     - waiting

The bank's and the base grouper's finished databases, both revisions' grouper routes, the views and the base top's
placement are byte for byte those in the working checkout's build folder, built from the same scripts (``cmp``); the
top's synthesized netlist differs only in the source paths that Yosys writes into its attributes.
The base top's tree stage (259 s) is the first database that differs: its DEF differs from the working build's in
one line, the order of the pins on ``clknet_late_27``. The register-net rounds in ``flow/palisade/cts.tcl`` sort the
loads that move to a copy of a head with ``lsort -unique`` on their database handles, whose text follows memory
addresses, so the order in which they are connected can change from one checkout to another. The connections are
the same; the router may then lay different wires, which may be why R47's route of R39's netlist wrote new wires.
The script is left as it is while the release run uses it, and the weakness is listed in the README.

From 22:46 every stage of the base ran at ``nice`` 19, so that the final drop's grouper ECO (14 threads) had the cores.

At 00:38 UTC the final drop's grouper ECO was in the fourth iteration of its full route (35,538 / 9,222 / 8,613
violations after the first three, against R45's 35,698 / 9,153 / 8,671 on the same kind of route; 23.6 GB), and the
base top's route was running at ``nice`` 19 behind it. By 01:10 the ECO had finished (7,982 s; nine iterations to no violation), and the final drop's grouper had its GDS and
views, its ``10_final.odb`` byte for byte R46d's; the base top's route had finished too (7,360 s). The final drop's
top, both tops' ECO and sign-off and the project checks follow, so the run does not end within this stop. The same command in the same clone carries it on: every stage that has finished
keeps its hash and is not run again.

Before the run reached any sign-off, ``signoff run signoff/match_bank.toml -j 4 --release`` on the base tree's
finished bank (the same database as R39's and R47's) tried the release bars: SIGNOFF PASS, 29 checks passed, the lock
compared and the record check holding 16 figures to ``runs/signoff.csv``, in 2,914 s
(``runs/excerpts/match_bank_release_bars_r48.txt``).

``make ci`` on a fresh clone of commit 80e4444 with an empty home folder, at ``nice`` 19 beside the runs: 18
passed, 0 failed, in 2,909 s.

The run ended there, unfinished. At the start of the next stop (2026-12-27, 08:05 UTC) the machine was a new one,
and ``/var/cache`` held neither the run's clone nor its build folder, so none of its databases, logs or times is
left. Release 1.0 is not made; the rebuild that follows the next flow change is R49 (``runs/r49_unpinned.rst``).
