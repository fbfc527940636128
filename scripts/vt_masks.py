#!/usr/bin/env python3
"""Masks that a threshold swap changes, from the DEF before and after and the kit's cell layouts.

The two DEFs must be equal but for the masters of some components, each swapped for its twin of another
threshold (name _ASAP7_75t_R, _L or _SL): the same instances in the same places and orientations, and every
other line (die, rows, tracks, pins, vias, blockages, special nets and nets with all their wires) unchanged.
For each pair of twins that a swap used, the cells' layouts are compared layer by layer; the report lists
the GDS layers on which any pair's drawn shapes differ, and apart from them the layers whose text labels
differ (a label is not drawn on a mask; duplicate copies of one label count as one). Any other difference
fails.
"""
import argparse
import collections
import re
import sys

import klayout.db as db

VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)


def split_def(path):
    """The DEF's components by name, and its text without the COMPONENTS section."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
    if match is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = {}
    for entry in match.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        parsed = COMPONENT.match(entry)
        if parsed is None:
            raise ValueError(f"{path}: unparsed component {entry[:80]!r}")
        name, master, rest = parsed.groups()
        components[name] = (master, " ".join(rest.split()))
    rest = text[:match.start()] + text[match.end():]
    return components, rest


def cell_layers(layout, name):
    """Each layer's drawn shapes (the mask geometry), and separately the set of its text labels, which a
    mask does not carry."""
    cell = layout.cell(name)
    if cell is None:
        raise ValueError(f"no cell {name} in the kit's layouts")
    shapes, texts = {}, {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        drawn = sorted(str(shape) for shape in cell.shapes(index).each() if not shape.is_text())
        labels = sorted({str(shape) for shape in cell.shapes(index).each() if shape.is_text()})
        if drawn:
            shapes[key] = drawn
        if labels:
            texts[key] = labels
    return shapes, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", action="append", required=True, help="the kit's cell layouts")
    parser.add_argument("--output", required=True)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    failures = []
    try:
        old, old_rest = split_def(args.before)
        new, new_rest = split_def(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if old_rest != new_rest:
        old_lines, new_lines = old_rest.splitlines(), new_rest.splitlines()
        differing = [i for i, (a, b) in enumerate(zip(old_lines, new_lines)) if a != b]
        where = differing[0] + 1 if differing else min(len(old_lines), len(new_lines)) + 1
        failures.append(f"the DEFs differ outside their components, first at line {where} of the rest")
    if set(old) != set(new):
        failures.append(f"instances added {len(set(new) - set(old))}, removed {len(set(old) - set(new))}")
    pairs = collections.Counter()
    moved = 0
    for name in sorted(set(old) & set(new)):
        (old_master, old_place), (new_master, new_place) = old[name], new[name]
        if old_place != new_place:
            moved += 1
            if moved <= 5:
                failures.append(f"{name} changed place or orientation: {old_place} -> {new_place}")
        if old_master == new_master:
            continue
        a, b = VT.search(old_master), VT.search(new_master)
        if not a or not b or VT.sub("", old_master) != VT.sub("", new_master):
            failures.append(f"{name}: {old_master} -> {new_master} is not a threshold swap")
            continue
        pairs[(old_master, new_master)] += 1
    if moved:
        failures.append(f"{moved} instances changed place or orientation")

    layout = db.Layout()
    for path in args.gds:
        layout.read(path)
    changed_layers = collections.Counter()
    changed_labels = collections.Counter()
    for (old_master, new_master), count in sorted(pairs.items()):
        try:
            (before, before_texts), (after, after_texts) = cell_layers(layout, old_master), cell_layers(layout, new_master)
        except ValueError as error:
            failures.append(str(error))
            continue
        for key in sorted(set(before) | set(after)):
            if before.get(key) != after.get(key):
                changed_layers[key] += count
        for key in sorted(set(before_texts) | set(after_texts)):
            if before_texts.get(key) != after_texts.get(key):
                changed_labels[key] += count

    lines = [f"# Threshold swap from {args.before} to {args.after}; written by scripts/vt_masks.py",
             f"instances {len(new)}, swapped {sum(pairs.values())} in {len(pairs)} pairs of twins"]
    by_direction = collections.Counter()
    for (old_master, new_master), count in pairs.items():
        by_direction[f"{VT.search(old_master).group(1)}>{VT.search(new_master).group(1)}"] += count
    for direction, count in sorted(by_direction.items()):
        lines.append(f"swap {direction} {count}")
    lines.append("DEF outside the components: " + ("equal" if old_rest == new_rest else "DIFFERENT"))
    for (layer, datatype), count in sorted(changed_layers.items()):
        lines.append(f"layer {layer}/{datatype}: drawn shapes differ in the cells of {count} swapped instances")
    for (layer, datatype), count in sorted(changed_labels.items()):
        lines.append(f"layer {layer}/{datatype}: text labels differ in the cells of {count} swapped instances")
    if not changed_labels:
        lines.append("text labels: the same in every pair of twins (duplicate copies of a label aside)")
    if not changed_layers and pairs:
        failures.append("swapped twins with equal layouts: the kit's layouts were not read as expected")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
