#!/usr/bin/env python3
"""Compare the routing of two DEFs of one block: the nets whose wires differ, and the metal and via layers that
those differences touch. Special nets (the power grid) are compared too."""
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


def shapes(entry):
    """Each routing statement of a net (layer and points), with the vias it places."""
    found = collections.Counter()
    for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)([^\n]*)", entry):
        found[(match.group(1), match.group(2).strip())] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()

    base = routed_nets(args.base)
    changed = routed_nets(args.changed)
    layers = collections.Counter()
    rows = []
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
        layers.update(touched)

    with open(args.output, "w") as stream:
        stream.write(f"# Routing of {args.changed} against {args.base}; written by scripts/eco_masks.py\n")
        stream.write(f"nets differing {len(rows)}\n")
        for layer, count in sorted(layers.items()):
            stream.write(f"layer {layer} {count} nets\n")
        stream.write("\n".join(rows) + "\n")
    print(f"eco_masks: {len(rows)} nets differ, layers {' '.join(sorted(layers))}")


if __name__ == "__main__":
    main()
