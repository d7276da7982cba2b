# Fill shapes of the chip for extraction
import argparse
import re
import sys
import time

import klayout.db as db

FILL_LAYERS = (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
               ("TopMetal1", 126), ("TopMetal2", 134))
FILLER = 22


def fail(message):
    print(f"fill_shapes: ERROR: {message}")
    sys.exit(1)


# Write boxes as lines of layer name and corners in database units
def write_boxes(path, regions):
    count = 0
    with open(path, "w") as handle:
        for name, region in regions:
            pieces = region.decompose_trapezoids_to_region(db.Polygon.TD_simple)
            for polygon in pieces.each():
                if not polygon.is_box():
                    fail(f"a {name} fill piece at {polygon.bbox()} is not a rectangle")
                box = polygon.bbox()
                handle.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
    return count


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--def", dest="def_file", required=True, help="placed instances of the macro")
parser.add_argument("--top", default="xcor_chip")
parser.add_argument("--macro", default="xcor_tile")
parser.add_argument("--out", required=True, help="fill boxes of the whole die")
parser.add_argument("--macro-out", required=True, help="fill boxes over each macro instance, with INSTANCE in the name")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
started = time.time()

# Read the layout and check its top cell
layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != arguments.top:
    fail(f"expected the single top cell {arguments.top}, found {', '.join(cell.name for cell in tops) or 'none'}")
top = tops[0]
dbu = layout.dbu
print(f"fill_shapes: read {arguments.gds} after {time.time() - started:.0f} s")

# Find the macro instances by their placement in the DEF
placed = {}
with open(arguments.def_file) as handle:
    for line in handle:
        match = re.match(rf"\s*-\s+(\S+)\s+{arguments.macro}\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            placed[(int(match.group(2)), int(match.group(3)))] = match.group(1)
if not placed:
    fail(f"no placed {arguments.macro} in {arguments.def_file}")
if not layout.has_cell(arguments.macro):
    fail(f"no cell {arguments.macro} in {arguments.gds}")
macro_cell = layout.cell(arguments.macro)
instances = {}
for instance in top.each_inst():
    if instance.cell_index != macro_cell.cell_index():
        continue
    corner = (instance.bbox().left, instance.bbox().bottom)
    if corner not in placed:
        fail(f"{arguments.macro} at {corner} is not placed there in {arguments.def_file}")
    instances[placed[corner]] = instance
if len(instances) != len(placed):
    fail(f"{len(placed)} {arguments.macro} in the DEF, {len(instances)} in the layout")

# Collect the fill of each metal, in the fill cells and the kit's TopMetal fill cells alike
regions = []
for name, number in FILL_LAYERS:
    index = layout.find_layer(number, FILLER)
    if index is None:
        fail(f"no {name} fill ({number}/{FILLER}) in {arguments.gds}")
    region = db.Region(top.begin_shapes_rec(index)).merged()
    if region.is_empty():
        fail(f"no {name} fill shapes in {arguments.gds}")
    regions.append((name, region))
count = write_boxes(arguments.out, regions)
print(f"fill_shapes: wrote {count} boxes to {arguments.out}")

# Move the fill over each macro into the macro's own coordinates
footprint = db.Region(macro_cell.bbox())
over_macros = {name: db.Region() for name, _ in FILL_LAYERS}
for instance_name, instance in sorted(instances.items()):
    outline = footprint.transformed(instance.cplx_trans)
    inverse = instance.cplx_trans.inverted()
    inside = [(name, (region & outline).transformed(inverse)) for name, region in regions]
    for name, region in regions:
        over_macros[name] += region & outline
    path = arguments.macro_out.replace("INSTANCE", instance_name)
    count = write_boxes(path, inside)
    print(f"fill_shapes: wrote {count} boxes over {instance_name} to {path}")

# Report the fill area by layer, and the share over the macros
lines = [f"Fill of {arguments.gds}, top cell {top.name}", "",
         f"{'layer':<10} {'shapes':>9} {'area_um2':>11} {'over_' + arguments.macro + '_um2':>16} {'share':>6}"]
for name, region in regions:
    area = region.area() * dbu * dbu
    macro_area = over_macros[name].area() * dbu * dbu
    lines.append(f"{name:<10} {region.count():>9} {area:>11.0f} {macro_area:>16.0f} {100 * macro_area / area:>5.1f}%")
lines.append("")
lines.append(f"{arguments.macro} instances: {', '.join(sorted(instances))}")
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"fill_shapes: done after {time.time() - started:.0f} s")
