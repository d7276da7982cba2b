# Activ and GatPoly fill for the chip

# The kit's fill runs flat over every shape and did not end within half an hour on this die,
# so it runs on a proxy of the seal ring and the cell outlines grown by the fill's spacing.
import sys

import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
ACTIV_KEEPOUT = (1, 23)
GATPOLY_KEEPOUT = (5, 23)
EDGE_SEAL = (39, 0)
MARGIN_UM = 1.5


def fail(message):
    print(f"activ_fill: ERROR: {message}")
    sys.exit(1)


def write(layout, path):
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(path, options)


def make_proxy(source, target):
    layout = pya.Layout()
    layout.read(source)
    top = layout.top_cell()
    die = top.bbox()
    print(f"activ_fill: read {source}, top cell {top.name}, die {die.width() * layout.dbu:.1f} um")

    # collect the seal ring's boundary and its shapes
    seal_index = layout.find_layer(*EDGE_SEAL)
    if seal_index is None:
        fail("no seal ring (EdgeSeal) in the layout")
    seal = pya.Region(top.begin_shapes_rec(seal_index))
    if seal.is_empty():
        fail("no seal ring (EdgeSeal) in the layout")

    # outline every placed cell except vias and the seal ring itself
    margin = int(round(MARGIN_UM / layout.dbu))
    keepout = pya.Region()
    cells = 0
    for instance in top.each_inst():
        child = instance.cell
        if child.name.startswith("VIA_") or instance.bbox() == die:
            continue
        keepout.insert(instance.bbox().enlarged(margin, margin))
        cells += 1

    # keep the fill off the seal ring's Activ, which the kit's fill approached to 0.2 um
    keepout.insert(seal.sized(margin))
    keepout.merge()
    print(f"activ_fill: {cells} cell outlines and the seal ring as keep-out")

    proxy = pya.Layout()
    proxy.dbu = layout.dbu
    proxy_top = proxy.create_cell(top.name)
    proxy_top.shapes(proxy.layer(*EDGE_SEAL)).insert(seal)
    proxy_top.shapes(proxy.layer(*ACTIV_KEEPOUT)).insert(keepout)
    proxy_top.shapes(proxy.layer(*GATPOLY_KEEPOUT)).insert(keepout)
    write(proxy, target)
    print(f"activ_fill: wrote {target}")


def merge_fill(source, filled, target):
    layout = pya.Layout()
    layout.read(source)
    top = layout.top_cell()
    print(f"activ_fill: read {source}, top cell {top.name}")

    # keep only the fill shapes of the filled proxy
    fill_layout = pya.Layout()
    fill_layout.read(filled)
    fill_top = fill_layout.top_cell()
    keep = {ACTIV_FILL, GATPOLY_FILL}
    for index in fill_layout.layer_indexes():
        info = fill_layout.get_info(index)
        if (info.layer, info.datatype) not in keep:
            fill_layout.clear_layer(index)
    counts = {}
    for layer in keep:
        index = fill_layout.find_layer(*layer)
        counts[layer] = 0 if index is None else sum(1 for _ in fill_top.begin_shapes_rec(index))
    print(f"activ_fill: {counts[ACTIV_FILL]} Activ and {counts[GATPOLY_FILL]} GatPoly fill shapes")
    if not counts[ACTIV_FILL] or not counts[GATPOLY_FILL]:
        fail("the kit's fill placed nothing on the proxy")

    # place the fill as a cell of its own in the top cell
    fill_cell = layout.create_cell(f"{top.name}_activ_fill")
    fill_cell.copy_tree(fill_top)
    top.insert(pya.CellInstArray(fill_cell.cell_index(), pya.Trans()))
    write(layout, target)
    print(f"activ_fill: wrote {target}")


step = globals().get("step", "")
if step == "proxy":
    make_proxy(source, out)
elif step == "merge":
    merge_fill(source, fill, out)
else:
    fail("step must be proxy or merge")
