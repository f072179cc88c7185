#!/usr/bin/env python3
import argparse
import csv
import io
import json
import os
import re
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
CLOCKS = ("core_clk", "hclk")
RAILS = ("VDD", "VSS")
PARTITIONS = ("u_shard0", "u_shard1", "u_shard2", "u_shard3")
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"

# port groups of the port budget table, as the views' SDC names them
BUDGETS = (
    ("budget_id_grad_inputs", "input", ("id_valid[*]", "id_data[*]", "grad_valid[*]", "grad_data[*]")),
    ("budget_ready_result_outputs", "output", ("id_ready[*]", "grad_ready", "res_valid[*]", "res_data[*]")),
    ("budget_fetch_outputs", "output", ("fetch_valid[*]", "fetch_data[*]")),
    ("budget_fetch_credit_input", "input", ("fetch_credit[*]",)),
    ("budget_bus_in", "input", ("bus_in[*]",)),
    ("budget_bus_out", "output", ("bus_out[*]",)),
    ("budget_ahb_inputs", "input", ("hsel", "hwrite", "hready", "hresetn", "haddr[*]", "htrans[*]", "hsize[*]", "hwdata[*]")),
    ("budget_ahb_outputs", "output", ("hreadyout", "hresp", "hrdata[*]")),
)


class Missing(Exception):
    pass


class Build:
    def __init__(self, folder, console):
        self.folder = folder
        self.console = console
        self.texts = {}

    def text(self, name):
        path = name if name == self.console else os.path.join(self.folder, name)
        if path not in self.texts:
            if not os.path.isfile(path):
                raise Missing(f"{name} is missing")
            with open(path, errors="replace") as stream:
                self.texts[path] = stream.read()
            if not self.texts[path].strip():
                raise Missing(f"{name} is empty")
        return self.texts[path]

    def find(self, pattern, name, what, text=None, flags=0):
        match = re.search(pattern, self.text(name) if text is None else text, flags)
        if match is None:
            raise Missing(f"no {what} in {name}")
        return match

    def report(self, level):
        name = f"signoff/{level}/report.json"
        try:
            return json.loads(self.text(name))
        except json.JSONDecodeError as error:
            raise Missing(f"{name} is not JSON ({error})")

    def figure(self, level, key):
        value = self.report(level).get("figures", {}).get(key)
        if not isinstance(value, (int, float)):
            raise Missing(f"no figure {key} in signoff/{level}/report.json")
        return float(value)

    def check(self, level, check):
        entry = self.report(level).get("checks", {}).get(check)
        if not entry or "status" not in entry:
            raise Missing(f"no check {check} in signoff/{level}/report.json")
        return entry

    def item(self, level, check, item):
        for entry in self.check(level, check).get("items", []):
            if entry.get("name") == item:
                return entry.get("text", "")
        raise Missing(f"no item {check} {item} in signoff/{level}/report.json")

    def step(self, name):
        match = self.find(rf"^=== {re.escape(name)}\n(.*?)^=== {re.escape(name)}: (\w+)", self.console,
                          f"step {name}", flags=re.S | re.M)
        return match.group(1), match.group(2)

    def sdc(self, mode):
        name = f"views/ege_top_{mode}.sdc"
        budgets = {}
        for line in self.text(name).splitlines():
            words = re.match(r"set_(input|output)_delay -clock (\S+) .*-max (\S+) \[get_ports (?:\{([^}]*)\}|(\S+?))\]", line)
            if words:
                for port in (words.group(4) or words.group(5)).split():
                    budgets[port] = (words.group(1), words.group(2), float(words.group(3)))
        if not budgets:
            raise Missing(f"no set_input_delay or set_output_delay -max in {name}")
        return budgets

    def clock_pin(self, corner, clock):
        name = f"views/ege_top_{corner}.lib"
        text = self.text(name)
        start = text.find(f'pin("{clock}")')
        if start < 0:
            raise Missing(f"no pin {clock} in {name}")
        end = text.find('pin("', start + 1)
        return text[start:end if end > 0 else len(text)], name

    def tree_path(self, corner, clock, kind):
        block, name = self.clock_pin(corner, clock)
        pattern = rf'timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\("({NUMBER})"\)'
        return float(self.find(pattern, name, f"{kind}_clock_tree_path rise of {clock}", text=block).group(1))

    def straps(self, rail, layer):
        name = "views/ege_top.lef"
        pin = self.find(rf"PIN {rail}\b(.*?)END {rail}\b", name, f"pin {rail}", flags=re.S).group(1)
        rects = [tuple(float(value) for value in rect.split())
                 for found, rect in re.findall(r"LAYER (\S+) ;\s+RECT\s+([-\d.\s]+);", pin) if found == layer]
        if len(rects) < 2:
            raise Missing(f"fewer than two {layer} shapes of {rail} in {name}")
        # M8 runs east to west, M9 south to north
        across, along = ((1, 3), (0, 2)) if layer == "M8" else ((0, 2), (1, 3))
        centres = sorted((rect[across[0]] + rect[across[1]]) / 2 for rect in rects)
        widths = {round(rect[across[1]] - rect[across[0]], 3) for rect in rects}
        spans = {(rect[along[0]], rect[along[1]]) for rect in rects}
        pitches = {round(second - first, 3) for first, second in zip(centres, centres[1:])}
        if len(widths) != 1 or len(pitches) != 1 or len(spans) != 1:
            raise Missing(f"{layer} straps of {rail} in {name} are not one regular array "
                          f"(widths {sorted(widths)}, pitches {sorted(pitches)})")
        return centres, widths.pop(), pitches.pop(), spans.pop()


def ps(value):
    return f"{value:.1f}"


def run_figures(build, console):
    """(key, source, getter) for every figure that the integration notes cite."""
    figures = []

    def add(key, source, getter):
        figures.append((key, source, getter))

    top = "signoff/ege_top/report.json"
    shard = "signoff/ege_shard/report.json"
    func_sdc = "views/ege_top_func.sdc"
    shift_sdc = "views/ege_top_shift.sdc"
    targets = "signoff/targets.txt"

    # run
    def commit():
        text = build.text("views/MANIFEST")
        found = set(re.findall(r"^\S+\s+\d+\s+(\S+)\s+(\S+)$", text, re.M))
        if len(found) != 1:
            raise Missing(f"views/MANIFEST gives {len(found)} run and commit pairs, not one")
        run, full = found.pop()
        return f"{full[:7]} (full {full}, run {run})"

    add("commit", "views/MANIFEST", commit)
    add("top_verdict", top, lambda: build.report("ege_top")["verdict"])
    add("shard_verdict", shard, lambda: build.report("ege_shard")["verdict"])

    def status(level, check):
        entry = build.check(level, check)
        failed = [item["name"] for item in entry.get("items", []) if item.get("status") != "pass"]
        return entry["status"] + (f", not passed: {', '.join(failed)}" if failed else "")

    for check in ("slack", "electrical", "clocks", "routing", "lvs", "drc", "ir", "power", "goals", "lock"):
        add(f"top_check_{check}", top, lambda check=check: status("ege_top", check))

    def setup():
        text = build.item("ege_top", "slack", "setup/func/SS")
        match = build.find(rf"^({NUMBER}) ns .*?, (\S+) to (\S+?)(?:; (\d+) of (\d+) endpoints miss, by ({NUMBER}) ns|$)",
                           top, "setup/func/SS slack", text=text)
        path = f"{match.group(2)} to {match.group(3)}"
        if match.group(4) is None:
            return f"{float(match.group(1)) * 1000:+.1f} ps, met, {path}"
        return (f"{ps(float(match.group(1)) * 1000)} ps on {match.group(4)} of {match.group(5)} endpoints, "
                f"TNS -{ps(float(match.group(6)) * 1000)} ps, {path}")

    add("top_setup_func_SS", top, setup)

    def hold(mode, corner):
        text = build.item("ege_top", "slack", f"hold/{mode}/{corner}")
        match = build.find(rf"^({NUMBER}) ns .*?, (\S+) to (\S+)$", top, f"hold/{mode}/{corner} slack", text=text)
        return f"{float(match.group(1)) * 1000:+.1f} ps, {match.group(2)} to {match.group(3)}"

    for mode in ("func", "shift"):
        for _, corner in CORNERS:
            add(f"top_hold_{mode}_{corner}", top, lambda mode=mode, corner=corner: hold(mode, corner))

    def slew(corner):
        text = build.item("ege_top", "electrical", f"slew/func/{corner}")
        match = build.find(rf"^(\d+) pins over; worst (\S+) ({NUMBER}) ns \(at most ({NUMBER})\)", top,
                           f"slew/func/{corner}", text=text)
        return (f"{match.group(1)} pins over {float(match.group(4)) * 1000:.0f} ps, "
                f"worst {float(match.group(3)) * 1000:.0f} ps at {match.group(2)}")

    for _, corner in CORNERS:
        add(f"top_slew_{corner}", top, lambda corner=corner: slew(corner))

    def clock_slew(level):
        source = f"signoff/{level}/report.json"
        text = build.item(level, "clocks", "slew/func/TT")
        match = build.find(rf"^({NUMBER}) ps \(at most ({NUMBER})\), (\S+); (\d+) of (\d+) pins over", source,
                           "slew/func/TT", text=text)
        return (f"{ps(float(match.group(1)))} ps against {float(match.group(2)):.0f} ps, "
                f"{match.group(4)} of {match.group(5)} pins over, worst {match.group(3)}")

    add("top_clock_pin_slew_TT", top, lambda: clock_slew("ege_top"))

    def markers():
        count = build.figure("ege_top", "router_violations")
        rules = [(entry["name"].split("/", 1)[1], entry["text"].split()[0])
                 for entry in build.check("ege_top", "routing").get("items", [])
                 if entry.get("name", "").startswith("rules/")]
        shorts = build.item("ege_top", "routing", "shorts")
        by_rule = f" ({', '.join(f'{rule} {number}' for rule, number in rules)})" if rules else ""
        return f"{count:.0f}{by_rule}, {shorts}"

    add("top_router_markers", top, markers)
    add("top_lvs_shorts", top, lambda: build.item("ege_top", "lvs", "shorts"))
    add("top_lvs_opens", top, lambda: build.item("ege_top", "lvs", "opens"))

    def outline():
        match = build.find(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", "views/ege_top.lef", "SIZE")
        return f"{float(match.group(1)):.3f} x {float(match.group(2)):.3f} um"

    add("outline", "views/ege_top.lef", outline)

    # port budgets
    def budget(direction, ports, mode="func"):
        budgets = build.sdc(mode)
        found = set()
        for port in ports:
            if port not in budgets or budgets[port][0] != direction:
                raise Missing(f"no set_{direction}_delay -max on {port} in views/ege_top_{mode}.sdc")
            found.add(budgets[port])
        if len(found) != 1:
            raise Missing(f"{', '.join(ports)} carry different budgets in views/ege_top_{mode}.sdc")
        _, clock, value = found.pop()
        return f"{value:.0f} ps {direction} from {clock}"

    for key, direction, ports in BUDGETS:
        add(key, func_sdc, lambda direction=direction, ports=ports: budget(direction, ports))

    def scan_budgets():
        budgets = build.sdc("func")
        chains = {}
        for port, (direction, clock, value) in budgets.items():
            index = re.match(r"scan_(?:in|out)\[(\d+)\]$", port)
            if index:
                chains.setdefault((value, clock), set()).add(int(index.group(1)))
        if not chains:
            raise Missing(f"no scan port budget in {func_sdc}")
        return ", ".join(f"{value:.0f} ps from {clock} on chains {', '.join(map(str, sorted(indices)))}"
                         for (value, clock), indices in sorted(chains.items(), key=lambda entry: entry[0][1]))

    add("budget_scan", func_sdc, scan_budgets)

    def shift_budget():
        values = {value for _, _, value in build.sdc("shift").values()}
        if len(values) != 1:
            raise Missing(f"ports carry {len(values)} different budgets in {shift_sdc}")
        return f"{values.pop():.0f} ps on every port"

    add("budget_shift", shift_sdc, shift_budget)

    def driver():
        cell = build.find(r"set_driving_cell -lib_cell (\S+)", func_sdc, "set_driving_cell").group(1)
        load = build.find(rf"set_load ({NUMBER}) \[all_outputs\]", func_sdc, "set_load").group(1)
        return f"{cell} on every input, {float(load):.1f} fF on every output"

    add("port_driver_and_load", func_sdc, driver)

    def derate():
        early = build.find(rf"set_timing_derate -early ({NUMBER})", func_sdc, "early derate").group(1)
        late = build.find(rf"set_timing_derate -late ({NUMBER})", func_sdc, "late derate").group(1)
        return f"early {early}, late {late}"

    add("ocv_derate", func_sdc, derate)

    # clocks
    def period(mode, clock):
        sdc = f"views/ege_top_{mode}.sdc"
        value = float(build.find(rf"create_clock -name {clock} -period ({NUMBER})", sdc, f"{clock} period").group(1))
        return f"{value:.0f} ps ({1e6 / value:.0f} MHz)" if value > 1000 else f"{value:.0f} ps ({1e3 / value:.1f} GHz)"

    for mode in ("func", "shift"):
        for clock in CLOCKS:
            add(f"period_{mode}_{clock}", f"views/ege_top_{mode}.sdc",
                lambda mode=mode, clock=clock: period(mode, clock))

    for clock in CLOCKS:
        for corner, short in CORNERS:
            add(f"reference_arrival_{clock}_{corner}", top,
                lambda clock=clock, short=short: ps(build.figure("ege_top", f"clock_arrival_{clock}_func_{short}_ns") * 1000))
            add(f"view_mean_{clock}_{corner}", f"views/ege_top_{corner}.insertion",
                lambda clock=clock, corner=corner: ps(float(build.find(
                    rf"^{clock} ({NUMBER})$", f"views/ege_top_{corner}.insertion", f"{clock} arrival", flags=re.M).group(1))))
            for kind in ("min", "max"):
                add(f"tree_path_{kind}_{clock}_{corner}", f"views/ege_top_{corner}.lib",
                    lambda clock=clock, corner=corner, kind=kind: ps(build.tree_path(corner, clock, kind)))

    def output_at_pin():
        arrival = build.figure("ege_top", "clock_arrival_core_clk_func_SS_ns") * 1000
        budgets = build.sdc("func")
        if "res_data[*]" not in budgets:
            raise Missing(f"no budget on res_data in {func_sdc}")
        period_ps = float(build.find(rf"create_clock -name core_clk -period ({NUMBER})", func_sdc, "core_clk period").group(1))
        return f"{arrival + period_ps - budgets['res_data[*]'][2]:.0f} ps after the core_clk edge at SS"

    add("output_at_pin_full_budget", f"{top}, {func_sdc}", output_at_pin)

    def reference_register(mode, clock):
        sdc = f"views/ege_top_{mode}.sdc"
        return build.find(rf"^# {clock} from (\S+)$", sdc, f"reference register of {clock}", flags=re.M).group(1)

    def sdc_comment(mode, clock, what):
        sdc = f"views/ege_top_{mode}.sdc"
        match = build.find(rf"^# {clock} {what}.*? ({NUMBER}) ps slow, ({NUMBER}) ps typical, ({NUMBER}) ps fast$",
                           sdc, f"{clock} {what}", flags=re.M)
        return f"{match.group(1)} slow, {match.group(2)} typical, {match.group(3)} fast (ps)"

    for clock in CLOCKS:
        add(f"reference_register_func_{clock}", func_sdc, lambda clock=clock: reference_register("func", clock))
        add(f"reference_arrival_shift_{clock}", shift_sdc, lambda clock=clock: sdc_comment("shift", clock, "mean arrival"))
        add(f"pin_transition_{clock}", func_sdc, lambda clock=clock: sdc_comment("func", clock, "transition"))
        add(f"pin_capacitance_{clock}_slow", "views/ege_top_slow.lib", lambda clock=clock: "{:.1f} fF".format(float(
            build.find(rf"capacitance : ({NUMBER});", "views/ege_top_slow.lib", f"capacitance of {clock}",
                       text=build.clock_pin("slow", clock)[0]).group(1))))

    def skew(corner):
        match = build.find(rf"^target partition_clock_skew_{corner}: ({NUMBER}) ps from the mean, spread ({NUMBER}) ps.* (pass|FAIL)$",
                           targets, f"target partition_clock_skew_{corner}", flags=re.M)
        return f"{match.group(1)} ps from the mean, spread {match.group(2)} ps, {match.group(3)}"

    for corner in ("slow", "fast"):
        add(f"partition_clock_pins_{corner}", targets, lambda corner=corner: skew(corner))

    def spine_offset(corner):
        body, verdict = build.step(f"spine_offset_{corner}")
        offsets = {}
        for partition in PARTITIONS:
            match = build.find(rf"spine_offset: {corner} {partition} pin {NUMBER} ps, registers ({NUMBER}) ps after",
                               console, f"spine offset of {partition} at {corner}", text=body)
            offsets[partition] = float(match.group(1))
        return f"{min(offsets.values()):.1f} to {max(offsets.values()):.1f} ps, step {verdict}"

    for corner in ("slow", "fast"):
        add(f"spine_after_partitions_{corner}", console, lambda corner=corner: spine_offset(corner))

    # resets
    bench = "signoff/ege_top/bench/run.test={}.log"

    def bench_log(test):
        name = bench.format(test)
        build.find(r"^BENCH PASS$", name, "BENCH PASS", flags=re.M)
        return name

    def ready_edge(test):
        name = bench_log(test)
        return "edge " + build.find(r"ready outputs high after edge (\d+) from the release", name, "ready edge").group(1)

    def first_transfer():
        name = bench_log("core_reset")
        match = build.find(r"first ids taken at edge (\d+), first gradients at edge (\d+), release at edge (\d+)",
                           name, "first transfers after the reset")
        release = int(match.group(3))
        return (f"ID at edge {int(match.group(1)) - release + 1}, gradient at edge {int(match.group(2)) - release + 1}, "
                f"counting the first edge after the release as 1")

    def credits():
        name = bench_log("core_reset")
        values = build.find(r"fetches per lane with credits held: ([\d ]+)$", name, "fetches with credits held",
                            flags=re.M).group(1).split()
        return " ".join(values)

    add("ready_after_powerup_core_reset", bench.format("core_reset"), lambda: ready_edge("core_reset"))
    add("ready_after_powerup_fabric_reset", bench.format("fabric_reset"), lambda: ready_edge("fabric_reset"))
    add("first_transfer_mid_traffic", bench.format("core_reset"), first_transfer)
    add("fetch_credits_per_lane", bench.format("core_reset"), credits)

    def memories():
        top_instances = build.text("signoff/ege_top/power/instances.tsv")
        shard_instances = build.text("signoff/ege_shard/power/instances.tsv")
        partitions = len(re.findall(r"^\S+\tege_shard\t", top_instances, re.M))
        rams = len(re.findall(r"^\S+\tfakeram_256x128\t", shard_instances, re.M))
        if not partitions or not rams:
            raise Missing("no ege_shard or fakeram_256x128 instance in the power instance lists")
        return f"{partitions * rams} ({partitions} partitions of {rams})"

    add("memories", "signoff/ege_*/power/instances.tsv", memories)

    # scan
    def chains(level):
        body, verdict = build.step(f"scan_shift_{level}")
        if verdict != "pass":
            raise Missing(f"scan_shift_{level} ended {verdict} in {console}")
        found = re.findall(r"^chain (\d+): (\d+) flops, (not inverting|inverting), pass$", body, re.M)
        if not found:
            raise Missing(f"no chain of {level} in {console}")
        return [(int(index), int(length), sense) for index, length, sense in found]

    def chain_group(indices):
        found = {index: (length, sense) for index, length, sense in chains("ege_top")}
        lost = [index for index in indices if index not in found]
        if lost:
            raise Missing(f"chains {lost} of ege_top not in {console}")
        senses = {found[index][1] for index in indices}
        if len(senses) != 1:
            raise Missing(f"chains {indices} of ege_top invert differently")
        return ", ".join(f"{found[index][0]:,}" for index in indices) + f", {senses.pop()}"

    def chain_count():
        body, _ = build.step("scan_shift_ege_top")
        match = build.find(r"^ege_top: (\d+) chains, (\d+) scan flops", console, "chain count of ege_top", text=body, flags=re.M)
        return f"{match.group(1)} chains, {int(match.group(2)):,} scan flops, {2 * int(match.group(1))} ports"

    def partition_chains():
        own = chains("ege_shard")
        groups = {chain_group([5 + 4 * shard + index for index in range(len(own))]) for shard in range(len(PARTITIONS))}
        expected = ", ".join(f"{length:,}" for _, length, _ in own) + f", {own[0][2]}"
        if groups != {expected}:
            raise Missing(f"the partitions' chains of ege_top differ from ege_shard's own ({sorted(groups)})")
        return f"{expected} in each of the {len(PARTITIONS)} partitions"

    add("scan_chains", console, chain_count)
    add("scan_chains_0_to_3", console, lambda: chain_group([0, 1, 2, 3]))
    add("scan_chain_4", console, lambda: chain_group([4]))
    add("scan_chains_partition", console, partition_chains)

    def fourstate():
        return ", ".join(f"{level} {build.step(f'fourstate_{level}')[1]}" for level in ("ege_top", "ege_shard"))

    add("fourstate", console, fourstate)

    # power
    def supply():
        return float(build.find(rf"Supply voltage\s*: ({NUMBER}) V", "signoff/ege_top/ir/VDD.log", "supply voltage").group(1))

    def power(part):
        if part == "top":
            value = build.figure("ege_top", "power_mw")
        elif part == "shard":
            value = build.figure("ege_shard", "power_mw")
        else:
            value = build.figure("ege_top", "power_mw") - build.figure("ege_top", "macro_power_mw")
        return f"{value:.1f} mW, {value / supply():.1f} mA at {supply():.2f} V"

    add("power_top", f"{top}, signoff/ege_top/ir/VDD.log", lambda: power("top"))
    add("power_shard", f"{shard}, signoff/ege_top/ir/VDD.log", lambda: power("shard"))
    add("power_spine", f"{top}, signoff/ege_top/ir/VDD.log", lambda: power("spine"))
    add("power_corner", top, lambda: build.find(r"corner (\w+)$", top, "power corner",
                                                text=build.item("ege_top", "power", "total")).group(1))

    def memory_power():
        instances = build.text("signoff/ege_shard/power/instances.tsv")
        rows = [row for row in csv.DictReader(io.StringIO(instances), delimiter="\t") if row.get("cell") == "fakeram_256x128"]
        if not rows:
            raise Missing("no fakeram_256x128 in signoff/ege_shard/power/instances.tsv")
        each = build.figure("ege_shard", "macro_power_mw") / len(rows)
        liberty = sum(float(row["total_w"]) for row in rows) / len(rows) * 1000
        return f"{each:.2f} mW each, of which {each - liberty:.2f} mW assumed on top of {liberty:.2f} mW from its view"

    add("memory_power", f"{shard}, signoff/ege_shard/power/instances.tsv", memory_power)

    def drop(level, rail):
        source = f"signoff/{level}/report.json"
        match = build.find(rf"^({NUMBER}) % \(at most ({NUMBER})\)", source, f"drop/{rail}",
                           text=build.item(level, "ir", f"drop/{rail}"))
        value = float(match.group(1))
        return f"{value:.2f}% ({value * supply() * 10:.2f} mV), limit {float(match.group(2)):.1f}%"

    for level in ("ege_top", "ege_shard"):
        for rail in RAILS:
            add(f"ir_{level}_{rail}", f"signoff/{level}/report.json", lambda level=level, rail=rail: drop(level, rail))

    def summed(rail):
        match = build.find(rf"^target ir_drop_{rail}: ({NUMBER})% .* (pass|FAIL)$", targets, f"target ir_drop_{rail}", flags=re.M)
        return f"{float(match.group(1)):.2f}%, {match.group(2)}"

    for rail in RAILS:
        add(f"ir_sum_{rail}", targets, lambda rail=rail: summed(rail))

    def straps(layer):
        texts = []
        for rail in ("VSS", "VDD"):
            centres, width, pitch, span = build.straps(rail, layer)
            axis, along = ("y", "x") if layer == "M8" else ("x", "y")
            texts.append(f"{rail} {axis} = {centres[0]:g} + {pitch:g}k um for k = 0 to {len(centres) - 1}, "
                         f"{width:g} um wide, {along} = {span[0]:g} to {span[1]:g} um")
        return "; ".join(texts)

    for layer in ("M8", "M9"):
        add(f"straps_{layer}", "views/ege_top.lef", lambda layer=layer: straps(layer))

    # flat timing
    def flat_session(corner):
        name = f"signoff/flat_timing_{'SS' if corner == 'slow' else 'FF'}/summary.txt"
        sessions = re.findall(rf"^(func|shift)\s+{corner}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+\S+\s+\S+\s+\S+\s+(PASS|FAIL)$",
                              build.text(name), re.M)
        if len(sessions) != 2:
            raise Missing(f"{len(sessions)} of the two sessions' rows in {name}")
        return ", ".join(f"{mode} setup {setup} hold {hold} {verdict}" for mode, setup, _, hold, _, verdict in sessions)

    def flat_worst(corner, check):
        name = f"signoff/flat_timing_{'SS' if corner == 'slow' else 'FF'}/summary.txt"
        rows = re.findall(rf"^(func|shift)\s+{corner}\s+{check}\s+-\s+-\s+-\s+({NUMBER})\s+(\S+) -> (\S+)$", build.text(name), re.M)
        if len(rows) != 2:
            raise Missing(f"{len(rows)} of the two worst {check} paths in {name}")
        return ", ".join(f"{mode} {slack} ps {start} to {end}" for mode, slack, start, end in rows)

    def flat_boundary(corner):
        name = f"signoff/flat_timing_{'SS' if corner == 'slow' else 'FF'}/paths.csv"
        rows = list(csv.DictReader(io.StringIO(build.text(name))))
        worst = {}
        for row in rows:
            key = (row["mode"], row["check"])
            if key not in worst or float(row["slack_ps"]) < float(worst[key]["slack_ps"]):
                worst[key] = row
        if len(worst) != 4:
            raise Missing(f"boundary paths of {len(worst)} of the four mode and check pairs in {name}")
        return ", ".join(f"{mode} {check} {float(row['slack_ps']):.1f} ps" for (mode, check), row in sorted(worst.items()))

    for corner in ("slow", "fast"):
        short = "SS" if corner == "slow" else "FF"
        add(f"flat_sessions_{short}", f"signoff/flat_timing_{short}/summary.txt", lambda corner=corner: flat_session(corner))
        for check in ("setup", "hold"):
            add(f"flat_worst_{check}_{short}", f"signoff/flat_timing_{short}/summary.txt",
                lambda corner=corner, check=check: flat_worst(corner, check))
        add(f"flat_boundary_worst_{short}", f"signoff/flat_timing_{short}/paths.csv", lambda corner=corner: flat_boundary(corner))

    return figures


def main():
    parser = argparse.ArgumentParser(
        description="Prints every figure that the integration notes cite, read from a release build folder and the "
                    "console log of its make signoff; exits 1 and names what it could not read.")
    parser.add_argument("build", help="build folder of the release run")
    parser.add_argument("console", help="console log of the release run's make signoff")
    arguments = parser.parse_args()

    build = Build(os.path.abspath(arguments.build), arguments.console)
    lost = []
    for key, source, getter in run_figures(build, arguments.console):
        try:
            value = getter()
        except Missing as error:
            lost.append(f"{key}: {error}")
            continue
        except (KeyError, ValueError, IndexError, TypeError) as error:
            lost.append(f"{key}: unparsed in {source} ({type(error).__name__}: {error})")
            continue
        if value is None or str(value).strip() == "":
            lost.append(f"{key}: empty in {source}")
            continue
        print(f"{key:<36} {value}  [{source}]")

    for line in lost:
        print(f"missing {line}", file=sys.stderr)
    if lost:
        print(f"integration_figures: {len(lost)} figures could not be read", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
