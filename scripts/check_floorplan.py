#!/usr/bin/env python3
"""The placed design and the flow's settings against the floorplan rules of the specification."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from layout_files import PHYSICAL_ONLY, FileError, read_def, read_lef_sizes, read_text

ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
UTILIZATION_PCT = 63.0
UTILIZATION_TOLERANCE = 2.0
HALO = 2.0
LEAST_ROW = 14.0
REGION_DENSITY_PCT = 80.0
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
POWER_LAYERS = {"M8", "M9"}
EDGE_TOLERANCE = 1.0

# The parts of the check, each a name that a pending row can follow
FLOORPLAN_PARTS = ["aspect", "utilization", "orientation", "halo", "inside", "grid", "edge_rows", "keep_out",
                   "pin_sides", "pin_middle", "pin_order", "routing_layers", "power_layers", "region_density"]

# Pin sides, first match wins
PIN_SIDES = [
    ("ch_*", "west"),
    ("sch_*", "east"),
    ("ring_*", "north"),
    ("core_clk", "south"),
    ("core_rst_n", "south"),
    ("test_mode", "south"),
    ("scan_en", "south"),
    ("scan_in*", "south"),
    ("scan_out*", "south"),
]
# Pins at the middle of their edge: the clock exactly, other ports within a third of the edge
MIDDLE_PINS = [("core_clk", EDGE_TOLERANCE), ("ring_clk", EDGE_TOLERANCE), ("ring_*", None)]

# West bus order: the data bus from the south, then handshake and framing, then the noise bus
WEST_LAYER = "M4"
WEST_LOWER_BUS = "ch_data"
WEST_UPPER_BUS = "ch_noise"
HANDSHAKE_PINS = ["ch_valid", "ch_ready"]
# Pin shape orientations, (x, y) to (x', y')
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


class Results:
    """Each part's verdict. A part that fails while the pending list names it (KEY_PART, KEY from --pending-key)
    is a listed miss: printed as MISS with its figure, and not counted as a failure. A listed part that passes
    fails, since a pending row under which nothing fails must be removed."""

    def __init__(self, pending=(), key=None):
        self.failed = []
        self.missed = []
        self.listed = {f"{key}_{name}" for name in FLOORPLAN_PARTS if f"{key}_{name}" in pending} if key else set()
        self.key = key

    def record(self, name, good, text):
        row = f"{self.key}_{name}" if self.key else None
        if row in self.listed:
            if good:
                print(f"FAIL {name}: {text}; passes, but the pending list still names it ({row})")
                self.failed.append(name)
            else:
                print(f"MISS {name}: {text}; listed as pending ({row})")
                self.missed.append(name)
            return
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        if not good:
            self.failed.append(name)


def box_overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def cell_area(design, sizes):
    """Standard-cell area without fill and decap, macro area, and the names of masters without a LEF size."""
    cells = macros = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, kind = sizes[master]
        if kind.startswith("BLOCK"):
            macros += width * height
        elif not PHYSICAL_ONLY.match(master) or master.startswith("TAPCELL"):
            cells += width * height
    return cells, macros, unknown


def row_boxes(design, sizes):
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sizes:
            raise FileError(f"site {row['site']} has no LEF size")
        width, height, _ = sizes[row["site"]]
        boxes.append((row["x"], row["y"], row["x"] + row["count_x"] * max(row["step_x"], width),
                      row["y"] + row["count_y"] * max(row["step_y"], height)))
    return boxes


def core_of(rows):
    return (min(box[0] for box in rows), min(box[1] for box in rows), max(box[2] for box in rows), max(box[3] for box in rows))


def macro_boxes(design, sizes):
    found = {}
    for name, component in design["components"].items():
        master = sizes.get(component["master"])
        if master and master[2].startswith("BLOCK"):
            width, height = master[:2]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            found[name] = (component, (component["x"], component["y"], component["x"] + width, component["y"] + height))
    return found


def check_outline(results, design, first, sizes, target, row_target=None):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    results.record("aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                   f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, {aspect:.4f} east-west to north-south (want {ASPECT:g})")

    rows = row_boxes(first, sizes)
    if not rows:
        raise FileError("the first placement has no rows")
    core = core_of(rows)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, macros, unknown = cell_area(first, sizes)
    if unknown:
        raise FileError(f"masters without a LEF size: {', '.join(sorted(unknown)[:5])}")
    if row_target is not None:
        row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rows)
        density = 100.0 * cells / row_area
        results.record("utilization", abs(density - row_target) <= UTILIZATION_TOLERANCE,
                       f"{cells:.1f} um2 cells / {row_area:.1f} um2 rows = {density:.2f}% at first placement "
                       f"(want a row density of {row_target:g} +-{UTILIZATION_TOLERANCE:g})")
        return
    utilization = 100.0 * (cells + macros) / core_area
    results.record("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"({cells:.1f} um2 cells + {macros:.1f} um2 macros) / {core_area:.1f} um2 core = {utilization:.2f}% "
                   f"at first placement (want {target:g} +-{UTILIZATION_TOLERANCE:g})")


def check_macros(results, design, sizes, grid):
    rows = row_boxes(design, sizes)
    core = core_of(rows)
    macros = macro_boxes(design, sizes)
    if not macros:
        results.record("macros", False, "no macro found")
        return
    turned, haloless, outside, off_grid, stranded, crowded, covered = [], [], [], [], [], [], []
    for name, (component, box) in sorted(macros.items()):
        if component["orient"] not in MACRO_ORIENTATIONS:
            turned.append(f"{name} {component['orient']}")
        halo = component["halo"]
        if not halo or min(halo) < HALO - 1e-6:
            haloless.append(f"{name} {halo or 'none'}")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            outside.append(name)
        if any(abs(value / grid - round(value / grid)) > 1e-6 for value in box[:2]):
            off_grid.append(name)
        gaps = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
        if any(1e-6 < gap < HALO + LEAST_ROW - 1e-3 for gap in gaps):
            stranded.append(f"{name} ({', '.join(f'{gap:.2f}' for gap in gaps)})")
        keep_out = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        for row in rows:
            if box_overlap(row, keep_out) > 1e-6:
                covered.append(f"row at {row[0]:.2f} {row[1]:.2f} under {name}")
                break
        for other, cell in design["components"].items():
            size = sizes.get(cell["master"])
            if not size or size[2].startswith("BLOCK") or cell["x"] is None:
                continue
            if box_overlap((cell["x"], cell["y"], cell["x"] + size[0], cell["y"] + size[1]), keep_out) > 1e-6:
                crowded.append(f"{other} in the halo of {name}")
    count = len(macros)
    results.record("orientation", not turned, f"{count} macros in R0 or MY" + (f"; not: {', '.join(turned[:5])}" if turned else ""))
    results.record("halo", not haloless, f"{count} macros with a {HALO:g} um halo" + (f"; without: {', '.join(haloless[:5])}" if haloless else ""))
    results.record("inside", not outside, f"{count} macros inside the core" + (f"; outside: {', '.join(outside[:5])}" if outside else ""))
    results.record("grid", not off_grid, f"{count} macros on the {grid:g} um grid" + (f"; off: {', '.join(off_grid[:5])}" if off_grid else ""))
    results.record("edge_rows", not stranded,
                   f"no macro leaves rows under {LEAST_ROW:g} um to the core edge" + (f"; does: {', '.join(stranded[:5])}" if stranded else ""))
    results.record("keep_out", not covered and not crowded,
                   "no row or cell in a halo" + (f"; found: {', '.join((covered + crowded)[:5])}" if covered or crowded else ""))


def check_pins(results, design):
    x0, y0, x1, y1 = design["die"]
    middle = (x0 + x1) / 2.0
    wrong, unknown, unplaced, off_middle = [], [], [], []
    count = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        count += 1
        if pin["x"] is None:
            unplaced.append(name)
            continue
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        side = min(distances, key=distances.get)
        if distances[side] > EDGE_TOLERANCE:
            side = "inside"
        wanted = next((edge for pattern, edge in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            unknown.append(name)
        elif side != wanted:
            wrong.append(f"{name} {side} (want {wanted})")
        bound = next((tolerance for pattern, tolerance in MIDDLE_PINS if fnmatch.fnmatchcase(name, pattern)), False)
        if bound is not False:
            limit = bound if bound is not None else (x1 - x0) / 6.0
            if abs(pin["x"] - middle) > limit:
                off_middle.append(f"{name} at {pin['x']:.2f} ({abs(pin['x'] - middle):.2f} um from the middle, at most {limit:.2f})")
    results.record("pin_sides", not (wrong or unknown or unplaced),
                   f"{count} signal pins on their edges" + "".join(
                       f"; {label}: {', '.join(names[:5])}" for label, names in
                       (("wrong", wrong), ("not in the table", unknown), ("unplaced", unplaced)) if names))
    results.record("pin_middle", not off_middle,
                   "clock and ring pins at the middle of their edges" + (f"; not: {', '.join(off_middle[:5])}" if off_middle else ""))


def west_pins(path):
    """{name: (layer, box in DEF units)} of every ch_ pin, None for a pin that is not one placed rectangle."""
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", read_text(path), re.M | re.S)
    if not section:
        raise FileError(f"{path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or not head.group(1).replace("\\", "").startswith("ch_"):
            continue
        name = head.group(1).replace("\\", "")
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)[^(;+]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        places = re.findall(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if (len(shapes) != 1 or len(places) != 1 or len(re.findall(r"\+\s*(?:LAYER|POLYGON|VIA)\b", entry)) != 1
                or places[0][2] not in ORIENTATIONS):
            pins[name] = None
            continue
        layer, *corners = shapes[0]
        x, y, orient = int(places[0][0]), int(places[0][1]), places[0][2]
        turned = [ORIENTATIONS[orient](int(corners[i]), int(corners[i + 1])) for i in (0, 2)]
        pins[name] = (layer, (x + min(p[0] for p in turned), y + min(p[1] for p in turned),
                              x + max(p[0] for p in turned), y + max(p[1] for p in turned)))
    return pins


def check_pin_order(results, design, path):
    units = design["units"]
    x0, y0, _, y1 = (round(value * units) for value in design["die"])

    def um(value):
        return f"{value / units:.3f}"

    pins = west_pins(path)
    placed = {name: pin for name, pin in pins.items() if pin}
    centre = {name: (box[1] + box[3]) / 2.0 for name, (_, box) in placed.items()}
    faults = [("not one placed rectangle", [name for name, pin in sorted(pins.items()) if not pin])]
    faults.append(("off the west edge", [f"{name} at x {um(box[0])}" for name, (_, box) in sorted(placed.items())
                                         if box[0] != x0 or box[1] < y0 or box[3] > y1]))
    faults.append((f"not on {WEST_LAYER}", [f"{name} on {layer}" for name, (layer, _) in sorted(placed.items())
                                           if layer != WEST_LAYER]))

    # Buses, widths from the pins themselves
    buses = {WEST_LOWER_BUS: {}, WEST_UPPER_BUS: {}}
    for name in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match and match.group(1) in buses:
            buses[match.group(1)][int(match.group(2))] = name
    missing, disorder = [], []
    for bus, bits in buses.items():
        if not bits:
            missing.append(f"{bus}[*]")
            continue
        missing += [f"{bus}[{bit}]" for bit in range(max(bits) + 1) if bit not in bits]
        order = [bits[bit] for bit in sorted(bits) if bits[bit] in centre]
        disorder += [f"{high} at {um(centre[high])} not above {low} at {um(centre[low])}"
                     for low, high in zip(order, order[1:]) if centre[high] <= centre[low]]
    missing += [name for name in HANDSHAKE_PINS if name not in pins]
    faults.append(("missing", missing))
    faults.append(("out of bus order", disorder))

    # Handshake and framing between the buses
    members = set(buses[WEST_LOWER_BUS].values()) | set(buses[WEST_UPPER_BUS].values())
    lower_bus = [centre[name] for name in buses[WEST_LOWER_BUS].values() if name in centre]
    upper_bus = [centre[name] for name in buses[WEST_UPPER_BUS].values() if name in centre]
    if lower_bus and upper_bus:
        floor, ceiling = max(lower_bus), min(upper_bus)
        faults.append((f"not above {WEST_LOWER_BUS} at {um(floor)} and below {WEST_UPPER_BUS} at {um(ceiling)}",
                       [f"{name} at {um(centre[name])}" for name in sorted(centre, key=centre.get)
                        if name not in members and not floor < centre[name] < ceiling]))

    # Neighbours along the edge
    ordered = sorted((name for name, (_, box) in placed.items() if box[0] == x0), key=centre.get)
    faults.append(("overlapping", [f"{first} and {second}" for first, second in zip(ordered, ordered[1:])
                                   if placed[first][0] == placed[second][0]
                                   and placed[first][1][3] > placed[second][1][1]]))
    pitches = [centre[second] - centre[first] for first, second in zip(ordered, ordered[1:])]
    text = f"{len(pins)} ch_ pins"
    if ordered:
        text += f", y {um(centre[ordered[0]])} to {um(centre[ordered[-1]])} um"
        text += f" (span {um(centre[ordered[-1]] - centre[ordered[0]])} um)"
    if pitches:
        text += f", pitch {um(min(pitches))} to {um(max(pitches))} um between neighbours"
    faults = [(label, names) for label, names in faults if names]
    results.record("pin_order", not faults,
                   text + "".join(f"; {label}: {', '.join(names[:5])}" for label, names in faults))


def check_layers(results, design, settings):
    ranges = []
    for path in settings:
        text = Path(path).read_text() if Path(path).is_file() else None
        if text is None:
            raise FileError(f"{path}: no such file")
        for command in re.findall(r"^\s*set_routing_layers\b([^\n]*)", text, re.M):
            for kind, low, high in re.findall(r"-(signal|clock)\s+(M\d+)-(M\d+)", command):
                ranges.append((path, kind, low, high))
    if not ranges:
        results.record("routing_layers", False, f"no set_routing_layers in {', '.join(settings)}")
    else:
        bad = [f"{path}: -{kind} {low}-{high}" for path, kind, low, high in ranges
               if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS]
        top = [high for _, kind, _, high in ranges if kind == "signal"]
        good = not bad and top and all(layer == SIGNAL_LAYERS[-1] for layer in top)
        results.record("routing_layers", good,
                       f"{len(ranges)} ranges in the settings, signals up to {', '.join(sorted(set(top))) or 'none'} "
                       f"(want M1 to M7, topmost M7)" + (f"; outside: {', '.join(bad)}" if bad else ""))

    on_power = sorted(design["signal_layers"] & POWER_LAYERS)
    mesh = {layer for net in design["special_nets"].values() if net["use"] in ("POWER", "GROUND") for layer in net["layers"]}
    others = sorted(name for name, net in design["special_nets"].items()
                    if net["use"] not in ("POWER", "GROUND") and net["layers"] & POWER_LAYERS)
    good = not on_power and not others and POWER_LAYERS <= mesh
    results.record("power_layers", good,
                   f"M8 and M9 carry {', '.join(sorted(mesh & POWER_LAYERS)) or 'no'} power straps"
                   + (f"; signal wires on {', '.join(on_power)}" if on_power else "")
                   + (f"; other special nets: {', '.join(others[:5])}" if others else ""))


def check_regions(results, design, sizes, path, limit):
    if not Path(path).is_file():
        raise FileError(f"{path}: no such file")
    regions = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise FileError(f"{path}: can't read the line {line!r}")
        regions.append((fields[0], tuple(float(value) for value in fields[1:])))
    if not regions:
        raise FileError(f"{path}: no region")
    rows = row_boxes(design, sizes)
    worst = []
    for name, box in regions:
        free = sum(box_overlap(row, box) for row in rows)
        used = 0.0
        for component in design["components"].values():
            size = sizes.get(component["master"])
            if not size or size[2].startswith("BLOCK") or component["x"] is None:
                continue
            x, y = component["x"] + size[0] / 2.0, component["y"] + size[1] / 2.0
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                used += size[0] * size[1]
        density = 100.0 * used / free if free > 0 else (0.0 if used == 0 else float("inf"))
        print(f"     {name:<20} {used:9.1f} um2 of {free:9.1f} um2 of rows, {density:6.1f}%")
        worst.append((density, name))
    density, name = max(worst)
    results.record("region_density", density <= limit,
                   f"{len(regions)} regions, the densest {name} at {density:.1f}% (at most {limit:g}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="DEF of the placed design")
    parser.add_argument("--first-placement", required=True, help="DEF of the first (global) placement, for utilization")
    parser.add_argument("--lef-dir", required=True, help="folder of the technology, cell and macro LEF files")
    parser.add_argument("--regions", required=True, help="regions of the floorplan: name x0 y0 x1 y1 (um) a line")
    parser.add_argument("--settings", nargs="+", required=True, help="the flow's Tcl settings with set_routing_layers")
    parser.add_argument("--west-bus-order", action="store_true",
                        help="also hold the channel ingest pins on the west edge to bus order")
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT,
                        help="starting utilization of the outline in percent (1.0: 63, 2.0: 70)")
    parser.add_argument("--row-density", type=float,
                        help="row density of the outline in percent, cells over the rows that macros and halos "
                             "leave, in place of the starting utilization (3.0: 74)")
    parser.add_argument("--max-region-density", type=float, default=REGION_DENSITY_PCT,
                        help="densest region allowed after detailed placement in percent (1.0: 80, 2.0: 85)")
    parser.add_argument("--pending", help="the pending list, a row per item not yet met (name first)")
    parser.add_argument("--pending-key", help="the release's prefix of the pending rows, floorplan_2_0 say, "
                                              "followed by _ and the part")
    arguments = parser.parse_args()

    pending = set()
    if arguments.pending:
        try:
            with open(arguments.pending) as stream:
                pending = {line.split()[0] for line in stream if line.strip() and not line.lstrip().startswith("#")}
        except OSError as error:
            print(f"FAIL read: cannot read the pending list: {error}")
            return 1
    if bool(arguments.pending) != bool(arguments.pending_key):
        print("FAIL read: --pending and --pending-key go together")
        return 1
    results = Results(pending, arguments.pending_key)
    try:
        sizes, grid = read_lef_sizes(arguments.lef_dir)
        if grid is None:
            raise FileError(f"{arguments.lef_dir}: no MANUFACTURINGGRID")
        design = read_def(arguments.placed)
        first = read_def(arguments.first_placement)
        print(f"read {arguments.placed}: {len(design['components'])} components, {len(design['pins'])} pins, "
              f"{len(design['rows'])} rows; {arguments.first_placement}: {len(first['components'])} components; "
              f"{len(sizes)} LEF sizes from {arguments.lef_dir}")
        check_outline(results, design, first, sizes, arguments.utilization, arguments.row_density)
        check_macros(results, design, sizes, grid)
        check_pins(results, design)
        if arguments.west_bus_order:
            check_pin_order(results, design, arguments.placed)
        check_layers(results, design, arguments.settings)
        check_regions(results, design, sizes, arguments.regions, arguments.max_region_density)
    except (FileError, OSError, ValueError, TypeError) as error:
        print(f"FAIL read: {error}")
        return 1
    print(f"{'FAIL' if results.failed else 'PASS'} floorplan: {len(results.failed)} of the checks failed"
          + (f" ({', '.join(results.failed)})" if results.failed else "")
          + (f"; {len(results.missed)} missed and listed as pending ({', '.join(results.missed)})"
             if results.missed else ""))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
