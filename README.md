# Matara-EGE

Matara-EGE is the embedding ID deduplication and gather engine of a recommendation training accelerator, in ASAP7 at 1.0 GHz. Each cycle it takes up to four 64-bit embedding IDs, hashes each to one of four shards, and returns on the same lane, exactly ten cycles later, the slot that the ID holds in its shard's two-way cuckoo table, allocating a new slot and asking the HBM controller for the row when the ID is new. In the backward pass it adds BF16 gradient beats into FP32 accumulators per slot. The top level, `ege_top`, holds the spine logic in a central trunk and four placements (R0, MX, MY, R180) of one hardened partition, `ege_shard`, with six `fakeram_256x128` macros each.

![ege_shard after routing, metal M2 to M7](runs/pictures/ege_shard_route.png)

The routed partition is shown above; the placed top and partition are in `runs/pictures/ege_top_place.png` and `runs/pictures/ege_shard_place.png`.

## Status
The RTL is frozen at commit ac1c89c (Matara-EGE specification, section RTL freeze and die outline), with one change since, which takes the seed's share of the shard bits from its register (commit 6a86688, for the ingress's setup). The partition has been taken through the whole flow and its whole sign-off run passes in both modes (run shard_signoff_6). The top has been taken once through the whole flow to GDS, sign-off and flat timing on extracted parasitics (run record top_route_3); that layout fails sign-off. The second layout (run record top_route_4) stopped in detailed route; the third, built by `make signoff` from a clean checkout of commit d86f099, did not converge in detailed route (run record release_1), and the fourth, from a clean checkout of commit b509cfe with a new M7 grid, converged to 3 markers but was stopped in detailed route when it could no longer reach sign-off within its session (run record release_2). The fifth, from a clean checkout of commit c4da8ca, routed the top with 3 markers after 50 iterations and stopped in the top's routed ECO; it was continued on the same build at commit 7b9bd6c, which gives that ECO no hold margin (run record release_3). Its sign-off run of the top ended SIGNOFF FAIL with 23 checks passed and routing, IR, LVS, slack and electrical failed (setup -52.0 ps, hold +7.9 ps, drop 2.13%, 52 slew pins, the three router markers), each listed in `signoff/pending`; flat timing, the top's gate simulations and the target check of that run are not recorded. The design is not signed off.

Closed in this state:

- `ege_shard`: SIGNOFF PASS, every check in both modes, recorded in `runs/signoff.csv` (run shard_signoff_6): setup +9.9 ps, hold +5.1 ps after the routed ECO's hold repair, clock-pin slew 27.8 ps at the typical corner, port skew 28.8 ps, static drop 0.64%, DRC and LVS as far as the kit allows. `make signoff` from a clean checkout of commit b509cfe rebuilt it identically and its sign-off run passed again with the same figures (run record release_2).
- The top's clock tree: a spine from the south pin to the die centre, an H to the partitions' clock pins and a binary tree to eight taps, with every clock gate copied to groups of at most 16 registers (run record top_cts_3). With the partition's tree of 151.9 ps the spine needs no delay buffers, and the first routed top passes sign-off's clock checks and hold at every corner (+10.6 ps at FF).
- The top's routing: global route without overflow and detailed route without violations after 39 iterations (run top_route_3).
- Flat timing of the assembled routed top (both final netlists, sign-off's SPEF of each level, the partition's read for each of the four placements): every path across a partition boundary meets setup and hold in both modes at both corners, with at least +183 ps of setup and +16.8 ps of hold; shift mode passes; the only miss is the ingress path below (run record top_route_3).
- The testbench: all twelve runs pass; coverage is 98.3% of lines and 97.4% of branches at the top and 96.8% and 97.5% at the partition, in CI; the partition's own mutant check catches 29 of 30 (`runs/mutants_3.rst`), the top's 28 of 30 (`runs/mutants_2.rst`).
- The project's own checks: gate-level scan shift through all 4 and 21 chains and a four-state reset simulation on the placed netlists of both levels and the partition's routed one (`runs/gate_sims_1.rst`); each fails on its fixture's broken netlist.
- The pin plan (Matara-EGE pin plan) and the partition budgets measured on both sides of the placed design (Matara-EGE partition timing budgets).

Open:

- The top's setup at the ingress: on the first routed top the id ports' paths into the registers that take the shard bits miss by 104 ps at sign-off (65 endpoints, TNS -2.26 ns), because those registers were placed 200 um from the id pins. They are now held below the pins through global placement, which took the worst slack after the tree from -82.9 ps to -18.9 ps (run record top_route_4).
- The first routed top's other sign-off misses, each with a change made for the next layout (run record top_route_3): 11 shorts in the GDS trace and the partition LEF check (the top's database kept the placed abstract, whose obstructions stopped 1.06 um inside the outline; both abstracts now cover the outline), 34 pins over the slew limit (the routed ECO now swaps their drivers to SLVT), 39,473 V6 spacing markers from the grid's M2-to-M7 via stacks (the final stage now respaces them; on that build sign-off's DRC then listed none), the fabric scan chain's ports timed against the core clock, and `htrans[0]` unread (now listed with its reason).
- The top's static drop: 2.21% of VDD against the top's 2.0% in run top_route_3, at the rails' one-sided ends on the trunk's edges. The M7 pairs are now 0.544 um every 10.24 um with a pair 1.2 um inside each trunk edge (commit a0fa4d1); the drop of that grid has not been measured. The 5.4 um pitch tried first left the detailed route of release_1 unconverged (44 to 203 markers from iteration 16 on); with the new grid release_2 reached 3 markers (two M2 spacing, one M3 short) by iteration 45, so the grid, not the partition's blocked M6 stubs, was the cause. Whether the stubs clear the 50 M6 markers of run top_route_3 is not yet shown.
- The top's detailed route ends after 50 iterations (commit 6f42c01). In release_3 it left 3 markers: two M2 spacing markers 13 nm from the north-west partition's edge and one M3 short between a gated clock and a VDD shape of the grid in the trunk. Incremental detailed route at the top stops on DRT-1231 at pins of nets that were not touched, partition and standard-cell pins alike, and running pin access first does not help (run record top_eco_2), so these markers can't be cleared by an incremental route, and the routed ECO at the top can only swap threshold voltage. Routing every net again from the saved guides was not tried.
- The top's setup on the routed database: -52.0 ps after the ECO's swaps (TNS -13.1 ns, 1,202 endpoints; -93.8 ps before them), on the shard bits from the ingress registers under the id pins to the Feistel hash of the issue queues, about 280 um south, whose longest buffer stage takes 139 ps with its wire (run record release_3). The top's global route now sends the tenth of the nets with the least slack to the layers of least resistance, which took the same tree from -39.7 ps to -19.8 ps at global route (TNS -8.19 to -0.61 ns, run record top_grt_1); it has not yet been routed in detail.
- The top's setup after the tree: -33.5 ps, TNS -0.92 ns in release_1, release_2 and release_3, at the enables of ingress lane 3's gate copies and on the Feistel paths from the lane shard registers to the issue queues (launch clock 63 ps after capture). A setup margin of 150 ps for hold repair after the tree gave -21.5 ps there, but -173.7 ps at global route (hold-buffer chains on `grad_data` over long wires, against -39.7 ps without it), so it was taken out again (run record top_cts_4). 9,006 of the 9,432 hold endpoints there are scan inputs (shift paths timed with `scan_en` free).
- The target check, tried on run top_route_3's databases: utilization judged on the placed databases, where the requirements set it, misses in the partition (53.09% against 53%) and in the trunk (58.25% against 58%); the summed drop was not measured there, since that top run had no partition load.
- `make signoff` has not run from a clean checkout to its end (run records release_1 and release_2 stopped in detailed route; without the iteration cap a release takes more than six hours), and `runs/signoff.csv` holds only the partition's rows. The gate simulations of the routed top and the target check have not run on a routed top.
- Surviving mutants: at the top 22, 26 and 95, which no test written from the specification can tell apart, and 102, which is equivalent but whose proof did not finish (`runs/mutants_2.rst`); in the partition 17, which no test at the ports can tell apart (`runs/mutants_3.rst`). The top's mutant check runs in CI with the current testbench: at commit 22653cb it caught 28 of 30 mutants and 18 of 20 control mutants (one more proved equivalent), and the four survivors are those above.
- From the review of the clock spine (Matara-EGE design review, findings K3, K6, K9): the spine's balance at the fast corner, the gate copies' delay against ungated registers (about 30 to 44 ps early at the top's ungated port registers, seen in run top_route_3), and the untested enables of clock gates held open by `test_mode`. K13 is closed: the gate copies draw 1.41 mW, 4.1% of the top's own power (run top_route_3, `scripts/cell_power.py`).

Figures in this file come from commit ee7ab37 (run shard_signoff_6) and from the build of run record top_route_3 (flow of commit 6a86688, ECO of commit 9fb8b33) unless a row or line names another run (release_1 is commit d86f099, release_2 commit b509cfe); each run and its commit are in `runs/runs.csv`.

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
| setup and hold, `ege_top`, routed | met at every corner, both modes | -104.3 ps setup on 65 endpoints of the ingress (miss), +10.6 ps hold | sign-off run of run record top_route_3 |
| clock-pin slew, `ege_shard` | at most 60 ps at the typical corner | 27.8 ps | run shard_signoff_6 |
| port skew, `ege_shard` | within 50 ps of the mean | 28.8 ps | run shard_signoff_6 |
| clocks, `ege_top` (slew, port skew) | as for the partition | pass | sign-off run of run record top_route_3 |
| utilization, partition | 53% at RTL freeze | 53.09% placed, 54.48% final (miss at the check's 0.1 point) | target check on the databases of run top_route_3 |
| utilization, trunk | 58% at RTL freeze | 58.25% placed, 64.92% final (miss); 57.7% in run top_place_8 | target check on the databases of run top_route_3 |
| SLVT share of cells | at most 25% | not measured on this build; 11.8% and 10.5% at placement before | runs shard_place_1, top_place_7 |
| die aspect ratio | 1.6:1 | 1.600:1 (274.644 x 439.440 um) | run top_place_8 |
| channels between partitions | at most 12 um | 9.96 um | flow settings |
| routing layers | partition M1 to M6, top M1 to M7 | partition M2 to M6, top M2 to M7 | runs shard_signoff_6, top_route_3 |
| static IR drop | 3% per rail, 2.0% top and 1.0% partition | partition 0.64%, top 2.21% of VDD at the trunk's north end (miss) | run shard_signoff_6, sign-off run of run record top_route_3 |
| DRC, LVS, routing, antennas | clean | partition clean (ASAP7: no class beyond a stock block's; no antenna rules); top: V6 and M6 markers, 11 shorts (miss) | run shard_signoff_6, run record top_route_3 |
| flat timing, both modes, four placements | met | every boundary path met; -92.0 ps at SS in func on the ingress (miss) | run record top_route_3 |
| coverage, lines and branches | 90% | top 98.3% / 97.4%, partition 96.8% / 97.5% | `runs/coverage_1.rst` |

## Tools
The project needs the machine's `signoff` command, which is its sign-off: only a run that ends in SIGNOFF PASS is signed off. The flow also needs OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), `openroad`, `yosys` with `read_slang`, `verilator`, `klayout` and Python 3. `make model` installs Debian's `rumur`. CI (`.ci/run`) installs what it needs from Debian and PyPI and then runs the test command below.

## Test command

    make ci

It runs the lock check, the testbench, the goals, the mutants and coverage through `signoff` at the top and coverage at the partition, the model's tests, the partition's flow through placement with its floorplan and scan check, the early sign-off of the placed partition, the partition's abstract, the top's synthesis and the early sign-off of the synthesized top. The last line is `ci: N passed, M failed`. A CI run on a clean clone at commit 76ff359 gave 10 passed, 0 failed, in about 14 minutes on a machine busy with a layout run.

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
| `scripts/` | stage runner, floorplan derivation and check, the own checks (flat timing, scan shift, four-state reset, targets), power by cell class, the top's supply feed points, pin plan and budget generators, pictures, CI and release steps |
| `mk/` | make targets of the gate-level simulations |
| `tests/fixtures/` | generators of broken inputs on which each own check is seen to fail |
| `doc/` | specification, interface, model, design review, integration notes, pin plan, partition timing budgets |
| `runs/` | table of runs, run records and layout pictures |

`build/` holds every built file and is not committed. `flow/*/sizes.tcl`, `designs/*.json`, `signoff/ege_top.power.toml`, `doc/pin_plan.rst` and `doc/timing_budgets.rst` are generated by the scripts named in their first line or in this table.
