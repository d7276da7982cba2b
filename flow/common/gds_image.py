#!/usr/bin/env python3
"""Layout picture from a GDS"""
import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--tech", help="KLayout layer properties (.lyp) of the kit")
    parser.add_argument("--window", help="XMIN,YMIN,XMAX,YMAX in um: draw only this part of the die")
    parser.add_argument("--layers", help="comma-separated layer/datatype pairs to show, such as 30/0,30/22")
    args = parser.parse_args()

    # load the layout with the kit's layer colours
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    if args.tech:
        view.load_layer_props(args.tech)
    view.max_hier()
    if args.layers:
        shown = {tuple(int(number) for number in pair.split("/")) for pair in args.layers.split(",")}
        for layer in view.each_layer():
            layer.visible = (layer.source_layer, layer.source_datatype) in shown
    box = view.cellview(0).layout().top_cell().dbbox()
    if args.window:
        box = db.DBox(*(float(value) for value in args.window.split(",")))
        view.zoom_box(box)
    else:
        view.zoom_fit()

    # keep the aspect ratio of the die or the window
    height = max(200, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print("image: wrote %s (%d x %d) from %s" % (args.png, args.width, height, args.gds))


if __name__ == "__main__":
    main()
