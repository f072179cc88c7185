# Matara-EGE

Matara-EGE is the embedding ID deduplication and gather engine of a recommendation training accelerator, in ASAP7 at 1.0 GHz. Each cycle it takes up to four 64-bit embedding IDs, hashes each to one of four shards, and returns on the same lane, exactly ten cycles later, the slot that the ID holds in its shard's two-way cuckoo table, allocating a new slot and asking the HBM controller for the row when the ID is new. In the backward pass it adds BF16 gradient beats into FP32 accumulators per slot. The top level, `ege_top`, holds the spine logic in a central trunk and four placements (R0, MX, MY, R180) of one hardened partition, `ege_shard`, with six `fakeram_256x128` macros each.

![ege_top after routing, release_9: four partitions around the trunk, metal M2 to M7](runs/pictures/ege_top_route.png)

The routed assembled top of release_9 (commit e98beed, resumed at e2f577c), drawn by `scripts/gds_picture.py` from its merged GDS. The routed partition alone is in `runs/pictures/ege_shard_route.png`.

## Status
The design is not signed off. The newest release run is release_9 (`make signoff` on a clean clone of e98beed, resumed at commit e2f577c from its own build after a retry fault in the top's routed ECO stage; run record release_9). Its partition passed sign-off again (SIGNOFF PASS, 29 checks). Its top ended SIGNOFF FAIL with 25 checks passed: setup met at every corner in both modes for the first time (+8.3 ps at SS), and DRC (with the new power stacks), LVS, IR (1.52% and 1.35% with the partitions' load), power and the goals passed, but hold missed by 3.1 ps on 2 endpoints at FF, 17 pins were over the slew limit at FF on one scan-enable net (worst 338.1 ps against 320 ps), port skew on `core_clk` was 62.0 ps at SS on 9 of 2,154 port registers (limit 50 ps), and detailed route left 2 M2 spacing markers. Flat timing passed at SS in both modes and failed at FF on hold (func -3.10 ps on the same bus-station path; shift -13.02 ps from the input `fetch_credit[2]` to its port register). The spine offset at both corners, scan shift and four-state at both levels and the target check (11 of 11) passed; `make views` wrote the hand-off views, and the resumed run ended `signoff: 12 passed, 2 failed` (the top's sign-off and flat timing at FF). A trial of the ECO that now reads its extraction per corner met hold at sign-off (+0.79 ps) on release_9's route (run top_eco_5 in the runs table).

Since release_8, each change with its run record:

- The RTL makes the result store's fill and room and the issue queues' count and room from the registers for every count (review finding L11, commit 676b8d3; in release_9).
- The trunk's rail-to-M7 power stacks have two cuts a layer, 0.096 um apart on the tracks, so that each stack's M3 pad is 0.09 um wide instead of 0.52 um and their cuts clear every via spacing rule of the deck. In release_9 the top's detailed route took 27 minutes of router time at 14 threads and peaked at 13.2 GB, against 51 minutes and 38.2 GB, and no marker against the stacks was left (run records top_pdn_2, release_9).
- The routed ECO swaps the registers at both ends of a path that still misses setup to their SLVT flavour, which keeps footprint and wires: on release_8's route it took setup from -6.55 to +10.48 ps with hold unchanged (run record top_eco_4). In release_9 the gate swaps alone met setup.
- The routed ECO's retry no longer lets a retried attempt's error line stop the stage; release_9's top ECO passed on its second attempt and its stage failed on the first attempt's line.
- A free site beside the trunk's endcaps was tried against the M2 markers at `u_shard1`'s edge and did not remove them (run record top_route_7); it is not in the flow.

Closed:

- `ege_shard` at its freeze width of 115.182 um, signed off in release_6 to release_9 (SIGNOFF PASS, 29 checks): setup +10.4 ps, hold +10.7 ps, clock-pin slew 28.0 ps at the typical corner, port skew 24.1 ps, static drop 0.27% on each rail.
- Top setup: met at every corner in both modes in release_9's sign-off (+8.3 ps at SS in func).
- At the top in release_9: DRC, LVS (no short), IR, power, placement, grid, structure, crossings, equivalence, the bench, coverage, parasitics, corners, mutants, the RTL comparison, exceptions, constraints, SDC, levels, the goals and the lock pass sign-off, and clock-pin slew passes (port skew does not).
- The top's static drop with the M8 and M9 grid every 5 um: 1.52% of VDD and 1.35% of VSS in release_9, under the top's 2.0%; with the partition's 0.27% the sums are about 1.79% and 1.62% of the 3% per rail.
- The testbench: all twelve runs pass; coverage 98.3% of lines and 97.4% of branches at the top, 96.8% and 97.5% at the partition.

Open:

- Top hold: -3.1 ps at FF on 2 endpoints in release_9, `u_bus_station0.q[50]` to `u_bus_station1.q[50]`. The ECO had read its extraction once, without a corner, and saw this path at +10.86 ps; it now reads it per corner, and a trial on release_9's route met hold at sign-off (+0.79 ps), which no release has yet confirmed.
- Flat timing at FF in release_9: shift-mode hold -13.02 ps from the input `fetch_credit[2]` to its port register (release_8 passed with +0.09 ps at `bus_in`), and the func hold path above.
- Top port skew: 62.0 ps on `core_clk` at SS in release_9 (limit 50 ps), 9 port registers over, the worst `g_issue[2].u_issue_queue.room[2]` clocked 62 ps before the mean; the cause is not yet traced (release_8: 42.7 ps).
- Top slew: 17 pins over 320 ps at FF and 1 at TT in release_9 (worst 338.1 ps at `wire23157/A`), all on one scan-enable net from `wire23158` (BUFx16f) to 83 clock-gate SE pins, 70 fF with 31.6 fF of wire. The routed ECO can only change the driver's flavour.
- Top detailed route: 2 M2 spacing markers against `u_shard1`'s edge in the trunk's north-west corner in release_9 (6 in release_8). The corner's `bus_out` output buffers and their short nets take the westmost tracks (review finding L6, run record top_route_7).
- The estimate's correlation with the routed extraction: on release_9 global route and the routed extraction are 2.0 ps apart on WNS (inside 15), but their mean difference over the 1,742 worst setup endpoints is 14.2 ps (outside 10; release_8: 11.1 ps), so `scripts/slack_correlation.py` fails. The gap differs by path kind: the issue queues' hash registers route worse than estimated, the fabric side better.
- The integration notes give release_7's figures; release_9's views are built, and `scripts/integration_figures.py` has not yet been run on them.
- The admission logic stands in the trunk's middle, not next to the id pins as the specification places it (review finding L10).
- Review findings L1 to L10, K6 (reopened) and K9, S6 and S9 (Matara-EGE design review).
- Surviving mutants: at the top 26 and 95, which no test from the specification can tell apart, and 102, equivalent but not proved within sign-off's 20 s; in the partition 17 (`runs/mutants_4.rst`, `runs/mutants_5.rst`).

Figures in this file come from release_9 (commit e98beed, resumed at e2f577c) where it is named, and otherwise from release_8 (commit 89be0be); each run and its commit are in `runs/runs.csv`. `runs/signoff.csv` holds release_9's sign-off figures of both levels.

## Targets and measured results
Testbench figures come from the bench runs inside the partition's sign-off runs of release_6 to release_8, which gave the same figures. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV and the requirements' uncertainty; after routing it is sign-off's, on its own extraction. The memory has one typical view, taken with a 10% derate, so its paths, its power and the drop are estimates.

| target | required | measured | source |
|---|---|---|---|
| lookups per cycle, uniform IDs | at least 3.2 | 3.288 | bench, test=workload (model: 3.271) |
| lookups per cycle, four shards | 4.0 | 4.000 | bench, test=peak |
| lookup latency | at most 10, fixed | 10 on every lookup | bench, every run |
| row-data bus latency | exactly 3 cycles | 3 | bench, every run |
| gradient rows per cycle, one shard | one per 4 cycles | 0.2500 at ACC_LANES = 4 | bench, test=workload |
| setup and hold, `ege_shard`, routed | met at every corner, both modes | +10.4 ps setup, +10.7 ps hold | sign-off runs of release_6 to release_8 |
| setup and hold, `ege_top`, routed | met at every corner, both modes | setup met, +8.3 ps at SS; hold -3.1 ps at FF on 2 endpoints between two bus registers (miss) | sign-off run of release_9 |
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
| DRC, LVS, routing, antennas | clean | partition clean (ASAP7: no class beyond a stock block's; no antenna rules); top: DRC and LVS clean; 2 metal-spacing markers and no short in routing (miss) | sign-off runs of release_9 |
| flat timing, both modes, four placements | met | SS met in both modes (func setup +8.29 ps, hold +11.59 ps; shift hold +1.78 ps); FF hold missed: func -3.10 ps (bus-station path), shift -13.02 ps at `fetch_credit[2]` (miss); every partition boundary path met | release_9 |
| coverage, lines and branches | 90% | top 98.3% / 97.4%, partition 96.8% / 97.5% | `runs/coverage_1.rst` |

## Tools
The project needs the machine's `signoff` command, which is its sign-off: only a run that ends in SIGNOFF PASS is signed off. The flow also needs OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), `openroad`, `yosys` with `read_slang`, `verilator`, `klayout` and Python 3. `make model` installs Debian's `rumur`. CI (`.ci/run`) installs what it needs from Debian and PyPI and then runs the test command below.

## Test command

    make ci

It runs the lock check, the testbench, the mutants and coverage through `signoff` at the top (the goals wait for the whole sign-off runs, because the limits' die-area goal is measured on the layout) and coverage at the partition, the model's tests, the partition's flow through placement with its floorplan and scan check, the early sign-off of the placed partition, the partition's abstract, the top's synthesis and the early sign-off of the synthesized top. It also runs the routed ECO's DRT-1231 retry on stand-in commands. The last line is `ci: N passed, M failed`. A CI run on a clean clone at commit 018ccd6 gave 11 passed, 0 failed, in about 14 minutes on a machine busy with a sign-off run.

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
