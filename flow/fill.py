#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_notch import notch_box  # noqa: E402
import fill_target  # noqa: E402

# LAYERS
# GDS layer numbers of the kit. Fill goes on datatype 22, and datatype 23 keeps the
# kit's fill out of an area.
FILL, NOFILL, PIN = 22, 23, 2
DIE_BOUNDARY = (189, 4)
PR_BOUNDARY = (189, 0)
EDGE_SEAL = (39, 0)
FRONT_END = {"Activ": 1, "GatPoly": 5}
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
TOP_METAL2 = 134

# SPACINGS
# Fill keeps the kit's fill-to-drawing space from the L's edges as well, so that any
# shape of the SoC on the far side of an edge is at a legal distance from it. Activ and
# GatPoly fill keep 1.1 um from every SRAM, whose layout is not read here, which covers
# the kit's rules to Activ, GatPoly, Cont and NWell.
EDGE_SPACE = {"Activ": 1.1, "GatPoly": 1.1, "Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42,
              "Metal4": 0.42, "Metal5": 0.42, "TopMetal1": 3.0}
CELL_FRONT_END = {(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)}
SRAM_SPACE = {"Activ": 1.1, "GatPoly": 1.1, "Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42}
SRAM_PREFIX = "RM_IHPSG13_1P_"
CELL_PREFIX = "sg13g2_"


def um(layout, value):
    return int(round(value / layout.dbu))


def outline(layout, top, config):
    index = layout.find_layer(*DIE_BOUNDARY)
    if index is None:
        sys.exit("fill: no die boundary on 189/4")
    die = kdb.Region(top.shapes(index)).bbox()
    width, height = die.width() * layout.dbu, die.height() * layout.dbu
    notch = kdb.DBox(*notch_box(config, width, height)).to_itype(layout.dbu)
    return die, kdb.Region(die) - kdb.Region(notch)


def instance_boxes(top, prefix):
    region = kdb.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(prefix):
            region.insert(instance.bbox())
    region.merge()
    return region


def keep_out_ring(layout, die, shape, space):
    return kdb.Region(die.enlarged(um(layout, 20.0), um(layout, 20.0))) - shape.sized(-um(layout, space))


# SCRATCH LAYOUTS
# The kit's fill macros fill the holes of the seal ring layer less each layer's own
# keep-out. A seal ring layer whose hole is the L therefore gives the block's area.
# Activ and GatPoly fill stay off every cell's outline, and the front-end shapes of the
# cells at the edge of the free area go in as well, so that the kit's own spacing rules
# decide how close the fill comes to them.
def scratch_front_end(layout, top, die, shape, path):
    scratch = kdb.Layout()
    scratch.dbu = layout.dbu
    cell = scratch.create_cell(top.name)
    ring = kdb.Region(die.enlarged(um(layout, 10.0), um(layout, 10.0))) - shape
    cell.shapes(scratch.layer(*EDGE_SEAL)).insert(ring)
    cells = instance_boxes(top, CELL_PREFIX)
    srams = instance_boxes(top, SRAM_PREFIX)
    free = (shape - cells - srams.sized(um(layout, SRAM_SPACE["Activ"]))).sized(um(layout, 2.0))
    outlines = kdb.Region()
    outlines.merged_semantics = False
    for instance in top.each_inst():
        if instance.cell.name.startswith(CELL_PREFIX):
            outlines.insert(instance.bbox())
    edge = {polygon.bbox() for polygon in outlines.interacting(free).each()}
    layers = [index for index in layout.layer_indexes()
              if (layout.get_info(index).layer, layout.get_info(index).datatype) in CELL_FRONT_END]
    for instance in top.each_inst():
        if not instance.cell.name.startswith(CELL_PREFIX) or instance.bbox() not in edge:
            continue
        for index in layers:
            info = layout.get_info(index)
            shapes = kdb.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
            cell.shapes(scratch.layer(info.layer, info.datatype)).insert(shapes)
    for name, number in FRONT_END.items():
        keep_out = keep_out_ring(layout, die, shape, EDGE_SPACE[name]) + cells + srams.sized(um(layout, SRAM_SPACE[name]))
        cell.shapes(scratch.layer(number, NOFILL)).insert(keep_out.merged())
    scratch.write(str(path))


def scratch_metal(layout, top, die, shape, listed, path):
    scratch = kdb.Layout()
    scratch.assign(layout)
    cell = scratch.cell(top.name)
    wanted = {number for number in METALS.values()} | {TOP_METAL2}

    # Pin shapes join their layer's drawing, so that fill keeps its space to them too.
    for index in list(scratch.layer_indexes()):
        info = scratch.get_info(index)
        if info.layer in wanted and info.datatype == PIN:
            drawing = scratch.layer(info.layer, 0)
            for each in scratch.each_cell():
                each.shapes(drawing).insert(each.shapes(index))
        if info.layer not in wanted or info.datatype != 0:
            scratch.delete_layer(index)

    # The SRAMs' insides are left out, as their area keeps fill out on their own layers.
    for each in scratch.each_cell():
        if each.name.startswith(SRAM_PREFIX):
            each.clear()
    ring = kdb.Region(die.enlarged(um(layout, 10.0), um(layout, 10.0))) - shape
    cell.shapes(scratch.layer(*EDGE_SEAL)).insert(ring)
    srams = instance_boxes(top, SRAM_PREFIX)
    for name, number in METALS.items():
        keep_out = keep_out_ring(layout, die, shape, EDGE_SPACE[name])
        if name in SRAM_SPACE:
            keep_out += srams.sized(um(layout, SRAM_SPACE[name]))
        if name in fill_target.METAL_ORDER:
            keep_out += fill_target.listed_keep_out(layout, listed, name, ("clock", "slack"),
                                                    fill_target.LISTED_SPACE, fill_target.LISTED_ABOVE_BELOW)
        cell.shapes(scratch.layer(number, NOFILL)).insert(keep_out.merged())
    cell.shapes(scratch.layer(TOP_METAL2, NOFILL)).insert(kdb.Box(die.enlarged(um(layout, 20.0), um(layout, 20.0))))
    scratch.write(str(path))


def kit_fill(scratch, filled, switches, log):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.tech" / "klayout"
    environment = dict(os.environ, PDK_ROOT=pdk_root, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(kit / "tech" / "scripts" / "filler.py"),
               "-rd", f"output_file={filled}"]
    for switch in switches:
        command += ["-rd", switch]
    command.append(str(scratch))
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not Path(filled).exists():
        sys.exit(f"fill: the kit's filler failed on {scratch}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--shapes", required=True, help="metal fill rectangles for the timing estimate")
    parser.add_argument("--work", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="segments of the nets that fill keeps away from")
    parser.add_argument("--base", help="filled GDS of the base revision, whose fill the unchanged layers keep")
    parser.add_argument("--changed", default="", help="layers that a metal-only change redraws, comma-separated")
    arguments = parser.parse_args()
    changed = set(arguments.changed.split(",")) - {""}
    if arguments.base and not changed <= set(METALS):
        sys.exit(f"fill: --changed names layers that are no metals: {sorted(changed - set(METALS))}")

    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    die, shape = outline(layout, top, arguments.config)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    listed = fill_target.listed_regions(layout, arguments.nets)
    scratch_metal(layout, top, die, shape, listed, work / "metal.gds")
    kit_fill(work / "metal.gds", work / "metal_filled.gds", ["no_activ"], work / "metal.log")
    sources = [(work / "metal_filled.gds", METALS)]
    if arguments.base:
        kept = {name: number for name, number in list(FRONT_END.items()) + list(METALS.items()) if name not in changed}
        sources = [(work / "metal_filled.gds", {name: METALS[name] for name in sorted(changed)}),
                   (Path(arguments.base), kept)]
    else:
        scratch_front_end(layout, top, die, shape, work / "front_end.gds")
        kit_fill(work / "front_end.gds", work / "front_end_filled.gds", ["no_metal", "no_topmetal"], work / "front_end.log")
        sources.insert(0, (work / "front_end_filled.gds", FRONT_END))

    # MERGE
    # The fill shapes go flat into the design's top cell on the fill datatype. After a
    # metal-only change the base's fill stays on every layer that the change leaves.
    counts = {}
    for source, names in sources:
        filled = kdb.Layout()
        filled.read(str(source))
        filled_top = filled.cell(top.name)
        for name, number in names.items():
            index = filled.find_layer(number, FILL)
            region = kdb.Region(filled_top.begin_shapes_rec(index)) if index is not None else kdb.Region()
            top.shapes(layout.layer(number, FILL)).insert(region)
            counts[name] = [region.count(), region.area() * layout.dbu ** 2, 0, 0.0]
        index = filled.find_layer(TOP_METAL2, FILL)
        if index is not None and not kdb.Region(filled_top.begin_shapes_rec(index)).is_empty():
            sys.exit("fill: TopMetal2 fill found")

    # FILL TO THE TARGET
    # Our own rectangles go where the kit's fixed squares left room, up to each tile's
    # target, with the wider space kept from the listed nets.
    srams = instance_boxes(top, SRAM_PREFIX)
    report = []
    added = {}
    for name in fill_target.METAL_ORDER:
        if arguments.base and name not in changed:
            continue
        keep_out = keep_out_ring(layout, die, shape, EDGE_SPACE[name])
        if name in SRAM_SPACE:
            keep_out += srams.sized(um(layout, SRAM_SPACE[name]))
        added[name] = fill_target.fill_metal(layout, top, shape, keep_out, METALS[name], listed, name, report)
    if not arguments.base:
        keep_out = keep_out_ring(layout, die, shape, EDGE_SPACE["Activ"]) + instance_boxes(top, CELL_PREFIX)
        keep_out += srams.sized(um(layout, SRAM_SPACE["Activ"]))
        added["Activ"] = fill_target.fill_activ(layout, top, shape, keep_out, report)
    for name, boxes in added.items():
        number = METALS.get(name, FRONT_END.get(name))
        for box in boxes:
            top.shapes(layout.layer(number, FILL)).insert(box)
        counts[name][2] = len(boxes)
        counts[name][3] = sum(box.area() for box in boxes) * layout.dbu ** 2
    for name, first, second, third, short in report:
        print(f"fill: {name:10s} own shapes {first} at the listed nets' space, {second} closer in "
              f"{short} windows under the window target, {third} closer for the global target")

    # CHECKS AND TIMING SHAPES
    rectangles = open(arguments.shapes, "w")
    for name, number in list(FRONT_END.items()) + list(METALS.items()):
        region = kdb.Region(top.shapes(layout.layer(number, FILL)))
        stray = region - shape
        if not stray.is_empty():
            sys.exit(f"fill: {stray.count()} {name} fill shapes outside the L")
        if name in METALS:
            for polygon in region.each():
                box = polygon.bbox()
                rectangles.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
    rectangles.close()

    # The L as the place-and-route boundary, which the kit's density rules take as the
    # chip area.
    top.shapes(layout.layer(*PR_BOUNDARY)).insert(shape)
    layout.write(arguments.out)

    area = shape.area() * layout.dbu ** 2
    print(f"fill: L of {area:.0f} um2")
    print(f"fill: {'layer':10s} {'kit shapes':>10s} {'kit um2':>10s} {'own shapes':>10s} {'own um2':>10s} {'of the L':>8s}")
    for name, (count, fill_area, own, own_area) in counts.items():
        print(f"fill: {name:10s} {count:10d} {fill_area:10.0f} {own:10d} {own_area:10.0f} "
              f"{100 * (fill_area + own_area) / area:7.1f}%")
    if any(count == 0 for count, _, _, _ in counts.values()):
        sys.exit("fill: a layer got no fill from the kit")


if __name__ == "__main__":
    main()
