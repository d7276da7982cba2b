#!/usr/bin/env python3
# Antenna test gate

import argparse

import klayout.db as db

# kit layers (layer, datatype)
LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0), "metal2": (10, 0)}

GATE_AREA = 0.5 * 0.13
WIRE_WIDTH = 0.3

# Metal1 length, Metal2 length and diode of each variant (um). The diode sits on the
# gate's Metal1 run, or on a Metal1 island that only the far end of the Metal2 reaches.
VARIANTS = {
    "bare": (30.0, 100.0, None),
    "late_diode": (100.0, 5.0, "metal2"),
    "margin": (30.0, 15.5, None),
    "diode": (30.0, 100.0, "metal1"),
}


def main():
    parser = argparse.ArgumentParser(description="draw one MOS gate with a long wire for the antenna check")
    parser.add_argument("gds")
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="bare")
    parser.add_argument("--top", default="antenna_gate")
    args = parser.parse_args()
    metal1_length, metal2_length, diode_on = VARIANTS[args.variant]

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(args.top)
    layers = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(layer, left, bottom, right, top):
        cell.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top))

    def via1(x, y):
        box("via1", x - 0.095, y - 0.095, x + 0.095, y + 0.095)

    def diode(x, y):
        # Draw 0.36 um2 of n+ diffusion: the deck counts any contacted Activ above 0.16 um2.
        box("activ", x - 0.3, y - 0.3, x + 0.3, y + 0.3)
        box("cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
        box("metal1", x - 0.15, y - 0.15, x + 0.15, y + 0.15)

    # transistor of 0.5 um by 0.13 um with its poly pad above the active area
    box("activ", 0.0, 0.0, 1.0, 0.5)
    box("gatpoly", 0.435, -0.18, 0.565, 0.7)
    box("gatpoly", 0.34, 0.7, 0.66, 1.0)
    box("cont", 0.42, 0.77, 0.58, 0.93)

    # Metal1 run from the gate contact, Metal2 on from its end
    end = 0.35 + metal1_length
    box("metal1", 0.35, 0.7, end, 1.0)
    via1(end - 0.15, 0.85)
    box("metal2", end - 0.3, 0.7, end - 0.3 + metal2_length, 1.0)

    # diode
    if diode_on == "metal1":
        diode(20.0, 0.85)
    elif diode_on == "metal2":
        island = end - 0.3 + metal2_length - 0.15
        box("metal1", island - 0.15, 0.7, island + 0.15, 2.2)
        via1(island, 0.85)
        diode(island, 2.0)

    layout.write(args.gds)
    metal1_ratio = metal1_length * WIRE_WIDTH / GATE_AREA
    metal2_ratio = (metal1_length + metal2_length) * WIRE_WIDTH / GATE_AREA
    print(f"draw_gate: wrote {args.gds} ({args.variant}), gate {GATE_AREA:.3f} um2, "
          f"ratio {metal1_ratio:.1f} to Metal1, {metal2_ratio:.1f} to Metal2, diode {diode_on or 'none'}")


if __name__ == "__main__":
    main()
