# Matara-EGE

Matara-EGE is the embedding ID deduplication and gather engine of a recommendation training accelerator, in ASAP7 at 1.0 GHz. Each cycle it takes up to four 64-bit embedding IDs, hashes each to one of four shards, and returns on the same lane, exactly ten cycles later, the slot that the ID holds in its shard's two-way cuckoo table, allocating a new slot and asking the HBM controller for the row when the ID is new. In the backward pass it adds BF16 gradient beats into FP32 accumulators per slot. The top level, `ege_top`, holds the spine logic in a central trunk and four placements (R0, MX, MY, R180) of one hardened partition, `ege_shard`, with six `fakeram_256x128` macros each.

![ege_shard after routing, metal M2 to M7](runs/pictures/ege_shard_route.png)

The routed partition is shown above; the placed top and partition are in `runs/pictures/ege_top_place.png` and `runs/pictures/ege_shard_place.png`.

## Status
The RTL is frozen at commit ac1c89c (Matara-EGE specification, section RTL freeze and die outline), with one change since, which takes the seed's share of the shard bits from its register (commit 6a86688, for the ingress's setup). The partition signs off in both modes (run shard_signoff_6), and `make signoff` from clean checkouts rebuilt it identically and passed again in releases 2, 3 and 4. `make signoff` ran to its end on a clean checkout of commit d72931a (release_5): the partition passed (SIGNOFF PASS, 28 checks), the top's sign-off ended SIGNOFF FAIL with 25 checks passed, failing setup (-102.0 ps), slew (91 pins) and routing (28 router markers), with LVS open on their 9 shorts, and the project's own scripts all ran: scan shift, four-state reset simulations and flat timing at FF pass, flat timing at SS fails on the same internal path, and the target check fails on utilization only. Every miss stands in `signoff/pending` or below with its figure. The design is not signed off.

In release_5 the top's detailed route ended its 50 iterations with 28 markers after 3 h 25 min, and the routed ECO read -102.0 ps after its swaps, worse than release_3's -52.0 ps (run record release_5).

The gap between global route and the routed top has a found cause (run record top_rc_1): on the top's long nets the routed wire capacitance is 1.25 to 1.4 times the estimate, 0.22 fF/um on M5 and M7 against the platform's 0.17 and 0.15 (`scripts/rc_correlation.py`). A global route with the fitted figures reads -92.1 ps where the platform's figures read -19.8 ps; it has not been routed, and the flow is unchanged. A repair before a second detailed route (`make top-reroute`) was tried and left out of the release chain (run record top_reroute_1). Incremental detailed route at the top stops on DRT-1231 (run record top_eco_2), so the routed ECO can only swap threshold voltages.

Closed in this state:

- `ege_shard`: SIGNOFF PASS, every check in both modes, recorded in `runs/signoff.csv` (run shard_signoff_6): setup +9.9 ps, hold +5.1 ps, clock-pin slew 27.8 ps at the typical corner, port skew 28.8 ps, static drop 0.64%, DRC and LVS as far as the kit allows.
- The top's clock tree: a spine from the south pin to the die centre, an H to the partitions' clock pins and a binary tree to eight taps, with every clock gate copied to groups of at most 16 registers (run record top_cts_3). The spine's registers sit 13 ps after the partitions' registers at SS and 1 ps before them at FF on release_4's tree (review finding K3). Release_3's top passed sign-off's clock checks, hold (+7.9 ps) and DRC.
- The top's static drop with the new M8 and M9 pitch: 1.43% on VDD and 1.30% on VSS, under the top's 2.0%, by sign-off's own power and IR checks on a routed top (run record top_ir_1); with the partition's 0.64% the sum is 2.07% of the 3% per rail.
- Flat timing of the first routed top (both final netlists, sign-off's SPEF of each level, the partition's read for each of the four placements): every path across a partition boundary met setup and hold in both modes at both corners (run record top_route_3).
- The testbench: all twelve runs pass; coverage is 98.3% of lines and 97.4% of branches at the top and 96.8% and 97.5% at the partition, in CI; the partition's own mutant check catches 29 of 30 (`runs/mutants_3.rst`), the top's 29 of 30 (run top_mutants_5, `runs/mutants_5.rst`).
- The project's own checks: gate-level scan shift through all 4 and 21 chains and a four-state reset simulation on the placed netlists of both levels and the partition's routed one (`runs/gate_sims_1.rst`); each fails on its fixture's broken netlist.
- The pin plan (Matara-EGE pin plan) and the partition budgets measured on both sides of the placed design (Matara-EGE partition timing budgets).

Open:

- Top setup. Release_5's routed ECO read -102.0 ps after its swaps (TNS -69.4 ns). The global route's estimate of M5 and M7 capacitance is 30 to 50% light at the top (run record top_rc_1), so global route reads -19.8 ps and the critical-nets option, which sends the worst nets to exactly those layers, looks better there than it is. Release_3 signed off at -52.0 ps (840 endpoints) after the routed ECO's swaps, on the shard bits from the ingress registers under the id pins to the issue queues' Feistel hash, about 280 um south. Release_4's global route, with the tenth of the nets with the least slack on the layers of least resistance, read -19.8 ps, but its first route (six iterations) read -122.2 ps on its extraction (TNS -154.4 ns, 5,089 endpoints), worse than release_3's -93.8 ps before swaps, and a repair on that extraction followed by a second route read -152.8 ps (run record top_reroute_1). Global route predicts the routed timing badly (-19.8 against -122.2 ps); whether the critical-nets option or the six-iteration route causes the gap is not separated. The worst paths are wire-bound between the north end and the middle of the trunk.
- Top slew: 91 pins over 320 ps at SS in release_5 (worst 502 ps); 52 in release_3.
- Top detailed route: 28 markers after 50 iterations in release_5, 3 in release_3. The markers and the slow late iterations come from one 20 x 20 um square at the north-east end of the trunk, which holds 343 um2 of cells in 400 um2, among them 731 of the top's 11,629 hold buffers (all BUFx2, the platform's delay cells being barred) and 322 input buffers (run record release_5). Earlier: 3 markers after 50 iterations in release_3, at the north end of the trunk, and 257 after 13 iterations in release_4, 226 of 302 of them (after 10) in one 20 x 20 um square at the north-east end of the trunk, where the rows are 85 to 93% full after the tree's hold buffers and gate copies (run record release_4). A placement blockage of limited density there failed in the detailed placer. Markers left fail sign-off's routing and, where they are shorts, LVS (release_5: 13 shorts in routing, 9 in LVS).
- Utilization at placement misses in the partition (53.09% against 53%) and in the trunk (58.25% against 58%), at the target check's 0.1-point reading (run top_route_3).
- Surviving mutants: at the top 26 and 95, which no test written from the specification can tell apart, and 102, which is equivalent but whose proof stops at sign-off's fixed 20 s limit; in the partition 17, which no test at the ports can tell apart. Mutant 22 is now caught, because the specification fixes the edge after the release of `core_rst_n` at which the ready outputs rise and the testbench checks it (run top_mutants_5, `runs/mutants_5.rst`). The other reasons were worked through again in `runs/mutants_4.rst` (runs top_mutants_4 and shard_mutants_4): mutant 26 differs only with `test_mode` high and `scan_en` low, a state the specification gives no outcome for and in which the unmutated RTL also departs from the specified lookup results.
- Review findings K6 (gate copies' delay against ungated registers, reopened: about 44 ps at the top's ungated ingress registers in run top_route_3, with a target of about 15 ps within a leaf group) and K9 (untested enables of clock gates held open by `test_mode`), and the faults L1 to L8 that the layout runs showed, each open with its planned fix (Design review, section Faults found in the top's layout runs).

Figures in this file come from commit ee7ab37 (run shard_signoff_6), from release_5's runs (commit d72931a: both sign-off runs, flat timing and the target check), from release_3 (commit 7b9bd6c) and from the runs named beside them; each run and its commit are in `runs/runs.csv`.

## Targets and measured results
Testbench figures come from the bench runs inside sign-off run shard_signoff_6. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV and the requirements' uncertainty; after routing it is sign-off's, on its own extraction. The memory has one typical view, taken with a 10% derate, so its paths, its power and the drop are estimates.

| target | required | measured | source |
|---|---|---|---|
| lookups per cycle, uniform IDs | at least 3.2 | 3.288 | bench, test=workload (model: 3.271) |
| lookups per cycle, four shards | 4.0 | 4.000 | bench, test=peak |
| lookup latency | at most 10, fixed | 10 on every lookup | bench, every run |
| row-data bus latency | exactly 3 cycles | 3 | bench, every run |
| gradient rows per cycle, one shard | one per 4 cycles | 0.2500 at ACC_LANES = 4 | bench, test=workload |
| setup and hold, `ege_shard`, routed | met at every corner, both modes | +9.9 ps setup, +5.1 ps hold | run shard_signoff_6 |
| setup and hold, `ege_top`, routed | met at every corner, both modes | -102.0 ps setup on 2,010 endpoints, ingress shard bits to the issue queues, and -4.3 ps at `id_ready[0]` (miss); +3.1 ps hold | sign-off run of release_5 |
| clock-pin slew, `ege_shard` | at most 60 ps at the typical corner | 27.8 ps | run shard_signoff_6 |
| port skew, `ege_shard` | within 50 ps of the mean | 28.8 ps | run shard_signoff_6 |
| clocks, `ege_top` (slew, port skew) | as for the partition | pass; partition clock pins within 4.6 ps of their mean | sign-off run and target check of release_5 |
| utilization, partition | 53% at RTL freeze | 53.09% placed, 54.48% final (miss at the check's 0.1 point) | target check of release_5 |
| utilization, trunk | 58% at RTL freeze | 58.25% placed, 66.25% final (miss); 57.7% in run top_place_8 | target check of release_5 |
| SLVT share of cells | at most 25% | partition 11.5%, top 16.5% | target check of release_5 |
| die aspect ratio | 1.6:1 | 1.600:1 (274.644 x 439.440 um) | run top_place_8 |
| channels between partitions | at most 12 um | 9.96 um | flow settings |
| routing layers | partition M1 to M6, top M1 to M7 | partition M2 to M6, top M2 to M7 | runs shard_signoff_6, top_route_3 |
| static IR drop | 3% per rail, 2.0% top and 1.0% partition | partition 0.62% of VDD and 0.64% of VSS; top 1.43% and 1.30%; summed 2.04% and 1.94% | sign-off runs and target check of release_5 |
| DRC, LVS, routing, antennas | clean | partition clean (ASAP7: no class beyond a stock block's; no antenna rules); top: DRC clean, 28 router markers (13 shorts) in routing and 9 shorts in LVS (miss) | run shard_signoff_6, sign-off run of release_5 |
| flat timing, both modes, four placements | met | every boundary path met (worst setup +229.5 ps); -102.0 ps at SS in func on the ingress (miss) | release_5 |
| coverage, lines and branches | 90% | top 98.3% / 97.4%, partition 96.8% / 97.5% | `runs/coverage_1.rst` |

## Tools
The project needs the machine's `signoff` command, which is its sign-off: only a run that ends in SIGNOFF PASS is signed off. The flow also needs OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), `openroad`, `yosys` with `read_slang`, `verilator`, `klayout` and Python 3. `make model` installs Debian's `rumur`. CI (`.ci/run`) installs what it needs from Debian and PyPI and then runs the test command below.

## Test command

    make ci

It runs the lock check, the testbench, the goals, the mutants and coverage through `signoff` at the top and coverage at the partition, the model's tests, the partition's flow through placement with its floorplan and scan check, the early sign-off of the placed partition, the partition's abstract, the top's synthesis and the early sign-off of the synthesized top. The last line is `ci: N passed, M failed`. A CI run on a clean clone at commit dcce6a9 gave 10 passed, 0 failed, in about 20 minutes on a machine busy with a layout run.

`make signoff` is the release run: it builds both levels to GDS, runs `signoff run` on both configurations in both modes, and then the project's own scripts (flat timing at both corners, scan shift and four-state simulations of both levels, and the targets that sign-off does not measure). It takes hours and runs outside CI.

### Hand-off views

    make views RUN=release_6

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
