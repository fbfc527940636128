#!/usr/bin/env python3
"""SLVT share of the standard cells in gate netlists or DEF files, at most the specification's 35%."""

import argparse
import sys

from layout_files import PHYSICAL_ONLY, FileError, netlist_cells, read_def

LIMIT_PCT = 35.0


def masters_of(path):
    if path.endswith(".def"):
        return [component["master"] for component in read_def(path)["components"].values()]
    return [master for master, _ in netlist_cells(path)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="gate netlists (.v) or DEF files (.def)")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.files:
        try:
            masters = masters_of(path)
        except FileError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        cells = [master for master in masters if "_ASAP7_75t_" in master and not PHYSICAL_ONLY.match(master)]
        slvt = [master for master in cells if master.endswith("_ASAP7_75t_SL")]
        if not cells:
            print(f"FAIL {path}: no ASAP7 standard cell found among {len(masters)} instances")
            failed = True
            continue
        share = 100.0 * len(slvt) / len(cells)
        verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {path}: {len(slvt)} SLVT of {len(cells)} standard cells, {share:.1f}% (at most {LIMIT_PCT:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
