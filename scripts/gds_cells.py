# klayout -zz -r scripts/gds_cells.py -rd gds=IN.gds -rd top=CELL -rd filled=CELL,... -rd empty=CELL,...
import sys
import pya

layout = pya.Layout()
layout.read(gds)
failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    failures.append(f"top cells {tops}, expected {top}")
    called = set()
else:
    called = {layout.cell(index).name for index in layout.cell(top).called_cells()}

# a kit macro that ships no layout stays an empty cell under its own name, for the chip to replace
for names, needs_shapes in ((filled, True), (empty, False)):
    for name in filter(None, names.split(",")):
        if name not in called:
            failures.append(f"{name} is not placed under {top}")
            continue
        cell = layout.cell(name)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"gds_cells: {name} has {shapes} shapes and {cell.child_instances()} instances")
        if needs_shapes and shapes == 0:
            failures.append(f"{name} has no shapes")

for failure in failures:
    print(f"gds_cells: {failure}")
sys.exit(1 if failures else 0)
