#!/usr/bin/env python3
import re
import sys

import klayout.db as kdb

# IHP SG13G2 GDS layer numbers
LAYER_NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2", 14: "pSD",
               19: "Via1", 29: "Via2", 30: "Metal3", 31: "NWell", 49: "Via3", 50: "Metal4", 66: "Via4",
               67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def notch_box(config_path, width, height):
    shares = dict(re.findall(r"^export (NOTCH_\w+_SHARE) = (\S+)", open(config_path).read(), re.M))
    notch_width = round(float(shares["NOTCH_WIDTH_SHARE"]) * width / 0.48) * 0.48
    notch_height = round(float(shares["NOTCH_HEIGHT_SHARE"]) * height / 3.78) * 3.78
    return (width - notch_width, height - notch_height, width, height)


def inside(rect, notch):
    return min(rect[2], notch[2]) - max(rect[0], notch[0]) > 1e-6 and min(rect[3], notch[3]) - max(rect[1], notch[1]) > 1e-6


def check_lef(lef_path, notch, faults):
    text = open(lef_path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obs:
        faults.append(f"{lef_path}: no SIZE or OBS section")
        return
    layer = None
    polygons = 0
    for line in obs.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if layer == "TopMetal2":
                faults.append(f"LEF obstruction on TopMetal2 {rect}")
            elif inside(rect, notch):
                faults.append(f"LEF obstruction on {layer} in the notch {rect}")
        elif words[0] == "POLYGON" and layer == "OVERLAP":
            points = [float(value) for value in words[1:]]
            expected = [0, 0, notch[2], 0, notch[2], notch[1], notch[0], notch[1], notch[0], notch[3], 0, notch[3]]
            if len(points) != len(expected) or max(abs(a - b) for a, b in zip(points, expected)) > 0.005:
                faults.append(f"LEF OVERLAP polygon is not the L: {points}")
            polygons += 1
        else:
            faults.append(f"LEF obstruction line not read: {line.strip()}")
    if polygons != 1:
        faults.append(f"LEF has {polygons} OVERLAP polygons, not one")
    for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body):
            if inside(tuple(float(value) for value in rect), notch):
                faults.append(f"LEF pin {pin} in the notch")


# The boundary layer holds the die, which is the bounding box of the L. The LEF's
# OVERLAP polygon gives the L itself.
BOUNDARY = (189, 4)


def check_gds(gds_path, notch, faults):
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    box = kdb.DBox(*notch).to_itype(layout.dbu)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        region = kdb.Region(top.begin_shapes_rec_touching(index, box)) & kdb.Region(box)
        region.merge()
        if region.is_empty():
            continue
        name = LAYER_NAMES.get(info.layer, "layer")
        depth = max(min(piece.bbox().right - box.left, piece.bbox().top - box.bottom) for piece in region.each()) * layout.dbu
        faults.append(f"GDS {name} {info}: {region.count()} shapes in the notch, {region.area() * layout.dbu ** 2:.3f} um2, "
                      f"up to {depth:.3f} um past its edges")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_notch.py CONFIG GDS LEF")
    config_path, gds_path, lef_path = sys.argv[1:]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", open(lef_path).read(), re.M)
    if not size:
        sys.exit(f"FAIL: {lef_path} has no SIZE")
    notch = notch_box(config_path, float(size.group(1)), float(size.group(2)))
    faults = []
    check_lef(lef_path, notch, faults)
    check_gds(gds_path, notch, faults)
    print("notch (%.2f, %.2f) to (%.2f, %.2f)" % notch)
    for fault in faults:
        print("  " + fault)
    print("FAIL" if faults else "PASS", f"check_notch: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
