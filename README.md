# Matara-EGE

Matara-EGE is the embedding ID deduplication and gather engine of a recommendation training accelerator, in ASAP7 at 1.0 GHz. Each cycle it takes up to four 64-bit embedding IDs, hashes each to one of four shards, and returns on the same lane, exactly ten cycles later, the slot that the ID holds in its shard's two-way cuckoo table, allocating a new slot and asking the HBM controller for the row when the ID is new. In the backward pass it adds BF16 gradient beats into FP32 accumulators per slot. The top level, `ege_top`, holds the spine logic in a central trunk and four placements (R0, MX, MY, R180) of one hardened partition, `ege_shard`, with six `fakeram_256x128` macros each.

![ege_shard after routing, metal M2 to M7](runs/pictures/ege_shard_route.png)

The routed partition is shown above; the placed top and partition are in `runs/pictures/ege_top_place.png` and `runs/pictures/ege_shard_place.png`.

## Status
The RTL is frozen at commit ac1c89c (Matara-EGE specification, section RTL freeze and die outline). The partition has been taken through the whole flow: synthesis, floorplan, placement with scan chains stitched by location, clock tree, global and detailed routing, a timing ECO on the extracted routed database, extraction, its abstract (LEF and one Liberty view per corner, each written in a session of its own, now with its clock tree in every arc) and GDS. The top has a clock spine with its clock gates copied to the leaves, and routes globally without overflow (run record top_route_2). The design is not signed off.

Closed in this state:

- `ege_shard` routes without overflow or router violations, and with its clock gates copied to the leaves its whole sign-off run in both modes passes every check but one hold endpoint and the comparison with the recorded figures (run shard_signoff_5): the clock-pin slew at the typical corner is 27.8 ps (it had missed 60 ps with three tree settings, 65.7 ps at best in run shard_signoff_4), setup +8.7 ps, port skew 28.8 ps, the static drop 0.64% of the partition's 1.0%, DRC and LVS pass as far as the kit allows. A clean clone at commit 2499232 rebuilt the partition of run shard_signoff_4 to the same netlist and DEF, byte for byte.
- The top's clock tree: a spine from the south pin to the die centre, an H to the partitions' clock pins and a binary tree to eight taps, with every clock gate copied to groups of at most 16 registers; the taps' means lie within 10 ps of each other and the registers within about 60 ps at placement (run record top_cts_3, was 220 to 880 ps). The spine's registers are balanced against the partitions' registers, whose insertion delay (235.3 ps at the slow corner) the partition's views now carry.
- The top's global route: no overflow, after 310 gcells in run top_route_1 (run record top_route_2).
- The testbench: all twelve runs pass on the RTL; coverage is 98.3% of lines and 97.4% of branches at the top and 96.8% and 97.5% at the partition, in CI; mutants 28 of 30 killed (`runs/mutants_2.rst`).
- The project's own checks: gate-level scan shift through all 4 and 21 chains and a four-state reset simulation pass on the placed netlists of both levels and on the partition's routed one (`runs/gate_sims_1.rst`), and each fails on its fixture's broken netlist.
- The pin plan (Matara-EGE pin plan) and the partition budgets measured on both sides of the placed design (Matara-EGE partition timing budgets).

Open:

- The top's timing at its ports. A port's budget counts from a reference register near the mean clock arrival, and the derates act on the whole of both clock paths (about 450 ps at the top), so inputs with a minimum delay of zero needed 11,452 hold buffers, and the ingress paths from `id_data` (the shard hash of the arriving ID before the first register) miss setup by about 157 ps at placement parasitics (run record top_route_2). A lower latency at the top and a register ahead of the hash are the candidates; neither has been tried.
- The top's detailed route, GDS and sign-off run: see the table below for what has run.
- The partition's hold at the fast corner: -0.73 ps on one endpoint (`lk_hash[53]` to `u_lookup.probe_key[53]`, run shard_signoff_5), in `signoff/pending`. The routed stage's swaps for setup used up the hold margin there, and that stage repairs no hold. The run was not recorded with `--record`, so its check of the recorded figures fails too, and `runs/signoff.csv` still holds run shard_signoff_4.
- The top was built on the partition of run shard_signoff_4 (tree 235.3 ps); the partition of run shard_signoff_5 has a tree of 151.9 ps, and the top has not been rebuilt on it. The top's detailed route was stopped unfinished at iteration 20 with 12 violations left after about 105 minutes, to land this state.
- `make signoff` has not run from a clean checkout to its end: a run on a clean clone was stopped at the top's clock tree when the views' missing clock tree was found. `runs/signoff.csv` holds only the partition's rows.
- Flat timing of the assembled top on extracted parasitics, the gate simulations of the routed top and the target check need the routed top.
- Four surviving mutants: 22, 26 and 95, which no test written from the specification can tell apart, and 102, which is equivalent but whose proof did not finish (`runs/mutants_2.rst`).
- From the review of the clock spine (Matara-EGE design review, findings K3, K6, K9, K13): the spine's balance at the fast corner, the gate copies' delay against ungated registers, the untested enables of clock gates held open by `test_mode`, and the power of the gate copies.

Figures in this file come from commit 2d0fe04 (the partition's layout and sign-off run; run shard_signoff_4 at commit 4f9c563 where named) and commit 92b092a (the top's layout) unless a row names another run; each run and its commit are in `runs/runs.csv`.

## Targets and measured results
Testbench figures come from the bench runs inside sign-off run shard_signoff_4. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV and the requirements' uncertainty; after routing it is sign-off's, on its own extraction. The memory has one typical view, taken with a 10% derate, so its paths, its power and the drop are estimates.

| target | required | measured | source |
|---|---|---|---|
| lookups per cycle, uniform IDs | at least 3.2 | 3.288 | bench, test=workload (model: 3.271) |
| lookups per cycle, four shards | 4.0 | 4.000 | bench, test=peak |
| lookup latency | at most 10, fixed | 10 on every lookup | bench, every run |
| row-data bus latency | exactly 3 cycles | 3 | bench, every run |
| gradient rows per cycle, one shard | one per 4 cycles | 0.2500 at ACC_LANES = 4 | bench, test=workload |
| setup and hold, `ege_shard`, routed | met at every corner, both modes | +8.7 ps setup, -0.73 ps hold on one endpoint (miss) | run shard_signoff_5 |
| setup, `ege_top` | met | -157.3 ps after global route, placement parasitics, 28 endpoints in the ingress (miss) | run top_route_2 |
| clock-pin slew, `ege_shard` | at most 60 ps at the typical corner | 27.8 ps | run shard_signoff_5 |
| port skew, `ege_shard` | within 50 ps of the mean | 28.8 ps | run shard_signoff_5 |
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

It runs the lock check, the testbench, the goals, the mutants and coverage through `signoff` at the top and coverage at the partition, the model's tests, the partition's flow through placement with its floorplan and scan check, the early sign-off of the placed partition, the partition's abstract, the top's synthesis and the early sign-off of the synthesized top. The last line is `ci: N passed, M failed`. A CI run on a clean clone at commit 84ff348 gave 10 passed, 0 failed, in about 15 minutes.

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
