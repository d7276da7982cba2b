#!/usr/bin/env python3
"""Removed-cell count"""
import argparse
import collections
import csv
import os
import re
import subprocess
import sys
import tempfile


def fail(message):
    print(f"count_removed: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def masters_from_verilog(path):
    counts = collections.Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter", "localparam"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] += 1
    return counts


def masters_from_odb(path):
    script = f"""read_db {{{path}}}
foreach inst [[ord::get_db_block] getInsts] {{ puts "MASTER [[$inst getMaster] getName]" }}
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        name = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", name],
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(name)
    if result.returncode != 0:
        fail(f"openroad could not read {path}: {result.stderr.strip()[-500:]}")
    counts = collections.Counter(line.split()[1] for line in result.stdout.splitlines() if line.startswith("MASTER "))
    if not counts:
        fail(f"no instances in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--removed", required=True, help="removed cells, one a line")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--csv", required=True)
    options = parser.parse_args()

    if not os.path.isfile(options.design):
        fail(f"{options.design} does not exist")
    with open(options.removed) as handle:
        removed = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not removed:
        fail(f"{options.removed} lists no cell")

    if options.design.endswith(".odb"):
        counts = masters_from_odb(options.design)
    else:
        counts = masters_from_verilog(options.design)
    found = {name: counts[name] for name in sorted(removed) if counts[name]}
    total = sum(found.values())
    names = " ".join(f"{name}:{count}" for name, count in found.items())

    rows = []
    if os.path.isfile(options.csv):
        with open(options.csv, newline="") as handle:
            rows = [row for row in csv.DictReader(handle)
                    if (row["stage"], row["level"]) != (options.stage, options.level)]
    rows.append({"stage": options.stage, "level": options.level, "instances": sum(counts.values()),
                 "removed_count": total, "names": names})
    os.makedirs(os.path.dirname(os.path.abspath(options.csv)), exist_ok=True)
    with open(options.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["stage", "level", "instances", "removed_count", "names"])
        writer.writeheader()
        writer.writerows(rows)

    print(f"count_removed: {options.level} {options.stage}: {sum(counts.values())} instances, {total} removed {names}")
    if total:
        fail(f"{total} removed cells in {options.design}")


if __name__ == "__main__":
    main()
