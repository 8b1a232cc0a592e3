"""Summary of a level's hand-off GDS: its top cell, outline and the macros
placed in it, with the shapes each holds. A macro that must carry layout
(merged from its own GDS) and is empty fails the check.

Usage: klayout -zz -r scripts/handoff_gds.py -rd gds=FILE -rd top=NAME
       -rd filled="pcdm_matcher" -rd out=FILE.txt
"""

import sys

import pya

gds_file = globals()["gds"]
top_name = globals()["top"]
filled = globals().get("filled", "").split()
out_file = globals()["out"]

layout = pya.Layout()
layout.read(gds_file)
lines = []
problems = []

top = layout.cell(top_name)
if top is None:
    problems.append(f"no cell {top_name}")
else:
    box = top.dbbox()
    lines.append(f"top cell {top_name}: {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")

    # Instances placed directly in the top cell, by master
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1

    for name in sorted(placed):
        cell = layout.cell(name)
        if not (name in filled or name.startswith("fakeram")):
            continue
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        box = cell.dbbox()
        if cell.is_empty():
            lines.append(f"macro {name}: {placed[name]} placed, empty")
        else:
            lines.append(
                f"macro {name}: {placed[name]} placed, {box.width():.3f} x {box.height():.3f} um, "
                f"{cell.child_instances()} instances and {shapes} shapes of its own"
            )
        if name in filled and cell.is_empty():
            problems.append(f"macro {name} has no layout")
    for name in filled:
        if name not in placed:
            problems.append(f"macro {name} is not placed in {top_name}")

for problem in problems:
    lines.append(f"PROBLEM {problem}")
lines.append(f"GDS {top_name}: {'PASS' if not problems else 'FAIL'}")
with open(out_file, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems else 0)
