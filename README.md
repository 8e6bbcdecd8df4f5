# Palisade-SVM

Palisade-SVM is the shadow visibility merger that sits behind the depth resolve in each shader array.
It takes one 2x2 quad a cycle, groups samples by primitive and 4x4 coarse block, sends one shadow query per group to the ray unit, scatters the returned hit masks into per-block visibility, and releases finished blocks to shading in raster order.
It is built on ASAP7 at 1.1 GHz in three levels: the `palisade` top, one `grouper` partition and four copies of the `match_bank` partition, with 12 SRAM macros.

![Routed top level (run R18)](runs/palisade_final.png)

The design is **not signed off**. Every level has been taken to GDS in the committed flow and through a full `signoff run` in both modes at SS, TT and FF (runs R15 to R18, runs/r15_first_full_pass.rst).
The match bank gives SIGNOFF PASS (R15). The grouper's run (R16) failed on three open nets and three output slews. The ECO stage was changed to mend both, but its incremental route on the grouper ended at 1,103 markers, so the grouper stays at R16 and a full detailed route from the guides is the next attempt. The top's run (R18) failed on V6 spacing in its grid, 2 ps of setup at a shading port, and its partitions' own results; the fixes are committed but not yet run. The RTL is frozen at commit f1f2c6f (doc/spec.rst, RTL freeze).

## Targets and results

Figures come from the runs named, listed in runs/runs.rst. Timing is from `signoff` (extracted parasitics, 5% OCV, 27 ps setup and 8 ps hold uncertainty) unless marked as the flow's. The SRAMs have a typical view only, so figures through them are estimates.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 909 ps | bank +3.95 ps setup (SIGNOFF PASS); grouper +8.2 ps (R16, with three open nets); top -2.0 ps | R15, R16, R18 |
| hold | 8 ps uncertainty, all corners | bank +8.8 ps, grouper +3.3 ps, top passes | R15, R16, R18 |
| scan shift clock | 10 ns, asynchronous | shift mode passes at every level | R15, R16, R18 |
| I/O budgets | depth resolve 365 ps, ray unit 500 ps, shading 410 ps | in the top SDC; the top misses 2.0 ps at `shd_ready` | R18 |
| SLVT cells | at most 35% | grouper 11.4%, bank 17.2%, top 21.9% | `make check-targets` on R16, R15, R18 |
| outlines | square top, grouper 2:1 west, square banks | top 281.34 um square, grouper 77.49 x 152.82 um, bank 83.862 x 83.97 um | doc/spec.rst, RTL freeze |
| starting utilization | grouper 47%, bank 51% | set at floorplan; 59.4% and 56.9% when finished | R16, R15 |
| top channels | at most 12 um | 11.77 to 11.93 um | R18 |
| routing layers | partitions M6, top M7 | signoff `routing` passes at the bank and the top | R15, R18 |
| pin sides | depth resolve west, ray unit north, shading east | `make check-targets` passes at every level | R15, R16, R18 |
| keep-out | 30 x 30 um, no cells, no routing below M5 | 0 instances and 0 shapes below M5 | R18 |
| static IR drop | under 3% per rail, 1.5% per level | signoff `ir` passes at every level (bank 0.76%) | R15, R16, R18 |
| clock skew and insertion | project limits in doc/spec.rst | bank 32.7 and 207 ps pass; grouper 42.5 and 333 ps, top 105 and 557 ps miss | `make check-targets` |
| link rate | `quad_rate_pct` at least 99 | 99.89 | bench `+test=workload` |
| hit to shading | `hit_to_word_cycles` at most 9 | 7 | bench `+test=latency` |
| size | grouper 22,000, bank 18,500, top 10,000 cells | 38,264, 20,117, 9,594 at synthesis (47,128, 21,369 and 12,065 when finished) | R16, R15, R18 |

## Test command

```
make ci
```

`.ci/run` calls it. It runs `signoff run --only lock,design,bench,mutants,coverage` on every level, the flow of `grouper` and `match_bank` through detailed placement with `scripts/flow_checks.tcl` (unmatched constraints, unconstrained endpoints, illegal macros, floating supplies), the floorplan and scan check `scripts/check_floorplan.tcl`, each check once more on a deliberately bad input, the top's synthesis on the partitions' placed views, and `signoff run --early` on every level.
It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds every level from a clean checkout to GDS (partitions, their views, then the top), runs `signoff run` on each level, and then the project's own checks, which `signoff` does not make:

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
- Full RTL of all three levels, frozen at commit f1f2c6f, the reference model and the self-checking bench with twelve runs, which pass at every level.
- The flow to GDS for every level, with scan chains stitched by location at every level (the top's own flops on chain 7), a clock tree per level with the top balanced against its partitions' own trees, an ECO stage on each routed database, and views written from the routed partitions one corner a session.
- Full sign-off runs of every level (R15 to R18), and the project's own checks above.

Open, each also listed in `signoff/pending`:

- The grouper's rerun after its ECO fix, and the top's rerun with the grid via pitch and the larger flow uncertainty, each with its sign-off run.
- Clock skew and insertion limits at the grouper and the top; flat timing misses 11 ps at SS in func mode on R18.
- Grouper mutants 25 of 30 (83%, against 85%); the survivors and why a port cannot show them are in `signoff/pending`.
- The depth-split fields are constants in the base revision, so 52 top-level endpoints have no clocked path.
- Review finding B1 (stale bits after a saturated block), recorded in doc/design_review.rst.
- The locked size figures (`cells` 44,000, 37,000 and 20,000) are twice the requirements' estimates of 22,000, 18,500 and 10,000.
