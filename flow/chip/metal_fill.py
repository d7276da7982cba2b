# Metal fill for the chip
import sys
import time

import pya

METALS = (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67))
DRAWING, FILLER, NOFILL, SLIT = 0, 22, 23, 24
EDGE_SEAL = (39, 0)
NO_METAL_FILLER = (160, 0)
TRANS = (26, 0)
PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")

# rules MFil.a1, MFil.b, MFil.c and MFil.d, and the drawing grid
FILL_WIDTH_UM = 1.0
FILL_SPACE_UM = 0.42
SPACE_TO_METAL_UM = 0.42
SPACE_TO_TRANS_UM = 1.0
GRID_UM = 0.005

# rules Mn.j, Mn.k, MFil.h and MFil.k of the density deck
GLOBAL_LIMITS = (0.35, 0.60)
WINDOW_LIMITS = (0.25, 0.75)
WINDOW_UM = 800.0

# Fill squares sit one to a cell of a 5 um grid tied to the die origin. The gap between
# cells is at least the fill spacing, so no fill shape grows past 4.58 um (MFil.a2 allows 5).
PITCH_UM = 5.0
SQUARES_UM = (1.5, 1.75, 2.0, 2.25, 2.5, 2.75, 3.0, 3.2, 3.4, 3.6, 3.8, 4.0, 4.2, 4.4, 4.58)
TILE_UM = 200.0
BORDER_UM = 2.0

# Fill keeps two routing pitches away from the wires in the keep-out files on their own
# layer, and half a micron beyond their edges on the metals above and below, which is about
# the dielectric between two metals, so that the plate and most of the fringe stay clear.
KEEPOUT_SAME_UM = 1.0
KEEPOUT_ADJACENT_UM = 0.5

# The wires of nets under a quarter of a nanosecond keep a wider halo: twice as far on their
# own layer and the metals above and below, and half a micron on the metals two away. The
# plain halo still took 0.078 ns from the tile's worst path (0.072 ns of slack) in run
# fill_timing_3, spread over every metal with fill.
WIDE_SLACK_NS = 0.25
WIDE_UM = (2.0, 1.0, 0.5)
STACK = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


def fail(message):
    print(f"metal_fill: ERROR: {message}")
    sys.exit(1)


def option(name, default):
    value = globals().get(name)
    return default if value is None or value == "" else value


def write(layout, path):
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(path, options)


def empty_boxes():
    return {kind: {name: pya.Region() for name in STACK} for kind in ("plain", "wide")}


def read_boxes(paths, units):
    boxes = empty_boxes()
    nets = set()
    kind = "plain"
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read the keep-out file {path}: {error.strerror}")
        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "net" and len(fields) == 3:
                    nets.add(fields[1])
                    try:
                        kind = "wide" if float(fields[2]) < WIDE_SLACK_NS else "plain"
                    except ValueError:
                        if fields[2] != "clock":
                            fail(f"{path} line {number}: expected a slack or clock, found '{fields[2]}'")
                        kind = "plain"
                    continue
                try:
                    left, bottom, right, top = (units(float(value)) for value in fields[1:])
                except ValueError:
                    left = None
                if len(fields) != 5 or fields[0] not in STACK or left is None or left >= right or bottom >= top:
                    fail(f"{path} line {number}: expected net NAME SLACK or LAYER XMIN YMIN XMAX YMAX, found '{line.strip()}'")
                boxes[kind][fields[0]].insert(pya.Box(left, bottom, right, top))
    counts = {kind: sum(region.count() for region in layers.values()) for kind, layers in boxes.items()}
    print(f"metal_fill: keep-out of {len(nets)} nets, {counts['plain']} wire rectangles and {counts['wide']} "
          f"under {WIDE_SLACK_NS} ns from {' '.join(paths)}")
    return boxes


def read_keepout(paths, macro_paths, top, units):
    boxes = read_boxes(paths, units) if paths else empty_boxes()

    # A macro's keep-out is in the macro's coordinates: place a copy on each of its instances.
    for entry in macro_paths:
        cell_name, _, path = entry.partition("=")
        if not cell_name or not path:
            fail(f"expected CELL=FILE in macro_keepout, found '{entry}'")
        placed = [instance for instance in top.each_inst() if instance.cell.name == cell_name]
        if not placed:
            fail(f"no instance of {cell_name} in {top.name} for the keep-out file {path}")
        macro_boxes = read_boxes([path], units)
        for instance in placed:
            for kind, layers in macro_boxes.items():
                for name, region in layers.items():
                    boxes[kind][name] += region.transformed(instance.cplx_trans)
        print(f"metal_fill: keep-out of {cell_name} placed on {len(placed)} instances")

    # grow each layer's wiring by its own halo and the halo of its neighbours
    halos = {"plain": (KEEPOUT_SAME_UM, KEEPOUT_ADJACENT_UM), "wide": WIDE_UM}
    keepout = {}
    for level, name in enumerate(STACK[:-1]):
        region = pya.Region()
        for kind, halo in halos.items():
            for other, wiring in boxes[kind].items():
                distance = abs(STACK.index(other) - level)
                if distance < len(halo) and not wiring.is_empty():
                    region += wiring.sized(units(halo[distance]))
        keepout[name] = region.merged()
    return keepout


def grid_lines(die, gap, units):
    lines = pya.Region()
    pitch = units(PITCH_UM)
    half = units(gap) // 2
    for step in range(die.left // pitch, die.right // pitch + 2):
        lines.insert(pya.Box(step * pitch - half, die.bottom - pitch, step * pitch + half, die.top + pitch))
    for step in range(die.bottom // pitch, die.top // pitch + 2):
        lines.insert(pya.Box(die.left - pitch, step * pitch - half, die.right + pitch, step * pitch + half))
    return lines


def opened(shapes, units):
    half = units(FILL_WIDTH_UM) // 2
    return f"g = ({shapes}).sized(-{half}).sized({half})"


def cleaned(units):
    grid = units(GRID_UM)
    return (
        f"g = g.not_interacting(g.space_check({units(FILL_SPACE_UM)}).polygons(1)); "
        f"g = g.not_interacting(g.width_check({units(FILL_WIDTH_UM)}).polygons(1)); "
        f"g = g.rectilinear; "
        f"g = g.not_interacting(g.grid_check({grid}, {grid}).polygons(1))"
    )


def tile_script(name, blockages, target, units):
    drawn = " + ".join(f"{name}_{kind}" for kind in blockages["counted"])
    keep = [f"metal.sized({units(SPACE_TO_METAL_UM)})"]
    keep += [f"{name}_{kind}" for kind in blockages["plain"]]
    keep += [f"trans.sized({units(SPACE_TO_TRANS_UM)})"] if blockages["trans"] else []
    steps = [
        f"var metal = (Region.new + {drawn}).merged",
        f"var need = {target} * die.area(_tile.bbox) - metal.area(_tile.bbox)",
        f"var free = (inner & _tile) - " + " - ".join(keep),
        "var g = Region.new",
        "var pick = -1",
    ]

    # take the largest squares where even they cannot reach the target
    last = len(SQUARES_UM) - 1
    steps.append(f"need > 0 ? ({opened(f'free - lines{last}', units)}; 0) : 0")
    steps.append("var most = g.area")
    steps.append(f"need > 0 && most <= need ? (pick = {last}) : 0")

    # otherwise start at the squares that would reach it on open ground, and grow them until they do
    steps.append("var ratio = need / (most + 1)")
    for index in range(last):
        share = (SQUARES_UM[index] / SQUARES_UM[last]) ** 2
        steps.append(f"need > 0 && pick < 0 && ratio <= {share:.4f} ? ({opened(f'free - lines{index}', units)}; "
                     f"pick = (g.area >= need ? {index} : -1)) : 0")
    steps.append(f"need > 0 && pick < 0 ? ({opened(f'free - lines{last}', units)}; pick = {last}) : 0")

    # drop pieces that break a fill rule
    steps.append(f"pick < 0 ? (g = Region.new) : ({cleaned(units)}; 0)")
    steps.append(f"_output({name}_fill, g)")
    steps.append(f"_output({name}_stats, [metal.area(_tile.bbox), g.area, die.area(_tile.bbox), pick], false)")
    return "; ".join(steps)


class Stats(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles[(ix, iy)] = (tile, obj)


def summary(name, stats, units, die, target):
    tiles = list(stats.tiles.values())
    metal = sum(value[0] for _, value in tiles)
    fill = sum(value[1] for _, value in tiles)
    area = sum(value[2] for _, value in tiles)
    picks = [value[3] for _, value in tiles]
    short = sum(1 for _, value in tiles if value[0] + value[1] < target * value[2])
    counts = " ".join(f"{size}:{picks.count(index)}" for index, size in enumerate(SQUARES_UM) if index in picks)
    print(f"metal_fill: {name} global {100 * metal / area:.2f} % -> {100 * (metal + fill) / area:.2f} %, "
          f"{short} tiles under {100 * target:.0f} %, squares {counts}")

    # estimate the deck's windows on a step of half a window
    window, step = units(WINDOW_UM), units(WINDOW_UM / 2)
    ratios = []
    for x in range(die.left, max(die.right - window, die.left) + 1, step):
        for y in range(die.bottom, max(die.top - window, die.bottom) + 1, step):
            box = pya.Box(x, y, x + window, y + window)
            inside = [value for tile, value in tiles if box.contains(tile.center())]
            covered = sum(value[2] for value in inside)
            if covered:
                ratios.append(sum(value[0] + value[1] for value in inside) / covered)
    print(f"metal_fill: {name} {WINDOW_UM:.0f} um windows {100 * min(ratios):.2f} % to {100 * max(ratios):.2f} %")
    return (metal + fill) / area, min(ratios), max(ratios)


def fill_metals(source, target_path, top_name, target, threads, keepout_paths, macro_keepout_paths):
    started = time.time()
    if not source or not target_path:
        fail("give the layout as -rd source=GDS and the result as -rd out=GDS")
    layout = pya.Layout()
    layout.read(source)
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    # check the top cell and the seal ring
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != top_name:
        fail(f"expected the single top cell {top_name}, found {', '.join(cell.name for cell in tops) or 'none'}")
    top = tops[0]
    seal_index = layout.find_layer(*EDGE_SEAL)
    seal = pya.Region() if seal_index is None else pya.Region(top.begin_shapes_rec(seal_index))
    inner = seal.merged().holes()
    if inner.is_empty():
        fail("no seal ring (EdgeSeal) around the die")
    die = top.bbox()
    print(f"metal_fill: read {source}, top cell {top.name}, die {die.width() * dbu:.1f} um")
    if layout.has_cell(f"{top.name}_metal_fill"):
        fail(f"the layout already holds {top.name}_metal_fill")

    # keep out of the pad ring and the bond pads
    pads = pya.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(PAD_CELLS):
            pads.insert(instance.bbox())
    pads.merge()
    inner -= pads
    print(f"metal_fill: {pads.count()} pad ring and bond pad outlines as keep-out")

    # set up the tiles
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.frame = die.to_dtype(dbu)
    processor.tile_origin(0.0, 0.0)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_border(BORDER_UM, BORDER_UM)
    processor.threads = threads

    # hold every input region until the run ends, because the processor only iterates them
    inputs = {"inner": inner, "die": pya.Region(die)}
    for index, size in enumerate(SQUARES_UM):
        inputs[f"lines{index}"] = grid_lines(die, PITCH_UM - size, units)
    for key, region in inputs.items():
        processor.input(key, region)
    trans_index = layout.find_layer(*TRANS)
    if trans_index is not None:
        processor.input("trans", top.begin_shapes_rec(trans_index))
    no_filler_index = layout.find_layer(*NO_METAL_FILLER)

    # keep out of the halos around critical wiring
    keepout = read_keepout(keepout_paths, macro_keepout_paths, top, units) if keepout_paths or macro_keepout_paths else {}
    for name, region in keepout.items():
        inputs[f"{name}_keepout"] = region
        processor.input(f"{name}_keepout", region)
        print(f"metal_fill: {name} keep-out {region.area() * dbu * dbu:.0f} um2")

    # queue one script per metal
    fills, stats = {}, {}
    for name, number in METALS:
        blockages = {"counted": [], "plain": [], "trans": trans_index is not None}
        for kind, datatype, group in (("drawing", DRAWING, "counted"), ("filler", FILLER, "counted"),
                                      ("slit", SLIT, "plain"), ("nofill", NOFILL, "plain")):
            index = layout.find_layer(number, datatype)
            if index is not None:
                processor.input(f"{name}_{kind}", top.begin_shapes_rec(index))
                blockages[group].append(kind)
        if no_filler_index is not None:
            processor.input(f"{name}_blocked", top.begin_shapes_rec(no_filler_index))
            blockages["plain"].append("blocked")
        if name in keepout:
            blockages["plain"].append("keepout")
        if "drawing" not in blockages["counted"]:
            fail(f"no {name} drawing in the layout")
        fills[name] = pya.Region()
        stats[name] = Stats()
        processor.output(f"{name}_fill", fills[name])
        processor.output(f"{name}_stats", stats[name])
        processor.queue(tile_script(name, blockages, target, units))
    print(f"metal_fill: {threads} threads on tiles of {TILE_UM:.0f} um, target {100 * target:.0f} % per tile")
    processor.execute("metal fill")
    print(f"metal_fill: tiles done after {time.time() - started:.0f} s")

    # check the estimate against the density deck's limits
    failed = []
    for name, _ in METALS:
        overall, lowest, highest = summary(name, stats[name], units, die, target)
        if not GLOBAL_LIMITS[0] <= overall <= GLOBAL_LIMITS[1]:
            failed.append(f"{name} global {100 * overall:.2f} %")
        if lowest < WINDOW_LIMITS[0] or highest > WINDOW_LIMITS[1]:
            failed.append(f"{name} windows {100 * lowest:.2f} % to {100 * highest:.2f} %")
    if failed:
        fail("density out of the deck's limits: " + ", ".join(failed))

    # place the fill in a cell of its own, one child cell per metal
    fill_top = layout.create_cell(f"{top.name}_metal_fill")
    for name, number in METALS:
        cell = layout.create_cell(f"{top.name}_{name}_fill")
        cell.shapes(layout.layer(number, FILLER)).insert(fills[name])
        fill_top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
        print(f"metal_fill: {name} {fills[name].count()} fill shapes, {fills[name].area() * dbu * dbu:.0f} um2")
    top.insert(pya.CellInstArray(fill_top.cell_index(), pya.Trans()))
    write(layout, target_path)
    print(f"metal_fill: wrote {target_path} after {time.time() - started:.0f} s")


fill_metals(
    option("source", ""),
    option("out", ""),
    option("top", "xcor_chip"),
    float(option("target", "45")) / 100.0,
    int(option("threads", "4")),
    option("keepout", "").split(),
    option("macro_keepout", "").split(),
)
