#!/usr/bin/env python3
"""Picture of a metal-only ECO: the die, the SRAMs, every spare cell (used ones in red, free ones in grey) and the
wires of the nets that the ECO changed, drawn from the ECO's DEF."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from eco_masks import routed_nets


def macro_sizes(lef):
    sizes = {}
    name = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--masks", required=True, help="the report of scripts/eco_masks.py")
    parser.add_argument("--spares", required=True, help="the spare-cell report of the ECO stage")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.masks) as stream:
        changed = {line.split()[2] for line in stream if line.split()[:1] in (["rerouted"], ["added"])}
    with open(args.spares) as stream:
        used = {line.split()[1] for line in stream if len(line.split()) == 5 and line.split()[1].startswith("spare_")}
    if not changed or not used:
        sys.exit("eco_picture: no changed nets or no used spares in the reports")

    sizes = {}
    for lef in args.lef:
        sizes.update(macro_sizes(lef))
    with open(args.def_file) as stream:
        text = stream.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(n) for n in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())

    picture = db.Layout()
    picture.dbu = 1.0 / dbu
    canvas = picture.create_cell("eco")
    layers = {name: picture.layer(index, 0) for index, name in enumerate(["outline", "macro", "free", "used", "wire"])}
    canvas.shapes(layers["outline"]).insert(db.Box(x0, y0, x1, y1))

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        if "fakeram" in master:
            layer = "macro"
        elif name.startswith("spare_") and "_tie" not in name:
            layer = "used" if name in used else "free"
        else:
            continue
        width, height = sizes.get(master, (0.5, 0.27))
        box = db.Box(int(x), int(y), int(x) + int(width * dbu), int(y) + int(height * dbu))
        canvas.shapes(layers[layer]).insert(box.enlarged(int(0.6 * dbu)) if layer != "macro" else box)

    for (section, name), entry in routed_nets(args.def_file).items():
        if section != "NETS" or name not in changed:
            continue
        for statement in re.finditer(r"(?:ROUTED|NEW)\s+\w+([^\n]*)", entry):
            path = re.sub(r"RECT\s*\([^)]*\)", "", statement.group(1))
            points = []
            x = y = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)", path):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append(db.Point(x, y))
            if len(points) > 1:
                canvas.shapes(layers["wire"]).insert(db.Path(points, int(0.5 * dbu)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, fill, frame in [("outline", 0xFFFFFF, 0x000000), ("macro", 0xB0B0B0, 0x808080),
                              ("free", 0xD8D8D8, 0xA0A0A0), ("wire", 0x1060E0, 0x1060E0), ("used", 0xE02020, 0xA00000)]:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layers[name]
        properties.source_cellview = 0
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if name != "outline" else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(x0 / dbu - 1, y0 / dbu - 1, x1 / dbu + 1, y1 / dbu + 1))
    height = round(args.width * (y1 - y0 + 2 * dbu) / (x1 - x0 + 2 * dbu))
    view.save_image(args.output, args.width, height)
    print(f"eco_picture: {args.output}, {len(changed)} nets, {len(used)} spares used")


if __name__ == "__main__":
    main()
