# Palisade-SVM

Palisade-SVM is the shadow visibility merger that sits behind the depth resolve in each shader array.
It takes one 2x2 quad a cycle, groups samples by primitive and 4x4 coarse block, sends one shadow query per group to the ray unit, scatters the returned hit masks into per-block visibility, and releases finished blocks to shading in raster order.
It is built on ASAP7 at 1.1 GHz in three levels: the `palisade` top, one `grouper` partition and four copies of the `match_bank` partition, with 12 SRAM macros.

![Routed top level: partitions, keep-out and the top's own cells, filler left out (run R30)](runs/palisade_final.png)

The base revision is **signed off**: one `make -j4 signoff` from a clean checkout of commit 79c4d5c, in one go and with an empty build folder (R39), gives SIGNOFF PASS at `grouper`, `match_bank` and `palisade`, and every project check passes at every level (scan shift, four-state, check-targets with the top's skew at 53.9 ps against 60, and flat timing in both modes at SS and FF). Details in runs/r39_clean_signoff.rst. Commits after 79c4d5c change the final drop's RTL inside its define and its flow settings, and add branches to the flow's scripts that the base revision's levels do not take; at commit 684b7ad the bank rebuilds byte for byte as in R39.

The final drop (depth-split refinement) passes its bench, mutants and coverage but is not signed off yet. Its grouper is rebuilt in the base's frozen core (R43: the split decision's compare as one carry-save row, a clock buffer beside the clock pin, global route with no overflow and setup -3.4 ps after repair, detailed route with no violation). Its ECO mends setup and hold by threshold swaps and routes every net again from the guides (R45), and with a 5% slew margin before that route (R46) its sign-off passes 26 checks, electrical among them (setup +2.8 ps, hold +4.1 ps), and fails only the record check against the base grouper's figures, which commit 6910c48 separates. Its `dr_ready` path met the grouper's budget by 2.1 ps only, where the top needs 35 ps for its port buffer; the ECO now moves that path's reset input up the reset's buffer chain (commits d8857b4 and 7511bb0), and that ECO was running when this was written (R46d). The top's register tree now converges on the final drop's placement (commit b09f85d). Details in runs/r42_final_drop_closure.rst and runs/r46_final_drop_top.rst.

## Targets and results

Figures come from the runs named, listed in runs/runs.rst. Timing is from `signoff` (extracted parasitics, 5% OCV, 27 ps setup and 8 ps hold uncertainty) unless marked as the flow's. The SRAMs have a typical view only, so figures through them are estimates.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 909 ps | bank +3.07 ps, grouper +16.67 ps, top +29.17 ps | R39 |
| hold | 8 ps uncertainty, all corners | bank +9.19 ps, grouper +0.86 ps, top +4.03 ps | R39 |
| flat timing across the hierarchy | func and shift, SS and FF | all four pass; func SS +3.12 ps, func FF hold +9.19 ps | `make flat-timing` on R39 |
| scan shift clock | 10 ns, asynchronous | shift mode passes at every level; `make scan-shift` passes on every level's final netlist | R39 |
| I/O budgets | depth resolve 365 ps, ray unit 500 ps, shading 410 ps | in the top SDC; sign-off's `sdc` and `constrained` pass | R39 |
| SLVT cells | at most 35% | grouper 13.7%, bank 20.4%, top 26.0% | `make check-targets` on R39 |
| outlines | square top, grouper 2:1 west, square banks | top 281.34 um square, grouper 77.49 x 152.82 um, bank 83.862 x 83.97 um | doc/spec.rst, RTL freeze |
| starting utilization | grouper 47%, bank 51% | 47.0% and 51% at freeze; the bank starts at 54.6% in its frozen core after the B1 fix; 58.6% and 61.0% when finished | R39 |
| top channels | at most 12 um | 11.77 to 11.93 um | `make check-targets` on R39 |
| routing layers | partitions M6, top M7 | signoff `routing` passes at every level | R39 |
| pin sides | depth resolve west, ray unit north, shading east | `make check-targets` passes at every level | R39 |
| keep-out | 30 x 30 um, no cells, no routing below M5 | 0 instances and 0 shapes below M5 | `make check-targets` on R39 |
| static IR drop | 1.5% per rail and level | grouper 0.27%, bank 0.76%, top 1.20% | R39 |
| clock skew | project limits: partitions 40 ps, top 60 ps | grouper 36.3 ps, bank 28.1 ps and top 53.9 ps pass | `make check-targets` on R39 |
| clock insertion | project limits: partitions 300 ps, top 400 ps | grouper 276.5 ps, bank 180.5 ps and top 383.7 ps pass | `make check-targets` on R39 |
| link rate | `quad_rate_pct` at least 99 | 99.89 | bench `+test=workload` |
| hit to shading | `hit_to_word_cycles` at most 9 | 7 | bench `+test=latency` |
| size | grouper 22,000, bank 18,500, top 10,000 cells (first estimate; planned size now about 128,400 at synthesis, doc/spec.rst) | 38,264, 22,097, 9,704 at synthesis (45,981, 23,365 and 10,880 when finished) | R39 |

## Test command

```
make ci
```

`.ci/run` calls it. It runs `signoff run --only lock,design,bench,mutants,coverage` on every level of the base revision and on the final drop's `grouper` and `palisade` (`-D revision=split`; the bank is the same in both), the flow of `grouper` and `match_bank` through detailed placement with `scripts/flow_checks.tcl` (unmatched constraints, unconstrained endpoints, illegal macros, floating supplies), the floorplan and scan check `scripts/check_floorplan.tcl`, each check once more on a deliberately bad input, the top's synthesis on the partitions' placed views, the two revisions' port budgets compared by `scripts/compare_revisions.py` with `make compare-revisions-fails`, and `signoff run --early` on every level.
It ends with a line `ci: N passed, N failed`.

`make -j4 signoff` rebuilds every level of both revisions from a clean checkout to GDS (partitions, their views, then the top, and the final drop's grouper and top in `build/split` once the shared banks are done), runs `signoff run` on each level and, beside those runs once every level has its GDS, the project's own checks, which `signoff` does not make:

| target | check |
|---|---|
| `make scan-shift` | Icarus shift through every chain of every level's final netlist |
| `make four-state` | Icarus four-state run of each level's RTL, no control output unknown after reset |
| `make check-targets` | SLVT share, utilization, channels, keep-out, pin sides, supply layers, clock skew and insertion |
| `make flat-timing` | sta on the top and partition netlists with each instance's SPEF, func and shift at SS and FF |

Each has a `-fails` target that shows it failing on a bad input kept in `tests/cases/`. Other targets: `make gds-grouper`, `make gds-match_bank`, `make palisade-gds` and the stages before them, `make views`, `make model` (the two Murphi models) and `make bench`.

## Required tools

- `signoff`, the machine's sign-off command, configured in `signoff/`. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenSTA (`sta`), OpenROAD-flow-scripts in `/opt/orfs/flow` with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module.
- `rumur` (Debian package) for `make model`, outside CI.

## Status

Landed:

- Specification, interface, integration notes, review table and the protocol models' record in `doc/`.
- Full RTL of all three levels, frozen at commit f1f2c6f and changed since only for review finding B1 and, under its own define, for the final drop, the reference model and the self-checking bench, which pass at every level.
- The flow to GDS for every level, with scan chains stitched by location, a clock tree per level (the partitions' in SLVT, the top's register tree balanced on global routes), an ECO stage on each routed database, and views written from the routed partitions one corner a session.
- Case analysis on the base revision's constant depth-split pins, finding B1 fixed in the bank, and the grouper's mutants at 26 of 30 with its own bench.
- R39: one `make -j4 signoff` from a clean checkout in one go (commit 79c4d5c) gives SIGNOFF PASS at every level, and every project check passes at every level (runs/r39_clean_signoff.rst). R30 (commit 0993d0b) had failed the top on one pin's slew, which commit 9693fd7 mends in the ECO.
- The final drop's RTL, bench and models in the same checkout (`REVISION=split`, built in `build/split` by `make split-TARGET`), with both revisions' benches, mutants and coverage passing and the base's synthesized grouper unchanged.
- The final drop's scan links are repaired for hold to 5 ps with the kit's hold buffers (`flow/tcl/hold.tcl`), which took its hold cells from 446 to 233 um2 and its global route from 4,024 overflows to none (R40). The hits' anchors of its leaving groups are registered in the step's cycle (R41).
- The final drop's split decision compares with one carry-save row and a carry, and the clock pin of its grouper has a buffer beside it (R42, R43). Its grouper then routes with no overflow and no detailed-route violation in the frozen core, at -3.4 ps after repair at global route (runs/r42_final_drop_closure.rst). The ECO gives a hold cell to any pin that hold repair leaves short.
- Where hold misses, the ECO first takes slower threshold flavours on the short paths while setup keeps its margin, which keeps the wires (R44: 114 swaps took the final drop's grouper from -2.90 to +3.87 ps at FF). A level can have its ECO route every net again from the guides, followed by a second round of swaps on the new wires (`ECO_ROUTE_grouper_split = full` in `flow/backend.mk`).
- `make signoff` in the base tree also builds and signs off the final drop in its own tree (`signoff-split`), and `make handoff` writes both revisions' views. Neither has yet been run end to end with the final drop in it.
- At commit 24bb118 the bank rebuilds byte for byte as in R39 and gives SIGNOFF PASS with the same figures.
- The final drop's grouper ECO with a 5% slew margin before its full route (R46): no pin over the slew limit, and sign-off passes every check but record (runs/r46_final_drop_top.rst). The final drop's tree keeps its sign-off figures in `runs/split/signoff.csv`.
- The top's register-net rounds stop once the nets lie within 30 ps and move a head up whole only once (commit b09f85d): on the final drop's placement the hit ports went from -23.6 to +4.9 ps at the tree stage, and the base's tree stage is unchanged.
- Port paths (commit d8857b4): where the ECO routes in full and a level names the top's share of its port budgets, gates on output port paths short of that share take their input from higher up a buffer chain (`flow/tcl/port_paths.tcl`); on the final drop's grouper, `dr_ready` and `ray_q_valid` gain about 160 to 245 ps on the placement estimate.

Open:

- The final drop is not signed off. Its grouper's ECO with the port paths (R46d, started at commit 7511bb0) was still running when this was written; its sign-off with `--record` (which writes `runs/split/signoff.csv`), its layout picture, the top's build and sign-off on its finished views, the project checks in build/split, the revision comparison on the finished abstracts, `make handoff-split` and release 1.0 follow. The base revision's grouper and top must be rebuilt at the newest commit before the release: the base grouper's route stage was started by mistake at commit b09f85d and stopped within a minute, which cleared its stored hash, its ECO now takes the branch it took in R39, and the top's tree stage made R39's choices again at commit b09f85d. A clean `make signoff` of both revisions has not been timed; the base alone took 5 h 14 min (R39) and the final drop's grouper ECO alone about 2 h 40 min.
- `check-targets` fails utilization on the final drop's grouper: 80.3% of the frozen core (R45) against the range of 46.5% to 62.0% in `flow/targets.tcl`, which runs from the base's start to its placement density; the final drop places at 0.72. Sign-off runs in `build/split` read the lock check as N/A, since that tree has no lock beside it; its limits files are the base tree's own, linked.
- On R33's RTL the final drop's grouper mutant 26 survived; its flip lay in the copy of the split decision for group 3, which no input reaches while candidate 1 hits it, and `+test=threshold` catches the same flip in groups 0 to 2. On R42's RTL 27 of 30 are caught, with 100% line and branch coverage. The new survivor 28 is group 3's copy of one compare, which no input reaches for the same reason, and the bench now catches the same flip in every copy for groups 0 to 2 (runs/r42_final_drop_closure.rst).
- A partition's Liberty view lumps the wire from an output's driver to its pin into the pin's capacitance: for `dr_ready` on R45's grouper the view gives a falling clock-to-output of 659.3 ps at 11.52 fF, where the same session's timing report gives 727.3 ps at the 10 fF port load (runs/r46_final_drop_top.rst). Sign-off at the top reads the views; the project's flat timing reads the netlists and parasitics.
- The top's scan shift simulation took 4,692 s in R39 against its 5,400 s limit. The grouper's hold at FF is +0.86 ps and the top's skew margin 6.1 ps. The top's Liberty view gives a `max_clock_tree_path` below its `min_clock_tree_path` at SS, and its LEF obstruction covers the keep-out (doc/integration.rst).

The final drop builds in `build/split` with `make split-TARGET` (for example `make split-place-grouper`), and `make compare-revisions` compares the two revisions' pins and port budgets. Before commit a5ab7a3 the comparison could not read the levels' sign-off configurations, whose include names the revision; on the partitions' current abstracts (the final drop's from its tree stage) it now finds the pins, outlines and budgets identical, and the bank's obstructions differ only because its final drop view was written from the tree stage.
