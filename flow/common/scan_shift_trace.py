#!/usr/bin/env python3
# Scan chain trace

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import Netlist, NetlistError, flatten, read_liberty, read_macro_names


# Find the next scan inputs
# Returns the endpoints, each with its inversion and the nets on its way.
def next_elements(netlist, starts, target):
    endpoints = []
    retiming = []
    strays = []
    parent = {bit: None for bit, _ in starts}
    stack = list(starts)
    while stack:
        bit, inversion = stack.pop()
        if bit == target:
            endpoints.append(("port", None, inversion, bit))
        elif bit in netlist.output_bits:
            strays.append(bit)
        for cell, pin, _ in netlist.loads.get(bit, []):
            model = netlist.cell_type(cell)
            if model is None:
                continue
            if model.kind == "flop" and pin == model.scan_in_pin():
                endpoints.append(("flop", cell, inversion, bit))
            elif model.kind == "flop" and model.scan_in_pin() is None and pin in model.data_pins():
                retiming.append(("retiming", cell, inversion, bit))
            elif model.kind == "comb":
                for output in model.outputs():
                    through = model.pass_through(output)
                    driven = netlist.pin_bit(cell, output)
                    if through and through[0] == pin and isinstance(driven, int) and driven not in parent:
                        parent[driven] = bit
                        stack.append((driven, inversion ^ through[1]))

    # A flop without scan input continues the chain only where nothing else does
    if not endpoints and len(retiming) == 1:
        endpoints = retiming
    routes = []
    for endpoint in endpoints:
        route = []
        bit = endpoint[3]
        while bit is not None:
            route.append(bit)
            bit = parent[bit]
        routes.append(route)
    return endpoints, routes, strays


# Follow a clock pin back to its port, counting inversions
def clock_root(netlist, bit, cache):
    path = []
    inversion = 0
    root = None
    while root is None:
        if bit in cache:
            root, inversion_after = cache[bit]
            inversion ^= inversion_after
            break
        path.append((bit, inversion))
        driver = netlist.drivers.get(bit)
        if driver is None:
            root = netlist.net_name(bit)
            break
        cell, pin, _ = driver
        model = netlist.cell_type(cell)
        if model is not None and model.kind == "clock_gate":
            clock = next(iter(model.clock_pins))
            bit = netlist.pin_bit(cell, clock)
            continue
        through = model.pass_through(pin) if model is not None else None
        if through is None:
            raise NetlistError(f"clock net {netlist.net_name(bit)} is driven by {cell} ({netlist.cells[cell][0]})")
        inversion ^= through[1]
        bit = netlist.pin_bit(cell, through[0])
    for net, inversion_before in path:
        cache[net] = (root, inversion ^ inversion_before)
    return root, inversion


# Follow one chain from its scan input to its scan output
def trace_chain(netlist, chain, start, target, used, clocks):
    elements = []
    nets = set()
    starts = [(start, 0)]
    inversion = 0
    while True:
        endpoints, routes, strays = next_elements(netlist, starts, target)
        where = f"after {len(elements)} flops at net {netlist.net_name(starts[0][0])}"
        if not endpoints and strays:
            ports = ", ".join(sorted(netlist.net_name(stray) for stray in strays))
            raise NetlistError(f"chain {chain} reaches port {ports} {where}")
        if not endpoints:
            raise NetlistError(f"chain {chain} ends {where}: no scan input and no scan_out")
        if len(endpoints) > 1:
            names = ", ".join(endpoint[1] or netlist.net_name(endpoint[3]) for endpoint in endpoints[:4])
            raise NetlistError(f"chain {chain} forks {where}: {names}")
        kind, cell, step_inversion, _ = endpoints[0]
        nets.update(routes[0])
        inversion ^= step_inversion
        if kind == "port":
            return elements, inversion, nets
        if cell in used:
            raise NetlistError(f"chain {chain} reaches {cell} {where}, which chain {used[cell]} already holds")
        used[cell] = chain
        model = netlist.cell_type(cell)
        root, clock_inversion = clock_root(netlist, netlist.pin_bit(cell, next(iter(model.clock_pins))), clocks)
        elements.append((cell, kind, root, clock_inversion))
        starts = [(netlist.pin_bit(cell, pin), model.output_inversion(pin)) for pin in model.outputs()
                  if isinstance(netlist.pin_bit(cell, pin), int)]
        if not starts:
            raise NetlistError(f"chain {chain} ends {where}: {cell} drives no net")


# Count shift cycles
# A falling-edge flop between two rising-edge flops passes the bit on within the cycle.
def shift_cycles(chain, elements):
    cycles = 0
    for position, (cell, kind, root, clock_inversion) in enumerate(elements):
        if clock_inversion == 0:
            cycles += 1
            continue
        following = elements[position + 1] if position + 1 < len(elements) else None
        if position == 0 or following is None or following[3] != 0:
            raise NetlistError(f"chain {chain}: falling-edge flop {cell} is not between two rising-edge flops")
    return cycles


# Compare a section with the stitcher report
def compare_report(report, chain, section, elements):
    if report is None:
        return []
    expected = report.get(chain, (None, None))
    found = (len(elements), sum(1 for element in elements if element[1] == "retiming"))
    if found != expected:
        return [f"{section} {found[0]} flops ({found[1]} retiming), stitcher report {expected[0]} ({expected[1]})"]
    return []


# Check a chip chain's sections
# Chain k runs through the top section into chain k mod 2 of tile k/2.
def check_sections(netlist, chain, elements, nets, tile_prefix, report, tile_report):
    problems = []
    tile = f"{tile_prefix}{chain // 2}"
    tile_chain = chain % 2
    top = [element for element in elements if not element[0].startswith(tile_prefix)]
    inside = [element for element in elements if element[0].startswith(tile + ".")]
    if len(top) + len(inside) != len(elements):
        problems.append(f"{len(elements) - len(top) - len(inside)} flops of another tile")
    if any(element[0].startswith(tile_prefix) for element in elements[:len(top)]):
        problems.append("the tile section is not after the top section")
    for port in ("scan_in", "scan_out"):
        if netlist.bits.get(f"{tile}.{port}[{tile_chain}]") not in nets:
            problems.append(f"does not pass {tile}/{port}[{tile_chain}]")
    problems += compare_report(report, chain, "top section", top)
    problems += compare_report(tile_report, tile_chain, "tile section", inside)
    return problems, f" (top {len(top)}, {tile} chain {tile_chain} {len(inside)})"


# Read a stitcher report
def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*scan_in\[(\d+)\]\s*->\s*\S+:\s*(\d+) flops(, (\d+) of them retiming)?", line)
            if match:
                lengths[int(match.group(1))] = (int(match.group(2)), int(match.group(4) or 0))
    if not lengths:
        raise NetlistError(f"no chains in {path}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a gate netlist")
    parser.add_argument("--level", choices=("tile", "chip"), required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="standard cell Liberty")
    parser.add_argument("--pad-liberty", action="append", default=[], help="pad Liberty, for functions only")
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--verilog-lib", action="append", default=[], help="Verilog of cells without Liberty")
    parser.add_argument("--report", help="stitcher report of this level")
    parser.add_argument("--tile-report", help="stitcher report of the tile (chip level)")
    parser.add_argument("--tile-instance", default="u_tile")
    parser.add_argument("--json", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    start_time = time.time()
    try:
        # Read the netlist
        print(f"scan_shift: reading {' '.join(args.netlist)}", flush=True)
        library = read_liberty(args.liberty + args.pad_liberty)
        macros = read_macro_names(args.macro_liberty)
        flatten(args.netlist, args.top, args.liberty + args.macro_liberty, args.verilog_lib,
                args.json, args.json + ".log")
        netlist = Netlist(args.json, args.top, library, macros)
        print(f"scan_shift: {len(netlist.cells)} cells", flush=True)

        # Trace every chain from its scan_in port
        count = len(netlist.ports.get("scan_in", []))
        if count == 0 or count != len(netlist.ports.get("scan_out", [])):
            raise NetlistError("scan_in and scan_out ports missing or of different widths")
        report = read_report(args.report) if args.report else None
        tile_report = read_report(args.tile_report) if args.tile_report else None
        print(f"scan_shift: stitcher report {args.report or 'not given'}"
              + (f", tile report {args.tile_report or 'not given'}" if args.level == "chip" else ""))
        used = {}
        clocks = {}
        lengths = []
        inversions = []
        failures = []
        for chain in range(count):
            start = netlist.port_bit("scan_in", chain)
            target = netlist.port_bit("scan_out", chain)
            try:
                elements, inversion, nets = trace_chain(netlist, chain, start, target, used, clocks)
                cycles = shift_cycles(chain, elements)
            except NetlistError as error:
                print(f"scan_shift: chain {chain}: FAIL {error}", flush=True)
                failures.append(chain)
                lengths.append(0)
                inversions.append(0)
                continue
            roots = {}
            for element in elements:
                roots[element[2]] = roots.get(element[2], 0) + 1
            retiming = sum(1 for element in elements if element[1] == "retiming")
            falling = sum(1 for element in elements if element[3])
            if args.level == "chip":
                problems, segments = check_sections(netlist, chain, elements, nets, args.tile_instance, report, tile_report)
            else:
                problems, segments = compare_report(report, chain, "chain", elements), ""

            extra = f", retiming flops {retiming}, falling edge {falling}" if retiming or falling else ""
            detail = ", ".join(f"{root} {number}" for root, number in sorted(roots.items()))
            status = "FAIL " + "; ".join(problems) if problems else "pass"
            print(f"scan_shift: chain {chain}, scan_in[{chain}] -> scan_out[{chain}]: {len(elements)} flops{segments}, "
                  f"{cycles} shift cycles{extra}, inversion {inversion}, clocks {detail}: {status}", flush=True)
            if problems:
                failures.append(chain)
            lengths.append(cycles)
            inversions.append(inversion)

        # Count scan flops on no chain
        scan_flops = [name for name, (kind, _) in netlist.cells.items()
                      if library.get(kind) is not None and library[kind].scan_in_pin()]
        loose = [name for name in scan_flops if name not in used]
        print(f"scan_shift: {len(scan_flops) - len(loose)} of {len(scan_flops)} scan flops on the chains, {len(loose)} on none"
              + (f" (e.g. {loose[0]})" if loose else ""))
        if loose:
            failures.append("loose")
    except (NetlistError, OSError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1

    with open(args.plusargs, "w") as handle:
        handle.write(" ".join([f"+length{chain}={length}" for chain, length in enumerate(lengths)]
                              + [f"+invert{chain}={inversion}" for chain, inversion in enumerate(inversions)]) + "\n")
    print(f"scan_shift: trace took {time.time() - start_time:.0f} s")
    if failures:
        print(f"scan_shift: FAIL trace, {len(failures)} problems")
        return 1
    print(f"scan_shift: trace pass, {count} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
