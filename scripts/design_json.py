#!/usr/bin/env python3
"""Writes designs/ege_top.json and designs/ege_shard.json from the files in rtl/ and tb/."""
import glob
import json
import os

RUNS = ["workload", "peak", "core_reset", "fabric_reset", "clear", "overflow",
        "hits", "window", "highfield", "gradients", "credits", "ahb"]


def rtl_lists():
    names = sorted(os.path.basename(path) for path in glob.glob("rtl/*.sv"))
    package = ["rtl/ege_pkg.sv"]
    shard = ["rtl/sram_256x128.sv", "rtl/clock_gate.sv"]
    shard += [f"rtl/{name}" for name in names if name.startswith("ege_shard_")] + ["rtl/ege_shard.sv"]
    rest = [f"rtl/{name}" for name in names if f"rtl/{name}" not in package + shard]
    return package, shard, rest


def bench(files, instance=None):
    table = {"top": "ege_top_tb", "files": files, "inc": [], "data": [], "seconds": 40,
             "plusargs": [f"+test={run}" for run in RUNS]}
    if instance:
        table["instance"] = instance
    return table


def common(config, sdc, figure):
    return {"spec": "doc/specification.rst", "model": "model/ege_model.py", "platform": "asap7",
            "flow": {"config": config, "sdc": [sdc]},
            "goal": {"figure": figure, "claimed": None}, "lineage": {"kind": "own", "documents": []}}


def main():
    package, shard, rest = rtl_lists()
    tb = ["tb/ege_tb_pkg.sv", "tb/ege_top_tb.sv"] if os.path.exists("tb/ege_tb_pkg.sv") else sorted(glob.glob("tb/*.sv"))
    top = {"top": "ege_top", "files": package + shard + rest, "inc": [],
           "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
                      {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}],
           "reset": {"port": "core_rst_n", "active": "low", "sync": False},
           "more_resets": [{"port": "hresetn", "active": "low", "sync": True}],
           "bench": bench(tb), "macros": ["fakeram_256x128", "ege_shard"]}
    top.update(common("flow/ege_top/config.mk", "constraints/ege_top_func.sdc", "bench_lookup_rate"))
    partition = {"top": "ege_shard", "files": package + shard, "inc": [],
                 "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
                 "reset": {"port": "core_rst_n", "active": "low", "sync": True},
                 "bench": bench(rest + tb, "dut.u_shard0"), "macros": ["fakeram_256x128"]}
    partition.update(common("flow/ege_shard/config.mk", "constraints/ege_shard_func.sdc", "bench_grad_rows_per_cycle_one_shard"))
    for name, table in (("ege_top", top), ("ege_shard", partition)):
        with open(f"designs/{name}.json", "w") as handle:
            json.dump(table, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
