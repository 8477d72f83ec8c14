#!/usr/bin/env python3
# TopMetal2 spacing test layouts

import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def box(cell, layer, left, bottom, width, height):
    cell.shapes(layer).insert(db.DBox(left, bottom, left + width, bottom + height))


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("scp_top")
    return layout, top, layout.layer(*TOPMETAL2)


# Lines that keep the rule
def compliant_pairs(top, layer):
    # Wide lines 5 um apart
    box(top, layer, 100, 0, 6, 60)
    box(top, layer, 111, 0, 6, 60)

    # Lines of 4.9 um are not wide, so 3 um is legal
    box(top, layer, 200, 0, 4.9, 60)
    box(top, layer, 207.9, 0, 4.9, 60)

    # Parallel run of exactly 50 um
    box(top, layer, 300, 0, 6, 50)
    box(top, layer, 310, 0, 6, 50)

    # Staggered lines that overlap by 45 um
    box(top, layer, 400, 0, 6, 60)
    box(top, layer, 410, 15, 6, 60)


# Lines that break the rule
def violating_pairs(layout, top, layer):
    # Wide lines 4 um apart over 60 um, one of them in a lane cell and
    # the other drawn as two abutting halves
    lane = layout.create_cell("scp_lane")
    box(lane, layer, 10, 0, 6, 60)
    top.insert(db.DCellInstArray(lane.cell_index(), db.DTrans(db.DVector(-10, 0))))
    box(top, layer, 10, 0, 3, 60)
    box(top, layer, 13, 0, 3, 60)

    # Parallel run of 50.005 um, one grid step over the limit
    box(top, layer, 500, 0, 6, 50.005)
    box(top, layer, 510, 0, 6, 50.005)

    # Narrow neighbour 4 um away for 30 um and 4.5 um away for 30 um
    box(top, layer, 600, 0, 6, 60)
    box(top, layer, 610, 0, 2, 30)
    box(top, layer, 610.5, 30, 2, 30)


# Full die grid that keeps the rule, for run time
def die_grid(top, layer):
    width, height = 2960.16, 1481.76
    for index in range(int((width - 40) / 20)):
        box(top, layer, 20 + 20 * index, 10, 10, height - 20)
    box(top, layer, 0, 0, width, 10)
    box(top, layer, 0, height - 10, width, 10)


def write(layout, folder, name):
    path = os.path.join(folder, name)
    layout.write(path)
    print(f"wrote {path}")


def main():
    if len(sys.argv) != 2:
        print("usage: tm2_spacing_bad.py OUTPUT_FOLDER")
        return 2
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    layout, top, layer = new_layout()
    compliant_pairs(top, layer)
    violating_pairs(layout, top, layer)
    write(layout, folder, "tm2_spacing_bad.gds")

    layout, top, layer = new_layout()
    compliant_pairs(top, layer)
    write(layout, folder, "tm2_spacing_good.gds")

    layout, top, layer = new_layout()
    die_grid(top, layer)
    write(layout, folder, "tm2_spacing_die.gds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
