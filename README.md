# Palisade-SVM

Palisade-SVM is the shadow visibility merger that sits behind the depth resolve in each shader array.
It takes one 2x2 quad a cycle, groups samples by primitive and 4x4 coarse block, sends one shadow query per group to the ray unit, scatters the returned hit masks into per-block visibility, and releases finished blocks to shading in raster order.
It is built on ASAP7 at 1.1 GHz in three levels: the `palisade` top, one `grouper` partition and four copies of the `match_bank` partition, with 12 SRAM macros.

![Top level after placement (run R13)](runs/palisade_place.png)

The design is **not signed off**. The trial netlist is complete and every level is placed. The back end from clock tree to GDS has run on the bank only. Its full `signoff run` (R14) gives SIGNOFF OPEN: 26 checks pass and only mutants stay open. The grouper and the top have not been routed.

## Targets and results

Figures come from the runs named in runs/runs.rst, on the tree of commit f1f2c6f (`OPEN_GROUPS` = 8). Timing is at SS with the sign-off derates and uncertainty, ideal clocks and placement parasitics.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 909 ps, placed WNS no worse than -45 ps | grouper -6.2 ps, bank -28.4 ps, top +17.3 ps | R11, R12, R13 |
| scan shift clock | 10 ns, asynchronous | constrained (shift SDC); not timed on a built tree | `signoff --early` |
| uncertainty | setup 27 ps, hold 8 ps | in every SDC; early sign-off `sdc` passes | `signoff --early` |
| I/O budgets | depth resolve 365 ps, ray unit 500 ps, shading 410 ps | in the top SDC; partition budgets derived in doc/spec.rst | `signoff --early` |
| SLVT cells | at most 35% | grouper 13.7%, bank 17.9%, top 27.6% | R11, R12, R13 |
| outlines | square top, grouper 2:1 west, square banks | top 281.34 um square, grouper 77.49 x 152.82 um, bank 83.862 x 83.97 um | R13 |
| starting utilization | grouper 47%, bank 51% | set at floorplan; 53% and 55% after placement | R11, R12 |
| top channels | at most 12 um | 11.77 to 11.93 um | R13 |
| routing layers | partitions M6, top M7 | set in the flow; not routed yet | |
| pin sides | depth resolve west, ray unit north, shading east | placed so, checked by `make check-floorplan` | R11, R12, R13 |
| keep-out | 30 x 30 um, no cells, no routing below M5 | at (169.8, 218.2) to (199.8, 248.2) um, blockage and M1 to M4 obstructions | R13 |
| static IR drop | under 3% per rail, 1.5% per level | bank 0.76%; grouper and top not run | R14 |
| link rate | `quad_rate_pct` at least 99 | 99.89 | bench `+test=workload` |
| hit to shading | `hit_to_word_cycles` at most 9 | 7 | bench `+test=latency` |
| size | grouper 22,000, bank 18,500, top 10,000 cells | 38,264, 20,536, 9,862 at first synthesis | R06, R02, runs/r01_sizing.rst |

## Test command

```
make ci
```

`.ci/run` calls it. It runs `signoff run --only lock,design,bench,mutants` on every level, the flow of `grouper` and `match_bank` through detailed placement with `scripts/flow_checks.tcl` (unmatched constraints, unconstrained endpoints, illegal macros, floating supplies), the floorplan and scan check `scripts/check_floorplan.tcl`, each check once more on a deliberately bad input, the top's synthesis on the partitions' views, and `signoff run --early` on every level.
It ends with a line `ci: N passed, N failed`.

Other targets: `make place-grouper`, `make place-match_bank` and the stages before them, `make palisade-report` (top to placement), `make views`, `make model` (the two Murphi models), `make bench` and `make signoff` (the flow as far as it goes, then early sign-off).

## Required tools

- `signoff`, the machine's sign-off command, configured in `signoff/`. Only its SIGNOFF PASS counts as signed off.
- OpenROAD, OpenROAD-flow-scripts in `/opt/orfs/flow` with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, KLayout's Python module.
- `rumur` (Debian package) for `make model`, outside CI.

## Status

Landed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes, review table and the protocol models' record.
- Full RTL of all three levels, the reference model and the self-checking bench with ten runs, which pass at every level.
- Constraints for every level and mode, the flow to detailed placement for every level, and the partition views for the top.

Open, each also listed in `signoff/pending` where `signoff` judges it:

- Clock tree, routing, GDS, power and IR drop of the grouper and the top, and their full `signoff run`; flat timing; the scan shift and four-state simulations; RTL freeze.
- The top's own scan chain is not stitched.
- Mutants: grouper 25 of 30 (83%), bank 23 of 30 and 11 of 20 in control logic, top 24 of 30, against 85% and 70%. The survivors and the reasons some cannot be seen at a port are in `signoff/pending`.
- The bank's routed setup margin is 0.04 ps at SS (R14).
- The depth-split fields are constants in the base revision, so 52 top-level endpoints have no clocked path (`signoff --early` at the top).
- The locked size figures (`cells` 44,000, 37,000 and 20,000) are twice the requirements' estimates of 22,000, 18,500 and 10,000.
