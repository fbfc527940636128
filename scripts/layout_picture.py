#!/usr/bin/env python3
"""Draw a small PNG of a placed or routed DEF: macros, cells with the registers coloured by unit, signal wires."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Unit of a register: the first part of its flat name, with the lane index dropped
UNIT_COLOURS = {
    "u_ingest": 0x4E79A7,
    "u_chan_store": 0x59A14F,
    "u_pass": 0x9C755F,
    "u_align": 0xF28E2B,
    "u_cov": 0xE15759,
    "u_cov_store": 0xB07AA1,
    "g_lane": 0x76B7B2,
    "u_seq": 0xEDC948,
    "u_cap_store": 0xFF9DA7,
    "u_sched": 0xBAB0AC,
    "u_ring": 0xD37295,
}
WIRE_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
WIRE_COLOURS = [0x3A6EA5, 0x8FB339, 0xC8553D, 0x6C4F9C, 0x2A9D8F, 0xE9C46A]


def macro_sizes(lefs):
    """Width and height of every LEF macro, in um."""
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def unit_of(name):
    head = name.lstrip("\\").split(".")[0]
    return re.sub(r"\\?\[\d+\\?\]$", "", head)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--wires", action="store_true", help="draw the signal and clock wires")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Design, with empty cells and without the supply grid
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    lefdef.macro_resolution_mode = 2
    lefdef.produce_special_routing = False
    lefdef.produce_pins = False
    lefdef.produce_labels = False
    lefdef.produce_via_geometry = args.wires
    lefdef.produce_routing = args.wires
    lefdef.produce_inst_names = True
    lefdef.inst_property_name = 1
    options.lefdef_config = lefdef
    design = db.Layout()
    design.read(args.def_file, options)
    top = design.cell(args.top)
    if top is None:
        sys.exit(f"layout_picture: {args.def_file} has no cell {args.top}")

    # Picture layout: a box for each instance, and the wires
    sizes = macro_sizes(args.lef)
    picture = db.Layout()
    picture.dbu = design.dbu
    canvas = picture.create_cell(args.top)
    outline = picture.layer(1, 0)
    cells = picture.layer(2, 0)
    macros = picture.layer(3, 0)
    units = {unit: picture.layer(10 + index, 0) for index, unit in enumerate(UNIT_COLOURS)}
    canvas.shapes(outline).insert(top.bbox())

    missing = set()
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in sizes:
            if not instance.cell.name.startswith("VIA"):
                missing.add(master)
            continue
        width, height = sizes[master]
        box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        if "fakeram" in master:
            canvas.shapes(macros).insert(box)
            continue
        name = instance.property(1) or ""
        layer = units.get(unit_of(str(name)), cells) if re.search(r"DFF|\$_", str(name)) else cells
        canvas.shapes(layer).insert(box)
    if missing:
        sys.exit(f"layout_picture: no LEF size for {', '.join(sorted(missing)[:5])}")

    wires = {}
    if args.wires:
        for name in WIRE_LAYERS:
            target = picture.layer(100 + WIRE_LAYERS.index(name), 0)
            wires[name] = target
            for index in design.layer_indexes():
                info = design.get_info(index)
                if info.name == name:
                    canvas.shapes(target).insert(db.Region(top.begin_shapes_rec(index)))

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()

    def show(layer, colour, frame, dither, transparent=False):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = 0
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.transparent = transparent
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    show(outline, 0xFFFFFF, 0x000000, 1)
    show(cells, 0xD0D0D0, 0xD0D0D0, 0)
    for unit, layer in units.items():
        show(layer, UNIT_COLOURS[unit], UNIT_COLOURS[unit], 0)
    for (name, layer), colour in zip(wires.items(), WIRE_COLOURS):
        show(layer, colour, colour, 0)
    show(macros, 0x505050, 0x202020, 0)

    view.max_hier()
    view.zoom_box(top.dbbox().enlarged(1.0, 1.0))
    box = top.dbbox()
    height = round(args.width * (box.height() + 2.0) / (box.width() + 2.0))
    view.save_image(args.output, args.width, height)
    print(f"layout_picture: {args.output} ({args.width} x {height})")


if __name__ == "__main__":
    main()
