#!/usr/bin/env python3
"""Mean clock arrival at the registers, each clock at SS and FF, against a baseline clock report."""

import argparse
import re
import sys
from decimal import Decimal

from layout_files import FileError, read_text

CORNERS = {"slow": "SS", "fast": "FF"}
VALUE = r"[-+]?\d+(?:\.\d+)?"
CLOCK_LINE = re.compile(rf"(\w+)\s+(\w+)\s+registers\s+(\d+)\s+mean\s+({VALUE})\s+min\s+{VALUE}\s+max\s+{VALUE}(\s.*)?")
SRAM_LINE = re.compile(rf"\S+\s+ahead of the register mean by\s+{VALUE} ps at SS and\s+{VALUE} ps at FF")


def read_report(path):
    """{(clock, corner): (registers, mean in ps)} of a clock report."""
    means = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#") or SRAM_LINE.fullmatch(text):
            continue
        match = CLOCK_LINE.fullmatch(text)
        if not match or match.group(2) not in CORNERS:
            raise FileError(f"{path}:{number}: unparsed line: {text!r}")
        clock, corner = match.group(1), CORNERS[match.group(2)]
        if (clock, corner) in means:
            raise FileError(f"{path}:{number}: {clock} {corner} a second time")
        means[(clock, corner)] = (int(match.group(3)), Decimal(match.group(4)))
    if not means:
        raise FileError(f"{path}: no clock line")
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--baseline", required=True, help="clock report of the release that is matched")
    parser.add_argument("--tolerance", required=True, type=Decimal, help="largest difference of a mean in ps")
    parser.add_argument("report", help="clock report of the new layout (final/clock_arrivals.rpt)")
    parser.add_argument("--pending", help="the pending list: a clock and corner off the baseline whose row "
                                          "KEY_CLOCK_CORNER it holds is a listed miss")
    parser.add_argument("--pending-key", help="the rows' prefix, clock_arrival_2_1 say")
    arguments = parser.parse_args()

    pending = set()
    if bool(arguments.pending) != bool(arguments.pending_key):
        print("FAIL read: --pending and --pending-key go together")
        return 1
    if arguments.pending:
        try:
            with open(arguments.pending) as stream:
                pending = {line.split()[0] for line in stream if line.strip() and not line.lstrip().startswith("#")}
        except OSError as error:
            print(f"FAIL read: cannot read the pending list: {error}")
            return 1

    try:
        base = read_report(arguments.baseline)
        new = read_report(arguments.report)
    except (FileError, OSError) as error:
        print(f"FAIL read: {error}")
        return 1

    failed = []
    missed = []
    clocks = sorted({clock for clock, _ in base} | {clock for clock, _ in new})
    for clock in clocks:
        for corner in CORNERS.values():
            item = f"{clock} {corner}"
            if (clock, corner) not in base or (clock, corner) not in new:
                where = [path for path, means in ((arguments.baseline, base), (arguments.report, new))
                         if (clock, corner) not in means]
                print(f"FAIL {item}: missing from {' and '.join(where)}")
                failed.append(item)
                continue
            old_count, old_mean = base[(clock, corner)]
            count, mean = new[(clock, corner)]
            difference = mean - old_mean
            good = abs(difference) <= arguments.tolerance
            text = (f"{item}: mean {mean} ps against {old_mean} ps, {difference:+} ps "
                    f"(at most {arguments.tolerance} ps either way); {count} registers against {old_count}")
            row = f"{arguments.pending_key}_{clock}_{corner}" if arguments.pending_key else None
            if row in pending:
                if good:
                    print(f"FAIL {text}; passes, but the pending list still names it ({row})")
                    failed.append(item)
                else:
                    print(f"MISS {text}; listed as pending ({row})")
                    missed.append(item)
                continue
            print(f"{'PASS' if good else 'FAIL'} {text}")
            if not good:
                failed.append(item)

    print(f"{'FAIL' if failed else 'PASS'} clock_arrival: {len(failed)} of {2 * len(clocks)} clocks and corners "
          f"off the baseline" + (f" ({', '.join(failed)})" if failed else "")
          + (f"; {len(missed)} off and listed as pending ({', '.join(missed)})" if missed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
