#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

from scan_shift import GATE_BENCHES, ROOT, Failure, cell_models, netlist_files, run

CONTROL = {
    "ege_top": ["id_ready", "res_valid", "grad_ready", "fetch_valid", "hreadyout", "hresp"],
    "ege_shard": ["rs_valid", "idle_req", "clear_busy", "gr_credit", "grad_busy", "win_done",
                  "ev_kick", "ev_stash", "ev_insert_fail"],
}

# the walk after the core reset takes 256 cycles and a few more to start and end
CYCLES = 400


def simulate(level, files, work):
    binary = work / "reset.vvp"
    defines = ["-DEGE_TOP"] if level == "ege_top" else []
    run(["iverilog", "-g2012", "-s", "reset_tb", "-o", str(binary), *defines,
         str(GATE_BENCHES / "reset_tb.sv"), str(cell_models(work)),
         str(GATE_BENCHES / "fakeram_256x128.v"), *map(str, files)], work / "iverilog.log")
    dump = work / "outputs.txt"
    dump.unlink(missing_ok=True)
    run(["vvp", "-n", str(binary), f"+dump={dump}", f"+cycles={CYCLES}"], work / "vvp.log")
    if not dump.is_file():
        raise Failure(f"the bench wrote no {dump} (log {work / 'vvp.log'})")

    samples = []
    for line in dump.read_text().splitlines():
        fields = re.findall(r"(\w+)=([01xzXZ]+)", line)
        if " ".join(f"{name}={value}" for name, value in fields) != line or [name for name, _ in fields] != CONTROL[level]:
            raise Failure(f"unparsed line in {dump}: {line!r}")
        samples.append(dict(fields))
    if len(samples) != CYCLES:
        raise Failure(f"the bench wrote {len(samples)} of {CYCLES} samples (log {work / 'vvp.log'})")
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CONTROL))
    parser.add_argument("netlists", nargs="+", help="gate netlists (.v, or .odb to write one), the top's with the shard's")
    parser.add_argument("--work", type=Path, help="work folder, default build/gate/LEVEL_fourstate")
    options = parser.parse_args()
    work = (options.work or ROOT / "build" / "gate" / f"{options.level}_fourstate").resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        samples = simulate(options.level, netlist_files(options.netlists, work), work)
    except Failure as failure:
        print(f"fourstate_sim: {failure}")
        return 2

    failed = 0
    for name in CONTROL[options.level]:
        values = [sample[name] for sample in samples]
        unknown = [cycle for cycle, value in enumerate(values) if re.search("[xzXZ]", value)]
        if unknown:
            failed += 1
            print(f"{name}: FAIL, X or Z in {len(unknown)} of {CYCLES} cycles, first in cycle {unknown[0]}, "
                  f"last value {values[-1]}")
        else:
            print(f"{name}: pass, last value {values[-1]}")
    print(f"{options.level}: {len(CONTROL[options.level])} control outputs, {CYCLES} core cycles after reset, "
          f"{time.monotonic() - start:.0f} s (Icarus Verilog)")
    print(f"fourstate_sim: {len(CONTROL[options.level]) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
