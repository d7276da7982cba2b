#!/usr/bin/env python3
"""Hand-off completeness check"""

import argparse
import re
import sys
from pathlib import Path

TIMING_GROUP = re.compile(r"^\s*timing\s*\(\s*\)\s*\{", re.MULTILINE)
CELL_GROUP = re.compile(r"^\s*cell\s*\(", re.MULTILINE)


def check_view(path):
    """Return the fault of one view, or None, and what was read."""
    if not path.exists():
        return "missing", ""
    if not path.is_file():
        return "not a file", ""
    size = path.stat().st_size
    if size == 0:
        return "empty", ""
    if path.suffix == ".lib":
        text = path.read_text(errors="replace")
        if not CELL_GROUP.search(text):
            return "no cell in the Liberty", ""
        arcs = len(TIMING_GROUP.findall(text))
        if arcs == 0:
            return "no timing arcs", ""
        return None, f"{size} bytes, {arcs} timing arcs"
    return None, f"{size} bytes"


def main():
    parser = argparse.ArgumentParser(description="Check that every hand-off view exists and holds data.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("views", nargs="+", help="view paths relative to the folder")
    args = parser.parse_args()

    if not args.folder.is_dir():
        print(f"FAIL {args.folder}: no hand-off folder")
        print("handoff check: 0 views checked, 1 failed")
        return 1

    # check every listed view
    failed = 0
    for view in args.views:
        path = args.folder / view
        problem, detail = check_view(path)
        if problem:
            print(f"FAIL {view}: {problem}")
            failed += 1
        else:
            print(f"ok   {view}: {detail}")

    # name files that the list does not hold
    listed = {Path(view) for view in args.views}
    for path in sorted(args.folder.rglob("*")):
        if path.is_file() and path.relative_to(args.folder) not in listed:
            print(f"note: {path.relative_to(args.folder)} is not in the list of views")

    print(f"handoff check: {len(args.views)} views checked, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
