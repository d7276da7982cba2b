# Gate netlist reader

import json
import os
import re
import subprocess


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.directions = {}
        self.functions = {}
        self.signal_types = {}
        self.clock_pins = set()
        self.next_state = ""
        self.async_pins = set()
        self.states = []

    # Name the inputs that the stored state depends on, without clock, reset and scan pins
    def data_pins(self):
        names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", self.next_state))
        scan = {pin for pin, kind in self.signal_types.items() if kind in ("test_scan_in", "test_scan_enable")}
        return sorted(names & set(self.inputs()) - scan - self.clock_pins - self.async_pins)

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    # Tell whether an output shows the stored state inverted
    def output_inversion(self, pin):
        function = self.functions.get(pin, "").replace(" ", "").replace("(", "").replace(")", "")
        if len(self.states) > 1 and function == self.states[1]:
            return 1
        if self.states and function in ("!" + self.states[0], self.states[0] + "'"):
            return 1
        if self.states and function == self.states[0]:
            return 0
        raise NetlistError(f"{self.name} output {pin} has function {function or 'none'}")

    def scan_in_pin(self):
        for pin, kind in self.signal_types.items():
            if kind == "test_scan_in":
                return pin
        return None

    # Give the input pin and inversion of a buffer, inverter or pad, else None
    def pass_through(self, output):
        if self.kind != "comb" or len(self.inputs()) != 1:
            return None
        source = self.inputs()[0]
        function = self.functions.get(output, "").replace(" ", "").replace("(", "").replace(")", "")
        if function == source:
            return source, 0
        if function in ("!" + source, source + "'"):
            return source, 1
        return None


# Read cell kinds, pin directions and functions from Liberty files
def read_liberty(paths):
    cells = {}
    group_pattern = re.compile(r'^(\w+)\s*\((.*)\)\s*\{\s*$')
    attribute_pattern = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"no Liberty file {path}")
        stack = []
        cell = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = group_pattern.match(text)
                if match:
                    group, argument = match.group(1), match.group(2).strip().strip('"')
                    stack.append((group, argument))
                    if group == "cell" and len(stack) == 2:
                        cell = cells.setdefault(argument, Cell(argument))
                    elif cell and len(stack) == 3 and group in ("ff", "latch", "statetable"):
                        if cell.kind == "comb":
                            cell.kind = {"ff": "flop", "latch": "latch", "statetable": "state"}[group]
                        if group in ("ff", "latch"):
                            cell.states = [state.strip() for state in argument.split(",")]
                    continue
                if text.startswith("}"):
                    if stack:
                        stack.pop()
                    if len(stack) < 2:
                        cell = None
                    continue
                match = attribute_pattern.match(text)
                if not match or not cell:
                    continue
                key, value = match.group(1), match.group(2).strip()
                groups = [group for group, _ in stack]
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell.kind = "clock_gate"
                elif len(stack) == 3 and groups[2] == "pin":
                    pin = stack[2][1]
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key in ("function", "state_function"):
                        cell.functions[pin] = value
                    elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                        cell.clock_pins.add(pin)
                elif len(stack) == 4 and groups[2] == "test_cell" and groups[3] == "pin" and key == "signal_type":
                    cell.signal_types[stack[3][1]] = value
                elif len(stack) == 3 and groups[2] in ("ff", "latch"):
                    if key in ("clocked_on", "enable"):
                        cell.clock_pins.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", value))
                    elif key in ("next_state", "data_in"):
                        cell.next_state = value
                    elif key in ("clear", "preset"):
                        cell.async_pins.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", value))
    return cells


# Read macro cell names from Liberty files
def read_macro_names(paths):
    names = set()
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"no Liberty file {path}")
        with open(path) as handle:
            names.update(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', handle.read(), re.M))
    return names


# Flatten the netlists under the top module with yosys and write JSON
def flatten(netlists, top, liberty_libs, verilog_libs, json_path, log_path):
    for path in list(netlists) + list(liberty_libs) + list(verilog_libs):
        if not os.path.isfile(path):
            raise NetlistError(f"no file {path}")
    commands = [f"read_liberty -lib {path}" for path in liberty_libs]
    commands += [f"read_verilog -lib {path}" for path in verilog_libs]
    commands += [f"read_verilog {path}" for path in netlists]
    commands += [f"hierarchy -check -top {top}", "flatten", f"write_json {json_path}"]
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", "; ".join(commands)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True, env=environment)
    if result.returncode != 0:
        raise NetlistError(f"yosys failed on {' '.join(netlists)}: {result.stderr.strip()[-400:]}")


class Netlist:
    def __init__(self, json_path, top, library, macros):
        with open(json_path) as handle:
            module = json.load(handle)["modules"][top]
        self.library = library
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.names = {}
        self.bits = {}
        self.ports = {}
        self.output_bits = set()

        # Name the nets, public names first
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                width = len(net["bits"])
                position = net.get("offset", 0) + (width - 1 - index if net.get("upto", 0) else index)
                full_name = name if width == 1 and "offset" not in net else f"{name}[{position}]"
                self.bits[full_name] = bit
                self.names.setdefault(bit, full_name)
        for name, port in module["ports"].items():
            self.ports[name] = port["bits"]
            if port["direction"] == "output":
                self.output_bits.update(bit for bit in port["bits"] if isinstance(bit, int))

        # Connect the cells by their Liberty directions, or by the netlist's for macros
        # Cells without a model and without outputs, such as pad fillers and bond pads, are left out.
        unknown = set()
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in library:
                directions = library[kind].directions
            elif kind in macros:
                directions = cell.get("port_directions", {})
            else:
                outputs = [pin for pin, direction in cell.get("port_directions", {}).items() if direction == "output"]
                if outputs:
                    unknown.add(kind)
                continue
            self.cells[name] = (kind, cell["connections"])
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        if bit in self.drivers:
                            raise NetlistError(f"net {self.names.get(bit, bit)} has two drivers")
                        self.drivers[bit] = (name, pin, index)
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append((name, pin, index))
        if unknown:
            raise NetlistError(f"cells without a model: {', '.join(sorted(unknown))}")

    def cell_type(self, name):
        return self.library.get(self.cells[name][0])

    def pin_bit(self, name, pin, index=0):
        bits = self.cells[name][1].get(pin)
        if not bits or index >= len(bits):
            return None
        return bits[index]

    def port_bit(self, port, index):
        bit = self.bits.get(f"{port}[{index}]")
        if port not in self.ports or bit is None:
            raise NetlistError(f"no port {port}[{index}]")
        return bit

    def net_name(self, bit):
        return self.names.get(bit, str(bit))
