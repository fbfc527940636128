#!/usr/bin/env python3
"""Compare the registers' fan-in cones of two synthesized netlists: registers added or removed, and registers whose
cone reads a different set of registers and ports."""
import argparse
import re
import sys

from eco_netlist import Netlist, lefs_from, read_lef_directions


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def cones(netlist):
    result = {}
    for name in netlist.cells:
        if not netlist.is_register(name) or "D" not in netlist.pins[name]:
            continue
        cone, support = netlist.fanin_cone(netlist.pins[name]["D"])
        result[register_name(name)] = sorted(register_name(cell) if cell != "PORT" else f"port {pin}"
                                             for cell, pin in support)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()

    directions = read_lef_directions(lefs_from(args.platform))
    base = cones(Netlist(args.base, directions))
    changed = cones(Netlist(args.changed, directions))
    if not base or not changed:
        sys.exit("eco_cones: a netlist has no registers")

    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    rows = []
    for name in sorted(set(base) & set(changed)):
        if base[name] != changed[name]:
            gained = sorted(set(changed[name]) - set(base[name]))
            lost = sorted(set(base[name]) - set(changed[name]))
            rows.append(f"reads   {name}  gained {' '.join(gained) or '-'}  lost {' '.join(lost) or '-'}")

    with open(args.output, "w") as stream:
        stream.write(f"# Fan-in cones of {args.changed} against {args.base}; written by scripts/eco_cones.py\n")
        stream.write(f"registers {len(base)} -> {len(changed)}, added {len(added)}, removed {len(removed)}, "
                     f"cone changed {len(rows)}\n")
        for name in added:
            stream.write(f"added   {name}  reads {' '.join(changed[name])}\n")
        for name in removed:
            stream.write(f"removed {name}\n")
        for row in rows:
            stream.write(row + "\n")
    print(f"eco_cones: {len(added)} registers added, {len(removed)} removed, {len(rows)} with a changed cone")


if __name__ == "__main__":
    main()
