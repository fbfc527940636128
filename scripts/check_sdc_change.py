#!/usr/bin/env python3
"""Constraints against those they derive from: only the title line and the allowed commands may change."""

import argparse
import difflib
import re
import sys

from layout_files import FileError, read_text


def read_lines(path):
    lines = read_text(path).splitlines()
    if not lines:
        raise FileError(f"{path}: empty")
    if not lines[0].startswith("#"):
        raise FileError(f"{path}:1: the first line is not a title comment: {lines[0]!r}")
    return lines


def allowed_prefix(line, prefixes):
    """The allowed prefix that begins the line as whole words, or None."""
    for prefix in prefixes:
        if re.match(re.escape(prefix) + r"(?!\w)", line):
            return prefix
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="SDC of the release that is derived from")
    parser.add_argument("new", help="SDC of the new release")
    parser.add_argument("--allow", action="append", required=True,
                        help="beginning of a line that may change its value, such as 'set core_period'")
    arguments = parser.parse_args()

    try:
        base = read_lines(arguments.base)
        new = read_lines(arguments.new)
    except (FileError, OSError) as error:
        print(f"FAIL read: {error}")
        return 1

    failed = []

    def record(item, good, text):
        print(f"{'PASS' if good else 'FAIL'} {item}: {text}")
        if not good:
            failed.append(item)

    record("title", True, f"{base[0]!r} -> {new[0]!r}" if base[0] != new[0] else "unchanged")

    # Allowed lines are compared by their prefix alone, which holds their count and order
    keys = [[allowed_prefix(line, arguments.allow) or line for line in lines[1:]] for lines in (base, new)]
    matcher = difflib.SequenceMatcher(None, keys[0], keys[1], autojunk=False)
    for operation, base_start, base_end, new_start, new_end in matcher.get_opcodes():
        if operation == "equal":
            continue
        removed = [f"-{number + 2}: {base[number + 1]}" for number in range(base_start, base_end)]
        added = [f"+{number + 2}: {new[number + 1]}" for number in range(new_start, new_end)]
        label = {"replace": "changed", "delete": "removed", "insert": "added"}[operation]
        record(f"line {base_start + 2}", False, f"{label}: " + "; ".join(removed + added))

    # Allowed lines, paired in order
    for prefix in arguments.allow:
        old = [(number + 2, base[number + 1]) for number, key in enumerate(keys[0]) if key == prefix]
        current = [(number + 2, new[number + 1]) for number, key in enumerate(keys[1]) if key == prefix]
        if not old and not current:
            record(prefix, False, "no line begins with it")
        elif len(old) == len(current):
            for (number, line), (new_number, new_line) in zip(old, current):
                record(prefix, True, f"line {number}: {line!r} -> line {new_number}: {new_line!r}"
                       if line != new_line else f"line {number} unchanged")

    print(f"{'FAIL' if failed else 'PASS'} sdc_change: {len(failed)} of the checks failed, {len(base)} -> {len(new)} lines"
          + (f" ({', '.join(failed)})" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
