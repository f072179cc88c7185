#!/usr/bin/env python3
"""Wire capacitance per routing layer, fitted to a routed database's extraction."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

DUMP = """
import os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ['RC_ODB'])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
every = int(os.environ['RC_EVERY'])
out = open(os.environ['RC_OUT'], 'w')
for index, net in enumerate(block.getNets(), 1):
    if index % every or net.getSigType() != 'SIGNAL':
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths = {}
    vias = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                vias += 1
                continue
            width = shape.xMax() - shape.xMin()
            height = shape.yMax() - shape.yMin()
            layer = shape.getTechLayer().getName()
            lengths[layer] = lengths.get(layer, 0.0) + abs(width - height) / dbu
    out.write(net.getName() + ' ' + ' '.join(f'{k} {v:.3f}' for k, v in sorted(lengths.items())) + f' VIAS {vias}\\n')
out.close()
"""


def spef_capacitance(path):
    """Wire capacitance in fF of every D_NET, by net name."""
    names = {}
    capacitance = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                name = names.get(name, name)
                capacitance[name.replace("\\", "")] = float(total) * scale
            elif line.startswith("*") and not capacitance:
                fields = line.split()
                if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1]
    if scale is None or not capacitance:
        sys.exit(f"rc_correlation: no C_UNIT or D_NET in {path}")
    return capacitance


def platform_capacitance():
    figures = {}
    set_rc = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/setRC.tcl"
    for line in set_rc.read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (M\d) -resistance \S+ -capacitance (\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--every", type=int, default=8, help="sample every Nth net")
    parser.add_argument("--min-length", type=float, default=10.0, help="um of routed wire")
    parser.add_argument("--min-nets", type=int, default=200)
    args = parser.parse_args()

    for path in (args.odb, args.spef):
        if not Path(path).is_file():
            sys.exit(f"rc_correlation: {path} not found")

    with tempfile.TemporaryDirectory() as work:
        script = Path(work) / "dump.py"
        script.write_text(DUMP)
        lengths_file = Path(work) / "lengths.txt"
        environment = dict(os.environ, RC_ODB=args.odb, RC_EVERY=str(args.every), RC_OUT=str(lengths_file))
        result = subprocess.run(["openroad", "-python", "-no_init", "-exit", str(script)],
                                env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not lengths_file.is_file():
            sys.exit(f"rc_correlation: length dump failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        lengths = {}
        for line in lengths_file.read_text().splitlines():
            fields = line.split()
            lengths[fields[0].replace("\\", "")] = {k: float(v) for k, v in zip(fields[1::2], fields[2::2])}

    capacitance = spef_capacitance(args.spef)
    rows = []
    targets = []
    for name, layer_lengths in lengths.items():
        if name not in capacitance:
            continue
        if sum(v for k, v in layer_lengths.items() if k != "VIAS") < args.min_length:
            continue
        rows.append([layer_lengths.get(layer, 0.0) for layer in LAYERS] + [layer_lengths.get("VIAS", 0.0)])
        targets.append(capacitance[name])
    if len(rows) < args.min_nets:
        sys.exit(f"rc_correlation: {len(rows)} nets matched, {args.min_nets} needed")

    matrix = numpy.array(rows)
    observed = numpy.array(targets)
    fit, *_ = numpy.linalg.lstsq(matrix, observed, rcond=None)
    spread = numpy.std(observed / (matrix @ fit))
    platform = platform_capacitance()
    total = matrix[:, :len(LAYERS)].sum()
    print(f"rc_correlation: {len(rows)} nets of {args.min_length:g} um and more, residual spread {spread:.3f}")
    print("layer  share  fit fF/um  platform fF/um")
    for index, layer in enumerate(LAYERS):
        share = matrix[:, index].sum() / total
        print(f"{layer:5s}  {share:5.2f}  {fit[index]:9.3f}  {platform.get(layer, float('nan')):14.3f}")
    print(f"via    per cut {fit[-1]:.3f} fF")


if __name__ == "__main__":
    main()
