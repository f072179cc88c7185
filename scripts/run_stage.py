#!/usr/bin/env python3
"""Runs a flow stage again only when the content of its inputs or its command has changed."""
import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys
import time


def digest(paths, command):
    total = hashlib.sha256()
    total.update(" ".join(command).encode())
    for pattern in paths:
        matches = sorted(glob.glob(pattern)) or [pattern]
        for path in matches:
            total.update(path.encode())
            if not os.path.exists(path):
                sys.exit(f"run_stage: input {path} is missing")
            if os.path.isdir(path):
                continue
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--fail-on", default=r"\[WARNING STA-\d+\].*'[^']*' not found|\[ERROR ")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        sys.exit("run_stage: no command")

    key = digest(options.inputs, command)
    if os.path.exists(options.stamp) and all(os.path.exists(path) for path in options.outputs):
        with open(options.stamp) as handle:
            if handle.read().strip() == key:
                print(f"run_stage: {os.path.basename(options.stamp)} is up to date")
                return 0
    if os.environ.get("RUN_STAGE_DRY"):
        # Dry run (RUN_STAGE_DRY=1 make -k ...): name the stage that would run, run nothing.
        print(f"run_stage: {os.path.basename(options.stamp)} would run")
        return 0

    os.makedirs(os.path.dirname(os.path.abspath(options.log)), exist_ok=True)
    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    start = time.time()
    with open(options.log, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            print(f"run_stage: {' '.join(command)} timed out after {options.timeout} s (log {options.log})")
            return 1
    seconds = time.time() - start
    if result.returncode != 0:
        print(f"run_stage: failed with code {result.returncode} after {seconds:.0f} s, log {options.log}")
        with open(options.log, errors="replace") as log:
            tail = log.readlines()[-25:]
        sys.stdout.write("".join(tail))
        return 1
    with open(options.log, errors="replace") as log:
        faults = [line for line in log if re.search(options.fail_on, line)]
    if faults:
        print(f"run_stage: the log holds {len(faults)} lines that stop the stage (log {options.log}):")
        sys.stdout.write("".join(faults[:20]))
        return 1
    missing = [path for path in options.outputs if not os.path.exists(path)]
    if missing:
        print(f"run_stage: finished without {', '.join(missing)} (log {options.log})")
        return 1
    with open(options.stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"run_stage: {os.path.basename(options.stamp)} done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
