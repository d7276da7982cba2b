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
    parser = argparse.ArgumentParser(description="add or remove one register stage in a gate netlist, or add one ahead of a clock gate's enable")
    parser.add_argument("netlist")
    parser.add_argument("output")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--extra", help="register to follow with one more stage")
    group.add_argument("--bypass", help="register to replace by a buffer")
    group.add_argument("--extra-enable", help="clock gate whose enable gets one more register stage")
    parser.add_argument("--buffer", default="sg13g2_buf_1")
    parser.add_argument("--flop", default="sg13g2_dfrbpq_1")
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
    elif args.extra_enable:
        # Register the gate's enable once more, clocked ahead of the gate
        match, pins = find_instance(text, args.extra_enable)
        body = match.group(0).replace(f".GATE({pins['GATE']})", ".GATE(latency_enable_stage)")
        flop = (f"\n  {args.flop} latency_enable_stage_reg (\n    .CLK({pins['CLK']}),\n    .D({pins['GATE']}),"
                f"\n    .Q(latency_enable_stage),\n    .RESET_B(1'b1)\n  );")
        text = text[:match.start()] + body + flop + text[match.end():]
        header = re.search(r"^module\s+\w+\s*\(.*?\);", text, re.M | re.S)
        text = text[:header.end()] + "\n  wire latency_enable_stage;" + text[header.end():]
        print(f"edit_stage: {args.output}: one more register ahead of the enable of {args.extra_enable}")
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
