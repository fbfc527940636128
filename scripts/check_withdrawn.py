#!/usr/bin/env python3
"""No instance of, or reference to, a withdrawn SRAM shape in gate netlists, DEF or GDS files."""

import argparse
import re
import sys

from layout_files import FileError, read_def, read_text

WITHDRAWN = "fakeram_256x64"


def netlist_hits(path, shape):
    text = read_text(path)
    modules = len(re.findall(r"^\s*module\s", text, re.M))
    if not modules:
        raise FileError(f"{path}: no module in the netlist")
    lines = [number for number, line in enumerate(text.splitlines(), 1) if re.search(rf"\b{shape}\b", line)]
    return f"{modules} modules", [f"line {number}" for number in lines]


def def_hits(path, shape):
    design = read_def(path)
    hits = [name for name, component in design["components"].items() if component["master"] == shape]
    if re.search(rf"\b{shape}\b", read_text(path)) and not hits:
        hits.append("a reference outside COMPONENTS")
    return f"{len(design['components'])} components", hits


def layout_hits(path, shape):
    try:
        import klayout.db as db
    except ImportError as error:
        raise FileError(f"{path}: the klayout module is missing ({error})")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise FileError(f"{path}: {error}")
    names = [cell.name for cell in layout.each_cell()]
    if not names:
        raise FileError(f"{path}: no cell in the layout")
    return f"{len(names)} cells", [name for name in names if shape in name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="gate netlists (.v), DEF (.def) or layouts (.gds, .oas)")
    parser.add_argument("--shape", action="append", help=f"a withdrawn shape, repeated for each (default {WITHDRAWN})")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.files:
        reader = {".v": netlist_hits, ".def": def_hits, ".gds": layout_hits, ".oas": layout_hits}.get(
            path[path.rfind("."):].lower())
        for shape in arguments.shape or [WITHDRAWN]:
            try:
                if reader is None:
                    raise FileError(f"{path}: not a netlist, DEF or layout file")
                scanned, hits = reader(path, shape)
            except FileError as error:
                print(f"FAIL {error}")
                failed = True
                break
            if hits:
                failed = True
                print(f"FAIL {path}: {shape} found among {scanned}: {', '.join(hits[:5])}")
            else:
                print(f"PASS {path}: no {shape} among {scanned}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
