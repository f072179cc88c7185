#!/usr/bin/env python3
"""Flat timing of ege_top with the ege_shard netlist linked into each of its placements."""
import argparse
import csv
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
PLACEMENTS = 4
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CHECKS = ("setup", "hold")


class Failure(Exception):
    pass


def spef_design(path):
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            match = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
            if match:
                return match.group(1)
            if number > 50:
                break
    return None


def netlist_modules(path):
    with open(path, errors="replace") as stream:
        return re.findall(r"^\s*module\s+(\S+?)\s*[(;]", stream.read(), re.M)


def def_orientations(path):
    """Orientation of every ege_shard component of a DEF, in the database's names."""
    names = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no COMPONENTS section")
    found = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+ege_shard\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*\S+\s+\S+\s*\)\s*(\w+)",
                         statement, re.S)
        if match:
            found[match.group(1).replace("\\", "")] = names.get(match.group(2), match.group(2))
    return found


def run(command, log, environment, timeout):
    """Runs a tool in its own process group; returns (exit code or None on time-out, seconds, peak MB)."""
    start = time.monotonic()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.monotonic() - start > timeout:
                os.killpg(process.pid, signal.SIGKILL)
                pid, status, usage = os.wait4(process.pid, 0)
                status = None
                break
            time.sleep(0.5)
    code = None if status is None else os.waitstatus_to_exitcode(status)
    process.returncode = -signal.SIGKILL if code is None else code
    return code, time.monotonic() - start, usage.ru_maxrss / 1024


def tool_environment():
    environment = dict(os.environ)
    # sign-off reads the constraints with scan held by case analysis and with the port drivers
    for name in ("EGE_SCAN_FREE", "EGE_NO_DRIVER"):
        environment.pop(name, None)
    if "FLOW_HOME" not in environment:
        raise Failure("FLOW_HOME is not set, so the kit's Liberty files can't be found")
    return environment


def estimate_views(databases, work, threads, timeout):
    """Netlists and placement-estimated SPEFs written from the placed databases, and the partitions' orientations."""
    work.mkdir(parents=True, exist_ok=True)
    views = {}
    orientations = {}
    for design, database in zip(("ege_top", "ege_shard"), databases):
        if not Path(database).is_file():
            raise Failure(f"database {database} is missing")
        netlist = work / f"{design}.v"
        spef = work / f"{design}.spef"
        script = work / f"{design}_views.tcl"
        script.write_text(
            f"source {{{ROOT / 'flow' / 'common' / 'views.tcl'}}}\n"
            "source $platform_dir/liberty_suppressions.tcl\n"
            "foreach file [kit_libs SS] { read_liberty $file }\n"
            f"read_db {{{Path(database).resolve()}}}\n"
            "set_layer_parasitics\n"
            f"estimate_parasitics -placement -spef_file {{{spef}}}\n"
            f"write_verilog {{{netlist}}}\n"
            "foreach inst [[ord::get_db_block] getInsts] {\n"
            "  if {[[$inst getMaster] getName] eq \"ege_shard\"} { puts \"partition [$inst getName] [$inst getOrient]\" }\n"
            "}\n")
        log = work / f"{design}_views.log"
        code, seconds, megabytes = run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)], log,
                         tool_environment(), timeout)
        if code != 0:
            raise Failure(f"writing the views of {database} failed ({'time-out' if code is None else f'exit {code}'}), see {log}")
        for name, orientation in re.findall(r"^partition (\S+) (\S+)$", log.read_text(), re.M):
            orientations[name] = orientation
        views[design] = (netlist, spef, seconds, megabytes)
    timing = ", ".join(f"{design} {view[2]:.0f} s {view[3]:.0f} MB" for design, view in views.items())
    return (views["ege_top"][0], views["ege_shard"][0], views["ege_top"][1], views["ege_shard"][1], orientations,
            f"views written by openroad: {timing}")


def check_inputs(top_netlist, shard_netlist, top_spef, shard_spef):
    for path in (top_netlist, shard_netlist, top_spef, shard_spef):
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
    for path, design in ((top_spef, "ege_top"), (shard_spef, "ege_shard")):
        found = spef_design(path)
        if found != design:
            raise Failure(f"{path} is a SPEF of design {found}, not of {design}")
    if "ege_shard" not in netlist_modules(shard_netlist):
        raise Failure(f"{shard_netlist} defines no module ege_shard")
    if "ege_top" not in netlist_modules(top_netlist):
        raise Failure(f"{top_netlist} defines no module ege_top")


def phase_lines(log_text, phase):
    match = re.search(rf"^flat: {phase} begin$(.*?)^flat: {phase} end$", log_text, re.M | re.S)
    return None if match is None else match.group(1).splitlines()


def judge(session, orientations, propagated):
    """Reads one session's log, result and path reports; returns its row and its boundary paths."""
    folder = session["folder"]
    faults = session["faults"]
    log_text = (folder / "session.log").read_text(errors="replace")
    def listed(what, lines, shown=5):
        faults.extend(f"{what}: {line.strip()}" for line in lines[:shown])
        if len(lines) > shown:
            faults.append(f"{what}: {len(lines) - shown} more like these")

    lines = log_text.splitlines()
    listed("error", [line for line in lines if re.match(r"^Error\b", line)])
    black_boxes = [re.search(r"module (\S+) not found\. Creating black box", line) for line in lines]
    listed("black box in the link", [box.group(0) for box in black_boxes if box and not PHYSICAL_CELLS.match(box.group(1))])
    for phase, what in (("spef", "reading the SPEFs"), ("sdc", "reading the SDC")):
        found = phase_lines(log_text, phase)
        if found is None:
            faults.append(f"the session did not finish {what}")
            continue
        listed(what, [line for line in found if re.match(r"^(Warning|Error)\b", line)])

    result = folder / "result.txt"
    if not result.is_file():
        faults.append("the session wrote no result")
        return None, []
    records = [line.split("\t") for line in result.read_text().splitlines()]
    if not records or records[-1] != ["done"]:
        faults.append("the session's result is incomplete")
        return None, []

    partitions, slacks, clocks, crossings = [], {}, {}, []
    unannotated = {"loaded": 0, "dangling": 0, "missing_loads": 0}
    for record in records[:-1]:
        kind = record[0]
        try:
            if kind == "partition":
                name, hierarchical = record[1:]
                if hierarchical != "1":
                    faults.append(f"{name} is linked as a black box, not as the ege_shard netlist")
                partitions.append(name)
            elif kind in ("unannotated", "partial"):
                name, loads = record[1], int(record[2])
                if loads or kind == "partial":
                    unannotated["loaded"] += 1
                    if unannotated["loaded"] <= 5:
                        faults.append(f"{'partly ' if kind == 'partial' else ''}unannotated net at driver {name} ({loads} loads)")
                else:
                    unannotated["dangling"] += 1
            elif kind == "missing":
                unannotated["missing_loads"] += 1
            elif kind == "clock":
                clocks[record[1]] = record[2] == "1"
            elif kind == "slack":
                check, worst, total = record[1:]
                slacks[check] = (None if worst == "none" else float(worst), float(total))
            elif kind == "worst":
                check, file = record[1:]
                crossings.append((check, "", "", folder / file))
            elif kind == "crossing":
                check, name, direction, file = record[1:]
                crossings.append((check, name, direction, folder / file))
            else:
                raise ValueError(kind)
        except ValueError:
            faults.append(f"unreadable result line: {' '.join(record)}")
    if unannotated["loaded"] > 5:
        faults.append(f"{unannotated['loaded']} unannotated or partly annotated nets with loads in all")
    if unannotated["missing_loads"]:
        faults.append(f"{unannotated['missing_loads']} loads missing from the networks of partly annotated nets")

    if len(partitions) != PLACEMENTS:
        faults.append(f"{len(partitions)} ege_shard instances linked ({', '.join(partitions) or 'none'}), not {PLACEMENTS}")
    if orientations and sorted(partitions) != sorted(orientations):
        faults.append(f"the netlist's partitions {sorted(partitions)} differ from the layout's {sorted(orientations)}")
    if not clocks:
        faults.append("the SDC created no clock")
    for clock, is_propagated in clocks.items():
        if propagated and not is_propagated:
            faults.append(f"clock {clock} is not propagated")
    for check in CHECKS:
        if check not in slacks:
            faults.append(f"no {check} slack reported")
            continue
        worst, total = slacks[check]
        if worst is None:
            faults.append(f"no {check} path was timed")
        elif worst < 0:
            faults.append(f"{check} misses: worst slack {worst:.2f} ps, total negative slack {total:.2f} ps")

    paths = []
    for check, name, direction, file in crossings:
        try:
            found = json.loads(file.read_text()).get("checks", []) if file.stat().st_size else []
            for entry in found:
                paths.append({"mode": session["mode"], "corner": session["corner"], "check": check,
                              "instance": name or "any", "orientation": orientations.get(name, "-" if not name else "unknown"),
                              "direction": direction or "-", "slack_ps": float(entry["slack"]) * 1e12,
                              "startpoint": entry["startpoint"], "endpoint": entry["endpoint"]})
        except (OSError, ValueError, KeyError, TypeError) as error:
            faults.append(f"unreadable path report {file.name}: {error}")
    for name in partitions:
        for direction in ("in", "out"):
            if not any(path["instance"] == name and path["direction"] == direction for path in paths):
                faults.append(f"no timed path crosses {name} {'into' if direction == 'in' else 'out of'} the partition")

    row = {"setup_wns": slacks.get("setup", (None, None))[0], "setup_tns": slacks.get("setup", (None, None))[1],
           "hold_wns": slacks.get("hold", (None, None))[0], "hold_tns": slacks.get("hold", (None, None))[1],
           "unannotated": unannotated}
    return row, paths


def figure(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist")
    parser.add_argument("--shard-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--shard-spef")
    parser.add_argument("--top-def", help="the top's DEF, for the orientation of each partition")
    parser.add_argument("--estimate", nargs=2, metavar=("TOP_ODB", "SHARD_ODB"),
                        help="placed databases instead of netlists and SPEFs; parasitics are estimated, not extracted")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="with --estimate only: keep clocks ideal, for databases without a clock tree")
    parser.add_argument("--mode", nargs="+", choices=("func", "shift"), default=["func", "shift"])
    parser.add_argument("--corner", nargs="+", choices=("slow", "fast"), default=["slow", "fast"])
    parser.add_argument("--paths", type=int, default=3, help="worst paths per partition, direction and check")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=7200, help="seconds for each session")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    summary.unlink(missing_ok=True)
    notes = []
    sessions = []
    try:
        if arguments.ideal_clocks and not arguments.estimate:
            raise Failure("--ideal-clocks is for --estimate runs only; sign-off times propagated clocks")
        if arguments.estimate:
            if any((arguments.top_netlist, arguments.shard_netlist, arguments.top_spef, arguments.shard_spef)):
                raise Failure("--estimate replaces the netlists and SPEFs")
            top_netlist, shard_netlist, top_spef, shard_spef, orientations, timing = estimate_views(
                arguments.estimate, out / "estimate", arguments.threads, arguments.timeout)
            notes.append("parasitics: estimated from placement (estimate_parasitics -placement), NOT A SIGN-OFF FIGURE")
            notes.append(f"databases: {arguments.estimate[0]}, {arguments.estimate[1]}")
            notes.append(timing)
        else:
            missing = [name for name in ("top_netlist", "shard_netlist", "top_spef", "shard_spef")
                       if getattr(arguments, name) is None]
            if missing:
                raise Failure("missing " + ", ".join("--" + name.replace("_", "-") for name in missing))
            top_netlist, shard_netlist = Path(arguments.top_netlist), Path(arguments.shard_netlist)
            top_spef, shard_spef = Path(arguments.top_spef), Path(arguments.shard_spef)
            orientations = {}
            if arguments.top_def:
                if not Path(arguments.top_def).is_file():
                    raise Failure(f"{arguments.top_def} is missing")
                orientations = def_orientations(arguments.top_def)
            else:
                notes.append("orientations: not read, because no --top-def was given")
            notes.append("parasitics: the SPEF files given for both levels")
        check_inputs(top_netlist, shard_netlist, top_spef, shard_spef)
        notes.append("clocks: ideal, because the databases have no clock tree, NOT A SIGN-OFF FIGURE"
                     if arguments.ideal_clocks else "clocks: propagated")
        notes.append(f"netlists: {top_netlist}, {shard_netlist}")
        notes.append(f"spef: {top_spef} for the top, {shard_spef} for each partition")

        # OpenSTA keeps the hierarchy of the link, which read_spef -path needs
        tool = shutil.which("sta")
        if tool is None:
            raise Failure("sta (OpenSTA) is not installed")
        command = [tool, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SESSION_SCRIPT)]
        environment = tool_environment()
        for mode in arguments.mode:
            sdc = ROOT / "constraints" / f"ege_top_{mode}.sdc"
            for corner in arguments.corner:
                folder = out / f"{mode}_{corner}"
                if folder.exists():
                    shutil.rmtree(folder)
                folder.mkdir(parents=True)
                session = {"mode": mode, "corner": corner, "folder": folder, "faults": []}
                sessions.append(session)
                if not sdc.is_file():
                    session["faults"].append(f"{sdc} is missing")
                    continue
                environment.update({
                    "FLAT_CORNER": corner, "FLAT_SDC": str(sdc), "FLAT_RESULT": str(folder / "result.txt"),
                    "FLAT_TOP_NETLIST": str(Path(top_netlist).resolve()),
                    "FLAT_SHARD_NETLIST": str(Path(shard_netlist).resolve()),
                    "FLAT_TOP_SPEF": str(Path(top_spef).resolve()), "FLAT_SHARD_SPEF": str(Path(shard_spef).resolve()),
                    "FLAT_PATHS": str(arguments.paths), "FLAT_PROPAGATED": "0" if arguments.ideal_clocks else "1"})
                print(f"flat timing: {mode} {corner}", flush=True)
                code, seconds, megabytes = run(command, folder / "session.log", environment, arguments.timeout)
                session.update(seconds=seconds, megabytes=megabytes)
                if code is None:
                    session["faults"].append(f"timed out after {arguments.timeout:.0f} s")
                elif code != 0:
                    session["faults"].append(f"the session ended with exit {code}")
                session["row"], session["paths"] = judge(session, orientations, not arguments.ideal_clocks)
    except Failure as failure:
        sessions.append({"mode": "inputs", "corner": "", "faults": [str(failure)]})

    write_summary(summary, out / "paths.csv", notes, sessions, arguments.paths)
    failed = any(session["faults"] for session in sessions)
    print(summary.read_text(), end="")
    return 1 if failed else 0


def write_summary(summary, table, notes, sessions, count):
    lines = notes + [""]
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>9} "
                 f"{'unannotated':>11} {'seconds':>8} {'peak MB':>8}  verdict")
    all_paths = []
    for session in sessions:
        row = session.get("row") or {}
        unannotated = row.get("unannotated")
        count_text = "-" if unannotated is None else f"{unannotated['loaded']}+{unannotated['dangling']}"
        lines.append(f"{session['mode']:6} {session['corner']:6} {figure(row.get('setup_wns')):>10} "
                     f"{figure(row.get('setup_tns')):>11} {figure(row.get('hold_wns')):>9} {figure(row.get('hold_tns')):>9} "
                     f"{count_text:>11} {figure(session.get('seconds')):>8} {figure(session.get('megabytes')):>8}  "
                     f"{'FAIL' if session['faults'] else 'pass'}")
        all_paths.extend(session.get("paths") or [])
    lines.append("")
    lines.append("Slacks in ps. Unannotated counts drivers with loads + drivers without loads.")

    header = f"{'mode':6} {'corner':6} {'check':5} {'instance':9} {'orient':6} {'dir':3} {'slack':>8}  startpoint -> endpoint"
    worst = []
    order = {(session["mode"], session["corner"]): index for index, session in enumerate(sessions)}
    keys = {(p["mode"], p["corner"], p["check"], p["instance"], p["direction"]) for p in all_paths}
    for key in sorted(keys, key=lambda key: (order[key[:2]], CHECKS.index(key[2]), key[3], key[4])):
        group = sorted((p for p in all_paths if (p["mode"], p["corner"], p["check"], p["instance"], p["direction"]) == key),
                       key=lambda p: p["slack_ps"])
        worst.extend(group[:1] if key[3] == "any" else group[:count])
    lines.append("")
    lines.append("Worst path of each session and check")
    lines.append(header)
    for path in worst:
        if path["instance"] == "any":
            lines.append(f"{path['mode']:6} {path['corner']:6} {path['check']:5} {'-':9} {'-':6} {'-':3} "
                         f"{path['slack_ps']:8.2f}  {path['startpoint']} -> {path['endpoint']}")
    worst = [path for path in worst if path["instance"] != "any"]
    lines.append("")
    lines.append(f"Worst {count} paths across each partition boundary")
    lines.append(header)
    for path in worst:
        lines.append(f"{path['mode']:6} {path['corner']:6} {path['check']:5} {path['instance']:9} {path['orientation']:6} "
                     f"{path['direction']:3} {path['slack_ps']:8.2f}  {path['startpoint']} -> {path['endpoint']}")
    with open(table, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=["mode", "corner", "check", "instance", "orientation", "direction",
                                                    "slack_ps", "startpoint", "endpoint"])
        writer.writeheader()
        for path in worst:
            writer.writerow(path | {"slack_ps": f"{path['slack_ps']:.2f}"})

    faults = [(session["mode"], session["corner"], fault) for session in sessions for fault in session["faults"]]
    if faults:
        lines.append("")
        lines.append("Faults")
        lines.extend(f"{' '.join(filter(None, (mode, corner)))}: {fault}" for mode, corner, fault in faults)
    lines.append("")
    verdict = "FLAT TIMING FAIL" if faults else "FLAT TIMING PASS"
    if any("NOT A SIGN-OFF FIGURE" in note for note in notes):
        verdict += " (not a sign-off figure)"
    lines.append(verdict)
    summary.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
