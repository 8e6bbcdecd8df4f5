R55: one Yosys synthesis per partition under ``make -j4 signoff``
=================================================================

ORFS's Makefile makes ``1_2_yosys.v`` and ``1_2_yosys.sdc`` by one rule with two targets that is not grouped, and
the ORFS make that a synthesis stage starts took the outer make's job slots through ``MAKEFLAGS``. Under ``make -j4
signoff`` it could then run that recipe once for each target at the same time, two Yosys runs writing one results
folder; in R53 this left a half-written ``mem.json`` and stopped the make (``runs/r53_rebuild.rst``). Commit b85f35f
runs every ORFS make that the project starts with ``-j1``: the partitions' (``ORFS_$(1)`` in the Makefile, which
serves ``grouper`` and ``match_bank`` in both trees, the bank's synthesis in ``build/split`` among them) and the
top's (``palisade-synth`` in ``flow/palisade/palisade.mk``). The recipes and their inputs are unchanged.

This run was made on a machine of 15 cores and 47 GB under Debian 13.6, in this checkout with the lock beside it.

CI
--

``.ci/run`` on a fresh clone of commit b85f35f, with an empty home folder (``env -i``), beside the make below: 24
passed, 0 failed, in 1,506 s. Its three syntheses (the bank, the grouper and the top on the placed views) each left
one ``End of script`` line in their ``1_2_yosys.log``.

The first make, at commit b85f35f
---------------------------------

``make -j4 signoff`` from an empty build folder (``build`` a link to an empty folder under ``/var/cache``), started
at 16:44 UTC.

Every synthesis that it ran left one synthesis in its Yosys log (one ``End of script`` line in ``1_2_yosys.log``):

.. list-table::
   :header-rows: 1

   * - synthesis
     - Yosys (s)
     - stage (s)
   * - ``grouper`` (base)
     - 70.89
     - 89
   * - ``match_bank``
     - 78.02
     - 97
   * - ``grouper`` (final drop, in ``build/split``)
     - 129.08
     - 150
   * - ``palisade`` (base)
     - 18.03
     - 23
   * - ``match_bank``, again in ``build/split`` (second make)
     - 113.80
     - 142
   * - ``palisade`` (final drop, second make)
     - 28.37
     - 37

In the second make a sampler listed every running Yosys process every 2 s, with the log folder of its
environment: it never saw two at once, and it saw one canonicalization and one synthesis for the bank in
``build/split`` and for the final drop's top. It did not run during the first make's syntheses, whose logs above
are the record of them.

The stages then matched R54's build of commit 1350e6a (kept aside on the same machine) byte for byte where both
exist: the final drop's grouper's ``1_synth.odb``, ``7_place.odb``, ``8_cts.odb`` and ``9_route.odb``, and the
bank's ``1_synth.odb``, ``7_place.odb``, ``10_final.odb``, ``10_final.def`` and ``10_final.v``. The bank's
``10_final.spef`` differs in its ``*DATE`` line only, and its ``10_final.gds`` in the GDS records' time stamps:
KLayout's ``LayoutDiff`` finds the two layouts the same (and finds the bank's and the grouper's GDS different).
The bank's ``1_synth.v`` differs in its ``src`` attributes only, since R54's copy was written by the final drop's
tree, whose source paths run through its links.

The base's bank and grouper gave SIGNOFF PASS (28 and 27 passed) with the figures in ``runs/signoff.csv``, which
did not change. Its project checks passed at every base level as far as they ran: four-state, ``check-targets``,
flat timing (func SS setup +3.12 ps, func FF hold +9.19 ps) and scan shift at the grouper and the bank.

The final drop's grouper's route took 6,822 s, against 6,143 s in R54, on a machine loaded with the base's route
and sign-off, so its ECO started at 18:52, beside the base's three sign-off runs. The ECO routes every net of that
grouper again (``ECO_ROUTE_grouper_split = full``); at half of its detailed route its OpenROAD held 24.5 GB, the
top's sign-off 9.6 GB, and the kernel's OOM killer ended the ECO (``Out of memory: Killed process ...
(openroad.bin) ... anon-rss:24541312kB``). ``build-split-grouper`` failed, and the make was stopped at 19:51, with
the base top's sign-off and scan shift still running.

The second make, at commit 8f9e685
----------------------------------

Commit 8f9e685 makes the base's sign-off runs under ``make signoff`` wait for the final drop's grouper's GDS
(``SIGNOFF_AFTER_base`` in the Makefile), so that the ECO's full route never runs beside them. The final drop's
chain (its grouper, its top and their sign-off) is the longest of the make, so the base's sign-off runs now run
beside the final drop's top build.

``make -j4 signoff`` in the same build folder, at 19:52 UTC: every stage of the first make was up to date, since
the change touches no stage's inputs or command, and the make went on from the final drop's grouper's ECO. The
sign-off runs and the project checks, which no stage hash covers, ran again at every level.

The second make ended at 23:05 UTC with status 2, on the final drop's ``check-targets`` alone (``signoff: checks
failed``, then ``signoff: split failed``); every sign-off verdict passed:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (ps)
     - hold (ps)
     - ``gatesim``
   * - ``match_bank``
     - SIGNOFF PASS, 28 passed
     - +3.067
     - +9.191
     - 24 of 24 items
   * - ``grouper`` (base)
     - SIGNOFF PASS, 27 passed
     - +16.673
     - +0.863
     - 24 of 24 items
   * - ``palisade`` (base)
     - SIGNOFF PASS, 29 passed
     - +28.976
     - +4.028
     - 24 of 24 items
   * - ``grouper`` (final drop)
     - SIGNOFF PASS, 26 passed
     - +3.129
     - +4.207
     - 24 of 24 items
   * - ``palisade`` (final drop)
     - SIGNOFF PASS, 28 passed
     - +22.261
     - +5.922
     - 24 of 24 items

Every figure that sign-off wrote to ``runs/signoff.csv`` and ``runs/split/signoff.csv`` came out as recorded, so
neither file changed. The runs in ``build/split`` read the lock check as N/A, as before. The final drop's
grouper's ``9_eco.odb``, ``10_final.odb``, ``10_final.def`` and ``10_final.v`` and its top's ``1_synth.v``,
``3_2_place.odb``, ``4_cts.odb``, ``6_final.odb`` and ``6_final.v``, and the views the top read, are the same
bytes as R54's; their GDS are the same layouts by ``LayoutDiff``. The base's grouper and top have no earlier build
on this machine to compare with; their sign-off figures are the recorded ones.

Project checks, base: four-state at the three levels, ``check-targets`` at the three levels, flat timing in both
modes at SS and FF (func SS setup +3.12 ps, func FF hold +9.19 ps), scan shift at the bank (3,152 flops, 282 s),
the grouper (7,102 flops on 3 chains, 717 s) and the top (20,745 flops on 8 chains, 4,659 s): all pass. Final
drop: four-state at its grouper, the bank and its top, flat timing (func SS setup +3.12 ps, func FF hold +4.21 ps),
scan shift at the grouper, the bank and the top (22,540 flops on 8 chains, 3,843 s) pass; ``check-targets`` fails
on the grouper's utilization, 80.3% against 46.5% to 62.0%, as listed in ``signoff/pending``, and passes at the
bank and the top. The lines are in ``excerpts/signoff_r55.txt``.

The machine's memory in use, sampled every 30 s, peaked at 38.4 GB (21:47 UTC, the final drop's top route beside the base's sign-off runs); while the ECO ran
(19:52 to 21:02), at most 25.7 GB were in use.

Together
--------

Every synthesis of R55 ran one Yosys, and no database changed: the stages that both R54 and R55 built are the same
bytes. Both makes together give SIGNOFF PASS at every level of both revisions with the recorded figures, and every
project check passes but the final drop's grouper's utilization, as listed. They are not one make from an empty
build folder at one commit: no such make has run at 8f9e685.
