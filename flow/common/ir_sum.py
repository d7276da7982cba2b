#!/usr/bin/env python3
"""Supply drop over tile and chip"""
import argparse
import csv
import json
import os
import re
import sys


def fail(message):
    print(f"ir_sum: ERROR: {message}")
    sys.exit(1)


def read_log(path):
    """Supply voltage and worst drop that the solver printed, in volts"""
    figures = {}
    with open(path) as handle:
        text = handle.read()
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"{label}\s*:\s*(\S+)\s*V", text)
        if not match:
            fail(f"{path} has no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


def worst_drop(path, supply, keep):
    """Largest drop from the rail's own voltage over the rows that keep() accepts"""
    worst = None
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "Terminal", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {' '.join(sorted(needed))}")
        for row in reader:
            if not keep(row):
                continue
            rows += 1
            drop = abs(float(row["Voltage"]) - supply)
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["Terminal"], row.get("X location", "?"), row.get("Y location", "?"))
    return worst, rows


def run_files(run, rail):
    folder = os.path.join(run, "ir")
    files = {kind: os.path.join(folder, f"{rail}.{kind}") for kind in ("voltage.csv", "log")}
    for path in files.values():
        if not os.path.isfile(path):
            fail(f"no {path}: {run} is not a sign-off run with an ir check")
    return files


def main():
    parser = argparse.ArgumentParser(description="Add the tile's worst static drop to the chip's worst drop at the "
                                     "tiles' supply pins, for each rail, and hold the sum to a share of the supply.")
    parser.add_argument("--tile-run", required=True, help="sign-off output folder of the tile")
    parser.add_argument("--chip-run", required=True, help="sign-off output folder of the chip")
    parser.add_argument("--rails", default="VDD VSS")
    parser.add_argument("--tiles", default=r"u_tile\d+", help="regular expression of the tile instances in the chip")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage, V")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit of the sum, percent of the supply")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    for run in (args.tile_run, args.chip_run):
        if not os.path.isdir(run):
            fail(f"no run folder {run}")
    limit = args.supply * args.limit_pct / 100.0
    tile_pattern = re.compile(rf"^(?:{args.tiles})$")
    print(f"ir_sum: tile run {args.tile_run}, chip run {args.chip_run}, limit {limit * 1e3:.1f} mV "
          f"({args.limit_pct:g} % of {args.supply:g} V)")

    # read each rail at both levels
    rows = []
    for rail in args.rails.split():
        tile_files = run_files(args.tile_run, rail)
        chip_files = run_files(args.chip_run, rail)
        tile_log = read_log(tile_files["log"])
        chip_log = read_log(chip_files["log"])

        tile_worst, tile_rows = worst_drop(tile_files["voltage.csv"], tile_log["supply"], lambda row: True)
        if tile_worst is None:
            fail(f"{tile_files['voltage.csv']} has no voltages")
        if abs(tile_worst[0] - tile_log["worst"]) > max(2e-6, 0.01 * tile_log["worst"]):
            fail(f"{rail}: the tile's worst drop {tile_worst[0] * 1e3:.3f} mV differs from its log's "
                 f"{tile_log['worst'] * 1e3:.3f} mV")

        def at_tile_pin(row, rail=rail):
            return tile_pattern.match(row["Instance"].replace("\\", "")) is not None and row["Terminal"] == rail

        chip_worst, chip_rows = worst_drop(chip_files["voltage.csv"], chip_log["supply"], at_tile_pin)
        if chip_worst is None:
            fail(f"{chip_files['voltage.csv']} has no {rail} pin of an instance matching {args.tiles}")

        total = tile_worst[0] + chip_worst[0]
        rows.append({"rail": rail, "tile": tile_worst, "chip": chip_worst, "chip_pins": chip_rows,
                     "total": total, "pass": total <= limit})
        print(f"ir_sum: {rail}: tile {tile_worst[0] * 1e3:.3f} mV at {tile_worst[1]} + chip {chip_worst[0] * 1e3:.3f} mV "
              f"at {chip_worst[1]}/{chip_worst[2]} ({chip_rows} tile pins) = {total * 1e3:.3f} mV, "
              f"{100.0 * total / args.supply:.3f} % ({'pass' if total <= limit else 'FAIL'})")

    # note what each run's own ir check said
    for label, run in (("tile", args.tile_run), ("chip", args.chip_run)):
        report = os.path.join(run, "report.json")
        if os.path.isfile(report):
            with open(report) as handle:
                check = json.load(handle).get("checks", {}).get("ir", {})
            print(f"ir_sum: the {label} run's own ir check: {check.get('status', 'not run')}")
        else:
            print(f"ir_sum: the {label} run has no report.json; its ir folder alone was read")

    # write the table
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"Static supply drop over two levels (limit {limit * 1e3:.1f} mV, {args.limit_pct:g} % of "
                         f"{args.supply:g} V)\nTile run: {args.tile_run}\nChip run: {args.chip_run}\n\n")
            handle.write(f"{'rail':6} {'tile mV':>9} {'chip mV':>9} {'sum mV':>9} {'sum %':>7}  result  "
                         f"tile worst node / chip worst tile pin\n")
            for row in rows:
                handle.write(f"{row['rail']:6} {row['tile'][0] * 1e3:9.3f} {row['chip'][0] * 1e3:9.3f} "
                             f"{row['total'] * 1e3:9.3f} {100.0 * row['total'] / args.supply:7.3f}  "
                             f"{'pass' if row['pass'] else 'FAIL':6}  {row['tile'][1]} / "
                             f"{row['chip'][1]}/{row['chip'][2]}\n")

    failed = [row["rail"] for row in rows if not row["pass"]]
    if failed:
        print(f"ir_sum: FAIL ({' '.join(failed)} over {limit * 1e3:.1f} mV)")
        sys.exit(1)
    print("ir_sum: PASS")


if __name__ == "__main__":
    main()
