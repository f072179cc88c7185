#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

STUBS = """
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output [127:0] rd_out);
endmodule
"""

CLOCK_GATE = "ICGx1_ASAP7_75t_R"
ASYNC_PORTS = {"ARST", "CLR", "SET", "ALOAD", "AD"}
FLIP_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$ff"}
WITHOUT_RESET = {"$dffe"}

# gates whose registers hold data that nothing reads until a valid flop, cleared by the reset, is set
# again by a later transfer; their enables carry id_ready and grad_ready, which must fall with the pin
ALLOWED = {
    "u_ingress.g_lane[*].u_clock_gate.u_icg": "ID lane registers, qualified by lane_valid",
    "u_grad_dispatch.g_lane[*].u_clock_gate.u_icg": "gradient lane registers, qualified by beat_valid",
}


def matches(pattern, name):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def netlist(work, design):
    work.mkdir(parents=True, exist_ok=True)
    (work / "stubs.v").write_text(STUBS)
    files = " ".join(str(ROOT / name) for name in design["files"])
    script = work / "netlist.ys"
    script.write_text(f"read_verilog -lib {work / 'stubs.v'}\n"
                      f"read_slang -D SYNTHESIS {files} --top {design['top']}\n"
                      "hierarchy -top " + design["top"] + "\n"
                      "proc\nflatten\nmemory\nopt_expr\nopt_clean\nopt_dff\nopt_clean\n"
                      f"write_json {work / 'netlist.json'}\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"reset_enables: yosys failed (log {work / 'yosys.log'})")
    return json.loads((work / "netlist.json").read_text())["modules"][design["top"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=ROOT / "designs" / "ege_top.json")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "reset_enables")
    options = parser.parse_args()
    design = json.loads(options.design.read_text())
    reset = design["reset"]["port"]
    top = netlist(options.work, design)

    readers = {}
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    readers.setdefault(bit, []).append((name, port))

    names = {}
    for net, entry in top["netnames"].items():
        if not entry.get("hide_name"):
            for bit in entry["bits"]:
                names.setdefault(bit, net)

    def register_name(cell):
        bit = cell["connections"]["Q"][0]
        return names.get(bit, str(bit))

    def outputs(cell):
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "output" for bit in bits if isinstance(bit, int)]

    # every net that the pin reaches through logic, latches included, or through an asynchronous clear
    seen = set(top["ports"][reset]["bits"])
    queue = deque(seen)
    found = []
    while queue:
        bit = queue.popleft()
        for name, port in readers.get(bit, []):
            cell = top["cells"][name]
            kind = cell["type"]
            if kind == CLOCK_GATE:
                if port == "ENA":
                    found.append((name, "clock gate enable"))
                continue
            if kind in FLIP_FLOPS:
                if port in ASYNC_PORTS:
                    targets = outputs(cell)
                elif port == "EN" and kind in WITHOUT_RESET:
                    found.append((register_name(cell), "enable of a register without reset"))
                    continue
                else:
                    continue
            elif kind.startswith("$"):
                targets = outputs(cell)
            else:
                continue
            for target in targets:
                if target not in seen:
                    seen.add(target)
                    queue.append(target)

    failed = 0
    for name, what in sorted(set(found)):
        reason = next((text for pattern, text in ALLOWED.items() if matches(pattern, name)), None)
        if reason:
            print(f"allowed: {what} {name} ({reason})")
        else:
            print(f"FAIL: {what} {name} lies on a path from the asynchronous {reset}")
            failed += 1
    print(f"reset_enables: {failed} enables on a path from {reset}, {len(set(found)) - failed} allowed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
