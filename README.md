# Matara-EGE

Matara-EGE is the embedding ID deduplication and gather engine of a recommendation training accelerator, in ASAP7 at 1.0 GHz. Each cycle it takes up to four 64-bit embedding IDs, hashes each to one of four shards, and returns on the same lane, exactly ten cycles later, the slot that the ID holds in its shard's two-way cuckoo table, allocating a new slot and asking the HBM controller for the row when the ID is new. In the backward pass it adds BF16 gradient beats into FP32 accumulators per slot. The top level, `ege_top`, holds the spine logic in a central trunk and four placements (R0, MX, MY, R180) of one hardened partition, `ege_shard`, with six `fakeram_256x128` macros each.

![ege_shard after routing, metal M2 to M7](runs/pictures/ege_shard_route.png)

The routed partition is shown above; the placed top and partition are in `runs/pictures/ege_top_place.png` and `runs/pictures/ege_shard_place.png`.

## Status
The RTL is frozen at commit ac1c89c (Matara-EGE specification, section RTL freeze and die outline). The partition has been taken through the whole flow: synthesis, floorplan, placement with scan chains stitched by location, clock tree, global and detailed routing, a timing ECO on the extracted routed database, extraction, its abstract (LEF and one Liberty view per corner, each written in a session of its own) and GDS. The top has been taken through placement and its clock tree, and its global route stops with congestion. The design is not signed off.

Closed in this state:

- `ege_shard` routes without overflow or router violations, and its whole sign-off run in both modes ends SIGNOFF OPEN: 27 checks pass and the one miss, the clock-pin slew at the typical corner, stands in `signoff/pending` (run shard_signoff_4). Setup and hold are met at every corner, the static drop is within the partition's 1.0%, and DRC and LVS as far as the kit allows pass.
- The testbench: all twelve runs pass on the RTL; coverage is 98.3% of lines and 97.4% of branches at the top and 96.8% and 97.5% at the partition, in CI; mutants 28 of 30 killed (`runs/mutants_2.rst`).
- The project's own checks: gate-level scan shift through all 4 and 21 chains and a four-state reset simulation pass on the placed netlists of both levels and on the partition's routed one (`runs/gate_sims_1.rst`), and each fails on its fixture's broken netlist.
- The pin plan (Matara-EGE pin plan) and the partition budgets measured on both sides of the placed design (Matara-EGE partition timing budgets).

Open:

- The top's layout stops at global route: after its clock tree, thirty congestion iterations left 310 gcells of overflow, 258 of them on M6 at the inner edges of the partitions' strips (run top_route_1), so the top has no detailed route, GDS or sign-off run yet, and `make signoff` cannot pass. Before the tree the same placement fitted with 9 (run top_groute_2).
- The top's clock tree. The stock tree builder spreads the top's registers from about 220 to 880 ps (runs top_cts_1 and top_cts_2), because each clock gate is an ICGx1 beside its enable logic driving a long wire into a subtree spread over the trunk, and the trunk from the south pin to the north end has some 450 ps of buffers. The top was therefore sent on to routing without timing repair for this first pass. Moving each gate to its registers and giving it an ICGx4 took the latest register from 884 to 797 ps in a trial, which is not enough; the gated register groups need to be placed together or their gates cloned by cluster.
- The partition's clock-pin slew at the typical corner: 65.7 ps on 4 of 3,322 pins against 60 ps, with leaf clusters of at most 12 registers within 40 um (run shard_signoff_4). Three tree settings have missed it (67.8 ps on 9 pins with the builder's own clusters, 137 ps on 23 with 30 um clusters); a leaf buffer of a gated group in the accumulator drives a long wire.
- `make signoff` has not run from a clean checkout. The partition's sign-off figures come from a run on this session's build (shard_signoff_4), and `runs/signoff.csv` holds only the partition's rows.
- Flat timing of the assembled top on extracted parasitics, the gate simulations of the routed top and the target check need the routed top and have not run on it.
- Four surviving mutants: 22, 26 and 95, which no test written from the specification can tell apart, and 102, which is equivalent but whose proof did not finish (`runs/mutants_2.rst`).

Figures in this file come from commit 4f9c563 (the partition's layout and sign-off run) and commit 6a76e76 (the top's layout) unless a row names another run; each run and its commit are in `runs/runs.csv`.

## Targets and measured results
Testbench figures come from the bench runs inside sign-off run shard_signoff_4. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV and the requirements' uncertainty; after routing it is sign-off's, on its own extraction. The memory has one typical view, taken with a 10% derate, so its paths, its power and the drop are estimates.

| target | required | measured | source |
|---|---|---|---|
| lookups per cycle, uniform IDs | at least 3.2 | 3.288 | bench, test=workload (model: 3.271) |
| lookups per cycle, four shards | 4.0 | 4.000 | bench, test=peak |
| lookup latency | at most 10, fixed | 10 on every lookup | bench, every run |
| row-data bus latency | exactly 3 cycles | 3 | bench, every run |
| gradient rows per cycle, one shard | one per 4 cycles | 0.2500 at ACC_LANES = 4 | bench, test=workload |
| setup and hold, `ege_shard`, routed | met at every corner, both modes | +12.3 ps setup, +9.7 ps hold | run shard_signoff_4 |
| setup, `ege_top` | met | -0.8 ps after placement with ideal clocks; not routed | run top_place_8 |
| clock-pin slew, `ege_shard` | at most 60 ps at the typical corner | 65.7 ps on 4 of 3,322 pins (miss) | run shard_signoff_4 |
| port skew, `ege_shard` | within 50 ps of the mean | 40 ps | run shard_signoff_4 |
| utilization, partition | 53% | 53.1% placed | floorplan check of the partition placed at commit 6a76e76 |
| utilization, trunk | 58% | 57.7% placed | floorplan check of run top_place_8 |
| SLVT share of cells | at most 25% | not measured on this build; 11.8% and 10.5% at placement before | runs shard_place_1, top_place_7 |
| die aspect ratio | 1.6:1 | 1.600:1 (274.644 x 439.440 um) | run top_place_8 |
| channels between partitions | at most 12 um | 9.96 um | flow settings |
| routing layers | partition M1 to M6, top M1 to M7 | partition routed on M2 to M6 | run shard_signoff_4 |
| static IR drop | 3% per rail, 2.0% top and 1.0% partition | partition 0.64%; top not measured | run shard_signoff_4 |
| DRC, LVS, routing, antennas | clean | partition clean (ASAP7: no class beyond a stock block's; no antenna rules) | run shard_signoff_4 |
| flat timing, both modes, four placements | met | not run on routed levels | needs the routed top |
| coverage, lines and branches | 90% | top 98.3% / 97.4%, partition 96.8% / 97.5% | `runs/coverage_1.rst` |

## Tools
The project needs the machine's `signoff` command, which is its sign-off: only a run that ends in SIGNOFF PASS is signed off. The flow also needs OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), `openroad`, `yosys` with `read_slang`, `verilator`, `klayout` and Python 3. `make model` installs Debian's `rumur`. CI (`.ci/run`) installs what it needs from Debian and PyPI and then runs the test command below.

## Test command

    make ci

It runs the lock check, the testbench, the goals, the mutants and coverage through `signoff` at the top and coverage at the partition, the model's tests, the partition's flow through placement with its floorplan and scan check, the early sign-off of the placed partition, the partition's abstract, the top's synthesis and the early sign-off of the synthesized top. The last line is `ci: N passed, M failed`. A CI run on a clean clone at commit 1aac992 gave 10 passed, 0 failed, in about 14 minutes.

`make signoff` is the release run: it builds both levels to GDS, runs `signoff run` on both configurations in both modes, and then the project's own scripts (flat timing at both corners, scan shift and four-state simulations of both levels, and the targets that sign-off does not measure). It takes hours and runs outside CI.

## Layout of the repository
| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ege_pkg` holds sizes, depths and the hash |
| `tb/` | the self-checking top-level testbench; `tb/gate/` the gate-level scan shift and reset benches |
| `model/` | Python reference model, its tests and figures, two Murphi models (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis configurations and the openroad stages of both levels |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions, written by `scripts/design_json.py` |
| `scripts/` | stage runner, floorplan derivation and check, the own checks (flat timing, scan shift, four-state reset, targets), the top's supply feed points, pin plan and budget generators, pictures, CI and release steps |
| `mk/` | make targets of the gate-level simulations |
| `tests/fixtures/` | generators of broken inputs on which each own check is seen to fail |
| `doc/` | specification, interface, model, design review, integration notes, pin plan, partition timing budgets |
| `runs/` | table of runs, run records and layout pictures |

`build/` holds every built file and is not committed. `flow/*/sizes.tcl`, `designs/*.json`, `signoff/ege_top.power.toml`, `doc/pin_plan.rst` and `doc/timing_budgets.rst` are generated by the scripts named in their first line or in this table.
