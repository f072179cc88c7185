# Matara-EGE

Matara-EGE is the embedding ID deduplication and gather engine of a recommendation training accelerator, in ASAP7 at 1.0 GHz. Each cycle it takes up to four 64-bit embedding IDs, hashes each to one of four shards, and returns on the same lane, exactly 11 cycles later, the slot that the ID holds in its shard's two-way cuckoo table, allocating a new slot and asking the HBM controller for the row when the ID is new. In the backward pass it adds BF16 gradient beats into FP32 accumulators per slot. The top level, `ege_top`, holds the spine logic in a central trunk and four placements (R0, MX, MY, R180) of one hardened partition, `ege_shard`, with six `fakeram_256x128` macros each.

![ege_top after routing, release_11: four partitions around the trunk, metal M2 to M7](runs/pictures/ege_top_route.png)

The routed assembled top of release_11 (commit 9113548), drawn by `scripts/gds_picture.py` from its merged GDS. The routed partition alone is in `runs/pictures/ege_shard_route.png`.

## Status
The design is not signed off. The newest release run is release_11 (on a replaced machine, every build started empty: the partition's layout from a clean clone of b718cc4, then `make signoff` after the clone was advanced to 3b6a07a, and to 9113548 before the top's global route; run record release_11). It holds every change listed below. It was still running when this session had to land. Its partition passed sign-off (SIGNOFF PASS, 29 checks). Its top was routed with no marker left after the routed ECO, and its sign-off had reported the following at landing: setup met in both modes at every corner, hold missed by 0.062 ps at FF on one scan path (34 of 36 slack items), and no pin over the slew limit. Routing had no marker, and DRC, IR, LVS, power, the RTL comparison, the mutants and the gate simulations passed. The pending rows for slew and routing, under which nothing failed, are removed. Clocks and the goals had not reported. A register swap met that hold miss by hand in trial top_eco_6 (sign-off slack 36 of 36); it is not yet a step of the flow. Flat timing, run by hand on its build, passes at SS in both modes and at FF in shift mode, and misses func hold at FF on the same path by 0.06 ps. Top figures below name the release they come from. Release_9's sign-off figures stay in `runs/signoff.csv`, because no later top sign-off has been recorded whole.

Since release_10, in release_11:

- Repairs at the ports and registers, each with a testbench check that failed on the RTL before it:
  - `res_data` is 0 on every lane without a result, also in the first cycle of a core reset (test=core_reset);
  - INSERT_FAIL and PARITY_ERROR stay clear for two more edges after `clear_start`, so that a drop of the discarded table no longer sets INSERT_FAIL after a clear (test=clear);
  - STATUS reads CLEAR_BUSY 1 whenever it reads CORE_RESET 1 (test=core_reset);
  - a counter read that waits for a snapshot cut short by a fabric reset ends with OKAY when a core reset meets it (test=fabric_reset);
  - the config, window and snapshot clock gates and the counters take a copy of the core reset that changes only at a `core_clk` edge, so that a snapshot is copied whole or not at all. A structural check (`scripts/reset_enables.py`, CI step `reset_enables`) fails on any clock-gate enable, or enable of a register without reset, on a path from `core_rst_n`. It allows the eight ID and gradient lane gates, whose enables carry `id_ready` and `grad_ready` and whose registers are read only behind valid flops that the reset clears.
- Lookup latency counted in port cycles, as the row-data bus is counted: 11 cycles, a miss (see Open).
- Flow: every stage from placement to the final stage of both levels stops on an unconstrained endpoint, read with `scan_en` and `test_mode` held low as the functional mode holds them (CI test `stage_check_constrained`). The flow's SDC gives `core_rst_n` a launching clock, which the fabric synchronizer's first stage needed for that check. The flow's hold budget is 20 ps shorter on `fetch_credit` as on `bus_in`, for flat timing's earlier reference (run record top_grt_5). The global route stage repairs slew once more after its timing repair, and the routed ECO buffers a net that its flavour swap leaves over the slew limit (run record top_grt_5). The tree stage's split of the clock gates' test-enable nets and its port window (run records top_cts_8 and top_cts_9) are in a release for the first time.
- Documents: the interface and the specification state the fetch pointer's rate, the latencies in port cycles, the counters after a cut snapshot, when a CTRL write takes effect, ERROR without wait states, the ERROR that ends a SNAPSHOT, the clock range and the pool of uniform IDs.

Closed:

- Top slew and routing in release_11's sign-off: no pin over the slew limit after the second slew pass at global route, and no routing marker after the routed ECO's incremental route, which routed away the two north-west markers left by detailed route (run record release_11).
- Flat timing at FF in shift mode: +1.48 ps of hold in release_11 (release_10: -5.95 ps at `fetch_credit[2]`), with the flow's shorter hold budget on `fetch_credit`.
- `ege_shard` at its freeze width of 115.182 um, signed off in release_6 to release_10 (SIGNOFF PASS, 29 checks): setup +10.4 ps, hold +10.7 ps, clock-pin slew 28.0 ps at the typical corner, port skew 24.1 ps, static drop 0.27% on each rail.
- Top setup: met at every corner in both modes in the sign-off of release_10 and of release_11 (final stage +8.56 ps at SS in release_11). Hold was met in release_10 (36 of 36 slack items) and is missed by 0.062 ps in release_11 (see Open).
- At the top in release_10, as far as its sign-off had reported at landing: DRC (with the two-cut power stacks), LVS, IR, power, gate simulations, mutants, the bench, coverage, crossings, equivalence, the RTL comparison, corners, parasitics, grid, structure, design and macros pass. Release_9 passed the goals and the lock.
- The top's static drop with the M8 and M9 grid every 5 um: 1.52% of VDD and 1.35% of VSS in release_9, under the top's 2.0%; with the partition's 0.27% the sums are about 1.79% and 1.62% of the 3% per rail.
- Flat timing at SS in release_10 (run by hand on its build): met in both modes (func setup +6.01 ps, hold +22.83 ps; shift hold +8.06 ps).
- The testbench: all twelve runs pass; coverage 98.3% of lines and 97.4% of branches at the top, 96.8% and 97.5% at the partition.

Open:

- Lookup latency: an ID taken in cycle t has its result in cycle t + 11, counted as the bus counts its three cycles, against at most 10. Bounding the issue-queue wait at 5 gives 10 cycles but 3.151 lookups a cycle on balanced uniform IDs, under 3.2, and no stage can be removed within the period (review finding C1, run record latency_1).
- The lookup rate: test=workload draws one random pool of 512 IDs, not the balanced pool by which the specification now defines uniform IDs. A variant of the test on 128 IDs a shard gave 3.284 lookups a cycle (run record latency_1), but the committed test still measures the random pool.
- Weaknesses seen and not mended: `fetch_data` still shows a request dropped by a core reset in the first cycle of the reset, where the interface gives it no value; the eight lane gates allowed by the reset-enable check; and the counters, flags, seed, kick limit and window registers reset one core edge later than before, through the new copy of the reset, which no port shows.
- Top hold at FF: -0.062 ps on one scan path from `g_issue[1].u_issue_queue.lk_hash[32]` through three hold buffers to the SI pin of `g_issue[0].u_issue_queue.lk_hash[56]`, in sign-off and in flat timing (release_11, pending row). The routed ECO read it at +0.03 ps, under its margin, and added nothing there. Swapping the launching register to RVT met it at +1.29 ps in sign-off's slack check (run record top_eco_6), by hand; a swap step in the routed ECO read an unexplained worst setup of -1,068 ps in its session and was left out.
- Release_11's clocks check (port skew with the port window), the goals, scan shift, four-state, the target check and the views had not run at landing.
- The north-west M2 markers (review finding L6) are still left by detailed route (2 in release_11). The routed ECO's incremental route cleared them in release_11, and they lie against the partition abstract's obstruction, which covers the whole outline on every layer. Release_10's DRC on the merged GDS passed with one of them.
- Top port skew: 62.0 ps on `core_clk` at SS in release_9 (limit 50 ps), 9 port registers over. The port window step (run record top_cts_9) is in release_11, whose clocks check had not run at landing.
- The estimate's correlation with the routed extraction: on release_9 global route and the routed extraction are 2.0 ps apart on WNS (inside 15), but their mean difference over the 1,742 worst setup endpoints is 14.2 ps (outside 10; release_8: 11.1 ps), so `scripts/slack_correlation.py` fails. It has not been run on release_10.
- The integration notes give release_7's figures.
- The admission logic stands in the trunk's middle, not next to the id pins as the specification places it (review finding L10).
- Review findings L1 to L10, K6 (reopened) and K9, S6 and S9 (Matara-EGE design review).
- Surviving mutants: at the top 26 and 95, which no test from the specification can tell apart, and 102, equivalent but not proved within sign-off's 20 s; in the partition 17 (`runs/mutants_4.rst`, `runs/mutants_5.rst`).

Figures in this file come from release_11 (commit 9113548), release_10 (commit 7d7aafa) or release_9 (commit e98beed, resumed at e2f577c) where they are named, and otherwise from release_8 (commit 89be0be); each run and its commit are in `runs/runs.csv`. `runs/signoff.csv` holds release_9's sign-off figures of the top and release_11's of the partition.

## Targets and measured results
Testbench figures come from the bench runs inside the partition's sign-off runs of release_6 to release_8, which gave the same figures. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV and the requirements' uncertainty; after routing it is sign-off's, on its own extraction. The memory has one typical view, taken with a 10% derate, so its paths, its power and the drop are estimates.

| target | required | measured | source |
|---|---|---|---|
| lookups per cycle, uniform IDs | at least 3.2 | 3.288 on one random pool of 512 IDs, not balanced over the shards | bench, test=workload (model: 3.271, mean over four such pools) |
| lookups per cycle, four shards | 4.0 | 4.000 | bench, test=peak |
| lookup latency | at most 10, fixed | 11 on every lookup, counted as for the bus (miss) | bench, every run |
| row-data bus latency | exactly 3 cycles | 3 | bench, every run |
| gradient rows per cycle, one shard | one per 4 cycles | 0.2500 at ACC_LANES = 4 | bench, test=workload |
| setup and hold, `ege_shard`, routed | met at every corner, both modes | +10.4 ps setup, +10.7 ps hold | sign-off runs of release_6 to release_8 |
| setup and hold, `ege_top`, routed | met at every corner, both modes | setup met; hold -0.062 ps at FF on one scan path (miss; met at +1.29 ps by a register swap by hand, run record top_eco_6) | sign-off run of release_11 (reported at landing) |
| clock-pin slew, `ege_shard` | at most 60 ps at the typical corner | 28.0 ps | sign-off run of release_6 |
| port skew, `ege_shard` | within 50 ps of the mean | 24.1 ps | sign-off run of release_6 |
| clocks, `ege_top` (slew, port skew) | as for the partition | clock-pin slew within the limit; port skew 62.0 ps on `core_clk` at SS on 9 port registers (miss; release_8: 42.7 ps); partition clock pins within 7.7 ps of their mean at SS and 7.1 ps at FF | sign-off run and target check of release_9 |
| utilization, partition | 53% at RTL freeze | 52.98% on the frozen design at 115.182 um (53.07% placed, 54.50% final) | target check of release_9 |
| utilization, trunk | 58% at RTL freeze | 54.20% on the frozen design at 44.280 um (60.20% placed, 64.98% final) | target check of release_9 |
| SLVT share of cells | at most 25% | partition 11.26%, top 13.82% | target check of release_9 |
| die area, goals of the limits | top at most 120,690 um2, partition at most 22,889 um2 | top 120,690 um2 (274.644 x 439.440 um); partition 22,889 um2 (115.182 x 198.720 um) | sign-off runs of release_5 and shard_signoff_7 |
| die aspect ratio | 1.6:1 | 1.600:1 (274.644 x 439.440 um) | run top_place_8 |
| channels between partitions | at most 12 um | 9.96 um | flow settings |
| routing layers | partition M1 to M6, top M1 to M7 | partition M2 to M6, top M2 to M7 | runs shard_signoff_6, top_route_3 |
| static IR drop | 3% per rail, 2.0% top and 1.0% partition | partition 0.273% and 0.270%; top 1.525% and 1.346%; summed 1.797% of VDD and 1.616% of VSS | sign-off runs and target check of release_9 |
| DRC, LVS, routing, antennas | clean | partition clean (ASAP7: no class beyond a stock block's; no antenna rules); top: DRC and LVS clean and no routing marker in release_11 | sign-off run of release_11 |
| flat timing, both modes, four placements | met | SS met in both modes (func setup +8.56 ps, hold +11.92 ps; shift hold +18.53 ps); FF: shift met (hold +1.48 ps), func hold -0.06 ps on the path of the sign-off miss (miss); every partition boundary path met | release_11, run by hand on its build |
| coverage, lines and branches | 90% | top 98.3% / 97.4%, partition 96.8% / 97.5% | `runs/coverage_1.rst` |

## Tools
The project needs the machine's `signoff` command, which is its sign-off: only a run that ends in SIGNOFF PASS is signed off. The flow also needs OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), `openroad`, `yosys` with `read_slang`, `verilator`, `klayout` and Python 3. `make model` installs Debian's `rumur`. CI (`.ci/run`) installs what it needs from Debian and PyPI and then runs the test command below.

## Test command

    make ci

It runs the lock check, the testbench, the mutants and coverage through `signoff` at the top (the goals wait for the whole sign-off runs, because the limits' die-area goal is measured on the layout) and coverage at the partition, the model's tests, the partition's flow through placement with its floorplan and scan check, the early sign-off of the placed partition, the partition's abstract, the top's synthesis and the early sign-off of the synthesized top. It also runs the reset-enable check on the RTL, the routed ECO's DRT-1231 retry on stand-in commands, and the stages' check for unconstrained endpoints on the placed partition, with its constraints and without the scan outputs' output delays. The last line is `ci: N passed, M failed`. A CI run on a clean clone at commit 3b6a07a gave 13 passed, 0 failed, in about 22 minutes on a machine busy with a release run.

`make signoff` is the release run: it builds both levels to GDS, runs `signoff run` on both configurations in both modes, and then the project's own scripts (flat timing at both corners, scan shift and four-state simulations of both levels, and the targets that sign-off does not measure). It takes hours and runs outside CI.

### Hand-off views

    make views RUN=release_9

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
