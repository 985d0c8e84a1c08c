#!/usr/bin/env python3
import sys

import klayout.db as kdb

from fill_target import FLAT_MACROS, SRAM_PREFIX, macro_share

# Each layer counts its drawing, pin and filler datatypes (Activ its mask as well), as
# the kit's density rules do, over the L on prBoundary and in 800 um windows on a
# 400 um step, with one more row and column ending on the die's top and right edges.
# The second figure is the kit's window minimum, where the layer has one. The SRAMs'
# own layouts are counted by each macro's share of its box, taken once from its cell, and
# the block's shapes apart from them. Where a window cuts a macro, the macro's share is
# taken as even over its box, so such windows are an estimate; the kit's rules in
# make density give the exact figure. On Metal4 the grid's via pads sit on the macros'
# supply pins, so there the macros' shapes are taken flat and merged with the block's.
LAYERS = {"Activ": (1, (0, 2, 20, 22), 25.0), "GatPoly": (5, (0, 2, 22), None),
          "Metal1": (8, (0, 2, 22), 25.0), "Metal2": (10, (0, 2, 22), 25.0), "Metal3": (30, (0, 2, 22), 25.0),
          "Metal4": (50, (0, 2, 22), 25.0), "Metal5": (67, (0, 2, 22), 25.0), "TopMetal1": (126, (0, 2, 22), None)}
WINDOW, STEP = 800.0, 400.0
PIXEL = 50.0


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
        sys.exit("usage: density_table.py GDS_WITH_PRBOUNDARY")
    layout = kdb.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    index = layout.find_layer(189, 0)
    if index is None:
        sys.exit("density_table: no prBoundary (189/0) in the GDS")
    outline = kdb.Region(top.shapes(index)).merged()
    box = outline.bbox()
    dbu = layout.dbu
    srams = kdb.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(SRAM_PREFIX):
            srams.insert(instance.bbox())
    srams = srams.merged() & outline
    logic = outline - srams
    if srams.is_empty():
        sys.exit("density_table: no SRAM in the top cell")

    windows = []
    for x in starts(box.left * dbu, box.right * dbu):
        for y in starts(box.bottom * dbu, box.top * dbu):
            square = kdb.DBox(x, y, x + WINDOW, y + WINDOW).to_itype(dbu)
            inside = outline.area(square)
            if inside:
                windows.append(((x, y), square, inside))
    print(f"{sys.argv[1]}: L of {outline.area() * dbu ** 2:.0f} um2, SRAMs {100 * srams.area() / outline.area():.1f}% "
          f"of it, {len(windows)} windows, {sum(1 for window in windows if window[2] < window[1].area())} across the notch")

    # Windows at every 50 um step as well, which is where an SoC's own window grid can
    # fall, from 50 um pixels.
    pixel = int(round(PIXEL / dbu))
    span = int(round(WINDOW / PIXEL))
    columns, rows = -(-box.width() // pixel), -(-box.height() // pixel)

    def raster(region):
        step = kdb.Vector(pixel, pixel)
        return region.rasterize(kdb.Point(box.left, box.bottom), step, step, columns, rows)

    inside_pixels = raster(outline)

    def lowest_any(pixels):
        lowest = 1.0
        for row in range(max(rows - span, 0) + 1):
            for column in range(max(columns - span, 0) + 1):
                inside = covered = 0.0
                for each in range(row, min(row + span, rows)):
                    inside += sum(inside_pixels[each][column:column + span])
                    covered += sum(pixels[each][column:column + span])
                if inside > 0:
                    lowest = min(lowest, covered / inside)
        return lowest

    ratios = {}
    print(f"{'layer':10} {'over the L':>10} {'SRAMs':>7} {'logic':>7} {'lowest window':>14} {'at':>14} "
          f"{'highest window':>15} {'lowest at any 50 um step':>25}")
    macros = [instance for instance in top.each_inst() if instance.cell.name.startswith(SRAM_PREFIX)]
    skipped = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(SRAM_PREFIX)]
    store = kdb.DeepShapeStore()
    for name, (number, datatypes, _) in LAYERS.items():
        shapes = kdb.Region()
        share = {}
        for datatype in datatypes:
            found = layout.find_layer(number, datatype)
            if found is not None:
                flat = top.begin_shapes_rec(found)
                if number not in FLAT_MACROS:
                    flat.unselect_cells(skipped)
                shapes.insert(kdb.Region(flat))
        shapes.merge()
        shapes &= outline
        for instance in macros:
            cell = instance.cell
            if number in FLAT_MACROS:
                share[cell.name] = 0.0
            elif cell.name not in share:
                share[cell.name] = macro_share(layout, cell, number, datatypes, store)

        def covered(square):
            total = shapes.area(square)
            for instance in macros:
                total += share[instance.cell.name] * kdb.Region(instance.bbox()).area(square)
            return total

        ratios[name] = [covered(square) / inside for _, square, inside in windows]
        low = min(range(len(windows)), key=ratios[name].__getitem__)
        on_srams = (shapes & srams).area() + sum(share[each.cell.name] * each.bbox().area() for each in macros)
        pixels = raster(shapes)
        for instance in macros:
            part = raster(kdb.Region(instance.bbox()) & outline)
            pixels = [[value + share[instance.cell.name] * extra for value, extra in zip(line, more)]
                      for line, more in zip(pixels, part)]
        print(f"{name:10} {100 * covered(box) / outline.area():9.1f}% "
              f"{100 * on_srams / srams.area():6.1f}% {100 * (shapes & logic).area() / logic.area():6.1f}% "
              f"{100 * ratios[name][low]:13.1f}% {'(%.0f, %.0f)' % windows[low][0]:>14} "
              f"{100 * max(ratios[name]):14.1f}% {100 * lowest_any(pixels):24.1f}%", flush=True)

    # WINDOWS
    # Each window's part inside the L, with a star where a layer is under its minimum.
    print()
    print(f"{'window':>12} {'notch':>5} {'inside':>7} " + " ".join(f"{name:>9}" for name in LAYERS))
    under = 0
    for position, (origin, square, inside) in enumerate(windows):
        cells = []
        for name, (_, _, minimum) in LAYERS.items():
            ratio = 100 * ratios[name][position]
            short = minimum is not None and ratio < minimum
            under += short
            cells.append(f"{ratio:8.1f}{'*' if short else ' '}")
        print(f"{'(%.0f, %.0f)' % origin:>12} {'yes' if inside < square.area() else 'no':>5} "
              f"{100 * inside / square.area():6.1f}% " + " ".join(cells))
    print(f"density_table: {under} layer windows under their minimum inside the L")


if __name__ == "__main__":
    main()
