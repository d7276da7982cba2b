#!/usr/bin/env python3
"""Layout picture"""
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# track pitch in um and global-route adjustment per layer: (direction, pitch, adjustment)
LAYERS = {
    "Metal2": ("V", 0.48, 0.65),
    "Metal3": ("H", 0.42, 0.5),
    "Metal4": ("V", 0.48, 0.15),
    "Metal5": ("H", 0.42, 0.15),
}
SHADES = [(0.5, 0xffe066), (0.7, 0xff9933), (0.9, 0xff0000)]


def guide_usage(path, dbu, bin_um):
    """Return {(column, row): (horizontal, vertical) usage} from a guide file.

    Each wire counts one track in every routing cell that it crosses, and half
    in its first and last. Summed over a block this gave the router's own
    demand per layer, so the shading is an estimate of its usage map.
    """
    demand = collections.defaultdict(lambda: [0.0, 0.0])
    rectangle = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    with open(path) as handle:
        for line in handle:
            match = rectangle.match(line.strip())
            if not match or match.group(5) not in LAYERS:
                continue
            x1, y1, x2, y2 = (int(value) * dbu for value in match.groups()[:4])
            direction = 0 if LAYERS[match.group(5)][0] == "H" else 1
            # a wire runs from the centre of its first cell to the centre of its last
            if direction == 0:
                cells = [(column, int(y1 // bin_um)) for column in range(int(x1 // bin_um), int((x2 - 1e-6) // bin_um) + 1)]
            else:
                cells = [(int(x1 // bin_um), row) for row in range(int(y1 // bin_um), int((y2 - 1e-6) // bin_um) + 1)]
            if len(cells) < 2:
                continue
            for index, cell in enumerate(cells):
                demand[cell][direction] += 0.5 if index in (0, len(cells) - 1) else 1.0
    capacity = [0.0, 0.0]
    for direction_name, pitch, adjustment in LAYERS.values():
        capacity[0 if direction_name == "H" else 1] += bin_um / pitch * (1 - adjustment)
    return {key: (value[0] / capacity[0], value[1] / capacity[1]) for key, value in demand.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--guides", help="global route guides")
    parser.add_argument("--bin", type=float, default=7.2, help="bin size in um, the router's cell")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2000)
    options = parser.parse_args()

    # read the layout
    layout_options = db.LoadLayoutOptions()
    config = layout_options.lefdef_config
    config.lef_files = options.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    layout = db.Layout()
    layout.read(options.def_file, layout_options)
    top = layout.top_cell()
    print(f"layout_image: read {options.def_file}, top cell {top.name}")

    # draw every instance as its box: standard cells grey, macros blue
    cell_layer = layout.layer(db.LayerInfo(1021, 0))
    macro_layer = layout.layer(db.LayerInfo(1020, 0))
    sizes = {}
    for lef in options.lef:
        with open(lef) as handle:
            for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.M | re.S):
                sizes[name] = (width, height)
    boxes = []
    for instance in top.each_inst():
        if instance.cell.name in sizes:
            width, height = (float(value) for value in sizes[instance.cell.name])
            boxes.append((instance.dcplx_trans * db.DBox(0, 0, width, height), instance.cell.name))
    for box, name in boxes:
        top.shapes(macro_layer if name.startswith("RM_") else cell_layer).insert(box)
    top.clear_insts()
    print(f"layout_image: {len(boxes)} instances drawn")

    # shade bins by guide usage
    if options.guides:
        usage = guide_usage(options.guides, 0.001, options.bin)
        shade_layers = [layout.layer(db.LayerInfo(1000 + index, 0)) for index in range(len(SHADES))]
        counts = [0] * len(SHADES)
        for (column, row), pair in usage.items():
            level = max(pair)
            for index in reversed(range(len(SHADES))):
                if level >= SHADES[index][0]:
                    box = db.DBox(column * options.bin, row * options.bin, (column + 1) * options.bin, (row + 1) * options.bin)
                    top.shapes(shade_layers[index]).insert(box)
                    counts[index] += 1
                    break
        print("layout_image: bins at " + ", ".join(f"{int(limit * 100)}%+: {count}" for (limit, _), count in zip(SHADES, counts)))
    if options.title:
        bounds = top.dbbox()
        title_layer = layout.layer(db.LayerInfo(1010, 0))
        top.shapes(title_layer).insert(db.DText(options.title, bounds.left, bounds.top + bounds.height() * 0.03))

    # draw cells faint, SRAMs and pins darker, usage shades on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", str(top.dbbox().height() / 20))
    view.set_config("text-font", "2")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layer_index
        node.source_cellview = 0
        node.dither_pattern = 1
        node.frame_color = node.fill_color = 0xc0c0c0
        node.visible = True
        node.width = 0
        if 1000 <= info.layer < 1000 + len(SHADES):
            node.fill_color = node.frame_color = SHADES[info.layer - 1000][1]
            node.dither_pattern = 0
        elif info.layer == 1021:
            node.frame_color = node.fill_color = 0xa0a0a0
            node.dither_pattern = 0
        elif info.layer == 1020:
            node.frame_color = node.fill_color = 0x3060c0
            node.dither_pattern = 2
        elif info.layer == 1010:
            node.frame_color = node.fill_color = 0x000000
            node.visible = True
        elif info.name == "Metal4":
            node.frame_color = node.fill_color = 0x3060c0
        elif info.name.startswith("Metal3") and "PIN" in info.name:
            node.frame_color = node.fill_color = 0x000000
            node.dither_pattern = 0
        elif info.name == "OUTLINE":
            node.frame_color = 0x000000
            node.dither_pattern = 1
        else:
            node.visible = False
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(top.dbbox().enlarged(top.dbbox().width() * 0.01, top.dbbox().height() * 0.08))
    height = int(options.width * top.dbbox().height() * 1.16 / max(top.dbbox().width(), 1))
    view.save_image(options.out, options.width, height)
    print(f"layout_image: wrote {options.out}")


if __name__ == "__main__":
    sys.exit(main())
