R30 and R37: one make signoff from a clean checkout
===================================================

R30 ran ``make -j2 signoff`` once, from a fresh clone of commit 0993d0b with an empty build folder, at the flow's pinned thread counts (front stages 4, back end 8, ``signoff run -j 8``).
It built both partitions, their views and the top to GDS, signed off every level and ran the project's own checks, in one go and without a restart.

Both partitions give SIGNOFF PASS, with the same figures as R27, since every stage reproduced.
The top fails one group, ``electrical``, on one pin. Every other group and every project check passes, including the top's clock skew, which R29 brought within its limit.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1240 s
           fail slew/func/SS: 1 pins over; worst place1754/A 0.3254 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place1754/A 0.3254 ns (at most 0.32)
   SIGNOFF FAIL palisade (not signed off): 28 passed; failed: electrical

Cause of the slew miss
----------------------

``place1754/A`` is the only load of ``place1755``, a BUFx3 that the placer put on ``bk_data[27]`` between the grouper's pin and the banks.
The top's ECO read the routed wires, found the pin over 320 ps, swapped the driver to SLVT and still counted one pin over (``ECO 2 drivers of slow load pins, 1 pins still over``).
It then ran ``repair_design``, which reads the global route's estimate at that point and saw nothing to mend.
R28 passed this group. R29's tree stage, which R30 repeats, legalizes the placement again after its buffers, and R29 ran only the ``clocks`` group, so the miss first showed here.

R37 applies the fix in ``flow/tcl/eco.tcl``: a driver that its fastest flavour leaves over the limit takes the next size from the port buffers' table.
It reran the top from its ECO on R30's databases (commit 9693fd7). The partitions' ECO stage reran on its changed script and wrote the same databases, so nothing after it was rebuilt.
In the top's ECO ``place1755`` became a BUFx4f in SLVT and two nets were routed again, with 0 markers.
R37 then ran ``signoff run`` on the top: ``electrical`` passes (13 of 13), setup +29.17 ps and hold +4.03 ps, with 28 groups passing.
The run still fails, on ``levels``: the partitions' reports come from R30 at commit 0993d0b, and ``rtl/grouper_match.v`` changed after it (commit c5352d0, the final drop's split decision, inside its define, so the base's synthesized grouper is byte-identical).

.. code-block:: text

   FAIL  levels       0 of 2 items passed, 0 s
           fail grouper: build/signoff/grouper/report.json says PASS, but changed since: rtl/grouper_match.v
           fail match_bank: build/signoff/match_bank/report.json says PASS, but changed since: rtl/grouper_match.v
   SIGNOFF FAIL palisade (not signed off): 28 passed; failed: levels

On R37's databases ``make check-targets`` passes at every level (top skew 53.9 ps, insertion 383.7 ps) and ``make flat-timing`` passes all four sessions (func SS +3.12 ps, func FF hold +9.19 ps).
The scan shift simulation was not repeated on R37, whose top netlist differs from R30's in one buffer's size, and four-state reads the RTL, which R37 did not change.

R38 signs off the partitions again on the current sources and then the top, on the same databases (``make -j2 signoff-palisade``). When this record was written, ``grouper`` and ``match_bank`` gave SIGNOFF PASS on the current sources, and the top had passed every group it had reached (electrical, slack, clocks, ir, lvs and mutants among them) with ``drc`` and ``levels`` still running, so the top's verdict is not given here.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step (R30)
     - finished (UTC)
     - wall time from the start
   * - start
     - 18:32
     -
   * - ``match_bank`` GDS
     - 19:19
     - 0 h 47 min
   * - ``grouper`` GDS (detailed route 99 min)
     - 20:28
     - 1 h 56 min
   * - ``palisade`` GDS (detailed route 61 min)
     - 21:43
     - 3 h 11 min
   * - ``match_bank`` and ``grouper`` sign-off
     - 22:09 and 22:16
     - 3 h 44 min
   * - ``palisade`` sign-off
     - 23:35
     - 5 h 03 min
   * - project checks
     - 00:46 (the top's scan shift, 4,290 s)
     - 6 h 14 min

Other runs shared the machine during R30 (the final drop's placements, R31 to R36), so these times are longer than the flow alone would take.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R19 (partitions) and R24 (top)
     - R30
   * - ``grouper`` verdict
     - open on mutants (25 of 30)
     - SIGNOFF PASS, mutants 26 of 30 by its own bench
   * - ``match_bank`` verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``palisade`` verdict
     - open on ``constrained`` and ``levels``
     - FAIL on ``electrical`` (one pin, 325.4 ps against 320 ps); R37 mends it and fails on ``levels`` only
   * - setup at SS (sign-off)
     - grouper +4.28, bank +3.01, top +51.7 ps
     - grouper +16.67, bank +3.07, top +28.71 ps
   * - hold, worst corner (sign-off)
     - grouper +2.85, bank +8.77, top +6.8 ps
     - grouper +0.86, bank +9.19, top +3.93 ps
   * - clock skew at SS
     - grouper 42.5 ps, top 55.4 ps
     - grouper 36.3, bank 28.1, top 54.4 ps
   * - clock insertion at SS
     - grouper 332.6 ps, top 489.5 ps
     - grouper 276.5, bank 180.5, top 383.5 ps
   * - static IR drop
     - grouper 0.30%, bank 0.76%, top 1.14%
     - grouper 0.27%, bank 0.76%, top 1.20%
   * - power, top with partitions
     - 140.7 mW (128.5 read, R24)
     - 148.07 mW
   * - cells placed
     - grouper 47,128, bank 21,369, top 13,068
     - grouper 45,981, bank 23,365, top 10,880
   * - flat timing, func at SS and FF
     - pass
     - all four pass; func SS +3.12 ps, func FF hold +9.19 ps
   * - scan shift, four-state, targets
     - pass (scan shift on R19 and R22)
     - pass at every level, scan shift of the top included

Not run or not checked
----------------------

``signoff run --release`` was not run.
The final drop is not part of this run (``runs/r31_final_drop.rst``).
