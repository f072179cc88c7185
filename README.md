# Matara-EGE

Matara-EGE is the embedding ID deduplication and gather engine of a recommendation training accelerator, in ASAP7 at 1.0 GHz. Each cycle it takes up to four 64-bit embedding IDs, hashes each to one of four shards, and returns on the same lane, exactly 11 cycles later, the slot that the ID holds in its shard's two-way cuckoo table, allocating a new slot and asking the HBM controller for the row when the ID is new. In the backward pass it adds BF16 gradient beats into FP32 accumulators per slot. The top level, `ege_top`, holds the spine logic in a central trunk and four placements (R0, MX, MY, R180) of one hardened partition, `ege_shard`, with six `fakeram_256x128` macros each.

![ege_top after routing, release_13: four partitions around the trunk, metal M2 to M7](runs/pictures/ege_top_route.png)

The routed assembled top of release_13 (commit ced7604), drawn by `scripts/gds_picture.py` from its merged GDS. The routed partition alone is in `runs/pictures/ege_shard_route.png`.

## Status
The design is not signed off. In the newest release, release_13, two items stay open: the lookup latency of 11 cycles against at most 10, under its pending row, and two M2 spacing markers that detailed route left against a partition's edge. Every other sign-off check at both levels passes, and so do the project's own release steps. The flow has since changed its global route so that the top routes with no marker, which sign-off's routing check confirmed on a scratch build of commit 144f4af, but no release has run with it yet. The routing pending row is therefore removed. The correlation check, last run on release_11, fails.

The newest release run is release_13 (run record release_13). It ran on release_12's clone, advanced to commit ced7604, with a copy of release_12's build folder: the stage runner took the partition's layout and the top's stages up to detailed route from release_12, whose inputs were unchanged, and ran the top's routed ECO and every later step again. Before its top sign-off the clone was advanced to b16619c, which adds the longer test=core_reset and documents. Results:

- `ege_shard`: SIGNOFF PASS, 29 checks (setup +10.4 ps, hold +10.7 ps).
- `ege_top`: SIGNOFF OPEN, 27 checks passed, open routing and goals. Setup +8.40 ps and hold +4.33 ps over both modes and every corner, port skew 39.9 ps on `core_clk` at SS, clock-pin slew 52.4 ps at TT, no pin over the slew limit, static drop 1.56% and 1.42%. DRC, LVS, IR, power, gate simulations, the RTL comparison, the mutants, clocks, crossings and the constraint checks pass.
- The project's own release steps on its build: flat timing at both corners in both modes, the spine offset, scan shift and four-state simulations of both levels and the target check (11 targets) pass.

Since release_12, in release_13:

- The top's routed ECO repairs hold to the top's constraints with `grad_valid`'s hold budget 10 ps shorter (`constraints/ege_top_eco.sdc`). Flat timing read 7.8 ps less hold slack than the top alone on `grad_valid[2]` in release_12 and missed by 0.70 ps at FF in shift mode. The ECO added 3 hold buffers, and flat timing now reads +3.09 ps there.
- test=core_reset resets the core at the three edges around the one after LOOKUPS' lower half wraps. It catches the top's mutant 17 (the counters' carry flop left out of the core reset), which had survived every earlier sign-off since release_11.
- test=workload measures `lookup_rate` on 128 IDs in each shard, the specification's uniform IDs, over 10,000 cycles: 3.284.

After release_13, not yet in a release:

- Global route gives a 1 um column beside the west partitions' east edges 0.6 of M2 and M3 (commit 144f4af, run record top_grt_6). Beside that edge the first M3 track has no legal via to M2, and release_12's route ran `bus_center[373]` along it. On release_13's tree the committed stages, run by hand in a scratch build at the flow's thread counts, routed with no violation after the 12th iteration, and the routed ECO's incremental route stayed clean. Sign-off's routing, slack, electrical and parasitics checks on that build passed, with no router violation, setup +9.72 ps and hold +5.23 ps (run top_route_9). The other checks and the release steps have not run on it.
- An M2 keep-out over the first track's via pads, tried in the route stage first, did not help: the router made the same via and shorted it to the keep-out (run record top_route_8).
- The testbench checks, on every transfer, that a counter read ends with no wait state and STATUS shows SNAPSHOT_BUSY 0 from a SNAPSHOT write that ended OKAY until the next fabric reset (commit 9f4fd0e, run record mutants_6). A SNAPSHOT write that answered OKAY before its acknowledgement passed all twelve runs before it and fails all twelve with it; the RTL passes all twelve. The RTL is unchanged, so release_13's layout and figures stand.

Closed:

- Top setup and hold: met in both modes at every corner in release_13's sign-off (+8.40 ps, +4.33 ps).
- Flat timing of the assembled top: met at both corners in both modes in release_13 (worst hold +3.09 ps at FF in shift mode).
- Top port skew: 39.9 ps on `core_clk` at SS in release_12 and release_13 (limit 50 ps), with the tree stage's port window (run record top_cts_9).
- Top slew: no pin over the limit since release_11.
- `ege_shard`: signed off (SIGNOFF PASS, 29 checks) in every release from release_6 to release_13.
- The top's static drop: 1.56% of VDD and 1.42% of VSS in release_13, under the top's 2.0%. With the partition's 0.32% the sums are 1.88% and 1.74% of the 3% per rail.
- The testbench: all twelve runs pass. Coverage is 98.4% of lines and 97.5% of branches at the top, 96.8% and 97.5% at the partition.

Open:

- Lookup latency: an ID taken in cycle t has its result in cycle t + 11, counted as the bus counts its three cycles, against at most 10. Bounding the issue-queue wait at 5 gives 10 cycles but 3.151 lookups a cycle on balanced uniform IDs, under 3.2, and no stage can be removed within the period (review finding C1, run record latency_1).
- Routing, open until a release confirms it: release_13 kept release_12's 2 M2 spacing markers between net `bus_center[373]` and `u_shard1`'s edge in the trunk's north-west corner (review finding L6). The net runs 22 um on the first M3 track beside the edge and drops to M2 at both ends, and the via's M2 pad ends 13 nm from the partition abstract's obstruction. The global-route change above leaves no marker on a scratch build, and the pending row is removed for the release that takes it. A second way out, not tried, is an abstract whose M2 and M3 obstructions stop 80 nm inside the outline, since the partition draws no M2 or M3 within 103 nm of it (run record top_route_8).
- The estimate's correlation with the routed extraction fails `scripts/slack_correlation.py` on release_11: setup WNS -25.5 ps at global route against -43.8 ps routed (18.3 ps apart, limit 15), and a mean difference of 10.2 ps over 1,746 endpoints (limit 10). It was not run on release_12 or release_13.
- Weaknesses seen and not mended: `fetch_data` still shows a request dropped by a core reset in the first cycle of the reset, where the interface gives it no value; and the eight lane gates allowed by the reset-enable check.
- A register swap by threshold voltage for hold, tried inside the routed ECO, read an unexplained worst setup of -1,068 ps in its session and was left out. The ECO's hold margin serves instead.
- The integration notes give release_7's figures.
- The admission logic stands in the trunk's middle, not next to the id pins as the specification places it (review finding L10). The top's worst path is still an `id_data` input into lane 0's shard register.
- Review findings L1 to L10, K6 (reopened) and K9, S6 and S9 (Matara-EGE design review).
- Surviving mutants in release_13's top sign-off: 26 (all), 95 and 102 (control), and 17 in the partition's (`runs/mutants_4.rst`, `runs/mutants_5.rst`). Mutant 26 differs only with `test_mode` at 1 and `scan_en` at 0, for which the specification gives no outcome, 95 is equivalent whatever the modes, and 102 is equivalent in func mode.

Figures in this file come from release_13 (layout of release_12's commit b2a662b up to detailed route, routed ECO on at ced7604, top sign-off at b16619c) unless another run is named; each run and its commit are in `runs/runs.csv`. `runs/signoff.csv` holds release_13's sign-off figures of both levels.

## Targets and measured results
Testbench figures come from the bench runs inside the sign-off runs of release_13, unless another run is named. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV and the requirements' uncertainty; after routing it is sign-off's, on its own extraction. The memory has one typical view, taken with a 10% derate, so its paths, its power and the drop are estimates.

| target | required | measured | source |
|---|---|---|---|
| lookups per cycle, uniform IDs | at least 3.2 | 3.284 on 128 IDs in each shard over 10,000 cycles | bench, test=workload, sign-off run of release_13 (model: 3.293, mean over four balanced pools) |
| lookups per cycle, four shards | 4.0 | 4.000 | bench, test=peak |
| lookup latency | at most 10, fixed | 11 on every lookup, counted as for the bus (miss) | bench, every run |
| row-data bus latency | exactly 3 cycles | 3 | bench, every run |
| gradient rows per cycle, one shard | one per 4 cycles | 0.2500 at ACC_LANES = 4 | bench, test=workload |
| setup and hold, `ege_shard`, routed | met at every corner, both modes | +10.4 ps setup, +10.7 ps hold | sign-off runs of release_6 to release_13 |
| setup and hold, `ege_top`, routed | met at every corner, both modes | +8.40 ps setup (func, SS), +4.33 ps hold (FF) | sign-off run of release_13 |
| clock-pin slew, `ege_shard` | at most 60 ps at the typical corner | 28.0 ps | sign-off run of release_13 |
| port skew, `ege_shard` | within 50 ps of the mean | 24.1 ps | sign-off run of release_13 |
| clocks, `ege_top` (slew, port skew) | as for the partition | clock-pin slew 52.4 ps at TT; port skew 39.9 ps on `core_clk` at SS, 0 of 2,153 port registers over | sign-off run of release_13 |
| utilization, partition | 53% at RTL freeze | 52.98% on the frozen design at 115.182 um (53.07% placed, 54.50% final) | target check of release_13 |
| utilization, trunk | 58% at RTL freeze | 54.38% on the frozen design at 44.280 um (59.93% placed, 63.87% final) | target check of release_13 |
| SLVT share of cells | at most 25% | partition 11.26%, top 14.03% | target check of release_13 |
| die area, goals of the limits | top at most 120,690 um2, partition at most 22,889 um2 | top 120,690 um2 (274.644 x 439.440 um); partition 22,889 um2 (115.182 x 198.720 um) | sign-off runs of release_13 |
| die aspect ratio | 1.6:1 | 1.600:1 (274.644 x 439.440 um) | run top_place_8 |
| channels between partitions | at most 12 um | 9.96 um | flow settings |
| routing layers | partition M1 to M6, top M1 to M7 | partition M2 to M6, top M2 to M7 | runs shard_signoff_6, top_route_3 |
| static IR drop | 3% per rail, 2.0% top and 1.0% partition | partition 0.319% of VDD and 0.324% of VSS; top 1.562% and 1.415%; summed 1.881% and 1.739% | sign-off runs of release_13 |
| DRC, LVS, routing, antennas | clean | partition clean (ASAP7: no class beyond a stock block's; no antenna rules); top: DRC and LVS clean, 2 router markers on M2 at `u_shard1`'s edge (miss); no router violation on the scratch build of 144f4af | sign-off runs of release_13; run top_route_9 |
| flat timing, both modes, four placements | met | met at SS (func setup +9.40 ps, hold +28.55 ps; shift hold +29.94 ps) and at FF (func hold +4.33 ps, shift hold +3.09 ps); every partition boundary path met | release_13, release step |
| coverage, lines and branches | 90% | top 98.4% / 97.5%, partition 96.8% / 97.5% | sign-off runs of release_13 |

## Tools
The project needs the machine's `signoff` command, which is its sign-off: only a run that ends in SIGNOFF PASS is signed off. The flow also needs OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), `openroad`, `yosys` with `read_slang`, `verilator`, `klayout` and Python 3. `make model` installs Debian's `rumur`. CI (`.ci/run`) installs what it needs from Debian and PyPI and then runs the test command below.

## Test command

    make ci

It runs the lock check, the testbench, the mutants and coverage through `signoff` at the top (the goals wait for the whole sign-off runs, because the limits' die-area goal is measured on the layout) and coverage at the partition, the model's tests, the partition's flow through placement with its floorplan and scan check, the early sign-off of the placed partition, the partition's abstract, the top's synthesis and the early sign-off of the synthesized top. It also runs the reset-enable check on the RTL, the routed ECO's DRT-1231 retry on stand-in commands, and the stages' check for unconstrained endpoints on the placed partition, with its constraints and without the scan outputs' output delays. The last line is `ci: N passed, M failed`. A CI run on a clean clone at commit 9f4fd0e gave 13 passed, 0 failed, in 31 minutes on an otherwise idle machine; its sign-off mutant check caught 29 of 30 and 18 of 20, with the survivors 26, 95 and 102 of release_13.

`make signoff` is the release run: it builds both levels to GDS, runs `signoff run` on both configurations in both modes, and then the project's own scripts (flat timing at both corners, scan shift and four-state simulations of both levels, and the targets that sign-off does not measure). It takes hours and runs outside CI.

### Hand-off views

    make views RUN=release_13

It writes the views that chip integration takes, for `ege_top` and `ege_shard`, into `build/views/` from a finished release build: both levels' `6_final.odb`, `6_final.v` and `6_final.gds`, the top's `6_final.spef`, the partition's abstract (`build/ege_shard/abstract/`) and sign-off's extraction in `build/signoff/LEVEL/parasitics/`. Nothing is rebuilt, and a missing input stops the rule before it writes anything. The folder receives each level's merged GDS, LEF abstract, Liberty at the slow, typical and fast corners, final netlist and netlist with supply pins, SPEF of SS, TT and FF, and the SDC of modes func and shift, with `MANIFEST` naming the commit and the run (`RUN`, `unnamed` by default) of every file. `make signoff` ends with this step. The views are not committed. What each view holds is given in the integration notes (Matara-EGE integration notes, section Hand-off views).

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
| `scripts/` | stage runner, floorplan derivation and check, the own checks (flat timing, scan shift, four-state reset, targets), power by cell class, wire capacitance per layer fitted to an extraction, the top's supply feed points, pin plan and budget generators, pictures, CI and release steps |
| `mk/` | make targets of the gate-level simulations |
| `tests/fixtures/` | generators of broken inputs on which each own check is seen to fail |
| `doc/` | specification, interface, model, design review, integration notes, pin plan, partition timing budgets |
| `runs/` | table of runs, run records and layout pictures |

`build/` holds every built file and is not committed. `flow/*/sizes.tcl`, `designs/*.json`, `signoff/ege_top.power.toml`, `doc/pin_plan.rst` and `doc/timing_budgets.rst` are generated by the scripts named in their first line or in this table.
