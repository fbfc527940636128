#!/usr/bin/env python3
"""Compare the routing of two DEFs of one block: the nets whose wires differ, the metal and via layers that those
differences touch, and the DRC windows (a grid over the die) that their wires cross. Special nets (the power grid)
are compared too."""
import argparse
import collections
import re
import sys


def routed_nets(path):
    with open(path) as stream:
        text = stream.read()
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if match is None:
            sys.exit(f"eco_masks: {path} has no {section} section")
        for entry in match.group(1).split(";"):
            entry = entry.strip()
            if entry.startswith("-"):
                nets[(section, entry.split()[1])] = entry
    return nets


def die_area(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                return numbers[0], numbers[1], numbers[2], numbers[3]
    sys.exit(f"eco_masks: {path} has no DIEAREA")


def windows_of(entry, die, columns, rows):
    """Grid places that the wires of a net entry cross, from the points of each routing statement."""
    x0, y0, x1, y1 = die
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows
    places = set()
    for statement in re.finditer(r"(?:ROUTED|NEW)\s+\w+([^\n]*)", entry):
        x = y = None
        points = []
        path = re.sub(r"RECT\s*\([^)]*\)", "", statement.group(1))
        for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)", path):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        for start, end in zip(points, points[1:] or points):
            for step in range(11):
                px = start[0] + (end[0] - start[0]) * step / 10
                py = start[1] + (end[1] - start[1]) * step / 10
                places.add((min(columns - 1, int((px - x0) / width)), min(rows - 1, int((py - y0) / height))))
    return places


def shapes(entry):
    """Each routing statement of a net (layer and points), with the vias it places."""
    found = collections.Counter()
    for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)([^\n]*)", entry):
        found[(match.group(1), match.group(2).strip())] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--windows", help="also write the grid places that the changed wires cross")
    parser.add_argument("--columns", type=int, default=25)
    parser.add_argument("--rows", type=int, default=16)
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()

    base = routed_nets(args.base)
    changed = routed_nets(args.changed)
    layers = collections.Counter()
    rows = []
    places = set()
    die = die_area(args.changed)
    for key in sorted(set(base) | set(changed)):
        before = base.get(key, "")
        after = changed.get(key, "")
        if before == after:
            continue
        difference = (shapes(before) - shapes(after)) + (shapes(after) - shapes(before))
        touched = set()
        for (layer, rest) in difference:
            touched.add(layer)
            touched.update(re.findall(r"\b(VIA\d\d\w*)\b", rest))
        state = "added" if not before else "removed" if not after else "rerouted"
        rows.append(f"{state:9s} {key[0]:11s} {key[1]}  {' '.join(sorted(touched))}")
        places |= windows_of(before, die, args.columns, args.rows) | windows_of(after, die, args.columns, args.rows)
        layers.update(touched)

    with open(args.output, "w") as stream:
        stream.write(f"# Routing of {args.changed} against {args.base}; written by scripts/eco_masks.py\n")
        stream.write(f"nets differing {len(rows)}\n")
        for layer, count in sorted(layers.items()):
            stream.write(f"layer {layer} {count} nets\n")
        stream.write("\n".join(rows) + "\n")
    if args.windows:
        with open(args.windows, "w") as stream:
            stream.write(f"# Grid places ({args.columns} x {args.rows}) that the changed wires cross; written by "
                         "scripts/eco_masks.py\n")
            stream.write("".join(f"{column} {row}\n" for column, row in sorted(places)))
    print(f"eco_masks: {len(rows)} nets differ, layers {' '.join(sorted(layers))}, {len(places)} windows")


if __name__ == "__main__":
    main()
