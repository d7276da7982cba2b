#!/usr/bin/env python3
"""Approved cell list"""
import argparse
import csv
import itertools
import os
import re
import sys


def fail(message):
    print(f"cell_list: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def parse_groups(text):
    """Return the Liberty text as nested (kind, name, attributes, children) groups."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][\w.]*)\s*:\s*("(?:[^"]*)"|[^;]*?)\s*;|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*;)', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                fail(f"cannot parse Liberty near: {rest[:80]!r}")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(0).strip() == "}":
            if len(stack) == 1:
                fail("unbalanced braces in Liberty")
            stack.pop()
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1][2].setdefault("_complex", []).append((match.group(5), match.group(6)))
    if len(stack) != 1:
        fail("Liberty ends inside a group")
    return root


def evaluate(function, values):
    """Evaluate a Liberty function string for one assignment of its inputs."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    names = sorted(values, key=len, reverse=True)
    for name in names:
        expression = re.sub(rf"\b{re.escape(name)}\b", str(values[name]), expression)
    if re.search(r"[A-Za-z_]", expression):
        raise ValueError(f"unknown name in {function!r}")
    return eval(expression) & 1


def truth_table(function, inputs):
    rows = []
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        rows.append(evaluate(function, dict(zip(inputs, bits))))
    return rows


def unateness(table, count):
    """Return +1, -1 or 0 for positive, negative or binate in every input together."""
    signs = set()
    for index in range(count):
        step = 1 << (count - 1 - index)
        for row in range(len(table)):
            if row & step:
                continue
            low, high = table[row], table[row | step]
            if high > low:
                signs.add(1)
            elif high < low:
                signs.add(-1)
    if signs == {1}:
        return 1
    if signs == {-1}:
        return -1
    return 0


def intrinsic_delay(pin):
    """Smallest cell_rise value of an output pin's first timing arc."""
    for child in pin[3]:
        if child[0] != "timing":
            continue
        for table in child[3]:
            if table[0] == "cell_rise":
                for kind, argument in table[2].get("_complex", []):
                    if kind == "values":
                        numbers = [float(x) for x in re.findall(r"[-\d.eE+]+", argument)]
                        return min(numbers)
    return None


def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else 0


def stem(name):
    return re.sub(r"_\d+$", "", name)


def classify(cells):
    verdicts = {}
    buffers = {}
    inverters = {}
    for name, cell in cells.items():
        attributes = cell[2]
        pins = [child for child in cell[3] if child[0] == "pin"]
        inputs = [pin[1] for pin in pins if pin[2].get("direction") == "input"]
        outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
        kinds = {child[0] for child in cell[3]}
        functions = [pin[2].get("function") for pin in outputs if pin[2].get("function")]
        if any("three_state" in pin[2] for pin in outputs):
            verdicts[name] = ("removed", "tri-state")
        elif kinds & {"latch", "statetable"} and "clock_gating_integrated_cell" not in attributes:
            verdicts[name] = ("removed", "latch outside a clock gate")
        elif "clock_gating_integrated_cell" in attributes:
            verdicts[name] = ("approved", "clock gate")
        elif kinds & {"ff", "ff_bank"}:
            verdicts[name] = ("approved", "flip-flop")
        elif any(pin[2].get("driver_type") == "bus_hold" for pin in pins):
            verdicts[name] = ("dont_use", "bus keeper marked dont_use in the library")
        elif attributes.get("is_filler_cell") == "true" or not outputs or functions in (["0"], ["1"]):
            verdicts[name] = ("approved", "physical cell")
        elif len(outputs) == 1 and functions:
            function = functions[0]
            table = truth_table(function, inputs)
            count = len(inputs)
            full = 2 ** count
            if count == 1 and table == [0, 1]:
                buffers[name] = intrinsic_delay(outputs[0])
                verdicts[name] = ("approved", "buffer")
            elif count == 1 and table == [1, 0]:
                inverters[name] = True
                verdicts[name] = ("approved", "inverter")
            elif count == 4 and table in ([0] * (full - 1) + [1], [1] * (full - 1) + [0],
                                          [0] + [1] * (full - 1), [1] + [0] * (full - 1)):
                verdicts[name] = ("removed", "four-input NAND NOR AND or OR")
            elif count > 4 and unateness(table, count) == -1:
                verdicts[name] = ("removed", "AOI or OAI over four inputs")
            else:
                verdicts[name] = ("approved", "logic")
        else:
            verdicts[name] = ("approved", "logic")

    # delay cells: buffer function, over twice the fastest buffer's intrinsic delay
    delays = [value for value in buffers.values() if value is not None]
    if len(delays) < 2 or not inverters:
        fail("no buffers or inverters found, so the Liberty is not a standard-cell library")
    fastest = min(delays)
    for name, value in buffers.items():
        if value is not None and value > 2 * fastest:
            verdicts[name] = ("removed", f"delay cell: {value:.3f} ns intrinsic against {fastest:.3f} ns")

    # weakest drive of each inverter and buffer family
    families = {}
    for name, (verdict, reason) in verdicts.items():
        if reason in ("buffer", "inverter"):
            families.setdefault(stem(name), []).append(name)
    for members in families.values():
        weakest = min(members, key=drive)
        verdicts[weakest] = ("removed", f"weakest drive of {stem(weakest)}")
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty")
    parser.add_argument("--out", required=True, help="folder for the lists")
    options = parser.parse_args()

    print(f"cell_list: reading {options.liberty}")
    try:
        with open(options.liberty) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read Liberty: {error}")
    libraries = [group for group in parse_groups(text)[3] if group[0] == "library"]
    if len(libraries) != 1:
        fail("expected exactly one library group")
    cells = {group[1]: group for group in libraries[0][3] if group[0] == "cell"}
    if len(cells) < 20:
        fail(f"only {len(cells)} cells found")

    verdicts = classify(cells)
    removed = sorted(name for name, (verdict, _) in verdicts.items() if verdict == "removed")
    dont_use = sorted(name for name, (verdict, _) in verdicts.items() if verdict != "approved")
    approved = sorted(name for name, (verdict, _) in verdicts.items() if verdict == "approved")

    os.makedirs(options.out, exist_ok=True)
    header = f"# generated by flow/common/cell_list.py from {os.path.basename(options.liberty)}\n"
    for filename, names in (("removed.txt", removed), ("dont_use.txt", dont_use), ("approved.txt", approved)):
        with open(os.path.join(options.out, filename), "w") as handle:
            handle.write(header + "".join(name + "\n" for name in names))
    with open(os.path.join(options.out, "cell_list.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "verdict", "reason"])
        for name in sorted(verdicts):
            writer.writerow([name, *verdicts[name]])
    print(f"cell_list: {len(cells)} cells, {len(approved)} approved, {len(removed)} removed, {len(dont_use)} don't use")
    for name in removed:
        print(f"cell_list:   removed {name}: {verdicts[name][1]}")


if __name__ == "__main__":
    main()
