"""Readers for the gate netlists, DEF and LEF files that the project checks look at."""

import re
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class FileError(Exception):
    """A file that is missing or can't be understood."""


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise FileError(f"{path}: no such file")
    return path.read_text(errors="replace")


def netlist_cells(path):
    """(master, instance) for every cell instance of a flat gate netlist."""
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in KEYWORDS:
            cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def read_def(path):
    """Die, rows, components, pins and the layers of routed signal nets of a DEF file."""
    text = read_text(path)
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "signal_layers": set(),
              "special_nets": {}}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    scale = float(design["units"])
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise FileError(f"{path}: no DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append({"site": site, "x": int(x) / scale, "y": int(y) / scale, "orient": orient,
                               "count_x": int(count_x), "count_y": int(count_y),
                               "step_x": int(step_x) / scale, "step_y": int(step_y) / scale})

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise FileError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        name, master = head.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                continue
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s*LAYER\s+(\S+)", entry)
            design["pins"][head.group(1).replace("\\", "")] = {
                "special": "+ SPECIAL" in entry,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / scale if place else None,
                "y": int(place.group(3)) / scale if place else None,
            }

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for entry in re.split(r";\s*\n", section.group(1)):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                continue
            use = re.search(r"\+\s*USE\s+(\w+)", entry)
            net = design["special_nets"].setdefault(head.group(1), {"use": None, "layers": set()})
            net["use"] = use.group(1) if use else net["use"]
            net["layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    return design


def read_lef_sizes(folder):
    """{macro or site: (width, height, class)} of every LEF file in the folder, and the manufacturing grid."""
    sizes, grid = {}, None
    files = sorted(Path(folder).glob("*.lef"))
    if not files:
        raise FileError(f"{folder}: no LEF files")
    for path in files:
        text = read_text(path)
        found = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
        if found:
            grid = float(found.group(1))
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
        for site, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[site] = (float(size.group(1)), float(size.group(2)), "SITE")
    return sizes, grid
