# Matara-EGE

Matara-EGE is the embedding ID deduplication and gather engine of a recommendation training accelerator, in ASAP7 at 1.0 GHz. Each cycle it takes up to four 64-bit embedding IDs, hashes each to one of four shards, and returns on the same lane, exactly ten cycles later, the slot that the ID holds in its shard's two-way cuckoo table, allocating a new slot and asking the HBM controller for the row when the ID is new. In the backward pass it adds BF16 gradient beats into FP32 accumulators per slot. The top level, `ege_top`, holds the spine logic in a central trunk and four placements (R0, MX, MY, R180) of one hardened partition, `ege_shard`, with six `fakeram_256x128` macros each.

![ege_top after placement: four partitions and the trunk](runs/pictures/ege_top_place.png)

The partition after placement is in `runs/pictures/ege_shard_place.png`.

## Status
Built and checked in this state: the RTL of both levels at full size, placed on the derived floorplan within 5 ps of timing at the slow corner (partition +52.9 ps, top -4.0 ps), the self-checking testbench (all twelve runs pass on the RTL, and the mutant check passes with nine survivors listed in `runs/mutants_1.rst`), the reference model with its Murphi models, the constraints of both levels in both modes, the flow through placement of both levels on the derived floorplan with its floorplan and scan check, and the early sign-off of both levels.

Open:

- The track budget: a global route of the placed top (run top_groute_1) ends with 67,130 gcells of overflow, mostly on M3 and M5, with congestion regions reaching into the partitions near their pin edges for a reason not yet settled; the budget is not shown to be met.
- Clock trees, routing, GDS, the partition's routed abstract, the full sign-off runs and the project's own scripts (flat timing, scan shift simulation, four-state simulation, the summed IR drop), coverage, RTL freeze and the derived die outline.
- Nine surviving mutants, each to get a better test, and the review's F7 (the clock H centre).

The design is not signed off: no level has made a whole sign-off run yet, so there is no `signoff/pending`; the checks run so far are the ones CI runs.

| level | cells | at | figure |
|---|---|---|---|
| `ege_shard` | 23,717 synthesized, 23,057 placed | ACC_LANES = 4, the nearest within 2 to 4 to the planned 25,000 | run shard_place_2 |
| `ege_top` | 54,897 synthesized, the spine alone | 3.2 times the estimate of 17,000; the size check passes | synthesis at commit 8415396 |

## Targets and measured results
Figures from the testbench come from its runs on the RTL through `signoff run signoff/ege_top.toml --only lock,design,bench` at commit 5c605c2 (all twelve runs pass); layout figures name their run in `runs/runs.csv` and that run's commit. Timing after placement is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the requirements' uncertainty and ideal clocks; the memory has one typical view, taken with a 10% derate, so its paths are estimates.

| target | required | measured | source |
|---|---|---|---|
| lookups per cycle, uniform IDs | at least 3.2 | 3.288 | bench, test=workload (model: 3.271) |
| lookups per cycle, four shards | 4.0 | 4.000 | bench, test=peak |
| lookup latency | at most 10, fixed | 10 on every lookup | bench, every run |
| row-data bus latency | exactly 3 cycles | 3 | bench, every run |
| gradient rows per cycle, one shard | one per 4 cycles | 0.2500 at ACC_LANES = 4 | bench, test=workload |
| setup slack after placement, `ege_shard` | within about 50 ps of met | +52.9 ps (hold +13.6 ps) | run shard_place_2, commit b83c448 |
| setup slack after placement, `ege_top` | within about 50 ps of met | -4.0 ps (hold -4.1 ps) | run top_place_7, commit ac1c89c |
| utilization, partition | 53% | 53.0% | run shard_place_2 |
| utilization, trunk | 58% | 57.1% | run top_place_7 |
| SLVT share of cells | at most 25% | 11.8% partition, 10.5% top | runs shard_place_2, top_place_7 |
| die aspect ratio | 1.6:1 | 1.600:1 (274.6 x 439.4 um) | run top_place_7 |
| channels between partitions | at most 12 um | 10 um | floorplan settings |
| routing layers | partition M1 to M6, top M1 to M7 | as set in the flow; nothing routed yet | flow settings |
| static IR drop | 3% per rail, 2.0% top and 1.0% partition | not measured | no routed grid yet |
| flat timing, both modes, four placements | met | not run | no routed levels yet |

## Tools
The project needs the machine's `signoff` command, which is its sign-off: only a run that ends in SIGNOFF PASS is signed off. The flow also needs OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), `openroad`, `yosys` with `read_slang`, `verilator`, `klayout` and Python 3. `make model` installs Debian's `rumur`. CI (`.ci/run`) installs what it needs from Debian and PyPI and then runs the test command below.

## Test command

    make ci

It runs the lock check, the testbench, the goals and the mutants through `signoff` (lock, design, bench, goals, mutants), the model's tests, the partition's flow through placement with its floorplan and scan check, the early sign-off of the placed partition, the partition's abstract, the top's synthesis and the early sign-off of the synthesized top. The last line is `ci: N passed, M failed`.

## Layout of the repository
| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ege_pkg` holds sizes, depths and the hash |
| `tb/` | the self-checking top-level testbench and its pending list |
| `model/` | Python reference model, its tests and figures, two Murphi models (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis configurations and the openroad stages of both levels |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions, written by `scripts/design_json.py` |
| `scripts/` | stage runner, floorplan derivation and check, pictures, CI steps |
| `doc/` | specification, interface, model, design review, integration notes |
| `runs/` | table of runs, run records and layout pictures |

`build/` holds every built file and is not committed. `flow/*/sizes.tcl` and `designs/*.json` are generated by the scripts named in their first line or in this table.
