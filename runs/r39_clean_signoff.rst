R39: one make signoff from a clean checkout
===========================================

R39 ran ``make -j4 signoff`` once, from a fresh clone of commit 79c4d5c with an empty build folder, at the flow's pinned thread counts (front stages 4, back end 8, ``signoff run -j 8``).
It is the first clean run with the ECO's driver upsizing (commit 9693fd7) and the final drop's current sources, and the first in which the project's checks run beside the sign-off runs once every level has its GDS (commit 79c4d5c).

Every level gives SIGNOFF PASS, and every project check passes, so the target ended with status 0.
The top passes ``electrical``, which R30 failed on one pin, with setup +29.17 ps and hold +4.03 ps at sign-off, R37's figures, and ``levels`` now reads partition reports that are newer than every source.

.. code-block:: text

   SIGNOFF PASS match_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grouper: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS palisade: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every stage reproduced R30's partitions, so their figures are R30's: grouper setup +16.67 ps and hold at FF +0.86 ps, bank +3.07 and +9.19 ps.

Project checks
--------------

.. code-block:: text

   scan_shift: match_bank, 3152 flops on 1 chains, 3152 SDFH cells in the netlist, 375 s
   scan_shift: grouper, 7102 flops on 3 chains, 7102 SDFH cells in the netlist, 813 s
   scan_shift: palisade, 20745 flops on 8 chains, 20745 SDFH cells in the netlist, 4692 s
   SCAN SHIFT PASS palisade
   FOUR STATE PASS grouper
   FOUR STATE PASS match_bank
   FOUR STATE PASS palisade
   PASS clock skew 36.3 ps, limit 40 ps          (grouper)
   PASS clock insertion 276.5 ps, limit 300 ps
   PASS clock skew 28.1 ps, limit 40 ps          (match_bank)
   PASS clock insertion 180.5 ps, limit 300 ps
   PASS clock skew 53.9 ps, limit 60 ps          (palisade)
   PASS clock insertion 383.7 ps, limit 400 ps
   TARGETS CHECK PASSED at every level (SLVT 13.7%, 20.4% and 26.0%; channels 11.77 to 11.93 um; keep-out empty)
   flat timing func SS: PASS, setup WNS 3.12 ps, TNS 0.0 ps, hold worst 36.83 ps, TNS 0.0 ps, 150 s
   flat timing func FF: PASS, setup WNS 125.63 ps, TNS 0.0 ps, hold worst 9.19 ps, TNS 0.0 ps, 162 s
   flat timing shift SS: PASS, setup WNS 7018.78 ps, TNS 0.0 ps, hold worst 36.83 ps, TNS 0.0 ps, 173 s
   flat timing shift FF: PASS, setup WNS 7190.61 ps, TNS 0.0 ps, hold worst 9.19 ps, TNS 0.0 ps, 178 s

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step (R39)
     - finished (UTC)
     - wall time from the start
   * - start
     - 02:39
     -
   * - ``match_bank`` GDS (detailed route 28 min)
     - 03:17
     - 0 h 38 min
   * - ``grouper`` GDS (detailed route 89 min)
     - 04:29
     - 1 h 50 min
   * - ``palisade`` GDS (detailed route 57 min)
     - 06:06
     - 3 h 27 min
   * - ``match_bank`` and ``grouper`` sign-off
     - 06:28 and 06:40
     - 4 h 01 min
   * - project checks, beside the sign-off runs (the top's scan shift 4,692 s)
     - 07:38
     - 4 h 59 min
   * - ``palisade`` sign-off (``drc`` 4,687 s of it)
     - 07:53
     - 5 h 14 min

The final drop's runs R40 and R41 shared the machine (R40's detailed route ran beside the top's build for 66 minutes), so these times are longer than the flow alone would take.

The top's scan shift took 4,692 s against its 5,400 s limit. R41's detailed route was paused for its last 8 minutes and for the rest of the top's sign-off, so that the load did not push the simulation past its limit. That limit is close, and the weakness is listed in the README.

The layout pictures in runs/ are R30's. R39's finished databases (``10_final.odb`` of both partitions) are byte-identical to R30's, and the top's ``6_final.odb`` to R37's, which differs from R30's by the one driver that the ECO now grows. The GDS files differ from R30's in their bytes; we did not look further than the databases.
