#!/usr/bin/env python3
"""Holds the final layouts of both levels to the targets that the sign-off command does not measure."""
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PARTITION_UTILIZATION = 53.0
TRUNK_UTILIZATION = 58.0
SLVT_SHARE = 25.0
IR_DROP = 3.0
CHANNEL_WIDTH = 12.0
ASPECT = 1.6
BUS_CYCLES = 3
PORT_SKEW = 30.0
RAILS = ("VDD", "VSS")
THREADS = os.environ.get("TARGETS_THREADS", "4")
PARTITIONS = ("u_shard0", "u_shard1", "u_shard2", "u_shard3")

# the requirements give no tolerance on utilization or the aspect ratio, so each is read to one digit more than
# they state it, and utilization is a maximum
LIMITS = {
    "partition_utilization": f"at most {PARTITION_UTILIZATION:.1f}%, compared at 0.1 point",
    "partition_slvt_share": f"at most {SLVT_SHARE:.0f}%",
    "trunk_utilization": f"at most {TRUNK_UTILIZATION:.1f}%, compared at 0.1 point",
    "channel_width": f"at most {CHANNEL_WIDTH:.0f} um",
    "top_slvt_share": f"at most {SLVT_SHARE:.0f}%",
    "die_aspect_ratio": f"{ASPECT:.2f}:1 within 0.005",
    "bus_latency": f"exactly {BUS_CYCLES} register stages",
    "partition_clock_skew_slow": f"each within {PORT_SKEW:.0f} ps of the mean, the specification's bound for port registers",
    "partition_clock_skew_fast": f"each within {PORT_SKEW:.0f} ps of the mean, the specification's bound for port registers",
    "ir_drop_VDD": f"at most {IR_DROP:.1f}% summed over the two levels",
    "ir_drop_VSS": f"at most {IR_DROP:.1f}% summed over the two levels",
}


class Targets:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def note(self, text):
        self.lines.append(text)
        print(text)

    def judge(self, name, figure, passed):
        verdict = "pass" if passed else "FAIL"
        self.failed += not passed
        self.note(f"target {name}: {figure} (limit {LIMITS[name]}) {verdict}")

    def cannot(self, name, reason):
        self.judge(name, f"not measured, {reason}", False)


def run_level(level, odb, work, environment):
    """The figures of one database, one list of words per line of the session's result."""
    result = os.path.join(work, f"{level}.figures")
    log = os.path.join(work, f"{level}.log")
    if os.path.exists(result):
        os.remove(result)
    env = dict(os.environ, TARGETS_LEVEL=level, TARGETS_ODB=odb, TARGETS_RESULT=result, **environment)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["openroad", "-no_init", "-threads", THREADS, "-exit", os.path.join(ROOT, "scripts", "check_targets.tcl")]
    with open(log, "w") as stream:
        finished = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    if finished.returncode != 0 or not os.path.exists(result):
        return None, f"the openroad session failed (exit {finished.returncode}), see {log}"
    with open(result) as stream:
        return [line.split() for line in stream if line.strip()], log


def boxes(lines, kind):
    return [tuple(float(value) for value in words[1:5]) for words in lines if words[0] == kind]


def value(lines, kind):
    return next(float(words[1]) for words in lines if words[0] == kind)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, region):
    return (max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3]))


def union_area(rectangles):
    """Area covered by axis-aligned rectangles, which may overlap."""
    rectangles = [box for box in rectangles if area(box) > 0]
    xs = sorted({x for box in rectangles for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in rectangles if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


def partitions_of(lines):
    return {words[1]: tuple(float(value) for value in words[4:8]) for words in lines
            if words[0] == "macro" and words[2] == "ege_shard"}


def shard_utilization(targets, lines, stage):
    core = boxes(lines, "core")[0]
    cells, macros = value(lines, "cell_area"), value(lines, "macro_area")
    utilization = 100 * (cells + macros) / area(core)
    targets.note(f"partition {stage}: core {area(core):.1f} um2, cells and taps {cells:.1f} um2, macros {macros:.1f} um2, "
                 f"utilization {utilization:.2f}%")
    return utilization


def check_shard(targets, lines, frozen, listed_stages):
    # the requirements set utilization at RTL freeze, so it is judged on the frozen design: the floorplan's
    # netlist with its taps and a buffer at every port, before any repair; the later figures are listed beside it
    listed = [f"{shard_utilization(targets, stage_lines, stage):.2f}% {stage}"
              for stage, stage_lines in listed_stages if stage_lines]
    listed.append(f"{shard_utilization(targets, lines, 'final'):.2f}% final")
    if frozen is None:
        targets.cannot("partition_utilization", "no database of the frozen design was given")
    elif frozen:
        utilization = shard_utilization(targets, frozen, "at freeze")
        figure = f"{utilization:.2f}% at freeze ({', '.join(listed)})"
        moved = outline_change(boxes(frozen, "die")[0], boxes(lines, "die")[0])
        if moved:
            figure += f", {moved}"
        targets.judge("partition_utilization", figure, round(utilization, 1) <= PARTITION_UTILIZATION and not moved)
    slvt_share(targets, "partition_slvt_share", lines)


def outline_change(frozen, final, first="the frozen design's", second="the final layout's"):
    """How the frozen design's outline differs from the final layout's, or an empty string."""
    if all(abs(a - b) < 0.001 for a, b in zip(frozen, final)):
        return ""
    return (f"{first} outline {frozen[2] - frozen[0]:.3f} x {frozen[3] - frozen[1]:.3f} um "
            f"is not {second} {final[2] - final[0]:.3f} x {final[3] - final[1]:.3f} um")


def slvt_share(targets, name, lines):
    logic, slvt = value(lines, "logic_cells"), value(lines, "slvt_cells")
    if not logic:
        targets.cannot(name, "the database holds no standard cells")
        return
    share = 100 * slvt / logic
    targets.judge(name, f"{share:.2f}% ({slvt:.0f} of {logic:.0f} cells)", share <= SLVT_SHARE)


def check_top_floorplan(targets, lines, frozen, listed_stages):
    die = boxes(lines, "die")[0]
    partitions = partitions_of(lines)
    if sorted(partitions) != list(PARTITIONS):
        reason = f"the database holds the partitions {sorted(partitions)}"
        for name in ("trunk_utilization", "channel_width"):
            targets.cannot(name, reason)
    else:
        listed = []
        for stage, stage_lines in listed_stages + [("final", lines)]:
            if stage_lines and sorted(partitions_of(stage_lines)) == list(PARTITIONS):
                utilization = trunk_utilization(targets, stage_lines, boxes(stage_lines, "die")[0],
                                                partitions_of(stage_lines), stage)
                if utilization is not None:
                    listed.append(f"{utilization:.2f}% {stage}")
        if frozen is None:
            targets.cannot("trunk_utilization", "no database of the frozen design was given")
        elif frozen:
            frozen_die, frozen_partitions = boxes(frozen, "die")[0], partitions_of(frozen)
            if sorted(frozen_partitions) != list(PARTITIONS):
                targets.cannot("trunk_utilization", "the frozen design's database holds other partitions")
            else:
                utilization = trunk_utilization(targets, frozen, frozen_die, frozen_partitions, "at freeze", judged=True)
                if utilization is not None:
                    figure = f"{utilization:.2f}% at freeze" + (f" ({', '.join(listed)})" if listed else "")
                    moved = outline_change(frozen_die, die)
                    shifted = [name for name in PARTITIONS
                               if any(abs(a - b) >= 0.001 for a, b in zip(frozen_partitions[name], partitions[name]))]
                    if moved:
                        figure += f", {moved}"
                    elif shifted:
                        moved = f"{shifted[0]} lies elsewhere in the final layout"
                        figure += f", {moved}"
                    targets.judge("trunk_utilization", figure,
                                  round(utilization, 1) <= TRUNK_UTILIZATION and not moved)
        check_channels(targets, lines, partitions)
    slvt_share(targets, "top_slvt_share", lines)
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = height / width
    targets.judge("die_aspect_ratio", f"{ratio:.4f}:1 ({width:.3f} x {height:.3f} um)", abs(ratio - ASPECT) <= 0.005)


def trunk_utilization(targets, lines, die, partitions, stage, judged=False):
    # the trunk runs between the west and east partitions, from the south channel to the north channel
    middle = (die[0] + die[2]) / 2
    west = [box for box in partitions.values() if (box[0] + box[2]) / 2 < middle]
    east = [box for box in partitions.values() if (box[0] + box[2]) / 2 >= middle]
    if len(west) != 2 or len(east) != 2:
        report(targets, judged, f"the partitions are not two on each side ({stage})")
        return None
    trunk = (max(box[2] for box in west), min(box[1] for box in partitions.values()),
             min(box[0] for box in east), max(box[3] for box in partitions.values()))
    blocked = union_area([clip(box, trunk) for box in boxes(lines, "blockage")])
    free = area(trunk) - blocked
    if free <= 0:
        report(targets, judged, f"the trunk has no free area ({stage})")
        return None
    cells = value(lines, "cell_area")
    utilization = 100 * cells / free
    targets.note(f"trunk {stage}: {trunk[0]:.3f} .. {trunk[2]:.3f} x {trunk[1]:.3f} .. {trunk[3]:.3f} um, "
                 f"{free:.1f} um2 free of {area(trunk):.1f}, cells and taps {cells:.1f} um2, utilization {utilization:.2f}%")
    return utilization


def report(targets, judged, reason):
    if judged:
        targets.cannot("trunk_utilization", reason)
    else:
        targets.note(f"trunk utilization not measured, {reason}")


def check_channels(targets, lines, partitions):
    rows = boxes(lines, "row")
    widths = []
    names = sorted(partitions)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = partitions[first], partitions[second]
            if min(a[2], b[2]) - max(a[0], b[0]) > 0:
                low, high = sorted((a, b), key=lambda box: box[1])
                gap = (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
                width = high[1] - low[3]
            elif min(a[3], b[3]) - max(a[1], b[1]) > 0:
                left, right = sorted((a, b), key=lambda box: box[0])
                gap = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
                width = right[0] - left[2]
            else:
                continue
            # a gap that holds placement rows is the trunk, not a plain channel
            if width > 0 and any(area(clip(row, gap)) > 0 for row in rows):
                targets.note(f"between {first} and {second}: {width:.3f} um of trunk, not a channel")
                continue
            targets.note(f"channel between {first} and {second}: {width:.3f} um")
            widths.append((width, first, second))
    if not widths:
        targets.cannot("channel_width", "no plain channel lies between the partitions")
        return
    width, first, second = max(widths)
    narrowest = min(widths)[0]
    passed = width <= CHANNEL_WIDTH and narrowest >= 0
    figure = f"{width:.3f} um widest ({first}, {second}), {len(widths)} channels"
    if narrowest < 0:
        figure += f", partitions overlap by {-narrowest:.3f} um"
    targets.judge("channel_width", figure, passed)


def check_bus(targets, lines):
    paths, outputs = {}, {int(words[1]) for words in lines if words[0] == "bus_out"}
    for words in lines:
        if words[0] == "bus":
            paths.setdefault(int(words[1]), []).append(words[2:])
    if not paths or not outputs:
        targets.cannot("bus_latency", "the top has no bus_in or bus_out ports")
        return
    faults, stages, gates, reached = [], set(), 0, {}
    for index in sorted(paths):
        ends = [path for path in paths[index] if len(path) == 3 and path[0].isdigit()]
        others = [" ".join(path) for path in paths[index] if path not in ends]
        if others:
            faults.append(f"bus_in[{index}] reaches {others[0]}")
        targets_reached = {int(path[0]) for path in ends}
        if len(targets_reached) != 1:
            faults.append(f"bus_in[{index}] reaches {len(targets_reached)} bus_out bits")
        for path in ends:
            stages.add(int(path[1]))
            gates = max(gates, int(path[2]))
            reached.setdefault(int(path[0]), set()).add(index)
            if int(path[1]) != BUS_CYCLES:
                faults.append(f"bus_in[{index}] reaches bus_out[{path[0]}] through {path[1]} register stages")
    unreached = sorted(outputs - reached.keys())
    if unreached:
        faults.append(f"{len(unreached)} bus_out bits are reached from no bus_in bit, bus_out[{unreached[0]}] first")
    shared = sorted(index for index, sources in reached.items() if len(sources) > 1)
    if shared:
        faults.append(f"bus_out[{shared[0]}] is reached from {len(reached[shared[0]])} bus_in bits")
    moved = sum(1 for index, sources in reached.items() if sources != {index})
    targets.note(f"bus: {len(paths)} bus_in bits, {len(outputs)} bus_out bits, {moved} reach a bus_out bit of another index, "
                 f"at most {gates} gates besides buffers and inverters on a path")
    for fault in faults[:5]:
        targets.note(f"bus fault: {fault}")
    figure = "stages " + ",".join(str(count) for count in sorted(stages)) if stages else "no path"
    targets.judge("bus_latency", f"{figure} on every path from bus_in to bus_out", not faults)


def check_clocks(targets, lines, internal):
    arrivals = {}
    for words in lines:
        if words[0] == "clock_net":
            port = ", straight from the port, so no clock tree is built" if words[4] != "0" else ""
            targets.note(f"clock net at {words[1]}/core_clk: {words[2]}, {words[3]} pins{port}")
        if words[0] == "parasitics":
            source = "parasitics from SPEF" if words[1] == "spef" else "parasitics estimated from placement"
            targets.note(f"clock arrival with {source}")
        if words[0] == "arrival" and len(words) == 5:
            arrivals.setdefault(words[2], {})[words[1]] = (float(words[3]) + float(words[4])) / 2
    for corner in ("slow", "fast"):
        name = f"partition_clock_skew_{corner}"
        found = arrivals.get(corner, {})
        if sorted(found) != list(PARTITIONS):
            targets.cannot(name, f"no arrival was read at {', '.join(sorted(set(PARTITIONS) - found.keys()))}")
            continue
        mean = sum(found.values()) / len(found)
        inside = internal.get(corner)
        listing = ", ".join(f"{partition} {found[partition]:.1f}" for partition in PARTITIONS)
        insertion = (f", {inside[0]:.1f} to {inside[1]:.1f} ps more inside the partition" if inside
                     else ", no clock tree path in the partition's Liberty")
        targets.note(f"clock arrival at core_clk, {corner}, ps: {listing}, mean {mean:.1f}{insertion}")
        offset = max(abs(time - mean) for time in found.values())
        spread = max(found.values()) - min(found.values())
        targets.judge(name, f"{offset:.1f} ps from the mean, spread {spread:.1f} ps", offset <= PORT_SKEW)


def internal_latency(path):
    """(min, max) of the partition's own clock tree path at core_clk, from its Liberty view, or None."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError:
        return None
    pin = re.search(r'pin\s*\(\s*"?core_clk"?\s*\)\s*\{(.*?)\n    \}', text, re.S)
    if not pin:
        return None
    found = {}
    for side in ("min", "max"):
        times = re.findall(side + r"_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([-0-9.eE]+)", pin.group(1))
        if not times:
            return None
        found[side] = float(times[0])
    return found["min"], found["max"]


def read_ir(folder, design):
    """{rail: drop in percent} of a level's sign-off run, with its figures, or a reason."""
    for candidate in (folder, os.path.dirname(os.path.normpath(folder))):
        path = os.path.join(candidate, "report.json")
        if os.path.isfile(path):
            break
    else:
        return None, None, f"{folder} holds no report.json"
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return None, None, f"{path} cannot be read ({error})"
    if report.get("top") != design:
        return None, None, f"{path} is a run of {report.get('top')}, not {design}"
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, None, f"the run in {os.path.dirname(path)} has no ir check"
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        figure = re.match(r"([-0-9.eE+]+) %", item.get("text", ""))
        if match and figure:
            drops[match.group(1)] = float(figure.group(1))
    return drops, report.get("figures", {}), path


def analysis_load(run, rail):
    """{instance: watts} that the top's static analysis of a rail put on the partitions, or a reason."""
    path = os.path.join(run, "ir", f"{rail}.tcl")
    try:
        with open(path) as stream:
            line = next((line for line in stream if line.startswith("set ::so::watts ")), None)
    except OSError as error:
        return f"{path} cannot be read ({error})"
    if line is None:
        return f"{path} sets no instance power"
    watts = dict(re.findall(r'"([^"\s]+)" "([-0-9.eE+]+)"', line))
    return {name: float(watts.get(name, 0.0)) for name in PARTITIONS}


def check_ir(targets, shard_folder, top_folder):
    shard, shard_figures, shard_source = read_ir(shard_folder, "ege_shard") if shard_folder else (None, None, "no --shard-ir")
    top, top_figures, top_source = read_ir(top_folder, "ege_top") if top_folder else (None, None, "no --top-ir")
    for label, drops, source in (("partition", shard, shard_source), ("top", top, top_source)):
        if drops is not None:
            targets.note(f"ir drop, {label}: " + ", ".join(f"{rail} {drop:.3f}%" for rail, drop in sorted(drops.items()))
                         + f" ({source})")

    # the top's analysis must carry the four partitions' own power, in the power figures and in the load
    # that its solver was given on each rail
    load = {rail: None for rail in RAILS}
    if shard is not None and top is not None:
        partition_mw = shard_figures.get("power_mw")
        macro_mw = top_figures.get("macro_power_mw")
        if not isinstance(partition_mw, (int, float)) or partition_mw <= 0:
            load = dict.fromkeys(RAILS, "the partition's run gives no power_mw")
        elif not isinstance(macro_mw, (int, float)) or macro_mw < 0.99 * len(PARTITIONS) * partition_mw:
            load = dict.fromkeys(RAILS, f"the partition load is missing from the top's analysis (macro power {macro_mw} mW, "
                                        f"{len(PARTITIONS)} x {partition_mw:.3f} mW expected)")
        else:
            targets.note(f"top macro power {macro_mw:.3f} mW against {len(PARTITIONS)} x {partition_mw:.3f} mW of the partition")
            for rail in RAILS:
                given = analysis_load(os.path.dirname(top_source), rail)
                if isinstance(given, str):
                    load[rail] = given
                    continue
                targets.note(f"top {rail} analysis load, mW: " + ", ".join(f"{name} {1000 * watts:.3f}"
                                                                           for name, watts in given.items()))
                short = [name for name, watts in given.items() if 1000 * watts < 0.99 * partition_mw]
                if short:
                    load[rail] = (f"the partition load is missing from the top's {rail} analysis ({short[0]} carries "
                                  f"{1000 * given[short[0]]:.3f} mW, {partition_mw:.3f} mW expected)")

    for rail in RAILS:
        name = f"ir_drop_{rail}"
        if shard is None or top is None:
            targets.cannot(name, shard_source if shard is None else top_source)
        elif rail not in shard or rail not in top:
            level = "partition" if rail not in shard else "top"
            targets.cannot(name, f"the {level}'s run gives no drop on {rail}")
        elif load[rail]:
            targets.cannot(name, load[rail])
        else:
            total = shard[rail] + top[rail]
            targets.judge(name, f"{total:.3f}% (partition {shard[rail]:.3f}% + top {top[rail]:.3f}%)", total <= IR_DROP)


def stage_lines(targets, level, odb, work, stage, target=None, cells=False):
    """Outline and cell figures of an earlier database of a level; False when they can't be read, which fails the
    target if one is named."""
    reason = f"{odb} is missing"
    if os.path.isfile(odb):
        folder = os.path.join(work, stage)
        os.makedirs(folder, exist_ok=True)
        environment = {"TARGETS_AREA_ONLY": "1"} | ({"TARGETS_CELLS": "1"} if cells else {})
        lines, log = run_level(level, os.path.abspath(odb), folder, environment)
        if lines is not None and any(words[0] == "cell_area" for words in lines):
            return lines
        reason = log if lines is None else f"the {stage} database gave no cell figures"
    if target:
        targets.cannot(target, reason)
    else:
        targets.note(f"{level} {stage} not measured, {reason}")
    return False


def port_buffer_report(path):
    """Input and output buffers that buffer_ports reports in a placement log, or why they can't be read."""
    try:
        with open(path, errors="replace") as stream:
            text = stream.read()
    except OSError as error:
        return f"{path} cannot be read ({error})"
    counts = {}
    for code, direction in (("RSZ-0027", "INPUT"), ("RSZ-0028", "OUTPUT")):
        found = re.findall(rf"\[INFO {code}\] Inserted (\d+) \S+ (?:input|output) buffers", text)
        if len(found) != 1:
            return f"{path} holds {len(found)} lines {code} of buffer_ports, one expected"
        counts[direction] = int(found[0])
    return counts


def frozen_design(targets, level, floorplan_odb, freeze_odb, place_log, work, target):
    """The frozen design: the cells of the floorplan database with their own masters and the buffers that
    buffer_ports put at the ports, on the freeze database's outline. Returns its figures and the freeze database's,
    each False when it can't be read."""
    floorplan = stage_lines(targets, level, floorplan_odb, work, "floorplan", target, cells=True)
    freeze = floorplan and stage_lines(targets, level, freeze_odb, work, "freeze", target, cells=True)
    if not freeze:
        return False, freeze

    # the floorplan must be the one that the freeze database was placed on
    fault = outline_change(boxes(floorplan, "die")[0], boxes(freeze, "die")[0],
                           "the floorplan database's", "the freeze database's")
    macros = {words[1]: words[2:] for words in floorplan if words[0] == "macro"}
    placed_macros = {words[1]: words[2:] for words in freeze if words[0] == "macro"}
    ports = {words[1]: words[2:] for words in freeze if words[0] == "port"}
    if not fault and boxes(floorplan, "core") != boxes(freeze, "core"):
        fault = "the floorplan database's core is not the freeze database's"
    if not fault and macros != placed_macros:
        name = sorted(name for name in macros.keys() | placed_macros.keys()
                      if macros.get(name) != placed_macros.get(name))[0]
        fault = f"macro {name} differs between the floorplan and freeze databases"
    if not fault and {words[1] for words in floorplan if words[0] == "port"} != ports.keys():
        fault = "the floorplan and freeze databases hold other ports"

    # port buffers: cells new in the freeze database under buffer_ports' names, each alone on the net of a port
    cells = {words[4]: (words[1], float(words[3])) for words in floorplan if words[0] == "cell"}
    placed_cells = {words[4]: (words[1], float(words[3])) for words in freeze if words[0] == "cell"}
    added = {name: cell for name, cell in placed_cells.items() if name not in cells}
    buffers = {name: cell for name, cell in added.items() if re.fullmatch(r"(input|output)\d+", name)}
    buffered = {}
    for port, (direction, count, pin_direction, instance) in ports.items():
        if count == "1" and instance in buffers and pin_direction == direction:
            buffered.setdefault(direction, set()).add(instance)
    buffered_ports = sum(len(instances) for instances in buffered.values())
    report = port_buffer_report(place_log)
    others = sorted(name for name, (master, _) in buffers.items() if not master.startswith("BUF"))
    if not fault and isinstance(report, str):
        fault = report
    if not fault and others:
        fault = f"{len(others)} cells under the port buffers' names are not buffers ({others[0]})"
    if not fault and len(buffers) != buffered_ports:
        fault = f"the freeze database holds {len(buffers)} port buffers for {buffered_ports} buffered ports"
    if not fault:
        shown = {direction: len(buffered.get(direction, ())) for direction in ("INPUT", "OUTPUT")}
        if shown != report:
            fault = (f"the freeze database buffers {shown['INPUT']} input and {shown['OUTPUT']} output ports, "
                     f"buffer_ports reported {report['INPUT']} and {report['OUTPUT']} in {place_log}")
    if fault:
        targets.cannot(target, fault)
        return False, freeze

    floorplan_area = sum(area for _, area in cells.values())
    buffer_area = sum(area for _, area in buffers.values())
    repair = {name: cell for name, cell in added.items() if name not in buffers}
    removed = [name for name in cells if name not in placed_cells]
    resized = [name for name, (master, _) in cells.items() if name in placed_cells and placed_cells[name][0] != master]
    targets.note(f"{level} frozen design: {len(cells)} cells and taps of the floorplan database, {floorplan_area:.1f} um2, "
                 f"and {len(buffers)} port buffers of buffer_ports, {buffer_area:.1f} um2; "
                 f"{len(ports) - buffered_ports} signal ports carry none")
    targets.note(f"{level} left out of the frozen design: {len(repair)} cells that placement's repair added "
                 f"({sum(area for _, area in repair.values()):.1f} um2), {len(removed)} floorplan cells it removed and "
                 f"{len(resized)} it resized, which count with their floorplan masters")
    frozen = [words for words in freeze if words[0] not in ("cell", "port", "cell_area")]
    frozen.append(["cell_area", f"{floorplan_area + buffer_area:.4f}"])
    return frozen, freeze


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shard-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--shard-ir", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--top-ir", required=True, help="the top's sign-off run folder")
    parser.add_argument("--shard-lib-slow", default=os.path.join(ROOT, "build/ege_shard/abstract/ege_shard_slow.lib"))
    parser.add_argument("--shard-lib-fast", default=os.path.join(ROOT, "build/ege_shard/abstract/ege_shard_fast.lib"))
    parser.add_argument("--top-sdc", default=os.path.join(ROOT, "constraints/ege_top_func.sdc"))
    parser.add_argument("--top-spef-slow", help="extracted parasitics of the top; placement estimates without them")
    parser.add_argument("--top-spef-fast")
    parser.add_argument("--shard-floorplan-odb", required=True,
                        help="the partition's floorplan, whose cells are the frozen design on which utilization is judged")
    parser.add_argument("--top-floorplan-odb", required=True, help="the same for the top, on which the trunk is judged")
    parser.add_argument("--shard-freeze-odb", required=True,
                        help="the partition as placed right after buffer_ports, which gives the port buffers and outline")
    parser.add_argument("--top-freeze-odb", required=True, help="the same for the top")
    parser.add_argument("--shard-place-log", required=True, help="the partition's placement log, with buffer_ports' counts")
    parser.add_argument("--top-place-log", required=True, help="the same for the top")
    parser.add_argument("--shard-place-odb", help="the placed partition after repair, listed only")
    parser.add_argument("--top-place-odb", help="the placed top after repair, listed only")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    work = os.path.abspath(options.out) + ".d"
    os.makedirs(work, exist_ok=True)
    targets = Targets()

    # partition
    if not os.path.isfile(options.shard_odb):
        for name in ("partition_utilization", "partition_slvt_share"):
            targets.cannot(name, f"{options.shard_odb} is missing")
    else:
        lines, log = run_level("ege_shard", os.path.abspath(options.shard_odb), work, {})
        if lines is None or not any(words[0] == "slvt_cells" for words in lines):
            reason = log if lines is None else "the session gave no cell figures"
            targets.cannot("partition_utilization", reason)
            targets.cannot("partition_slvt_share", reason)
        else:
            frozen, freeze = frozen_design(targets, "ege_shard", options.shard_floorplan_odb, options.shard_freeze_odb,
                                           options.shard_place_log, work, "partition_utilization")
            placed = options.shard_place_odb and stage_lines(targets, "ege_shard", options.shard_place_odb, work, "placed")
            check_shard(targets, lines, frozen, [("after buffer_ports", freeze), ("placed", placed)])

    # top
    top_targets = ("trunk_utilization", "channel_width", "top_slvt_share", "die_aspect_ratio", "bus_latency",
                   "partition_clock_skew_slow", "partition_clock_skew_fast")
    inputs = [options.top_odb, options.shard_lib_slow, options.shard_lib_fast, options.top_sdc]
    inputs += [path for path in (options.top_spef_slow, options.top_spef_fast) if path]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if bool(options.top_spef_slow) != bool(options.top_spef_fast):
        missing.append("the parasitics of both corners")
    if missing:
        for name in top_targets:
            targets.cannot(name, f"{missing[0]} is missing")
    else:
        environment = {"TARGETS_SLOW_LIB": os.path.abspath(options.shard_lib_slow),
                       "TARGETS_FAST_LIB": os.path.abspath(options.shard_lib_fast),
                       "TARGETS_SDC": os.path.abspath(options.top_sdc)}
        if options.top_spef_slow:
            environment |= {"TARGETS_SLOW_SPEF": os.path.abspath(options.top_spef_slow),
                            "TARGETS_FAST_SPEF": os.path.abspath(options.top_spef_fast)}
        lines, log = run_level("ege_top", os.path.abspath(options.top_odb), work, environment)
        if lines is None or not any(words[0] == "slvt_cells" for words in lines):
            for name in top_targets:
                targets.cannot(name, log if lines is None else "the session gave no cell figures")
        else:
            frozen, freeze = frozen_design(targets, "ege_top", options.top_floorplan_odb, options.top_freeze_odb,
                                           options.top_place_log, work, "trunk_utilization")
            placed = options.top_place_odb and stage_lines(targets, "ege_top", options.top_place_odb, work, "placed")
            check_top_floorplan(targets, lines, frozen, [("after buffer_ports", freeze), ("placed", placed)])
            check_bus(targets, lines)
            internal = {corner: internal_latency(path) for corner, path in
                        (("slow", options.shard_lib_slow), ("fast", options.shard_lib_fast))}
            check_clocks(targets, lines, internal)

    # ir drop of both levels
    check_ir(targets, options.shard_ir, options.top_ir)

    verdict = "TARGETS FAIL" if targets.failed else "TARGETS PASS"
    targets.note(f"{verdict}: {targets.failed} of {sum(line.startswith('target ') for line in targets.lines)} targets failed")
    with open(options.out, "w") as stream:
        stream.write("\n".join(targets.lines) + "\n")
    return 1 if targets.failed else 0


if __name__ == "__main__":
    sys.exit(main())
