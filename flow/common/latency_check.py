#!/usr/bin/env python3
# Reader-to-count latency check

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import Netlist, NetlistError, flatten, read_liberty, read_macro_names

# The kit's clock gate takes its functional enable on GATE and its test enable on SCE.
CLOCK_GATE_ENABLE = "GATE"


# Register stages of a flat netlist
# Every R register owns one bit of the masks that are carried from stage to stage.
class Stages:
    def __init__(self, netlist):
        self.netlist = netlist
        self.kinds = {}
        self.outputs = {}
        for name, (kind, _) in netlist.cells.items():
            model = netlist.library.get(kind)
            if model is None:
                self.kinds[name] = ("macro", None)
            elif model.kind == "flop":
                self.kinds[name] = ("flop", set(model.data_pins()))
            else:
                self.kinds[name] = (model.kind, None)
        for bit, (name, _, _) in netlist.drivers.items():
            self.outputs.setdefault(name, []).append(bit)

        # Find the flops behind each clock gate
        # Data at a gate's enable decides whether its flops load at the next edge, so it
        # reaches them in the same stage as their data pins.
        self.gated = {}
        for name, (kind, _) in self.kinds.items():
            if kind == "clock_gate":
                self.gated[name] = self.clocked_flops(name)

    def clocked_flops(self, gate):
        flops = set()
        work = list(self.outputs.get(gate, []))
        seen = set(work)
        while work:
            bit = work.pop()
            for name, pin, _ in self.netlist.loads.get(bit, []):
                kind, data_pins = self.kinds[name]
                if kind == "flop" and pin not in data_pins:
                    flops.add(name)
                elif kind == "comb":
                    for driven in self.outputs.get(name, []):
                        if driven not in seen:
                            seen.add(driven)
                            work.append(driven)
        return flops

    # Carry the masks from register outputs through logic to the next register inputs
    def advance(self, frontier):
        masks = {}
        work = []
        reached = {}
        other = {}

        def merge(bit, mask):
            if masks.get(bit, 0) | mask != masks.get(bit, 0):
                masks[bit] = masks.get(bit, 0) | mask
                work.append(bit)

        for name, mask in frontier.items():
            for bit in self.outputs.get(name, []):
                merge(bit, mask)
        while work:
            bit = work.pop()
            mask = masks[bit]
            if bit in self.netlist.output_bits:
                port = "port " + self.netlist.net_name(bit)
                other[port] = other.get(port, 0) | mask
            for name, pin, _ in self.netlist.loads.get(bit, []):
                kind, data_pins = self.kinds[name]
                if kind == "comb":
                    for driven in self.outputs.get(name, []):
                        merge(driven, mask)
                elif kind == "macro" or (kind == "flop" and pin in data_pins):
                    reached[name] = reached.get(name, 0) | mask
                elif kind == "clock_gate" and pin == CLOCK_GATE_ENABLE and self.gated[name]:
                    for flop in self.gated[name]:
                        reached[flop] = reached.get(flop, 0) | mask
                elif kind != "flop":
                    other[name] = other.get(name, 0) | mask
        return reached, other


def bits_of(mask):
    return [index for index in range(mask.bit_length()) if mask >> index & 1]


def main():
    parser = argparse.ArgumentParser(description="check the register stages from the delay unit's taps to the tiles' prescalers")
    parser.add_argument("--top", default="xcor_chip")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--pad-liberty", action="append", default=[])
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--verilog-lib", action="append", default=[])
    parser.add_argument("--reader", default=r"u_delay\.g_bank\[(?P<bank>\d+)\]\.u_bank\.g_tap\[(?P<tap>\d+)\]\.u_tap\.sample_(?P<lane>[iq])_reg$",
                        help="pattern of the R registers, with the groups bank, tap and lane")
    parser.add_argument("--count", default=r"^u_tile\d+\..*\.(u_pair\.count\[\d+\]|u_cell[01]\.prescale_i[iq]|u_prescale_i[iq]\.count_(low|high))\[\d+\]_reg$",
                        help="pattern of the C registers")
    parser.add_argument("--prescalers", type=int, default=1024, help="prescalers in all tiles")
    parser.add_argument("--receivers", type=int, default=32)
    parser.add_argument("--taps-per-bank", type=int, default=8)
    parser.add_argument("--depth", type=int, default=5)
    parser.add_argument("--max-depth", type=int, default=8)
    parser.add_argument("--json", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    start_time = time.time()
    try:
        # Read the chip with its tiles
        print(f"latency: reading {' '.join(args.netlist)}", flush=True)
        library = read_liberty(args.liberty + args.pad_liberty)
        macros = read_macro_names(args.macro_liberty)
        flatten(args.netlist, args.top, args.liberty + args.macro_liberty, args.verilog_lib,
                args.json, args.json + ".log")
        netlist = Netlist(args.json, args.top, library, macros)
        stages = Stages(netlist)
        print(f"latency: {len(netlist.cells)} cells, read in {time.time() - start_time:.0f} s", flush=True)

        # Find R and C
        reader_pattern = re.compile(args.reader)
        count_pattern = re.compile(args.count)
        readers = []
        counts = set()
        for name in netlist.cells:
            if stages.kinds[name][0] != "flop":
                continue
            match = reader_pattern.search(name)
            if match:
                receiver = int(match.group("bank")) * args.taps_per_bank + int(match.group("tap"))
                readers.append((receiver, match.group("lane").upper(), name))
            elif count_pattern.search(name):
                counts.add(name)
        readers.sort()
        print(f"latency: {len(readers)} R registers, {len(counts)} C registers")
        expected = [(receiver, lane) for receiver in range(args.receivers) for lane in "IQ"]
        if [(receiver, lane) for receiver, lane, _ in readers] != expected:
            raise NetlistError(f"expected one R register for I and Q of each of {args.receivers} receivers, "
                               f"found {len(readers)}")
        if len(counts) % args.prescalers or not 10 <= len(counts) // args.prescalers <= 12:
            raise NetlistError(f"{len(counts)} C registers do not make {args.prescalers} prescalers of 10 to 12 bits")
    except (NetlistError, OSError) as error:
        print(f"latency: FAIL {error}")
        return 1

    # Advance stage by stage, stopping at C
    print("latency: depth  registers  C registers  R-to-C paths")
    frontier = {name: 1 << index for index, (_, _, name) in enumerate(readers)}
    hits = {}
    others = {}
    for depth in range(1, args.max_depth + 1):
        reached, other = stages.advance(frontier)
        for name, mask in other.items():
            others.setdefault(name, {})[depth] = mask
        hits[depth] = {name: mask for name, mask in reached.items() if name in counts}
        frontier = {name: mask for name, mask in reached.items() if name not in counts}
        paths = sum(bin(mask).count("1") for mask in hits[depth].values())
        print(f"latency: {depth:5d}  {len(reached):9d}  {len(hits[depth]):11d}  {paths:12d}", flush=True)
        if not frontier:
            break

    # Collect the depths of every R and every C
    reader_depths = [set() for _ in readers]
    count_depths = {name: set() for name in counts}
    count_masks = {}
    for depth, reached in hits.items():
        for name, mask in reached.items():
            count_depths[name].add(depth)
            count_masks[name] = count_masks.get(name, 0) | mask
            for index in bits_of(mask):
                reader_depths[index].add(depth)
    reader_counts = [0] * len(readers)
    for mask in count_masks.values():
        for index in bits_of(mask):
            reader_counts[index] += 1

    failures = []
    with open(args.table, "w") as handle:
        handle.write("receiver lane depths C_registers register\n")
        for index, (receiver, lane, name) in enumerate(readers):
            text = ",".join(str(depth) for depth in sorted(reader_depths[index])) or "none"
            handle.write(f"{receiver} {lane} {text} {reader_counts[index]} {name}\n")
            if reader_depths[index] != {args.depth}:
                failures.append(f"R receiver {receiver} {lane} reaches C at depth {text}")
    wrong = [name for name in sorted(counts) if count_depths[name] != {args.depth}]
    for name in wrong[:3]:
        text = ",".join(str(depth) for depth in sorted(count_depths[name])) or "none"
        failures.append(f"C {name} is reached from R at depth {text}")
    if len(wrong) > 3:
        failures.append(f"{len(wrong) - 3} more C registers are reached at another depth or not at all")

    # Report
    print(f"latency: {len(readers)} R bits ({args.receivers} receivers, I and Q), {len(counts)} C registers, "
          f"{len(wrong)} C registers off depth {args.depth}")
    for lane in "IQ":
        reached = [reader_counts[index] for index, reader in enumerate(readers) if reader[1] == lane]
        print(f"latency: each {lane} tap reaches {min(reached)} to {max(reached)} C registers")
    for name, depths in sorted(others.items())[:10]:
        text = ", ".join(f"depth {depth} from {len(bits_of(mask))} R" for depth, mask in sorted(depths.items()))
        print(f"latency: also reached: {name} ({text})")
    for name in sorted(others):
        if not name.startswith("port "):
            failures.append(f"R reaches {name}, a latch or a clock gate pin other than its enable, which the check does not follow")
    if frontier:
        print(f"latency: {len(frontier)} registers reached at depth {max(hits)} were not followed further")
    print(f"latency: check took {time.time() - start_time:.0f} s")
    if failures:
        for failure in failures:
            print(f"latency: FAIL {failure}")
        return 1
    print(f"latency: pass, every R reaches C at exactly depth {args.depth}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
