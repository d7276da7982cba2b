#!/usr/bin/env python3
# Scan chain edits

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="write copies of a netlist with edited scan connections")
    parser.add_argument("netlist")
    parser.add_argument("--swapped", required=True, help="copy with two scan inputs swapped")
    parser.add_argument("--broken", required=True, help="copy with one scan input tied low")
    parser.add_argument("--retimed", required=True, help="copy with a falling-edge flop before one scan input")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    connections = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
    if len(connections) < 4:
        print(f"edit_chains: only {len(connections)} scan inputs in {args.netlist}")
        return 1

    # Swap the scan inputs of the flops a quarter and three quarters into the file
    first = connections[len(connections) // 4]
    second = connections[3 * len(connections) // 4]
    swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
               + first.group(1) + text[second.end(1):])
    with open(args.swapped, "w") as handle:
        handle.write(swapped)
    print(f"edit_chains: {args.swapped}: scan inputs {first.group(1).strip()} and {second.group(1).strip()} swapped")

    # Tie the scan input of the middle flop low
    middle = connections[len(connections) // 2]
    broken = text[:middle.start(1)] + "1'b0" + text[middle.end(1):]
    with open(args.broken, "w") as handle:
        handle.write(broken)
    print(f"edit_chains: {args.broken}: scan input {middle.group(1).strip()} tied low")

    # Put a flop on the inverted clock before the scan input of the flop a third into the file
    # It passes the bit on half a cycle later, so the chain keeps its number of shift cycles.
    link = connections[len(connections) // 3]
    start = text.rfind(";", 0, link.start()) + 1
    end = text.find(");", link.end())
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", text[start:end + 1]))
    header = re.search(r"^module\s+\w+\s*\(.*?\);", text, re.M | re.S)
    declarations = "\n wire scan_retime_clock_n;\n wire scan_retime_q;"
    cells = (f" sg13g2_inv_1 scan_retime_clock (.A({pins['CLK']}),\n    .Y(scan_retime_clock_n));\n"
             f" sg13g2_dfrbpq_1 scan_retime_reg (.CLK(scan_retime_clock_n),\n    .D({link.group(1)}),\n"
             f"    .Q(scan_retime_q),\n    .RESET_B({pins['RESET_B']}));\n")
    closing = text.rfind("endmodule")
    retimed = (text[:header.end()] + declarations + text[header.end():link.start(1)] + "scan_retime_q"
               + text[link.end(1):closing] + cells + text[closing:])
    with open(args.retimed, "w") as handle:
        handle.write(retimed)
    print(f"edit_chains: {args.retimed}: falling-edge flop after {link.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
