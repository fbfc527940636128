#!/usr/bin/env python3
"""Picture of a layout by threshold voltage: each standard cell drawn in the colour of its threshold (RVT green,
LVT amber, SLVT red), the SRAMs grey, from a DEF. With --base, a second panel below shows the base DEF the same
way, so that the two can be compared."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COLOURS = {"R": (0x2E9E44, 0x1E7E34), "L": (0xF0B020, 0xC08010), "SL": (0xE02020, 0xA01010), "macro": (0xB0B0B0, 0x808080),
           "outline": (0xFFFFFF, 0x000000)}


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def draw(canvas, layers, path, sizes, offset):
    with open(path) as stream:
        text = stream.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(n) for n in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    canvas.shapes(layers["outline"]).insert(db.Box(x0, y0 + offset, x1, y1 + offset))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if components is None:
        sys.exit(f"vt_picture: {path} has no COMPONENTS section")
    counts = {}
    for master, x, y in re.findall(r"-\s+\S+\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components.group(1)):
        if PHYSICAL.match(master):
            continue
        if master.startswith("fakeram"):
            kind = "macro"
        else:
            match = VT.search(master)
            if not match:
                sys.exit(f"vt_picture: {master} has no known threshold")
            kind = match.group(1)
        if master not in sizes:
            sys.exit(f"vt_picture: no size for {master} in the LEFs")
        width, height = sizes[master]
        counts[kind] = counts.get(kind, 0) + 1
        canvas.shapes(layers[kind]).insert(db.Box(int(x), int(y) + offset, int(x) + round(width * dbu),
                                                  int(y) + offset + round(height * dbu)))
    return dbu, (x0, y0, x1, y1), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base", help="a DEF to draw below for comparison")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    picture = db.Layout()
    canvas = picture.create_cell("vt")
    layers = {name: picture.layer(index, 0) for index, name in enumerate(COLOURS)}
    dbu, die, counts = draw(canvas, layers, args.def_file, sizes, 0)
    picture.dbu = 1.0 / dbu
    x0, y0, x1, y1 = die
    top = y1
    if args.base:
        gap = round(0.08 * (y1 - y0))
        _, _, base_counts = draw(canvas, layers, args.base, sizes, -(y1 - y0) - gap)
        y0 = y0 - (y1 - y0) - gap
        print("vt_picture: base " + ", ".join(f"{k} {v}" for k, v in sorted(base_counts.items())))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, (fill, frame) in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layers[name]
        properties.source_cellview = 0
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if name != "outline" else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(x0 / dbu - 1, y0 / dbu - 1, x1 / dbu + 1, top / dbu + 1))
    height = round(args.width * (top - y0 + 2 * dbu) / (x1 - x0 + 2 * dbu))
    view.save_image(args.output, args.width, height)
    print(f"vt_picture: {args.output}, " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))


if __name__ == "__main__":
    main()
