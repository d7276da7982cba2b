#!/usr/bin/env python3
# Register stage edits

import argparse
import re
import sys


def find_instance(text, name):
    pattern = re.compile(r"^\s*(\w+)\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"edit_stage: no instance {name}")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    return match, pins


def main():
    parser = argparse.ArgumentParser(description="add or remove one register stage in a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--extra", help="register to follow with one more stage")
    group.add_argument("--bypass", help="register to replace by a buffer")
    parser.add_argument("--buffer", default="sg13g2_buf_1")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if args.extra:
        # Move the register's output onto a new net and register it once more
        match, pins = find_instance(text, args.extra)
        body = match.group(0)
        moved = body.replace(f".Q({pins['Q']})", ".Q(latency_extra_stage)")
        extra = body.replace(f".D({pins['D']})", ".D(latency_extra_stage)")
        extra = re.sub(r"\\?" + re.escape(args.extra) + r"(\s*\()", r"latency_extra_stage_reg\1", extra, count=1)
        text = text[:match.start()] + moved + "\n" + extra + text[match.end():]
        header = re.search(r"^module\s+\w+\s*\(.*?\);", text, re.M | re.S)
        text = text[:header.end()] + "\n  wire latency_extra_stage;" + text[header.end():]
        print(f"edit_stage: {args.output}: one more register after {args.extra}")
    else:
        # Replace the register by a buffer from its input to its output
        match, pins = find_instance(text, args.bypass)
        buffer = f"\n  {args.buffer} latency_bypass_buffer (\n    .A({pins['D']}),\n    .X({pins['Q']})\n  );"
        text = text[:match.start()] + buffer + text[match.end():]
        print(f"edit_stage: {args.output}: {args.bypass} replaced by a buffer")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
