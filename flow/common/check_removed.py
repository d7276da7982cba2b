#!/usr/bin/env python3
"""Removed-cell counts of every stage"""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "CSV", "STAGES"),
                        help="level name, its removed_cells.csv and its stages, comma-separated")
    args = parser.parse_args()

    failures = 0
    for name, path, stages in args.level:
        expected = [stage for stage in stages.split(",") if stage]

        # read the level's counts
        try:
            with open(path) as handle:
                lines = [line for line in handle if not line.startswith("#")]
                rows = [row for row in csv.DictReader(lines) if row.get("level") == name]
        except OSError as error:
            print("removed: FAIL %s: %s" % (name, error))
            failures += 1
            continue
        counts = {}
        for row in rows:
            try:
                counts[row["stage"]] = (int(row["instances"]), int(row["removed_count"]), row["names"])
            except (KeyError, ValueError):
                print("removed: FAIL %s: unreadable row %r" % (name, row))
                failures += 1

        # every stage counted, and none with a removed cell
        for stage in expected:
            if stage not in counts:
                print("removed: FAIL %s %s: no count" % (name, stage))
                failures += 1
                continue
            instances, removed, names = counts[stage]
            status = "ok  " if removed == 0 else "FAIL"
            print("removed: %s %s %-12s %6d instances, %d removed %s" % (status, name, stage, instances, removed, names))
            failures += removed != 0

    print("removed: %s" % ("every stage has 0 removed cells" if failures == 0 else "%d failures" % failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
