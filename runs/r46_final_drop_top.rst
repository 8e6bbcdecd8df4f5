R46: the final drop's grouper with slew margin and port paths, and its top
==========================================================================

These runs continue ``r42_final_drop_closure.rst`` in ``build/split``. Times are wall-clock at 8 threads.

The top's register tree on the final drop
-----------------------------------------

R45's top at the tree stage (on R45's finished grouper views) missed setup by 23.7 ps at SS on its hit port
registers against the ray unit's 500 ps input budget, which counts from the register whose clock arrival lies
nearest the top registers' mean. The tree stage's log (``4_cts.log``) gives the cause: the top's register tree
balances its register nets on global routes in up to four rounds (``flow/palisade/cts.tcl``, REGISTER NETS), and
on the final drop's placement the rounds did not converge.

.. list-table::
   :header-rows: 1

   * - round
     - register nets after it (global route, SS)
     - what moved
   * - before
     - 446.4 to 541.4 ps
     -
   * - 0
     - 474.1 to 527.4 ps
     - eleven leaf heads up one level (onto ``clknet_2_1_0``), 35 early nets get a buffer
   * - 1
     - 479.4 to 509.2 ps
     - one more leaf head up, four early nets get a buffer
   * - 2
     - 418.8 to 534.3 ps
     - five of the same heads up a second level (onto ``clknet_1_0_0``)
   * - 3
     - 432.9 to 521.5 ps
     - seven more of them up a second level, five heads below ``clkbuf_3_2_0`` up one

After round 1 every net but one lay inside the ±15 ps bounds around the first round's median, the last 0.2 ps over.
The next rounds moved the same heads again, and one level there cost about 60 ps (61.2 and 61.4 ps at
``clkbuf_2_1_0`` and ``clkbuf_3_2_0`` in the tree stage's path report). The top's registers ended between 349.3 and 433.1 ps after the
repair (base 366.0 to 389.8 ps), and the hit port registers, near the early end, took their clock 85 ps ahead of
the register that the budget counts from.

Commit b09f85d ends the rounds once every register net lies within 30 ps, the width of the bounds, and keeps a
head that has moved up whole from moving whole again. Run on the same placement (``3_2_place.odb`` of R45's top,
4 threads, in a folder of its own):

.. list-table::
   :header-rows: 1

   * - tree stage, final drop
     - R45 (before b09f85d)
     - b09f85d
   * - register nets after the rounds
     - 432.9 to 521.5 ps
     - 479.4 to 509.2 ps (two rounds)
   * - top registers after repair
     - 349.3 to 433.1 ps
     - 393.5 to 422.3 ps
   * - hit port registers, worst setup at SS (placement estimate, flow uncertainty)
     - -23.6 ps
     - +4.9 ps
   * - worst setup at SS after repair
     - -23.7 ps (hit ports)
     - -21.8 ps (``dr_ready``)

The base's tree stage, run with b09f85d on its own placement, makes the same moves, ends at the same arrivals and
gives the same slack as R39's.

The partitions' clock insertion in their views still differs: the final drop's grouper has 231.8 ps inside (base
201.0 ps), so the top puts two buffers ahead of its register tree instead of one, and its registers' mean arrival
comes about 45 ps later. The port budgets count from that mean, so this moves no port path.

The grouper's ``dr_ready``
--------------------------

With the tree converged, the worst path at the top's tree stage is ``dr_ready``, from the grouper's pin through the
top's port buffer (``BUFx6f``, 35.7 ps) to the port. The top's budget there is 365 ps and the grouper's 400 ps, so
the top has 35 ps for its buffer and wires. The grouper's own path read (R45's finished database, flow extraction,
SS):

.. list-table::
   :header-rows: 1

   * - 
     - base (R39)
     - final drop (R45)
   * - ``dr_ready`` arrival from the clock port
     - 593.6 ps
     - 742.3 ps
   * - slack against the grouper's 400 ps budget
     - +159.7 ps
     - +2.1 ps

Both revisions' ``dr_ready`` is ``ready_reg & rst_n``, the retimed reset, from one ``NOR2`` of the inverted
signals. In the final drop that gate took the reset from the fifth stage of its buffer tree: a ``BUFx2`` with ten
loads (197.7 ps of slew) and then a ``BUFx3`` with ten loads 40 um off the path, 190 ps between them, and its port
buffer stands 80 um from the pin. The grouper's view gives the top a falling clock-to-output of 640.6 ps at the
smallest load (base 466.7 ps).

Commit cccdccb added a stage after the ECO for a level that names the top's share of its budgets
(``PORT_SHARE_grouper_split = 35`` in ``flow/backend.mk``): where an output port's slack
is under the share, each gate on its worst path that takes its input from a chain of buffers takes it from the
chain's net that gives the port the most slack, while every other load of that net keeps its setup slack (or 3 ps)
and the port its hold slack (or 5 ps). Only the changed nets are routed again. On R45's ECO database, with the
placement estimate:

.. list-table::
   :header-rows: 1

   * - port
     - before
     - after
     - the gate's input
   * - ``dr_ready``
     - +9.58 ps
     - +254.45 ps
     - ``_104443_/A`` from the reset chain's second net (``BUFx12f``); the register's own net was refused, since
       another load lost slack
   * - ``ray_q_valid``
     - +17.06 ps
     - +179.02 ps
     - ``_104352_/B`` from the register's own net
   * - ``ray_q_data[0]``, ``[1]``, ``[5]``, ``[6]``, ``[8]``, ``[9]``
     - +1.76 to +31.37 ps
     - unchanged
     - no buffer chain on their paths

The base's levels do not run the step.

Run as that stage on R46's ECO database, the choices were the same, but the router's ECO mode, given the four
changed nets, ended its first iteration with 584 markers (201 each of M1 and M2 spacing) and its second with 403,
and then stopped on DRT-1231 at ``u_issue.g_bank[1].u_tokens.g_entry[5].stored[4]/D``, a pin of an untouched net
that had stopped R44's ECO route too. The stage, 45 minutes in, was stopped. Commit d8857b4 moves the step into the
ECO itself (``flow/tcl/port_paths.tcl``), last of the repairs inside its incremental global route and only where
the ECO routes every net again from the guides, as the final drop's grouper does. Run on R43's routed grouper in
a test session, it moved the same two inputs (``dr_ready`` from +3.56 ps on the extracted wires to +225.5 ps on
the placement estimate) and the incremental global route ended without error.

R46: the grouper's ECO with a slew margin
-----------------------------------------

``make split-gds-grouper`` at commit b09f85d reran the grouper's ECO from R43's routed database (2 h 41 min), with
commit 3e8721f's slew margin before the full route: load pins over 95% of the 320 ps limit count as slow.

.. list-table::
   :header-rows: 1

   * - step (flow extraction)
     - R45
     - R46
   * - slow load pins' drivers to their fastest flavour
     - 
     - 16 (two logic gates, ten scan registers of ``u_link.link_word``, two inverters, two buffers)
   * - drivers grown one size
     - 1
     - 3 (two ``BUFx2`` to ``BUFx4f``, ``u_link.link_word[396]`` from ``SDFHx1`` to ``SDFHx2``)
   * - ``repair_design`` (5% slew margin in R46)
     - 3 slew buffers
     - 6 slew buffers
   * - hold buffers from ``repair_timing``
     - 5
     - 5
   * - threshold swaps, setup and hold, before the route
     - 61 and 114
     - 60 and 114
   * - nets of changed cells
     - 18
     - 31
   * - detailed route from the guides, markers per iteration
     - 35,965 / 9,365 / 8,066 / 396 / 53 / 8 / 2 / 2 / 0
     - 35,482 / 9,414 / 8,348 / 393 / 14 / 4 / 4 / 0 (2 h 24 min)
   * - setup at SS on the new wires, then after the second round's swaps
     - -5.83 ps, +2.13 ps (12 swaps)
     - -3.67 ps, +3.05 ps (9 swaps)
   * - hold at FF
     - +4.05 ps
     - +3.96 ps
   * - load pins over the slew limit on the new wires
     - 6
     - 0

The finished database (``10_final``, the finish stage's own extraction) gives +3.05 ps of setup at SS and
+3.96 ps of hold at FF.

``signoff run signoff/grouper.toml -D revision=split -j 6 --out build/signoff/grouper_r46_eco`` in
``build/split`` on that database (before the port paths) passed 26 checks, electrical among them, with func setup
at SS +2.8 ps and hold at FF +4.1 ps (shift +2,493.8 and +4.1 ps), IR drop 0.37%, cell area 9,053.9 um2, wire
length 480,546 um and power 18.32 mW. It failed record alone: ``runs/signoff.csv`` holds one set of figures for
each level name, the base grouper's, and three of the final drop's bench figures are not in it. Commit 6910c48
gives the final drop's tree its own ``runs/split/signoff.csv``, which its next sign-off with ``--record`` writes.
So the final drop's grouper of R46 misses sign-off only on that file, and at the top on ``dr_ready``, for which the
ECO was started again with the port paths (R46c, below).

R46c: the ECO with the port paths
---------------------------------

``make split-gds-grouper`` at commit 6910c48, from R43's routed database as before, with the port paths step of
commit d8857b4 ahead of the full route. A first start at commit d8857b4 was stopped by mistake 17 minutes in,
together with the script that was to start its sign-off; the stage started again at 06:09.

It stopped 12 minutes in, right after the port paths had moved the same two inputs: the ECO then asked for the
global route's estimate inside the incremental global route, which OpenROAD refuses (EST-0005). Commit 7511bb0
leaves the placement estimate in force there, since nothing reads timing between the port paths and the second
round, and runs the full route at 14 threads (``ECO_ROUTE_THREADS_grouper_split``), since it is the stage's one
long step and nothing runs beside it. The ECO started again at 07:01 (R46d).

R46d: the finished grouper with the port paths
----------------------------------------------

``make split-gds-grouper`` at commit 7511bb0 (log ``build/split/build/grouper/logs/9_eco.log``): the ECO took
8,823 s. The port paths moved the same two inputs as in the dry run (``_104443_/A`` to ``_013641_``, ``_104352_/B``
to ``_000882_``); with the repairs of R46, 35 nets went to the full route, which ended with no marker after nine
iterations (35,538 / 9,222 / 8,613 / 334 / 23 / 9 / 7 / 7 / 0) at 14 threads. On the flow's extraction of the new
wires the second round made 15 threshold swaps for setup, and left +3.13 ps of setup at SS and +4.21 ps of hold at
FF, with no load pin over the slew limit. The finish stage and GDS ran in the next session (``make
split-gds-grouper``, only ``10_final`` and its GDS rebuilt).

``signoff run signoff/grouper.toml -D revision=split -j 6 --record`` in ``build/split`` on that database (commit
d72e8f7, 2,633 s): SIGNOFF PASS, 26 checks passed, with func setup at SS +3.1 ps and hold at FF +4.2 ps, cell
area 9,053.9 um2, wire length 480,490 um, power 18.33 mW, bench ``quad_rate_pct`` 99.89 and
``hit_to_word_cycles`` 7. It wrote the final drop's first ``runs/split/signoff.csv``. The summary lines are in
``runs/excerpts/grouper_split_signoff_r46d.txt``; the layout picture is ``runs/grouper_split_final.png``.

The grouper's SS view written from this database (``build/split/build/views/grouper_slow.lib``) gives
``dr_ready`` a clock-to-output of 422.4 ps rising and 429.5 ps falling at 11.52 fF, against 659.3 ps falling in
R45's view. The top built on these views is R47.

Noticed
-------

The grouper's Liberty view (``flow/views/timing_model.tcl``, one corner a session) gives ``dr_ready`` on R45's
database a falling clock-to-output of 659.3 ps at 11.52 fF and declares 17.5 fF of pin capacitance, where
``report_checks`` in the same session, on the same parasitics, gives 727.3 ps at the SDC's 10 fF port load: the
view lumps the 80 um wire from the port buffer to the pin into the pin's capacitance and loses its resistance
(42.4 ps at SS on the extracted wires). Sign-off at the top reads the views, so a view can read better than the
layout where a port buffer stands far from its pin; the project's flat timing (``make flat-timing``) reads the
netlists and parasitics and would show it. Nothing was changed for it.
