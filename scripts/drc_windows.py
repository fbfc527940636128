#!/usr/bin/env python3
"""Which of the die's DRC windows each sign-off drc draw checked, and how much of the die the draws cover.

Each draw leaves the clipped GDS of its windows in its drc folder. A window's place is the box of its
shapes on every layer but the outline, mapped onto the grid of windows (25 x 16 for 400 on this die)."""
import argparse
import glob
import os
import sys

import klayout.db as kdb


def window_boxes(folder):
    """The window of each clipped GDS: a cell or wire that crosses the window's edge is kept whole, so
    the narrowest box over the layers, in each direction, is the nearest to the window."""
    boxes = []
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda p: int(p.split("window")[-1][:-4]))
    if not paths:
        raise SystemExit(f"drc_windows: no window GDS in {folder}")
    die = None
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        narrowest_x = None
        narrowest_y = None
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty() or box == die:
                continue
            if narrowest_x is None or box.width() < narrowest_x.width():
                narrowest_x = box
            if narrowest_y is None or box.height() < narrowest_y.height():
                narrowest_y = box
        if narrowest_x is None:
            raise SystemExit(f"drc_windows: {path} holds no shapes")
        boxes.append((os.path.basename(path), kdb.DBox(narrowest_x.left, narrowest_y.bottom, narrowest_x.right,
                                                        narrowest_y.top)))
    return die, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER, the drc folder of each sign-off run")
    parser.add_argument("--columns", type=int, default=25, help="windows from west to east")
    parser.add_argument("--rows", type=int, default=16, help="windows from south to north")
    parser.add_argument("--mark", help="a file of grid places (column row) to count, such as an ECO's windows")
    arguments = parser.parse_args()

    covered = {}
    lines = []
    for draw in arguments.draws:
        name, folder = draw.split("=", 1)
        die, boxes = window_boxes(folder)
        width = die.width() / arguments.columns
        height = die.height() / arguments.rows
        # Each window goes to the free place of the grid that its box overlaps most. A window that is
        # mostly macro holds few shapes, and its box can reach into a neighbour's place, so the windows
        # with the clearest choice go first.
        choices = []
        for file_name, box in boxes:
            scores = []
            for column in range(arguments.columns):
                for row in range(arguments.rows):
                    place = kdb.DBox(die.left + column * width, die.bottom + row * height,
                                     die.left + (column + 1) * width, die.bottom + (row + 1) * height)
                    overlap = box & place
                    if not overlap.empty() and overlap.area() > 0:
                        scores.append((overlap.area() / box.area(), (column, row)))
            if not scores:
                print(f"drc_windows: {name}: {file_name} lies on no place of the grid", file=sys.stderr)
                return 1
            scores.sort(reverse=True)
            choices.append((scores[0][0], file_name, scores))
        cells = set()
        uncertain = 0
        boxes_by_name = dict(boxes)
        for clarity, file_name, scores in sorted(choices, reverse=True):
            free = [place for score, place in scores if place not in cells]
            if not free:
                # A window with almost no shapes of its own (mostly macro) whose box lies on taken places
                # goes to the nearest free place, and is counted as uncertain.
                box = boxes_by_name[file_name]
                centre = box.center()
                free = sorted(((centre.x - die.left - (column + 0.5) * width) ** 2
                               + (centre.y - die.bottom - (row + 0.5) * height) ** 2, (column, row))
                              for column in range(arguments.columns) for row in range(arguments.rows)
                              if (column, row) not in cells)
                free = [place for distance, place in free]
                uncertain += 1
            cells.add(free[0])
        new = cells - set(covered)
        for cell in cells:
            covered[cell] = covered.get(cell, 0) + 1
        lines.append(f"{name}: {len(boxes)} windows, {len(cells)} distinct, {len(new)} not drawn before, "
                     f"{len(covered)} of {arguments.columns * arguments.rows} covered so far"
                     + (f", {uncertain} placed by the nearest free place" if uncertain else ""))
    print("\n".join(lines))
    print(f"covered {len(covered)} of {arguments.columns * arguments.rows} windows ({100.0 * len(covered) / (arguments.columns * arguments.rows):.0f}%)")
    marked = set()
    if arguments.mark:
        with open(arguments.mark) as stream:
            marked = {tuple(int(n) for n in line.split()) for line in stream if line.strip() and line[0] != "#"}
        if not marked:
            print(f"drc_windows: {arguments.mark} names no window", file=sys.stderr)
            return 1
        print(f"marked windows checked: {len(marked & set(covered))} of {len(marked)}")
        unchecked = sorted(marked - set(covered), key=lambda place: (-place[1], place[0]))
        if unchecked:
            width = die.width() / arguments.columns
            height = die.height() / arguments.rows
            print("marked windows unchecked (column row: x from-to, y from-to in um):")
            for column, row in unchecked:
                print(f"  {column:2d} {row:2d}: x {die.left + column * width:7.2f}-{die.left + (column + 1) * width:7.2f},"
                      f" y {die.bottom + row * height:7.2f}-{die.bottom + (row + 1) * height:7.2f}")
    print("map, north at the top (digit: draws that checked the window, '.': none"
          + (", m and M: a marked window unchecked and checked)" if marked else ")"))
    for row in reversed(range(arguments.rows)):
        print("".join(("M" if (column, row) in marked else str(min(9, covered.get((column, row), 0))))
                      if (column, row) in covered else ("m" if (column, row) in marked else ".")
                      for column in range(arguments.columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
