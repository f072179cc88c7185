#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GATE_BENCHES = ROOT / "tb" / "gate"
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
PHYSICAL_CELLS = "^(TAPCELL|FILLER|DECAP)"
TIMEOUT = 3600

# the spine's four core chains and one fabric chain, then four through each partition
CHAINS = {"ege_shard": 4, "ege_top": 4 + 1 + 4 * 4}

# random bits shifted into each chain ahead of zeros
WORD = 64


class Failure(Exception):
    pass


def run(command, log, timeout=TIMEOUT):
    # the tool gets a process group of its own, so that a time-out also ends what it started
    try:
        with open(log, "w") as stream:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                code = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise Failure(f"{command[0]} timed out after {timeout} s (log {log})")
    except OSError as error:
        raise Failure(f"{command[0]} cannot run: {error}")
    if code != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{command[0]} failed with code {code} (log {log})\n" + "\n".join(tail))


def cell_models(work):
    # the kit ships RVT models only, and its L and SL cells are the same functions under other names
    text = ""
    for name in CELL_FILES:
        path = CELL_MODELS / name
        if not path.is_file():
            raise Failure(f"cell model {path} is missing")
        # icarus skips specify blocks, so the delayed_ pins that their timing checks drive would float.
        # the pins themselves are used, and the timing gates, which only the checks read, are dropped
        text += re.sub(r"\n\s*// Timing\n.*?endspecify", "", path.read_text(), flags=re.S).replace("delayed_", "") + "\n"

    # flop outputs change 10 ps after the clock, so that a flop behind more clock buffers or a clock gate,
    # which have no delay here, still takes the value from before the edge
    text, delayed = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
    if not delayed:
        raise Failure(f"no flop output found to delay in the cell models of {CELL_MODELS}")
    models = work / "asap7_cells.v"
    models.write_text("".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) for flavour in ("R", "L", "SL")))
    return models


def netlist_files(paths, work):
    files = []
    for path in map(Path, paths):
        if not path.is_file():
            raise Failure(f"netlist {path} is missing")
        if path.suffix == ".odb":
            # both levels name their databases alike, so the folder goes into the name
            stem = f"{path.resolve().parent.name}_{path.stem}"
            verilog = work / f"{stem}.v"
            script = work / f"write_{stem}.tcl"
            script.write_text(
                f"read_db {{{path.resolve()}}}\n"
                "set physical {}\n"
                "foreach lib [[ord::get_db] getLibs] {\n"
                "  foreach master [$lib getMasters] {\n"
                f"    if {{[regexp {{{PHYSICAL_CELLS}}} [$master getName]]}} {{ lappend physical [$master getName] }}\n"
                "  }\n"
                "}\n"
                f"write_verilog -remove_cells $physical {{{verilog}}}\n")
            run(["openroad", "-no_init", "-exit", str(script)], work / f"write_{stem}.log")
            if not verilog.is_file():
                raise Failure(f"openroad wrote no netlist from {path}")
            path = verilog
        files.append(path)
    return files


def scan_flops(level, files):
    modules = {}
    for path in files:
        modules.update(re.findall(r"^module\s+(\S+)\s*\((.*?)^endmodule", Path(path).read_text(), re.M | re.S))
    counts = {}
    others = []
    for name in sorted({"ege_shard", level}):
        if name not in modules:
            raise Failure(f"no module {name} in {' '.join(map(str, files))}")
        port = re.search(r"^\s*input\s+\[(\d+):(\d+)\]\s+scan_in;", modules[name], re.M)
        width = int(port.group(1)) - int(port.group(2)) + 1 if port else 0
        if width != CHAINS[name]:
            raise Failure(f"{name} has {width} scan inputs, {CHAINS[name]} expected")
        counts[name] = len(re.findall(r"^\s*SDFH\w+\s", modules[name], re.M))
        others += [f"{name} {flop.strip()}" for flop in re.findall(r"^\s*(?:DFF|SDFL|DHL|DLL)\w*\s+(\S+)", modules[name], re.M)]
    if level == "ege_top":
        partitions = len(re.findall(r"^\s*ege_shard\s", modules["ege_top"], re.M))
        return counts["ege_top"] + partitions * counts["ege_shard"], f"{counts['ege_top']} in the spine and " \
            f"{partitions} x {counts['ege_shard']} in the partitions", others
    return counts["ege_shard"], "all in the partition", others


def simulate(level, files, cycles, work, seed):
    binary = work / "scan_shift.vvp"
    defines = [f"-DCHAINS={CHAINS[level]}", f"-DWORD={WORD}"] + (["-DEGE_TOP"] if level == "ege_top" else [])
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary), *defines,
         str(GATE_BENCHES / "scan_shift_tb.sv"), str(cell_models(work)),
         str(GATE_BENCHES / "fakeram_256x128.v"), *map(str, files)], work / "iverilog.log")
    result = work / "chains.txt"
    result.unlink(missing_ok=True)
    run(["vvp", "-n", str(binary), f"+result={result}", f"+cycles={cycles}", f"+seed={seed}"], work / "vvp.log")
    if not result.is_file():
        raise Failure(f"the bench wrote no {result} (log {work / 'vvp.log'})")

    chains = {}
    shifted = None
    for line in result.read_text().splitlines():
        chain = re.fullmatch(r"chain (\d+) length (-?\d+) inverting ([01])", line)
        end = re.fullmatch(r"cycles (\d+)", line)
        if chain:
            chains[int(chain.group(1))] = (int(chain.group(2)), chain.group(3) == "1")
        elif end:
            shifted = int(end.group(1))
        else:
            raise Failure(f"unparsed line in {result}: {line!r}")
    if sorted(chains) != list(range(CHAINS[level])) or shifted is None:
        raise Failure(f"{result} is incomplete")
    return [chains[index] for index in range(CHAINS[level])], shifted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("netlists", nargs="+", help="gate netlists (.v, or .odb to write one), the top's with the shard's")
    parser.add_argument("--work", type=Path, help="work folder, default build/gate/LEVEL_scan")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    work = (options.work or ROOT / "build" / "gate" / f"{options.level}_scan").resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        files = netlist_files(options.netlists, work)
        flops, where, others = scan_flops(options.level, files)
        # no chain is longer than all scan flops together, and the bench stops once every word is out
        chains, shifted = simulate(options.level, files, flops + WORD + 2, work, options.seed)
    except Failure as failure:
        print(f"scan_shift: {failure}")
        return 2

    failed = 0
    for index, (length, inverting) in enumerate(chains):
        if length < 0:
            failed += 1
            print(f"chain {index}: FAIL, its word did not come out in {shifted} cycles")
        elif length == 0:
            failed += 1
            print(f"chain {index}: FAIL, scan_out follows scan_in with no flop between them")
        else:
            print(f"chain {index}: {length} flops, {'inverting' if inverting else 'not inverting'}, pass")
    on_chains = sum(max(length, 0) for length, _ in chains)
    if on_chains == flops:
        print(f"flops: {on_chains} on chains, {flops} scan flops in the netlist ({where}), pass")
    else:
        failed += 1
        print(f"flops: FAIL, {on_chains} on chains, {flops} scan flops in the netlist ({where})")
    print(f"flops without scan: {len(others)}{' (' + ', '.join(others) + ')' if others else ''}")
    print(f"{options.level}: {len(chains)} chains, {flops} scan flops, {shifted} cycles, "
          f"{shifted * len(chains)} bits shifted, {time.monotonic() - start:.0f} s (Icarus Verilog)")
    print(f"scan_shift: {len(chains) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
