#!/usr/bin/env python3
"""Power by group and by unit from the sign-off command's power/instances.tsv."""

import argparse
import re
import sys

# Groups by cell and instance name
# Clock gates count with the clock network, as in the sign-off power groups.
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|delaybuf|clkinv)")
GROUPS = (
    ("clock network", lambda name, cell: CLOCK_NAME.match(name) or "slgcp" in cell),
    ("registers", lambda name, cell: re.search(r"_s?df", cell)),
    ("SRAM", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("pads", lambda name, cell: "IOPad" in cell or "Corner" in cell or "Filler" in cell),
    ("tiles", lambda name, cell: cell == "xcor_tile"),
    ("combinational", lambda name, cell: True),
)

# Units by instance name, first match wins
UNITS = {
    "tile": (
        ("clock tree, leaf buffers", r"^clkbuf_leaf"),
        ("clock tree, upper levels", r"^(clkbuf|clkload|delaybuf|clkinv)"),
        ("prescalers", r"\.count\[\d+\]\[\d+\]_reg$|\.u_prescale_i[iq]\."),
        ("agreement registers", r"\.agree_i[iq]_reg$"),
        ("sweep registers", r"u_pair\.sweep_value|u_pair\.u_sweep\."),
        ("group registers", r"u_column\.group_(low|high)|u_column\.u_group_(low|high)\."),
        ("integrator and readout", r"^u_bank\.|^rd_(data|pending|word)"),
        ("ports and sweep control", r"^(row_p|col_i_p|col_q_p|valid_p|rd_en_p|rd_addr_p|sweep_count|sweeping|"
                                    r"first_sweep|frame_bank|flip_timer|readout_bank|capture_)"),
        ("unnamed logic and buffers", r""),
    ),
    "chip": (
        ("tiles", r"^u_tile\d"),
        ("clock tree", r"^(clkbuf|clkload|delaybuf|clkinv)"),
        ("pads", r"^u_pad|^u_corner|^u_fill|IO_|^u_io"),
        ("capture and FIFO", r"^u_capture\."),
        ("delay unit", r"^u_delay\."),
        ("crossbar", r"^u_crossbar\."),
        ("transport", r"^u_transport\d\."),
        ("frame timer", r"^u_frame_timer\."),
        ("SPI and registers", r"^(u_spi|u_regs)\.|^(hold_|request|read_|spi_active|pad_spi_miso)"),
        ("resets", r"^u_resets\."),
        ("unnamed logic and buffers", r""),
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--level", choices=sorted(UNITS), required=True)
    args = parser.parse_args()

    # read every instance
    rows = []
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: ERROR: unexpected header in {args.table}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: ERROR: line {number} of {args.table} has {len(fields)} fields")
            try:
                total = float(fields[5])
            except ValueError:
                sys.exit(f"power_breakdown: ERROR: line {number} of {args.table}: no power in {fields[5]!r}")
            rows.append((fields[0], fields[1], total))
    if not rows:
        sys.exit(f"power_breakdown: ERROR: {args.table} lists no instance")

    # sum by group and by unit
    units = [(unit, re.compile(pattern)) for unit, pattern in UNITS[args.level]]
    by_group = {group: [0.0, 0] for group, _ in GROUPS}
    by_unit = {unit: [0.0, 0] for unit, _ in units}
    by_unit_group = {}
    total_w = 0.0
    for name, cell, power in rows:
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
            continue
        group = next(group for group, test in GROUPS if test(name, cell))
        unit = next(unit for unit, pattern in units if pattern.search(name))
        by_group[group][0] += power
        by_group[group][1] += 1
        by_unit[unit][0] += power
        by_unit[unit][1] += 1
        key = (unit, group)
        by_unit_group[key] = by_unit_group.get(key, 0.0) + power
        total_w += power

    # report
    print(f"power_breakdown: {args.level}: {total_w * 1e3:.3f} mW over {sum(c for _, c in by_group.values())} instances")
    print(f"{'group':28s} {'mW':>9s} {'instances':>10s}")
    for group, (power, count) in by_group.items():
        if count:
            print(f"{group:28s} {power * 1e3:9.3f} {count:10d}")
    print()
    print(f"{'unit':28s} {'mW':>9s} {'instances':>10s}   by group (mW)")
    for unit, (power, count) in by_unit.items():
        if not count:
            continue
        split = ", ".join(f"{group} {by_unit_group[(unit, group)] * 1e3:.2f}"
                          for group, _ in GROUPS if (unit, group) in by_unit_group)
        print(f"{unit:28s} {power * 1e3:9.3f} {count:10d}   {split}")


if __name__ == "__main__":
    main()
