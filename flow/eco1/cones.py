#!/usr/bin/env python3
# ECO cones from the resynthesized netlist

import argparse
import json
import re
import sys

CELL = re.compile(r"^\s+(sg13g2_\w+|RM_\w+|xcor_\w+)\s+(\\\S+|\S+)\s+\($")
PIN = re.compile(r"\.(\w+)\((.*)\)")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        current = None
        for line in handle:
            if current is None:
                match = CELL.match(line.rstrip("\n"))
                if match:
                    current = {"master": match.group(1), "pins": {}}
                    cells[net_name(match.group(2))] = current
                continue
            for pin, net in PIN.findall(line):
                if net.strip():
                    current["pins"][pin] = net_name(net)
            if line.strip().endswith(");"):
                current = None
    return cells


def is_register(master):
    return re.match(r"sg13g2_(s?df|dll|slgcp)", master) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--release", required=True, help="release netlist, for its register names")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read pin directions
    outputs = set()
    with open(args.liberty) as handle:
        text = handle.read()
    for cell_match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        cell = cell_match.group(1)
        start = cell_match.end()
        end = text.find("\n  cell", start)
        body = text[start:end if end > 0 else len(text)]
        for pin_match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*\"?output", body):
            outputs.add((cell, pin_match.group(1)))

    print(f"eco1 cones: reading {args.netlist}")
    cells = read_netlist(args.netlist)
    release = read_netlist(args.release)
    release_registers = {name for name, cell in release.items() if is_register(cell["master"])}
    registers = {name for name, cell in cells.items() if is_register(cell["master"])}
    added = sorted(registers - release_registers)
    lost = sorted(release_registers - registers)
    if lost:
        sys.exit(f"ERROR: the resynthesized netlist lacks {len(lost)} release registers, first {lost[0]}")
    print(f"eco1 cones: {len(registers)} registers, {len(added)} not in the release")

    # Find each net's driver
    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if (cell["master"], pin) in outputs:
                drivers[net] = (name, pin)

    # Walk back from a net to registers, macros, pads and constants
    def cone(net, seen, boundary):
        if net in seen or net in boundary:
            return
        driver = drivers.get(net)
        if driver is None:
            boundary[net] = {"kind": "port", "net": net}
            return
        name, pin = driver
        master = cells[name]["master"]
        if is_register(master) or not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad"):
            boundary[net] = {"kind": "pin", "inst": name, "pin": pin}
            return
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            boundary[net] = {"kind": "constant", "value": 1 if master == "sg13g2_tiehi" else 0}
            return
        seen[net] = name
        for input_pin, input_net in cells[name]["pins"].items():
            if (master, input_pin) not in outputs:
                cone(input_net, seen, boundary)

    def reads_added(net, visited):
        if net in visited:
            return False
        visited.add(net)
        driver = drivers.get(net)
        if driver is None:
            return False
        name, pin = driver
        master = cells[name]["master"]
        if is_register(master) or not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad"):
            return name in added_set
        return any(reads_added(n, visited) for p, n in cells[name]["pins"].items() if (master, p) not in outputs)

    # Sort registers whose next state changed
    added_set = set(added)
    changed = []
    row_outputs = []
    for name in sorted(release_registers):
        cell = cells[name]
        if "D" not in cell["pins"] or not reads_added(cell["pins"]["D"], set()):
            continue
        collect = {}
        cone(cell["pins"]["D"], {}, collect)
        sources = {entry["inst"] for entry in collect.values() if entry["kind"] == "pin"} & added_set
        if all(re.search(r"row_one_(next|active)\[", source) for source in sources):
            row_outputs.append({"name": name, "reads": sorted(sources)})
        else:
            changed.append(name)
    print(f"eco1 cones: {len(row_outputs)} row output registers read the new active and next bits")
    print(f"eco1 cones: {len(changed)} other release registers change their next state: {' '.join(changed)}")

    # Copy the cones of the added and changed registers
    seen = {}
    boundary = {}
    targets = []
    for name in added + changed:
        cell = cells[name]
        cone(cell["pins"]["D"], seen, boundary)
        targets.append({"name": name, "master": cell["master"], "added": name in added_set,
                        "pins": {pin: net for pin, net in cell["pins"].items()}})
    copied = sorted(set(seen.values()))
    logic = [{"name": name, "master": cells[name]["master"], "pins": cells[name]["pins"]} for name in copied]
    print(f"eco1 cones: {len(logic)} logic cells in the cones, {len(boundary)} boundary nets")
    kinds = {}
    for entry in boundary.values():
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
    print(f"eco1 cones: boundary nets by kind {kinds}")
    json.dump({"targets": targets, "logic": logic, "boundary": boundary, "row_outputs": row_outputs,
               "internal": sorted(seen)}, open(args.out, "w"), indent=1)
    print(f"eco1 cones: written {args.out}")


if __name__ == "__main__":
    main()
