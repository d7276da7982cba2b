#!/usr/bin/env python3
"""Layout picture from a GDS"""
import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--tech", help="KLayout layer properties (.lyp) of the kit")
    args = parser.parse_args()

    # load the layout with the kit's layer colours
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    if args.tech:
        view.load_layer_props(args.tech)
    view.max_hier()
    view.zoom_fit()

    # keep the die's aspect ratio
    box = view.cellview(0).layout().top_cell().dbbox()
    height = max(200, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print("image: wrote %s (%d x %d) from %s" % (args.png, args.width, height, args.gds))


if __name__ == "__main__":
    main()
