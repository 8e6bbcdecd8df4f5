R53 and R54: the bench cases of R52 at gate level, from an empty build folder
=============================================================================

R52 added two bench cases (the pixel 15 group in ``+test=review`` and the four tiles in flight in
``+test=malformed``) and a four-state tile, and ran them on the RTL only: its machine held no built netlists. These
two runs build every level from an empty build folder of commit 1350e6a, whose RTL, flow and bench are those of
R52, and run sign-off's gate-level simulation (``gatesim``), which runs every bench run on each level's synthesized
and final netlists.

Both runs were made on machines of 15 cores and 47 GB under Debian 13.6. R53's machine was replaced before its
last stages ended, and its build folder and logs went with it: its figures below are those read off its logs and
reports during the run. R54 ran on the next machine.

CI
--

``.ci/run`` on a fresh clone of commit 1350e6a, with an empty home folder (``env -i``), beside R53's build: 24
passed, 0 failed, in about 1,180 s.

R53: ``make -j4 signoff`` at commit 1350e6a
-------------------------------------------

One ``make -j4 signoff`` from an empty build folder, in a clone of commit 1350e6a without the lock beside it (the
record and lock checks then read N/A).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (ps)
     - hold (ps)
     - ``gatesim``
   * - ``match_bank``
     - SIGNOFF PASS, 27 passed
     - +3.067
     - +9.191
     - 24 of 24 items, 940 s
   * - ``grouper`` (base)
     - SIGNOFF PASS, 26 passed
     - +16.673
     - +0.863
     - 24 of 24 items, 1,211 s
   * - ``palisade`` (base)
     - SIGNOFF PASS, 28 passed
     - +28.976
     - +4.028
     - 24 of 24 items, 604 s

Every figure that ``runs/signoff.csv`` holds for the three base levels came out the same. The ``gatesim`` items
include ``test=review`` and ``test=malformed`` on the synthesized and on the final netlist of each level. The
mutants are those of R51: 26 of 30 at the grouper, 29 of 30 at the bank and at the top, and every control mutant;
the top's branch coverage is 99.15%.

The project's checks passed at every base level: scan shift (the top's 20,745 flops on 8 chains in 3,514 s),
four-state, ``check-targets`` (grouper skew 36.3 ps, insertion 276.5 ps, utilization 58.6%; bank utilization
61.0%) and flat timing.

The make then stopped with status 2, in the final drop's tree, on the bank's synthesis, which the banks' shared
stages build once more in the other tree (README, Open). ORFS's Makefile makes ``1_2_yosys.v`` and
``1_2_yosys.sdc`` by one rule with two targets that is not a grouped rule, and the ORFS make that the synthesis
stage starts takes the outer make's job slots through ``MAKEFLAGS``, so that at ``-j4`` two Yosys runs wrote the
same results folder at once, and the memory report's script read a half-written ``mem.json``
(``JSONDecodeError``). The final drop's grouper had by then reached its GDS. ``make -j1 gds-match_bank`` in the
base's tree and ``make -C build/split REVISION=split -j1 synth-match_bank`` then built the bank's synthesis again, the
same bytes as before, with every later bank stage up to date, and the final drop's top and sign-off were started. Its
machine was replaced before they were read.

R54: the final drop at commit 1350e6a
-------------------------------------

On the next machine, from an empty build folder of commit 1350e6a in this checkout (with the lock beside it),
started at 10:56 UTC: ``make -j1 gds-match_bank`` beside ``make -j1 build-split-grouper``, then ``signoff run
signoff/match_bank.toml -j 8 --record`` once the bank had its GDS, ``make -C build/split REVISION=split -j4
palisade-gds`` once the final drop's grouper had its GDS, and ``make -C build/split REVISION=split -j4 signoff``.
The bank's GDS took 27 min, the final drop's grouper 3 h (route 6,143 s, ECO 3,893 s) and its top 35 min (route
1,581 s). The final drop's top built the bank's synthesis again, in its own tree at ``-j4``: it passed this time, the
same bytes, with every later bank stage up to date.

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
     - 24 of 24 items, 889 s
   * - ``grouper`` (final drop)
     - SIGNOFF PASS, 26 passed
     - +3.129
     - +4.207
     - 24 of 24 items, 912 s
   * - ``palisade`` (final drop)
     - SIGNOFF PASS, 28 passed
     - +22.261
     - +5.922
     - 24 of 24 items, 615 s

Every figure written to ``runs/signoff.csv`` (the bank) and ``runs/split/signoff.csv`` (the final drop) came out
the same as the recorded one, so neither file changed. At the final drop's grouper and top, as at the bank, the
``gatesim`` items include ``synth/test=review``, ``synth/test=malformed``, ``final/test=review`` and
``final/test=malformed``, each passing from the initial states seed1, seed2, seed3 and ones. Mutants: 27 of 30 at
the final drop's grouper and 29 of 30 at its top, every control mutant; coverage 100% of lines and branches at the
grouper. Excerpt in ``excerpts/signoff_r54.txt``.

The final drop's project checks (``make -C build/split REVISION=split signoff``): four-state passes at the grouper
and the top on the final drop's file lists (1,320 samples, 0 unknown, 10 link words taken) and at the bank (792
samples); flat timing passes in both modes at SS and FF (func SS setup +3.12 ps, func FF hold +4.21 ps); scan shift
passes at the grouper (8,897 flops on 3 chains, 1,150 s), the bank (3,152 flops, 256 s) and the top (22,540 flops
on 8 chains, 4,029 s). ``check-targets`` fails on the grouper's utilization, 80.3% against the range of 46.5% to
62.0%, as listed in ``signoff/pending``, and passes its other lines (clock skew and insertion: grouper 29.9 ps and
276.4 ps, bank 28.1 ps and 180.5 ps, top 46.8 ps and 375.0 ps). The make therefore ended with status 2
(``signoff: checks failed``) at 15:37 UTC, with both sign-off verdicts passing.

Together, R53 and R54 run the two bench cases of R52 at gate level at every level of both revisions, and they pass.
