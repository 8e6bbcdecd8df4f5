# Palisade-SVM

Palisade-SVM is the shadow visibility merger that sits behind the depth resolve in each shader array.
It takes one 2x2 quad a cycle, groups samples by primitive and 4x4 coarse block, sends one shadow query per group to the ray unit, scatters the returned hit masks into per-block visibility, and releases finished blocks to shading in raster order.
It is built on ASAP7 at 1.1 GHz in three levels: the `palisade` top, one `grouper` partition and four copies of the `match_bank` partition, with 12 SRAM macros.

![Routed top level: partitions, keep-out and the top's own cells, filler left out (run R28)](runs/palisade_final.png)

The design is **not signed off**. The base revision's partitions were rebuilt with clock trees in SLVT and the fix of review finding B1 (runs R25 to R27, runs/r25_closure.rst). Both partitions give SIGNOFF PASS (R27). The top was rebuilt on them (R28): flat timing passes in both modes at SS and FF, and clock insertion passes at 386.1 ps, but its skew misses at 129.1 ps against 60 ps, and its R28 sign-off passes every group but `clocks`, on one register's clock slew (119.9 ps at TT against 60), listed in `signoff/pending`. A single `make signoff` from a clean checkout in one go has not been made: R26 stopped at the top's placement, and R27 continued it after a fix.

## Targets and results

Figures come from the runs named, listed in runs/runs.rst. Timing is from `signoff` (extracted parasitics, 5% OCV, 27 ps setup and 8 ps hold uncertainty) unless marked as the flow's. The SRAMs have a typical view only, so figures through them are estimates.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 909 ps | bank +3.07 ps, grouper +16.67 ps, top +33.7 ps | R27, R28 |
| hold | 8 ps uncertainty, all corners | bank +9.19 ps, grouper +0.86 ps, top +6.08 ps | R27, R28 |
| flat timing across the hierarchy | func and shift, SS and FF | all four pass; func SS +3.12 ps, func FF hold +9.19 ps | `make flat-timing` on R28 |
| scan shift clock | 10 ns, asynchronous | shift mode passes at every level | R19, R24 |
| I/O budgets | depth resolve 365 ps, ray unit 500 ps, shading 410 ps | in the top SDC, met | R24 |
| SLVT cells | at most 35% | grouper 13.7%, bank 20.4%, top 20.3% | `make check-targets` on R27, R24 |
| outlines | square top, grouper 2:1 west, square banks | top 281.34 um square, grouper 77.49 x 152.82 um, bank 83.862 x 83.97 um | doc/spec.rst, RTL freeze |
| starting utilization | grouper 47%, bank 51% | 47.0% and 51% at freeze; the bank starts at 54.6% in its frozen core after the B1 fix; 58.6% and 61.0% when finished | R27 |
| top channels | at most 12 um | 11.77 to 11.93 um | R24 |
| routing layers | partitions M6, top M7 | signoff `routing` passes at every level | R19, R24 |
| pin sides | depth resolve west, ray unit north, shading east | `make check-targets` passes at every level | R19, R24 |
| keep-out | 30 x 30 um, no cells, no routing below M5 | 0 instances and 0 shapes below M5 | R24 |
| static IR drop | 1.5% per rail and level | grouper 0.30%, bank 0.76%, top 1.14% (R24) | R19, R24 |
| clock skew | project limits: partitions 40 ps, top 60 ps | grouper 36.3 ps and bank 28.1 ps pass; top 129.1 ps misses (55.4 ps in R24) | `make check-targets` on R27, R28 |
| clock insertion | project limits: partitions 300 ps, top 400 ps | grouper 276.5 ps, bank 180.5 ps and top 386.1 ps pass (top 489.5 ps in R24) | `make check-targets` on R27, R28 |
| link rate | `quad_rate_pct` at least 99 | 99.89 | bench `+test=workload` |
| hit to shading | `hit_to_word_cycles` at most 9 | 7 | bench `+test=latency` |
| size | grouper 22,000, bank 18,500, top 10,000 cells (first estimate; planned size now about 128,400 at synthesis, doc/spec.rst) | 38,264, 22,097, 9,704 at synthesis (45,981, 23,365 and 13,068 when finished) | R27, R24 |

## Test command

```
make ci
```

`.ci/run` calls it. It runs `signoff run --only lock,design,bench,mutants,coverage` on every level of the base revision and on the final drop's `grouper` and `palisade` (`-D revision=split`; the bank is the same in both), the flow of `grouper` and `match_bank` through detailed placement with `scripts/flow_checks.tcl` (unmatched constraints, unconstrained endpoints, illegal macros, floating supplies), the floorplan and scan check `scripts/check_floorplan.tcl`, each check once more on a deliberately bad input, the top's synthesis on the partitions' placed views, and `signoff run --early` on every level.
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
- The flow to GDS for every level, with scan chains stitched by location at every level (the top's own flops on chain 7), a clock tree per level, an ECO stage on each routed database that swaps thresholds on the database itself and routes again only what it must, and views written from the routed partitions one corner a session.
- The top's clock tree with branch buffers moved to their loads and each partition balanced on M7's wire figures, its grid at half pitch for the partitions' 136 mW, and a 290 ps transition limit on the partitions' pins.
- Full sign-off runs of every level (R19 to R24), flat timing, scan shift, four-state runs and target checks.

Landed in R25 to R27:

- Clock gates and tree buffers of the partitions in SLVT; the top's clock multiplexer at the channel crossing, with buffers beside the clock port and each partition's clock pin (flow/palisade/cts.tcl).
- Case analysis on the base revision's 28 constant depth-split pins (flow/sdc/palisade_base.sdc), chosen by the sign-off configuration's `revision` variable.
- Finding B1 fixed in the bank (exact query counts, records beyond 31 in flight marked and their hits dropped), with `+test=saturate_reuse`.
- The grouper's mutants at 26 of 30 with its own port-level bench (tb/grouper_tb.sv). The command does not count that bench at a release, where the top-level bench alone gives 25 of 30.
- The final drop's rule in doc/spec.rst and doc/interface.rst, its Murphi model and its design review (D1 to D4). Its RTL and bench exist as work in progress outside the repository and are not landed, because the base netlist did not yet come out byte-identical with the revision-aware RTL.

Open:

- The top's clock skew of 129.1 ps and one register's clock slew of 119.9 ps (R28, `signoff/pending`), and the top's scan shift simulation on R28.
- One `make signoff` from a clean checkout in one go.
- At a release the grouper's mutants stand at 25 of 30 on the top-level bench (runs/r25_grouper_mutants.rst).
