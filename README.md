# Matara-EGE

Matara-EGE is the embedding ID deduplication and gather engine of a recommendation training accelerator, in ASAP7 at 1.0 GHz. Each cycle it takes up to four 64-bit embedding IDs, hashes each to one of four shards, and returns on the same lane, exactly ten cycles later, the slot that the ID holds in its shard's two-way cuckoo table, allocating a new slot and asking the HBM controller for the row when the ID is new. In the backward pass it adds BF16 gradient beats into FP32 accumulators per slot. The top level, `ege_top`, holds the spine logic in a central trunk and four placements (R0, MX, MY, R180) of one hardened partition, `ege_shard`, with six `fakeram_256x128` macros each.

![ege_top after routing, release_8: four partitions around the trunk, metal M2 to M7](runs/pictures/ege_top_route.png)

The routed assembled top of release_8 (commit 89be0be), drawn by `scripts/gds_picture.py` from its merged GDS. The routed partition alone is in `runs/pictures/ege_shard_route.png`.

## Status
The design is not signed off. The last run of `make signoff` to its end is release_8 (clean clone of commit e969b22, moved to 89be0be before the top's global route by a change that no earlier stage reads; run record release_8): `ege_shard` SIGNOFF PASS with 29 checks, `ege_top` SIGNOFF FAIL with 25 checks passed. The top misses setup by 6.5 ps on 3 endpoints (the ingress shard bits into the issue queues' entry hash) and has 6 metal-spacing markers from detailed route. Slew, clock-pin slew, hold, LVS, DRC, IR, power, the goals and the lock pass; the run reports clocks and electrical as failed only because their pending rows from release_7 no longer matched anything, and those rows are gone. Of the project's own scripts, scan shift, four-state, the spine offset and the target check (11 of 11) pass, and flat timing fails at SS on the same setup path (-6.55 ps) and passes at FF.

Since release_8, the RTL makes the result store's fill and room and the issue queues' count and room from the registers for every count (review finding L11, commit 676b8d3). This has not been through a release run. A trial grid with narrower rail-to-M7 stacks routed release_8's global route with no marker in 34 minutes at 8 threads, but broke the DRC deck's V4 spacing (5,788 markers), so it is not in the flow (run record top_pdn_1).

Changed since release_7, each with its run record:

- The result store's next pointer, fill, pending count and room are made for every leave count and picked by the fetch window's leave bits, with no register or function changed (`scripts/rtl_equiv.sh` proves it against the earlier RTL and fails on a changed compare). Global route read +0.47 ps with no failing endpoint, against release_7's -18.74 ps (review finding L11, run record release_8).
- Useful skew's buffer is BUFx4_ASAP7_75t_R: clock-pin slew at TT now passes, where release_7's BUFx2 left 185 pins over 60 ps.
- The flow's hold repair sees the bus inputs' budget 20 ps shorter (flow only, for release_7's flat-timing miss at `bus_in`).
- A last slew repair at global route was tried at 35% and 20% margins and left out: legalizing its buffers in the north-east corner moved timed cells by up to 29 um and cost 78 ps (run record top_grt_4). Release_8 had no pin over the slew limit without it.
- Global route met setup at the top (+0.47 ps) for the first time; the detailed route took 51 minutes of router time, against 1 h 13 min, and peaked at 38.2 GB.
- The integration notes give each figure from release_7, printed from its build by `scripts/integration_figures.py`, which stops on a missing file or value.

Release_8 against release_7 at the top (sign-off's figures): setup -6.5 ps on 3 endpoints against -38.3 ps on 8; hold +5.1 ps against +3.6 ps; slew no pin over the limit against 35; clock-pin slew within 60 ps against 185 pins over; detailed route 6 spacing markers and no short after 51 minutes of router time at 14 threads (peak 38.2 GB), against 13 after 1 h 13 min (45.0 GB); power 246.5 mW against 247.8 mW. The whole release ran in 4 h 54 min and ended `signoff: 12 passed, 2 failed` (the top's sign-off and flat timing at SS).

Closed:

- `ege_shard` at its freeze width of 115.182 um, signed off in release_6, release_7 and release_8 (SIGNOFF PASS, 29 checks): setup +10.4 ps, hold +10.7 ps, clock-pin slew 28.0 ps at the typical corner, port skew 24.1 ps, static drop 0.27% on each rail.
- At the top in release_8: hold, slew and capacitance, clocks (clock-pin slew and port skew), LVS (no short), DRC, output setup, IR, power, the goals and the lock pass sign-off.
- The top's static drop with the M8 and M9 grid every 5 um: 1.43% of VDD and 1.31% of VSS in release_8, under the top's 2.0%; with the partition's drop the sums are 1.71% and 1.58% of the 3% per rail.
- The testbench: all twelve runs pass; coverage 98.3% of lines and 97.4% of branches at the top, 96.8% and 97.5% at the partition.

Open:

- Top setup: -6.5 ps on 3 endpoints in release_8 (TNS -13.0 ps), from `u_ingress.g_lane[3].shard[0]` to `g_issue[1].u_issue_queue.g_entry[1].hash[11]`, the ingress cycle of review finding L3. Global route read +0.47 ps and the routed extraction -14.4 ps before the ECO's 81 threshold-voltage swaps. On the routed trial with the narrower stacks it read -7.0 ps before the ECO and -3.9 ps after (run record top_pdn_1).
- The estimate's correlation (section 1 of the closure): on release_8 global route and the routed extraction are 14.9 ps apart on WNS (inside 15), but their mean difference over the 1,744 worst setup endpoints is 11.1 ps (outside 10), so `scripts/slack_correlation.py` fails.
- Top detailed route: 6 metal-spacing markers in release_8, 4 on M3 against the pads of the trunk's rail-to-M7 stacks and 2 on M2 at `u_shard1`'s edge. Narrower stacks routed the same global route with none in 34 minutes at 8 threads, but their V4 cuts broke the deck's 33 nm spacing 5,788 times, so the flow keeps the full arrays until a cut pitch that the deck accepts is found (run record top_pdn_1). The M2 pair sits beside the output buffers of the `bus_out` pins over `u_shard1`, stacked in the trunk's north-west corner, whose density is unchanged.
- The admission logic stands in the trunk's middle, not next to the id pins as the specification places it (review finding L10).
- Review findings L1 to L10, K6 (reopened) and K9, S6 and S9 (Matara-EGE design review). L11 is fixed in the RTL; its second step (commit 676b8d3) waits for a release run.
- Surviving mutants: at the top 26 and 95, which no test from the specification can tell apart, and 102, equivalent but not proved within sign-off's 20 s; in the partition 17 (`runs/mutants_4.rst`, `runs/mutants_5.rst`).

Figures in this file come from release_8 (commit 89be0be) unless another run is named beside them; each run and its commit are in `runs/runs.csv`, and `runs/signoff.csv` holds release_8's sign-off figures of both levels.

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
| setup and hold, `ege_top`, routed | met at every corner, both modes | -6.5 ps setup on 3 endpoints, the ingress shard bits to the issue queues' entry hash (miss); +5.1 ps hold | sign-off run of release_8 |
| clock-pin slew, `ege_shard` | at most 60 ps at the typical corner | 28.0 ps | sign-off run of release_6 |
| port skew, `ege_shard` | within 50 ps of the mean | 24.1 ps | sign-off run of release_6 |
| clocks, `ege_top` (slew, port skew) | as for the partition | clock-pin slew 37.1 ps at TT; port skew 42.7 ps on `core_clk` at SS; partition clock pins within 1.7 ps of their mean | sign-off run and target check of release_8 |
| utilization, partition | 53% at RTL freeze | 52.98% on the frozen design at 115.182 um (53.07% placed, 54.50% final) | target check of release_8 |
| utilization, trunk | 58% at RTL freeze | 53.90% on the frozen design at 44.280 um (59.44% placed, 63.78% final) | target check of release_8 |
| SLVT share of cells | at most 25% | partition 11.26%, top 16.13% | target check of release_8 |
| die area, goals of the limits | top at most 120,690 um2, partition at most 22,889 um2 | top 120,690 um2 (274.644 x 439.440 um); partition 22,889 um2 (115.182 x 198.720 um) | sign-off runs of release_5 and shard_signoff_7 |
| die aspect ratio | 1.6:1 | 1.600:1 (274.644 x 439.440 um) | run top_place_8 |
| channels between partitions | at most 12 um | 9.96 um | flow settings |
| routing layers | partition M1 to M6, top M1 to M7 | partition M2 to M6, top M2 to M7 | runs shard_signoff_6, top_route_3 |
| static IR drop | 3% per rail, 2.0% top and 1.0% partition | partition 0.273% and 0.270%; top 1.434% and 1.306%; summed 1.706% of VDD and 1.576% of VSS | sign-off runs and target check of release_8 |
| DRC, LVS, routing, antennas | clean | partition clean (ASAP7: no class beyond a stock block's; no antenna rules); top: DRC and LVS clean, 6 metal-spacing markers and no short in routing (miss) | sign-off runs of release_8 |
| flat timing, both modes, four placements | met | every partition boundary path met; -6.55 ps setup at SS in func on the ingress path (miss); hold met in both modes at both corners (+0.09 ps in shift at FF) | release_8 |
| coverage, lines and branches | 90% | top 98.3% / 97.4%, partition 96.8% / 97.5% | `runs/coverage_1.rst` |

## Tools
The project needs the machine's `signoff` command, which is its sign-off: only a run that ends in SIGNOFF PASS is signed off. The flow also needs OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), `openroad`, `yosys` with `read_slang`, `verilator`, `klayout` and Python 3. `make model` installs Debian's `rumur`. CI (`.ci/run`) installs what it needs from Debian and PyPI and then runs the test command below.

## Test command

    make ci

It runs the lock check, the testbench, the mutants and coverage through `signoff` at the top (the goals wait for the whole sign-off runs, because the limits' die-area goal is measured on the layout) and coverage at the partition, the model's tests, the partition's flow through placement with its floorplan and scan check, the early sign-off of the placed partition, the partition's abstract, the top's synthesis and the early sign-off of the synthesized top. It also runs the routed ECO's DRT-1231 retry on stand-in commands. The last line is `ci: N passed, M failed`. A CI run on a clean clone at commit a1a1d62 gave 11 passed, 0 failed, in about 17 minutes on a machine busy with a layout run.

`make signoff` is the release run: it builds both levels to GDS, runs `signoff run` on both configurations in both modes, and then the project's own scripts (flat timing at both corners, scan shift and four-state simulations of both levels, and the targets that sign-off does not measure). It takes hours and runs outside CI.

### Hand-off views

    make views RUN=release_8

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
