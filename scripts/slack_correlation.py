#!/usr/bin/env python3
"""Endpoint slacks of global route against the routed extraction, on the same endpoints."""
import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).with_name("slack_correlation.tcl")


def run_side(name, odb, parasitics, args, work, ends=None):
    out = Path(work) / f"{name}.txt"
    environment = dict(os.environ, ODB=odb, PARASITICS=parasitics, OUT=str(out), COUNT=str(args.count),
                       LEVEL=args.level, SDC=args.sdc, FLOW_DIR=str(Path(args.flow_dir).resolve()))
    if args.shard_views:
        environment["SHARD_SLOW_LIB"], environment["SHARD_FAST_LIB"] = args.shard_views
    if ends:
        environment["ENDS"] = ends
    if args.platform_rc:
        environment["PLATFORM_RC"] = "1"
    log = Path(work) / f"{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-threads", str(args.threads), "-exit", str(SCRIPT)],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.is_file():
        sys.exit(f"slack_correlation: the {name} side failed\n" + log.read_text()[-3000:])
    worst, slacks = {}, {"setup": {}, "hold": {}}
    for line in out.read_text().splitlines():
        fields = line.split()
        if fields[0] == "WORST":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "END" and fields[3] != "none":
            slacks[fields[1]][fields[2]] = float(fields[3])
        elif fields[0] != "END":
            sys.exit(f"slack_correlation: unparsed line in {out}: {line}")
    for check in ("setup", "hold"):
        if check not in worst or not slacks[check]:
            sys.exit(f"slack_correlation: no {check} figures from the {name} side")
    return worst, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--grt-odb", required=True, help="database after global route")
    parser.add_argument("--routed-odb", required=True)
    parser.add_argument("--spef", required=True, help="extraction of the routed database")
    parser.add_argument("--shard-views", nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--platform-rc", action="store_true", help="estimate with the platform's figures alone")
    parser.add_argument("--count", type=int, default=1000)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--table", help="write each endpoint's two slacks to this file")
    parser.add_argument("--wns-limit", type=float, default=15.0, help="ps between the two setup WNS")
    parser.add_argument("--mean-limit", type=float, default=10.0, help="ps, mean over the worst setup endpoints")
    args = parser.parse_args()
    for path in (args.grt_odb, args.routed_odb, args.spef, args.sdc):
        if not Path(path).is_file():
            sys.exit(f"slack_correlation: {path} not found")

    with tempfile.TemporaryDirectory() as work:
        routed_worst, routed = run_side("routed", args.routed_odb, args.spef, args, work)
        ends = Path(work) / "ends"
        for check in ("setup", "hold"):
            Path(f"{ends}.{check}").write_text("\n".join(routed[check]) + "\n")
        grt_worst, grt = run_side("global_route", args.grt_odb, "global_route", args, work, str(ends))

    verdict = True
    if args.table:
        with open(args.table, "w") as handle:
            for check in ("setup", "hold"):
                for end, slack in routed[check].items():
                    if end in grt[check]:
                        handle.write(f"{check} {end} {grt[check][end]:.2f} {slack:.2f}\n")
    print("check  endpoints  global route WNS  routed WNS  mean |difference|  mean routed - global route  "
          "5% / 95% of routed - global route")
    for check in ("setup", "hold"):
        common = [end for end in routed[check] if end in grt[check]]
        if len(common) < 0.9 * len(routed[check]):
            sys.exit(f"slack_correlation: only {len(common)} of {len(routed[check])} {check} endpoints on both sides")
        differences = [routed[check][end] - grt[check][end] for end in common]
        mean_abs = sum(abs(value) for value in differences) / len(differences)
        mean = sum(differences) / len(differences)
        ordered = sorted(differences)
        low, high = ordered[len(ordered) // 20], ordered[-1 - len(ordered) // 20]
        print(f"{check:5s}  {len(common):9d}  {grt_worst[check]:15.1f}  {routed_worst[check]:10.1f}  "
              f"{mean_abs:17.1f}  {mean:26.1f}  {low:7.1f} / {high:.1f}")
        if check == "setup":
            verdict = abs(routed_worst[check] - grt_worst[check]) <= args.wns_limit and mean_abs <= args.mean_limit
    print(f"slack_correlation: {'within' if verdict else 'outside'} {args.wns_limit:g} ps on setup WNS and "
          f"{args.mean_limit:g} ps mean over the worst {args.count} setup endpoints")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
