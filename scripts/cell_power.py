#!/usr/bin/env python3
"""Share of a level's power in clock gates, clock buffers and the rest, from sign-off's per-instance power.

Reads OUT/power/instances.tsv of a `signoff run` (columns instance, cell, ..., total_w) and prints, for
each class of cell, the count, the power in mW and the share of the level's own power. Fails when the
file is missing, has no header it knows, or a row it can't read.
"""
import argparse
import csv
import re
import sys
from pathlib import Path

TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")


def classify(instance, cell):
    if cell.startswith("ICG"):
        return "clock gates"
    # the tree's cells carry the builder's names
    if re.match(r"^(clkbuf|clkload|clock_spine|clock_)", instance) and TREE_CELL.match(cell):
        return "clock buffers and inverters"
    return "other cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_out", help="folder of a signoff run (OUT)")
    options = parser.parse_args()
    path = Path(options.signoff_out) / "power" / "instances.tsv"
    if not path.is_file():
        sys.exit(f"cell_power: {path} is missing")
    totals = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            sys.exit(f"cell_power: {path} has no instance, cell and total_w columns")
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"cell_power: {path} line {number} has no power: {row}")
            key = classify(row["instance"], row["cell"])
            count, total = totals.get(key, (0, 0.0))
            totals[key] = (count + 1, total + watts)
    if not totals:
        sys.exit(f"cell_power: {path} lists no instance")
    level = sum(total for _, total in totals.values())
    if level <= 0:
        sys.exit(f"cell_power: {path} sums to no power")
    print(f"{'class':30} {'cells':>8} {'mW':>9} {'share':>7}")
    for key in ("clock gates", "clock buffers and inverters", "other cells"):
        count, total = totals.get(key, (0, 0.0))
        print(f"{key:30} {count:8d} {total * 1e3:9.3f} {100 * total / level:6.2f}%")
    print(f"{'level':30} {sum(c for c, _ in totals.values()):8d} {level * 1e3:9.3f}")


if __name__ == "__main__":
    main()
