#!/usr/bin/env python3
"""Free space for the build before CI starts.

CI builds six layouts at full size (1.0, 1.1, 1.2, 2.0, 2.1 and 3.0) and keeps their databases, about 16 GB in
run ci-4. A full disk stops a step many minutes in with "No space left on device", so CI first checks that the
file system holding the build folder has the space, and fails at once with the figures if not.
"""

import argparse
import os
import shutil
import sys


def existing_parent(path):
    """The path itself, through any link, or its nearest parent that exists."""
    path = os.path.realpath(path)
    while not os.path.exists(path):
        parent = os.path.dirname(path)
        if parent == path:
            break
        path = parent
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("path", help="the build folder (it need not exist yet)")
    parser.add_argument("--need-gb", type=float, required=True, help="free space needed, in GB (10^9 bytes)")
    arguments = parser.parse_args()

    where = existing_parent(arguments.path)
    try:
        usage = shutil.disk_usage(where)
    except OSError as error:
        print(f"FAIL disk: can't read the free space of {where}: {error}")
        return 1
    free_gb = usage.free / 1e9
    line = f"{free_gb:.1f} GB free on the file system of {where} ({arguments.path}), {arguments.need_gb:.1f} GB needed"
    if free_gb < arguments.need_gb:
        print(f"FAIL disk: {line}")
        return 1
    print(f"PASS disk: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
