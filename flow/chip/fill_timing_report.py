# Fill timing report
import argparse
import csv
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
CAPACITANCE = re.compile(r"^\d+(\.\d+)?([eE][-+]?\d+)?$")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = (("setup", "setup_wns_ns"), ("hold", "hold_wns_ns"))


class Failure(Exception):
    pass


def figure(text, where, pattern=NUMBER):
    text = (text or "").strip()
    if not pattern.match(text):
        raise Failure(f"cannot read the figure '{text}' of {where}")
    return float(text)


def read_rows(path, header):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not rows or any(name not in rows[0] for name in header):
        raise Failure(f"{path} has no rows with the columns {', '.join(header)}")
    return rows


# Find exactly one row of a summary by its key columns
def pick(rows, path, **keys):
    found = [row for row in rows if all(row.get(name) == value for name, value in keys.items())]
    label = " ".join(keys.values())
    if len(found) != 1:
        raise Failure(f"{path} has {len(found)} rows for {label}, not 1")
    return found[0], f"{label} in {path}"


# Take the total capacitance of each net of a SPEF, in pF
def net_caps(path):
    names, caps, unit, section = {}, {}, None, ""
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                    section = line.split()[0]
                if line.startswith("*C_UNIT"):
                    parts = line.split()
                    scale = {"PF": 1.0, "FF": 1e-3}.get(parts[2].upper()) if len(parts) == 3 else None
                    if scale is None:
                        raise Failure(f"cannot read the capacitance unit of {path}: {line.strip()}")
                    unit = float(parts[1]) * scale
                elif line.startswith("*D_NET"):
                    parts = line.split()
                    caps[parts[1]] = figure(parts[2], f"{parts[1]} in {path}", CAPACITANCE) if len(parts) == 3 else None
                elif section == "*NAME_MAP" and line.startswith("*"):
                    parts = line.split()
                    if len(parts) == 2 and parts[0][1:].isdigit():
                        names[parts[0]] = parts[1]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if unit is None or not caps or None in caps.values():
        raise Failure(f"cannot read the nets of {path}")
    return {names.get(key, key): value * unit for key, value in caps.items()}


def compare_caps(label, before_path, after_path):
    before, after = net_caps(before_path), net_caps(after_path)
    if before.keys() != after.keys():
        raise Failure(f"{before_path} and {after_path} hold different nets")
    worst = max(before, key=lambda name: after[name] - before[name])
    total_before, total_after = sum(before.values()), sum(after.values())
    return [label, len(before), f"{total_before:.3f}", f"{total_after:.3f}", f"{total_after - total_before:.3f}",
            f"{100 * (total_after / total_before - 1):.1f}", worst, f"{1000 * before[worst]:.1f}",
            f"{1000 * after[worst]:.1f}"]


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


parser = argparse.ArgumentParser()
parser.add_argument("--chip", required=True, help="timing summary of the chip sessions")
parser.add_argument("--tile", help="timing summary of the tile sessions")
parser.add_argument("--tiles", default="", help="tile instances of the tile summary")
parser.add_argument("--flat", action="append", default=[], metavar="NAME=CSV",
                    help="flat timing summary, the first without fill")
parser.add_argument("--spef", action="append", default=[], nargs=3, metavar=("LABEL", "BEFORE", "AFTER"))
parser.add_argument("--fill", help="fill shape report")
parser.add_argument("--run", default="", help="name of the run")
parser.add_argument("--out")
arguments = parser.parse_args()

lines = [f"Timing with the metal fill{', run ' + arguments.run if arguments.run else ''}", ""]
negative = []
try:
    # Chip timing with the tiles' Liberty views
    rows = read_rows(arguments.chip, ["stage", "mode", "corner", "setup_wns_ns", "hold_wns_ns"])
    result = [["mode", "corner", "check", "without_fill_ns", "with_fill_ns", "delta_ns"]]
    for mode in MODES:
        for corner in CORNERS:
            before, before_where = pick(rows, arguments.chip, stage="without_fill", mode=mode, corner=corner)
            after, after_where = pick(rows, arguments.chip, stage="with_fill", mode=mode, corner=corner)
            for check, column in CHECKS:
                old, new = figure(before[column], before_where), figure(after[column], after_where)
                result.append([mode, corner, check, f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"])
                if new < 0:
                    negative.append(f"chip {mode} {corner} {check} {new:.3f} ns")
    lines += ["Chip, tiles by their Liberty views, capacitance scaled by 1.12 at slow and 0.88 at fast", ""] + table(result) + [""]

    # Tile timing with the fill over each instance
    if arguments.tile:
        rows = read_rows(arguments.tile, ["stage", "corner", "setup_wns_ns", "hold_wns_ns"])
        result = [["instance", "corner", "check", "without_fill_ns", "with_fill_ns", "delta_ns"]]
        for instance in arguments.tiles.split():
            for corner in CORNERS:
                before, before_where = pick(rows, arguments.tile, stage="without_fill", corner=corner)
                after, after_where = pick(rows, arguments.tile, stage=f"{instance}_with_fill", corner=corner)
                for check, column in CHECKS:
                    old, new = figure(before[column], before_where), figure(after[column], after_where)
                    result.append([instance, corner, check, f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"])
                    if new < 0:
                        negative.append(f"tile {instance} {corner} {check} {new:.3f} ns")
        lines += ["Tile alone, flow mode, with the fill over each instance", ""] + table(result) + [""]

    # Flat timing over the tile netlists
    if arguments.flat:
        runs = [entry.split("=", 1) for entry in arguments.flat]
        if any(len(run) != 2 for run in runs):
            raise Failure("give each flat summary as NAME=CSV")
        summaries = [(name, path, read_rows(path, ["mode", "corner", "setup_wns_ns", "hold_wns_ns",
                                                   "loaded_unannotated", "partly_annotated"])) for name, path in runs]
        result = [["mode", "corner", "check"] + [f"{name}_ns" for name, _, _ in summaries]
                  + [f"delta_{name}_ns" for name, _, _ in summaries[1:]]]
        for mode in MODES:
            for corner in CORNERS:
                picked = [(name,) + pick(rows, path, mode=mode, corner=corner) for name, path, rows in summaries]
                for name, row, where in picked:
                    for column in ("loaded_unannotated", "partly_annotated"):
                        if figure(row[column], where) != 0:
                            raise Failure(f"{where}: {row[column]} drivers {column.replace('_', ' ')}")
                for check, column in CHECKS:
                    values = [figure(row[column], where) for _, row, where in picked]
                    result.append([mode, corner, check] + [f"{value:.3f}" for value in values]
                                  + [f"{value - values[0]:+.3f}" for value in values[1:]])
                    for (name, _, _), value in list(zip(picked, values))[1:]:
                        if value < 0:
                            negative.append(f"flat {name} {mode} {corner} {check} {value:.3f} ns")
        lines += ["Flat, chip and tile netlists with their SPEF, capacitance scaled by 1.12 at slow and 0.88 at fast", ""] + table(result) + [""]

    # Capacitance added by the fill
    if arguments.spef:
        result = [["wiring", "nets", "without_fill_pf", "with_fill_pf", "added_pf", "added_pct",
                   "most_added_net", "without_ff", "with_ff"]]
        result += [compare_caps(*entry) for entry in arguments.spef]
        lines += ["Extracted capacitance", ""] + table(result) + [""]

    if arguments.fill:
        try:
            with open(arguments.fill) as handle:
                lines += [line.rstrip() for line in handle] + [""]
        except OSError as error:
            raise Failure(f"cannot read {arguments.fill}: {error.strerror}")
except Failure as failure:
    print("\n".join(lines))
    print(f"fill_timing: ERROR: {failure}")
    sys.exit(1)

if negative:
    lines.append(f"fill_timing: FAIL (negative with fill: {', '.join(negative)})")
else:
    lines.append("fill_timing: PASS (no slack with fill is negative)")
if arguments.out:
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if negative else 0)
