#!/usr/bin/env python3
import sys

import klayout.db as kdb

# Each layer counts its drawing, pin and filler datatypes (Activ its mask as well), as
# the kit's density rules do, over the L on prBoundary and in 800 um windows on a
# 400 um step, with one more row and column ending on the die's top and right edges.
LAYERS = {"Activ": (1, (0, 2, 20, 22)), "GatPoly": (5, (0, 2, 22)), "Metal1": (8, (0, 2, 22)),
          "Metal2": (10, (0, 2, 22)), "Metal3": (30, (0, 2, 22)), "Metal4": (50, (0, 2, 22)),
          "Metal5": (67, (0, 2, 22)), "TopMetal1": (126, (0, 2, 22))}
WINDOW, STEP = 800.0, 400.0


def starts(low, high):
    values = []
    position = low
    while position + WINDOW <= high + 1e-6:
        values.append(position)
        position += STEP
    if not values or values[-1] + WINDOW < high - 1e-6:
        values.append(max(low, high - WINDOW))
    return values


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: density_table.py FILLED_GDS")
    layout = kdb.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    index = layout.find_layer(189, 0)
    if index is None:
        sys.exit("density_table: no prBoundary (189/0) in the GDS")
    outline = kdb.Region(top.shapes(index)).merged()
    box = outline.bbox()
    dbu = layout.dbu
    windows = []
    for x in starts(box.left * dbu, box.right * dbu):
        for y in starts(box.bottom * dbu, box.top * dbu):
            area = outline & kdb.Region(kdb.DBox(x, y, x + WINDOW, y + WINDOW).to_itype(dbu))
            if not area.is_empty():
                windows.append(((x, y), area))
    print(f"{sys.argv[1]}: L of {outline.area() * dbu ** 2:.0f} um2, {len(windows)} windows")
    print(f"{'layer':10} {'over the L':>10} {'lowest window':>14} {'at':>14} {'highest window':>15}")
    for name, (number, datatypes) in LAYERS.items():
        shapes = kdb.Region()
        for datatype in datatypes:
            found = layout.find_layer(number, datatype)
            if found is not None:
                shapes.insert(kdb.Region(top.begin_shapes_rec(found)))
        shapes.merge()
        shapes &= outline
        ratios = [((shapes & area).area() / area.area(), origin) for origin, area in windows]
        low, high = min(ratios), max(ratios)
        print(f"{name:10} {100 * shapes.area() / outline.area():9.1f}% {100 * low[0]:13.1f}% "
              f"{'(%.0f, %.0f)' % low[1]:>14} {100 * high[0]:14.1f}%", flush=True)


if __name__ == "__main__":
    main()
