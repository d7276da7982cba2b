#!/usr/bin/env python3
# Antenna ratios with a margin

import argparse
import re
import sys

# Import db as well: the report's shapes are db types, unbound without it.
import klayout.db  # noqa: F401
import klayout.rdb as rdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_TAGS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_TAGS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# ratio tag of every category that carries one
RATIO_TAGS = {"Ant.a": "ratio", "Ant.c": "ratio"}
for rule in ("Ant.b", "Ant.e"):
    RATIO_TAGS.update({f"{rule}_{metal}": tag for metal, tag in zip(METALS, METAL_TAGS)})
for rule in ("Ant.d", "Ant.f"):
    RATIO_TAGS.update({f"{rule}_{via}": tag for via, tag in zip(VIAS, VIA_TAGS)})
ORDER = {name: index for index, name in enumerate(RATIO_TAGS)}

# diode size and placement rules, which have no ratio
SHAPE_RULES = {"Ant.g", "Ant.h", "Ant.i"}


class Unreadable(Exception):
    pass


def category_limit(category):
    match = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.description)
    if not match:
        raise Unreadable(f"no limit in the description of {category.name()}: {category.description!r}")
    return float(match.group(1))


def read_item(database, item, tag):
    values = {}
    for value in item.each_value():
        if value.tag_id:
            if not value.is_float():
                raise Unreadable(f"value {value.to_s()!r} is not a number")
            values[database.tag_name(value.tag_id)] = value.float()
    if tag not in values:
        raise Unreadable(f"no {tag} among {sorted(values)}")
    return values, describe_shape(item)


def net_key(rule, cell, values):
    # Key a net by its per-layer ratios, which every gate and every cumulative
    # category of that net repeats. The cumulative sums grow from one category to the next.
    return (rule, cell, tuple(sorted((tag, value) for tag, value in values.items() if not tag.startswith("sum_"))))


def read_report(path):
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except Exception as error:
        raise Unreadable(str(error).splitlines()[0])
    categories = {category.rdb_id(): category for category in database.each_category()}
    if not categories:
        raise Unreadable("no categories")
    names = {category.name() for category in categories.values()}
    if "Ant.b_Metal1" not in names:
        raise Unreadable("no category Ant.b_Metal1, so not an antenna report")

    nets = {}
    shape_items = []
    limits = {}
    for item in database.each_item():
        category = categories.get(item.category_id())
        if category is None:
            raise Unreadable(f"item in unknown category {item.category_id()}")
        name = category.name()
        cell = database.cell_by_id(item.cell_id()).name()

        # diode rules fail on any shape
        if name in SHAPE_RULES:
            shape_items.append((cell, name, describe_shape(item)))
            continue
        if name not in RATIO_TAGS:
            raise Unreadable(f"item in category {name}, which has no known ratio")

        if name not in limits:
            limits[name] = category_limit(category)
        try:
            values, where = read_item(database, item, RATIO_TAGS[name])
        except Unreadable as error:
            raise Unreadable(f"item in {name} in {cell}: {error}")
        ratio = values[RATIO_TAGS[name]]
        key = net_key(name.split("_")[0], cell, values)
        nets.setdefault(key, []).append((name, ratio, limits[name], where))
    return nets, shape_items


def describe_shape(item):
    for value in item.each_value():
        if value.is_polygon():
            center = value.polygon().bbox().center()
            return f"({center.x:.3f}, {center.y:.3f})"
    return "(no shape)"


def check_log(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"log {path}: {error.strerror}")

    # KLayout exits with 0 when the deck raises, so its log is the only sign.
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if errors:
        raise Unreadable(f"deck error in {path}: {errors[0]}")
    gates = re.search(r"gatpoly_drw has (\d+) polygons", text)
    if not gates or int(gates.group(1)) == 0:
        raise Unreadable(f"no GatPoly in the layout according to {path}")


def main():
    parser = argparse.ArgumentParser(description="fail on antenna ratios above the kit's limit plus a margin")
    parser.add_argument("report", help=".lyrdb written by the antenna deck")
    parser.add_argument("--log", help="deck log, checked for errors and for gates")
    parser.add_argument("--margin", type=float, default=10.0, help="percent over each rule's limit that may stand")
    args = parser.parse_args()

    try:
        if args.log:
            check_log(args.log)
        nets, shape_items = read_report(args.report)
    except Unreadable as error:
        print(f"antenna: FAIL cannot read {args.report}: {error}")
        sys.exit(1)

    # apply the margin net by net, at the first layer over it
    over = []
    within = []
    for (rule, cell, _), found in nets.items():
        found.sort(key=lambda entry: ORDER[entry[0]])
        worst = max(found, key=lambda entry: entry[1] / entry[2])
        failing = [entry for entry in found if entry[1] > entry[2] * (1 + args.margin / 100)]
        if failing:
            over.append((cell, failing[0], worst))
        else:
            within.append((cell, worst))

    for cell, (name, ratio, limit, where), (worst_name, worst_ratio, _, _) in sorted(over):
        line = f"antenna: FAIL {name} ratio {ratio:.1f} over {limit * (1 + args.margin / 100):g} (limit {limit:g})"
        if worst_name != name:
            line += f", {worst_ratio:.1f} at {worst_name}"
        print(f"{line} in {cell} at {where}")
    for cell, name, where in shape_items:
        print(f"antenna: FAIL {name} in {cell} at {where}")
    for cell, (name, ratio, limit, where) in sorted(within):
        print(f"antenna: within margin {name} ratio {ratio:.1f} (limit {limit:g}) in {cell} at {where}")

    failures = len(over) + len(shape_items)
    print(f"antenna: {len(over)} nets over the margin, {len(within)} nets within it, "
          f"{len(shape_items)} diode shape errors (margin {args.margin:g}% over each limit)")
    print("antenna: " + ("FAIL" if failures else "pass"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
