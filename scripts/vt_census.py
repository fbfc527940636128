#!/usr/bin/env python3
"""Standard cells by threshold voltage and by unit, in one or two flat gate netlists of the block.

A register or SRAM belongs to the unit that its name gives (u_align.*, g_lane[N].u_lane.u_solve.* as
lane.u_solve, and so on). The gates carry no hierarchy in the flat netlist, so each gate is given the unit of
the nearest register or SRAM that it feeds, by a breadth-first walk back from their inputs; a gate that feeds
only output ports is counted as 'ports', and one that feeds nothing timed as 'other'. Clock-tree cells
(clkbuf*, clkload*) are counted as 'clock tree'. With two netlists (1.1 and 1.2), the swaps by unit follow.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def unit_of_register(name):
    match = re.match(r"g_lane\[\d+\]\.u_lane\.(u_[^.]+)\.", name)
    if match:
        return f"lane.{match.group(1)}"
    if name.startswith("g_lane["):
        return "lane"
    match = re.match(r"(u_[^.]+)\.", name)
    if match:
        return match.group(1)
    return "top"


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins)
    if not cells:
        raise SystemExit(f"vt_census: {path} holds no cell instance")
    return cells


def units_of(cells):
    """Unit of each cell, from the registers and SRAMs back through the gates."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or master.startswith("fakeram") and pin.endswith("_out"):
                drivers.setdefault(net, []).append(name)
    unit = {}
    queue = collections.deque()
    for name, (master, pins) in cells.items():
        sequential = master.startswith(("SDF", "DFF", "DLL", "ICG", "fakeram"))
        if name.startswith(("clkbuf", "clkload")):
            unit[name] = "clock tree"
        elif sequential:
            unit[name] = unit_of_register(name)
            queue.append(name)
    while queue:
        name = queue.popleft()
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            for driver in drivers.get(net, ()):
                if driver not in unit:
                    unit[driver] = unit[name]
                    queue.append(driver)
    for name in cells:
        unit.setdefault(name, "ports or other")
    return unit


def census(cells, unit):
    table = collections.Counter()
    for name, (master, _) in cells.items():
        match = VT.search(master)
        if match and not PHYSICAL.match(master):
            table[(unit[name], match.group(1))] += 1
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlists", nargs="+", help="one netlist, or the one before and the one after")
    arguments = parser.parse_args()
    if len(arguments.netlists) > 2:
        parser.error("one or two netlists")

    before = read_netlist(arguments.netlists[0])
    unit = units_of(before)
    tables = [census(before, unit)]
    if len(arguments.netlists) == 2:
        after = read_netlist(arguments.netlists[1])
        if set(after) != set(before):
            raise SystemExit("vt_census: the two netlists hold different instances")
        tables.append(census(after, unit))
    units = sorted({key[0] for table in tables for key in table})
    header = f"{'unit':<22}" + "".join(f"{'SL':>8}{'L':>8}{'R':>8}{'SL%':>7}" for _ in tables)
    print("# standard cells by unit and threshold; written by scripts/vt_census.py from "
          + " and ".join(arguments.netlists))
    print(header)
    totals = [collections.Counter() for _ in tables]
    for name in units:
        line = f"{name:<22}"
        for table, total in zip(tables, totals):
            counts = [table[(name, vt)] for vt in ("SL", "L", "R")]
            for vt, count in zip(("SL", "L", "R"), counts):
                total[vt] += count
            share = 100.0 * counts[0] / max(1, sum(counts))
            line += "".join(f"{count:>8}" for count in counts) + f"{share:>6.1f}%"
        print(line)
    line = f"{'all':<22}"
    for total in totals:
        counts = [total[vt] for vt in ("SL", "L", "R")]
        line += "".join(f"{count:>8}" for count in counts) + f"{100.0 * counts[0] / max(1, sum(counts)):>6.1f}%"
    print(line)
    if len(arguments.netlists) == 2:
        swaps = collections.Counter()
        for name, (master, _) in before.items():
            new = after[name][0]
            if master != new:
                old_vt, new_vt = VT.search(master), VT.search(new)
                if not old_vt or not new_vt or VT.sub("", master) != VT.sub("", new):
                    raise SystemExit(f"vt_census: {name} changed from {master} to {new}, not a threshold swap")
                swaps[(unit[name], f"{old_vt.group(1)}>{new_vt.group(1)}")] += 1
        print("swaps by unit")
        directions = sorted({key[1] for key in swaps})
        print(f"{'unit':<22}" + "".join(f"{d:>8}" for d in directions) + f"{'all':>8}")
        for name in units:
            counts = [swaps[(name, d)] for d in directions]
            if sum(counts):
                print(f"{name:<22}" + "".join(f"{c:>8}" for c in counts) + f"{sum(counts):>8}")
        print(f"{'all':<22}" + "".join(f"{sum(swaps[(n, d)] for n in units):>8}" for d in directions)
              + f"{sum(swaps.values()):>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
