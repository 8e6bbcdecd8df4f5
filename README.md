# Palisade-SVM

Palisade-SVM is the shadow visibility merger that sits behind the depth resolve in each shader array.
It takes one 2x2 quad a cycle, groups samples by primitive and 4x4 coarse block, sends one shadow query per group to the ray unit, scatters the returned hit masks into per-block visibility, and releases finished blocks to shading in raster order.
It is built on ASAP7 at 1.1 GHz in three levels: the `palisade` top, one `grouper` partition and four copies of the `match_bank` partition, with 12 SRAM macros.

![Routed top level: partitions, keep-out and the top's own cells, filler left out (run R30)](runs/palisade_final.png)

The base revision is **signed off**: one `make -j4 signoff` from a clean checkout of commit 79c4d5c, in one go and with an empty build folder (R39), gives SIGNOFF PASS at `grouper`, `match_bank` and `palisade`, and every project check passes at every level (scan shift, four-state, check-targets with the top's skew at 53.9 ps against 60, and flat timing in both modes at SS and FF). Details in runs/r39_clean_signoff.rst. Commits after 79c4d5c change the final drop's RTL inside its define and its flow settings, and add branches to the flow's scripts that the base revision's levels do not take. At commit 0c1e812 one `make -j4 signoff` from a clean checkout with an empty build folder (R49) gives SIGNOFF PASS at all three base levels again, with the figures recorded for R39 digit for digit, and every project check passes at every level (runs/r49_unpinned.rst). Commit 106c3bd fixes the order in which the top's tree stage moves clock loads; on R49's build folder the base's top, routed again, gives SIGNOFF PASS (setup +28.98 ps, hold +4.03 ps) and passes the top's project checks, and the final drop's top is unchanged (R50, runs/r50_handoff_tree_order.rst). No `make signoff` from an empty build folder has run at that commit. At commit b85f35f every ORFS make runs at `-j1`, so that each synthesis runs one Yosys, and at commit 8f9e685 `make signoff` starts the base's sign-off runs once the final drop's grouper has its GDS. R55 built every level of both revisions from an empty build folder at b85f35f, with one synthesis in every Yosys log; the kernel killed the final drop's grouper's ECO for memory beside the base's sign-off runs, and a second `make -j4 signoff` in the same build folder at 8f9e685 built the rest. Together they give SIGNOFF PASS at all five levels with the recorded figures, and every project check passes but the final drop's `check-targets` on its grouper's utilization, as listed (runs/r55_single_synthesis.rst).

The final drop (depth-split refinement) gives SIGNOFF PASS at both of its own levels, rebuilt inside the base's frozen outlines, pins, macros, keep-out, grid and port budgets: its grouper (R46d: setup +3.1 ps, hold +4.2 ps) and its top on that grouper's views (R48: setup +22.26 ps, hold +5.92 ps); its banks are the base's. `make compare-revisions` finds the two revisions' pins, outlines and port budgets identical, and `make handoff-split` builds its views. Of the project's own checks, scan shift passes at every level (on R47d's netlists, the top's in 4,900 s); four-state passes on the final drop's RTL at its grouper and top since commit 0af676d (R52), while its earlier runs in `build/split` had read the base's file list and so judged the base's RTL; flat timing passes in both modes at SS and FF on R48; `check-targets` passes at the top since R48 (insertion 375.0 ps against 400, skew 46.8 ps against 60) and fails on the grouper's utilization (80.3%). Details in runs/r48_release.rst, runs/r47_final_drop_signoff.rst, runs/r46_final_drop_top.rst and runs/r42_final_drop_closure.rst.

Release 1.0 is not made. Its run from a clean checkout of commit 80e4444 ended unfinished, its build folder lost with its machine (runs/r48_release.rst).

The signed-off runs above built the views, the top's synthesis and its front stages under `taskset -c 11-14`; since commit 0c1e812 nothing is pinned unless `PALISADE_CPUS` is set. Built both ways, from the placed partitions and again from the finished base partitions, the views, the top's netlist and its databases to placement are the same byte for byte (R49, runs/r49_unpinned.rst); the top's back end never ran pinned. The same make (R49) gives SIGNOFF PASS at both of the final drop's levels with R46d's and R48's recorded figures, and every project check passes but the final drop's `check-targets` on its grouper's utilization, so the make ends with a failure (runs/r49_unpinned.rst).

## Targets and results

Figures come from the runs named, listed in runs/runs.rst. Timing is from `signoff` (extracted parasitics, 5% OCV, 27 ps setup and 8 ps hold uncertainty) unless marked as the flow's. The SRAMs have a typical view only, so figures through them are estimates.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 909 ps | bank +3.07 ps, grouper +16.67 ps, top +28.98 ps (R39 and R49: +29.17 ps) | R39 and R49; the top R50 at commit 106c3bd |
| hold | 8 ps uncertainty, all corners | bank +9.19 ps, grouper +0.86 ps, top +4.03 ps | R39 and R49; the top R50 at commit 106c3bd |
| flat timing across the hierarchy | func and shift, SS and FF | all four pass; func SS +3.12 ps, func FF hold +9.19 ps | `make flat-timing` on R39 and R50 |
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
| clock skew | project limits: partitions 40 ps, top 60 ps | grouper 36.3 ps, bank 28.1 ps and top 54.1 ps pass (R39: top 53.9 ps) | `make check-targets` on R39 and R50 |
| clock insertion | project limits: partitions 300 ps, top 400 ps | grouper 276.5 ps, bank 180.5 ps and top 383.7 ps pass | `make check-targets` on R39 |
| link rate | `quad_rate_pct` at least 99 | 99.89 | bench `+test=workload` |
| hit to shading | `hit_to_word_cycles` at most 9 | 7 | bench `+test=latency` |
| size | grouper 22,000, bank 18,500, top 10,000 cells (first estimate; planned size now about 128,400 at synthesis, doc/spec.rst) | 38,264, 22,097, 9,704 at synthesis (45,981, 23,365 and 10,880 when finished) | R39 |

The final drop, against the same targets. Its banks are the base's; its grouper and top are R46d and R48 (the grouper at commit 7b1ca64, the top's tree at commit 80e4444, sign-off in `build/split`). The project's checks named R47d ran in `build/split` on R47d's top, whose tree R48 replaced; R48's netlist differs from it in clock buffers only.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 909 ps | grouper +3.13 ps, top +22.26 ps (banks as the base) | R46d, R48 |
| hold | 8 ps uncertainty, all corners | grouper +4.21 ps, top +5.92 ps (shift, FF) | R46d, R48 |
| flat timing across the hierarchy | func and shift, SS and FF | all four pass; func SS +3.12 ps, FF hold +4.21 ps | `make split-flat-timing` on R48 (and R47d) |
| scan shift clock | 10 ns, asynchronous | shift mode passes at both levels; `make scan-shift` passes on every level's final netlist (the top: 22,540 flops on 8 chains in 4,900 s, in a second run with `SCAN_SHIFT_SECONDS=9000` after the first stopped at 5,400 s under load) | R47d |
| I/O budgets | as the base | identical to the base's (`make compare-revisions`); sign-off's `sdc` and `constrained` pass | R47d |
| SLVT cells | at most 35% | grouper 19.1%, top 27.6% | `make split-check-targets` on R47d |
| outlines, pins, macros, keep-out, grid | the base's | identical abstracts and budgets (`make compare-revisions`); keep-out 0 instances and 0 shapes below M5 | R47d |
| starting utilization | grouper about 53%, bank 54% (the base's cores) | grouper 68.7% at synthesis (7,798 um2 in the frozen core of 11,349 um2) and 80.3% when finished, over the check's range of 46.5% to 62.0%; bank as the base (54.6%) | R43 synthesis, `make split-check-targets` on R46d |
| static IR drop | 1.5% per rail and level | grouper 0.37%, top 1.20% | R46d, R48 |
| clock skew | partitions 40 ps, top 60 ps | grouper 29.9 ps, top 46.8 ps | `make split-check-targets` on R46d and R48 |
| clock insertion | partitions 300 ps, top 400 ps | grouper 276.4 ps, top 375.0 ps (R47d: 420.9 ps) | `make split-check-targets` on R46d and R48 |
| link rate | `quad_rate_pct` at least 99 | 99.89 | R47d sign-off bench |
| hit to shading | `hit_to_word_cycles` at most 9 | 7 | R47d sign-off bench |
| size | as the base | grouper 57,964 and top 9,704 cells at synthesis (62,427 and 10,301 when finished) | R46d, R48 |

## Test command

```
make ci
```

`.ci/run` calls it. It runs `signoff run --only lock,design,bench,mutants,coverage` on every level of the base revision and on the final drop's `grouper` and `palisade` (`-D revision=split`; the bank is the same in both), the flow of `grouper` and `match_bank` through detailed placement with `scripts/flow_checks.tcl` (unmatched constraints, unconstrained endpoints, illegal macros, floating supplies), the floorplan and scan check `scripts/check_floorplan.tcl`, each check once more on a deliberately bad input, the top's synthesis on the partitions' placed views, the two revisions' port budgets compared by `scripts/compare_revisions.py` with `make compare-revisions-fails`, `signoff run --early` on every level, and the four-state check (below) at every level of both revisions with `make four-state-fails`.
It ends with a line `ci: N passed, N failed`.

`make -j4 signoff` rebuilds every level of both revisions from a clean checkout to GDS (partitions, their views, then the top; the final drop's grouper in `build/split` from the start, and its top once the shared banks are done), every ORFS make at `-j1`, runs `signoff run --record` on each level (`--release` with `RELEASE=1`; the base's once the final drop's grouper has its GDS, since that grouper's ECO takes about 25 GB) and, beside those runs once every level has its GDS, the project's own checks, which `signoff` does not make:

| target | check |
|---|---|
| `make scan-shift` | Icarus shift through every chain of every level's final netlist |
| `make four-state` | Icarus four-state run of each level's RTL in its revision, no control output unknown after reset, idle and then under one tile of eight one-sample quads |
| `make check-targets` | SLVT share, utilization, channels, keep-out, pin sides, supply layers, clock skew and insertion |
| `make flat-timing` | sta on the top and partition netlists with each instance's SPEF, func and shift at SS and FF |

Each has a `-fails` target that shows it failing on a bad input kept in `tests/cases/`.
OpenROAD runs at a fixed thread count in every stage, so that runs repeat exactly. `PALISADE_CPUS=LIST` (a `taskset` CPU list) pins the views, the top's synthesis and its front stages to those CPUs; by default nothing is pinned. Other targets: `make gds-grouper`, `make gds-match_bank`, `make palisade-gds` and the stages before them, `make views`, `make model` (the two Murphi models) and `make bench`.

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
- `make signoff` in the base tree also builds and signs off the final drop in its own tree (`signoff-split`), and `make handoff` writes both revisions' views. `make handoff` has been run for each revision (`make handoff-base` at commit 2a273b4, `make handoff-split` at commit 2aafa70); `make signoff` with the final drop in it first ran as the release run of R48, which ended unfinished, and again in R49.
- At commit 24bb118 the bank rebuilds byte for byte as in R39 and gives SIGNOFF PASS with the same figures.
- The final drop's grouper ECO with a 5% slew margin before its full route (R46): no pin over the slew limit, and sign-off passes every check but record (runs/r46_final_drop_top.rst). The final drop's tree keeps its sign-off figures in `runs/split/signoff.csv`.
- The top's register-net rounds stop once the nets lie within 30 ps and move a head up whole only once (commit b09f85d): on the final drop's placement the hit ports went from -23.6 to +4.9 ps at the tree stage, and the base's tree stage is unchanged.
- Port paths (commit d8857b4): where the ECO routes in full and a level names the top's share of its port budgets, gates on output port paths short of that share take their input from higher up a buffer chain (`flow/tcl/port_paths.tcl`); on the final drop's grouper, `dr_ready` and `ray_q_valid` gain about 160 to 245 ps on the placement estimate.

- The final drop's grouper with the port paths (R46d) gives SIGNOFF PASS (setup +3.1 ps, hold +4.2 ps), and `dr_ready` leaves its view 429.5 ps after the clock at SS, against 659.3 ps before. Its top on those views (R47) passed every sign-off check but slack, two port paths from the ray unit missing hold at FF by 0.55 ps (func) and 3.1 ps (shift); the hold-margin stage after the top's ECO (commit 2aafa70, `flow/palisade/hold_margin.tcl`, 10 ps for the final drop) made nine threshold swaps, and the top then gives SIGNOFF PASS (R47d: setup +21.49 ps, hold +4.94 ps), with flat timing passing in both modes at SS and FF (runs/r47_final_drop_signoff.rst).
- `make handoff-split` built every view of the final drop's three levels; `make compare-revisions` on the finished abstracts finds the pins, outlines, obstructions and port budgets of the two revisions identical.
- R48: the final drop's top tree (commit 80e4444). The grouper, which sets the top's balance point, takes its clock from the root through one buffer in place of two, and a fault that gave it a delay buffer it did not need (an empty arrival compared as text, in both revisions' trees) is mended for the final drop; a branch buffer left without loads is removed. The final drop's top then balances 41 ps lower, passes `check-targets` (insertion 375.0 ps, skew 46.8 ps) and gives SIGNOFF PASS (setup +22.26 ps, hold +5.92 ps). The base's tree stage writes the same database byte for byte (runs/r48_release.rst).
- R49 (commit 0c1e812): the views, the top's synthesis and its front stages pin no CPU unless `PALISADE_CPUS` is set, and give the same files byte for byte pinned and unpinned. One `make -j4 signoff` from a clean checkout of 0c1e812 signs off every base level again, with R39's recorded figures, and every project check passes at every base level; the same make signs off the final drop's grouper and top with their recorded figures (runs/r49_unpinned.rst).
- A partition view's stage names the routed partition's SPEF among its inputs (`flow/palisade/palisade.mk`). Before, make found it by wildcard when it started, so a make from an empty build folder hashed the views without it and the next make wrote them again. On R49's finished build the six Liberty views were written once more, the same bytes as those R49's sign-off read, and a second `make views` found them up to date.
- The top's hand-off abstract leaves the thermal sensor's keep-out open below M5 (`flow/views/abstract_top.tcl`): on the implant layers and M1 to M4 its obstruction is cut into four rectangles around the box of the top's hard placement blockage, and M5 to M9 stay whole. `make handoff` on R49's finished build wrote the two revisions' top abstracts the same byte for byte, OpenROAD read one back with 45 obstructions and 947 pins, and the script stops with an error on the grouper's database, which has no such blockage.
- The top's hand-off Liberty counts the grouper's own tree in `max_clock_tree_path` (`flow/views/timing_model_top.tcl`). OpenROAD's `write_timing_model` wrote only the latency up to the grouper's clock pin there, below `min_clock_tree_path` at every corner (base at SS: 145.6 ps against 294.8 ps). The script checks that each arc holds the network latency of its sink, adds a partition's own clock tree path where the sink is a partition, and stops when a partition's view lacks the arcs (seen on a copy of the grouper's view with the arc renamed). At SS the base's top (R50) now gives 294.6 ps to 367.2 ps and the final drop's (R48) 294.7 ps to 360.3 ps (doc/integration.rst).
- R50 (commit 106c3bd): the top's register-net rounds take the loads that move to a copy of a head in database id order, where they had sorted them by handle text, which follows memory addresses (R48 had seen one net's pin order change between checkouts). The final drop's tree stage wrote its database byte for byte as before; the base's top was routed again, with one net's pins in another order, and gives SIGNOFF PASS (setup +28.98 ps, hold +4.03 ps), and its flat timing, scan shift and check-targets pass. The final drop's top gives SIGNOFF PASS with R48's figures (runs/r50_handoff_tree_order.rst).
- R51: the surviving mutants of the bank, the top and the grouper's control logic were placed and get better tests. `+test=saturate_sweep`, which `+test=saturate_reuse` now runs after its own case (sign-off allows twelve runs a level), saturates a block in every bank in 16 tiles so that its records past the count fall on other record numbers each time, `+test=hits` fails if hit ready falls before 16 hits reach an empty bank queue, and `+test=malformed` fails if a tile begin behind the flush of eight groups stalls the link for more than one cycle. `signoff run --only bench,mutants` catches 29 of 30 mutants and 20 of 20 control mutants at `match_bank` (was 27 and 18) and at the top of both revisions (was 28 and 19), and 20 of 20 control mutants at both groupers (the base's was 19); every bench run passes (runs/r51_bank_top_mutants.rst). At commit e47a76b a full `signoff run` of every level of both revisions, on R49's partitions and R50's tops, gives SIGNOFF PASS at all five.
- R52: three one-line faults that had passed every CI check now fail a check (runs/r52_missing_tests.rst). `+test=review` sends a group whose quad of pixel 15 covers no other pixel of its corner, which the final drop's anchors must place by that pixel alone; `+test=malformed` sends five one-group tiles with every hit held and expects exactly four queries, four tiles in flight. A bit of the match stage's miss order that nothing drives reads as 0 in Verilator, so no bench run can show it; the four-state check now sends a tile after its idle cycles, and the unknown reaches `ray_q_valid` at the grouper and the top. The four-state check reads the final drop's own file list when `REVISION` is split, and runs in CI at every level of both revisions, with the undriven bit as a second bad input for `make four-state-fails`.
- R53 and R54 (runs/r53_rebuild.rst): every level of both revisions built again from an empty build folder of commit 1350e6a. Each gives SIGNOFF PASS with its recorded figures, and sign-off's gate-level simulation passes 24 of 24 items at each, R52's two bench cases on the synthesized and final netlists among them. The project's checks pass at every level but the final drop's grouper's utilization, as listed. R53's single `make -j4 signoff` stopped with status 2 when two Yosys runs wrote the bank's synthesis results at once, so R54 built the bank and the final drop stage by stage on the next machine. `.ci/run` on a fresh clone of 1350e6a with an empty home folder: 24 passed, 0 failed.
- R55 (runs/r55_single_synthesis.rst): every ORFS make runs at `-j1` (commit b85f35f). From an empty build folder, every synthesis left one synthesis in its Yosys log, the base's, the final drop's and the bank's second one in `build/split`, and the stages of the bank and the final drop came out the same as R54's. The base's sign-off runs under `make signoff` wait for the final drop's grouper's GDS (commit 8f9e685), after the kernel killed that grouper's ECO (24.5 GB) beside them. Together, the two makes give SIGNOFF PASS at every level of both revisions with the recorded figures, sign-off's gate-level simulation passes 24 of 24 items at each, and the project's checks pass but the listed utilization. `.ci/run` on a fresh clone of b85f35f with an empty home folder: 24 passed, 0 failed.

Open:

- No single `make -j4 signoff` from an empty build folder has run at commit 8f9e685: R55 began at b85f35f and finished at 8f9e685 in the same build folder.
- Release 1.0 is not made. Its run, one `make -j4 signoff RELEASE=1` from a clean checkout of commit 80e4444, had built both groupers, the bank, their views and the base's top to its route when its machine was replaced, and its build folder went with it (runs/r48_release.rst). The final drop's grouper alone takes about 5 h to its GDS (route 3 h 4 min in R43, ECO with its full route 2 h 27 min in R46d), so such a run takes longer than one stop on this machine.
- `check-targets` fails on the final drop's grouper, listed in `signoff/pending` as `utilization_grouper_split`: its utilization is 80.3% of the frozen core (R45, R46d) against the range of 46.5% to 62.0% in `flow/targets.tcl`, which runs from the base's start to its placement density. The final drop's logic synthesizes to 7,798 um2 (68.7%) where the specification's estimate gave about 57%; the attempts to take area out are in runs/r31_final_drop.rst (one compare on the merged range, 510 um2 less but 186 ps short at placement, not kept; hold repair on the scan links, 83% to 81% after the tree) and in the specification (no stored position for the far query, about 1,200 um2). Sign-off passes at that utilization.
- The top's scan shift simulation (`make scan-shift-palisade`, Icarus on the flat netlist) stopped at its former 5,400 s limit on the final drop on a machine loaded with sign-off runs and routes, and passed in 4,900 s when run again with `SCAN_SHIFT_SECONDS=9000` (R39: 4,692 s). Its limit, which only stops a run that hangs, is 9,000 s since commit 80e4444.
- On R33's RTL the final drop's grouper mutant 26 survived; its flip lay in the copy of the split decision for group 3, which no input reaches while candidate 1 hits it, and `+test=threshold` catches the same flip in groups 0 to 2. On R42's RTL 27 of 30 are caught, with 100% line and branch coverage. The new survivor 28 is group 3's copy of one compare, which no input reaches for the same reason, and the bench now catches the same flip in every copy for groups 0 to 2 (runs/r42_final_drop_closure.rst).
- A partition's Liberty view lumps the wire from an output's driver to its pin into the pin's capacitance: for `dr_ready` on R45's grouper the view gives a falling clock-to-output of 659.3 ps at 11.52 fF, where the same session's timing report gives 727.3 ps at the 10 fF port load (runs/r46_final_drop_top.rst). Sign-off at the top reads the views; the project's flat timing reads the netlists and parasitics.
- The ECO's hold swaps (`flow/tcl/eco.tcl`) read the worst setup slack from `sta::worst_slack_cmd`, which read -1,104.9 ps after a swap on the final drop's top where the paths read +12.94 ps, so they can refuse every swap. The top's hold-margin stage reads the paths; `eco.tcl` keeps its reading, since any change to it reruns every level's ECO, the final drop's grouper's full route among them.
- The port budgets count from the register nearest the mean clock arrival, which the flow and sign-off can pick differently (3.4 ps apart at FF on the final drop's top); the top's hold-margin stage covers it for the final drop, and the base's top held by 4.03 ps at sign-off.
- The banks' stages are shared by both trees, and the synthesis stage's command holds the tree's absolute path, so a make in the other tree builds `build/match_bank/1_synth.odb` again (about a minute, the same bytes, and nothing after it is rebuilt). Under `make signoff` that synthesis runs beside the bank's sign-off run, which reads `build/match_bank/1_synth.v` as its synthesized netlist; the stage replaces that file with `cp`, by a copy whose source paths differ (R55).
- The base's top carries the delay buffer on the grouper's feed that the balancing step's fault gave it (`clkbuf_delay_u_grouper_02991`, about 21 ps), since the base stays as it was signed off; its insertion, 383.7 ps, meets the limit with it.
- Two mutants survive that no bench run can catch, the bank's 5 (a write enable held high on hit lookups, whose word no holding lookup reads) and the top's 1 (a read enable held high, whose data is taken only with its valid). The reasoning and the hand-made runs are in runs/r51_bank_top_mutants.rst. Sign-off's equivalence step does not settle them, since it treats the macros as black boxes.
- The base grouper's hold at FF is +0.86 ps and the top's skew margin 5.9 ps. Sign-off runs in `build/split` read the lock check as N/A, since that tree has no lock beside it; its limits files are the base tree's own, linked.

The final drop builds in `build/split` with `make split-TARGET` (for example `make split-place-grouper`), and `make compare-revisions` compares the two revisions' pins and port budgets. On the finished abstracts of both revisions (base R47 rebuild, final drop R46d and the shared banks) it finds the pins, outlines, obstructions and budgets identical (runs/excerpts/compare_revisions_r47.txt).
