# GDS from DEF
#
# Run as: klayout -b -r stream_gds.py -rd design=TOP -rd in_def=DEF -rd tech=LYT -rd map=MAP
#         -rd lefs="LEF ..." -rd gds="GDS ..." -rd out=GDS
import os
import re
import sys

import pya

errors = 0

# read the DEF with the kit's technology options and layer map
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.abspath(map)

# name every LEF by its absolute path
# KLayout resolves a relative path from another folder and drops a missed LEF's vias with
# a warning only. The abstract views beside the DEF must not be read.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()
print(f"stream: read {in_def}")

# drop the LEF views of the cells, keeping the vias, and read the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)
    print(f"stream: read {path}")

# copy the design's tree alone into the output
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# stop on an empty cell or an orphan
for cell in result.each_cell():
    # The SRAM layouts hold empty bit-cell placeholders, in the one-port and the two-port macros alike.
    if cell.is_empty() and not re.match(r"RM_IHPSG13_[12]P_BITKIT", cell.name):
        print(f"stream: ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR: orphan cell {cell.name}")
        errors += 1

# stop on a via that the DEF's wiring uses and the GDS lacks
defined = set()
for path in lefs.split():
    with open(path) as handle:
        defined.update(line.split()[1] for line in handle if line.startswith("VIA "))
with open(in_def) as handle:
    text = handle.read()
vias_section = text[text.find("\nVIAS "):text.find("\nEND VIAS")]
defined.update(line.split()[1] for line in vias_section.splitlines() if line.strip().startswith("- "))
wiring = text[text.find("\nSPECIALNETS "):] if "\nSPECIALNETS " in text else text[text.find("\nNETS "):]
used = defined & set(wiring.split())
streamed = {cell.name[len("VIA_"):] for cell in result.each_cell() if cell.name.startswith("VIA_")}
missing = sorted(used - streamed)
if missing:
    print(f"stream: ERROR: vias lost in streaming: {' '.join(missing[:10])}")
    errors += 1
print(f"stream: {len(used)} via types in the wiring, {len(streamed)} streamed")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
result.write(out, options)
print(f"stream: wrote {out} with {errors} errors")
sys.exit(1 if errors else 0)
