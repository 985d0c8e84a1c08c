import os
import re

import pya

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
LEF_FILES = [os.path.join(PLATFORM, "sg13g2_stdcell.lef")] + [
    os.path.join(SRAM, f"RM_IHPSG13_1P_{macro}_c2_bm_bist.lef") for macro in ("512x32", "64x64", "256x48", "256x16")]
MACRO_PREFIX = "RM_IHPSG13_"

# Interface groups by port name, tried in this order
GROUPS = (
    ("PES 0", r"pes0_"),
    ("PES 1", r"pes1_"),
    ("Correction lookup", r"cor_"),
    ("Formatter", r"fmt_"),
    ("AHB, irq", r"(h|irq$)"),
    ("clk, rst_n, scan", r"(clk$|rst_n$|scan_|test_mode$)"),
)

# Sizes in um
TEXT_HEIGHT = 34.0
TICK = 14.0
GAP = 12.0
BIN = 40.0
DENSITY_STEPS = (0.3, 0.5, 0.7)
SCALE_BAR = 200.0
SPARE_MARK = 26.0
WIRE_WIDTH = 5.0

# Colours, lowest first
STYLE = (
    ("core", 0xf4f4ee, None),
    ("density0", 0xe3efd9, None),
    ("density1", 0xc9e2b6, None),
    ("density2", 0xa9d08d, None),
    ("density3", 0x86bb63, None),
    ("macro", 0x4a5d8f, 0x27345a),
    ("outline", None, 0x303030),
    ("swatch", None, 0x9a9a9a),
    ("pin", 0xd9480f, None),
    ("spare", 0xc2188b, 0x6a0d4c),
    ("wire", 0xf5a300, None),
    ("used", 0xf5a300, 0x7a4f00),
    ("note", 0x707070, None),
    ("macro_label", 0xffffff, None),
    ("label", 0x1e1e1e, None),
)


# DEF AND LEF
def read_sizes():
    sizes = {}
    for path in LEF_FILES:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    """Die, components, signal pins and hard placement blockages, in um. Reading stops at the nets."""
    die, components, pins, blockages = [], [], [], []
    section, statement, units = None, "", 1000.0
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                break
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section, statement = words[0], ""
            elif words[0] == "END":
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                fields = statement.split()
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if section == "COMPONENTS" and place:
                    components.append((fields[1], fields[2], int(place.group(1)) / units,
                                       int(place.group(2)) / units, place.group(3)))
                elif section == "PINS" and place and not re.search(r"\+ USE (POWER|GROUND)", statement):
                    pins.append((fields[1], int(place.group(1)) / units, int(place.group(2)) / units))
                elif section == "BLOCKAGES" and fields[1] == "PLACEMENT" and not {"+ SOFT", "+ PARTIAL"} & set(
                        re.findall(r"\+ \w+", statement)):
                    corners = [int(value) / units for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
                    blockages.append(pya.DBox(*corners[:4]))
                statement = ""
    if not die or not components or not pins:
        raise RuntimeError(f"picture: no die area, components or pins in {path}")
    return die, components, pins, blockages


def read_wires(path, names):
    """Segments of the named nets' routing, in um, as pairs of points."""
    segments = []
    units, inside, name = 1000.0, False, None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            if words[0] == "NETS":
                inside = True
                continue
            if not inside:
                continue
            if words[0] == "END":
                break
            if words[0] == "-":
                name = words[1]
            if name not in names or "RECT" in words:
                continue
            last = [None, None]
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line):
                last = [last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units]
                points.append(tuple(last))
            segments += list(zip(points, points[1:]))
    return segments


def macro_name(instance):
    """u_wedge0.u_acc.u_macro gives ACC0, u_banks.u_buf3.u_macro gives BUF3."""
    parts = instance.split(".")[:-1]
    name = re.sub(r"^u_", "", parts[-1])
    if not name[-1].isdigit() and len(parts) > 1:
        name += re.sub(r"\D", "", parts[-2])
    return name.upper()


# PICTURE LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for number, (name, _, _) in enumerate(STYLE, 1)}


def add(name, shape):
    top.shapes(layers[name]).insert(shape)


generator = pya.TextGenerator.default_generator()
glyph_height = generator.text("H", layout.dbu, 1.0).bbox().height() * layout.dbu


def text(layer, string, x, y, align_x, align_y):
    """Places text as polygons, so that it scales with the picture, and returns its box."""
    region = generator.text(string, layout.dbu, TEXT_HEIGHT / glyph_height)
    box = region.bbox().to_dtype(layout.dbu)
    dx = {"left": 0.0, "centre": -box.width() / 2, "right": -box.width()}[align_x]
    dy = {"bottom": 0.0, "centre": -TEXT_HEIGHT / 2, "top": -TEXT_HEIGHT}[align_y]
    shift = pya.DTrans(pya.DVector(x + dx - box.left, y + dy - box.bottom))
    add(layer, region.transformed(shift.to_itype(layout.dbu)))
    return box.transformed(shift)


def itype(shape):
    return shape.to_itype(layout.dbu)


sizes = read_sizes()
die, components, pins, blockages = read_def(def_file)  # noqa: F821 (given by -rd)

# OUTLINE
# The die is the L's bounding box. The notch is the hard placement blockage that holds
# one of the die's corners.
die_box = pya.DBox()
for point in die:
    die_box += pya.DPoint(*point)
die_shape = pya.DPolygon([pya.DPoint(*point) for point in die]) if len(die) > 2 else pya.DPolygon(die_box)
corners = (die_box.p1, die_box.p2, pya.DPoint(die_box.left, die_box.top), pya.DPoint(die_box.right, die_box.bottom))
notches = [box for box in blockages if any(box.contains(corner) for corner in corners)]
outline = pya.Region(itype(die_shape)) - pya.Region([itype(box) for box in notches])
outline_polygons = [polygon.to_dtype(layout.dbu) for polygon in outline.each()]
add("core", outline)
add("outline", outline)

# MACROS
macro_boxes = []
for name, master, x, y, orient in components:
    if not master.startswith(MACRO_PREFIX):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    macro_boxes.append(box)
    add("macro", itype(box))
    text("macro_label", macro_name(name), box.center().x, box.center().y, "centre", "centre")

# CELL DENSITY
# The cells' area over the free area of each bin, fillers left out.
columns = int(die_box.width() // BIN) + 1
rows = int(die_box.height() // BIN) + 1
cell_area = [[0.0] * columns for _ in range(rows)]
for name, master, x, y, orient in components:
    if master.startswith(MACRO_PREFIX) or master.startswith("sg13g2_fill") or master not in sizes:
        continue
    width, height = sizes[master]
    column = int((x + width / 2 - die_box.left) // BIN)
    row = int((y + height / 2 - die_box.bottom) // BIN)
    cell_area[row][column] += width * height
free = outline - pya.Region([itype(box) for box in macro_boxes])
steps = [pya.Region() for _ in range(len(DENSITY_STEPS) + 1)]
for row in range(rows):
    for column in range(columns):
        bin_box = pya.DBox(die_box.left + column * BIN, die_box.bottom + row * BIN,
                           die_box.left + (column + 1) * BIN, die_box.bottom + (row + 1) * BIN)
        room = free & pya.Region(itype(bin_box))
        room_area = room.area() * layout.dbu ** 2
        if room_area < 0.3 * BIN * BIN:
            continue
        density = cell_area[row][column] / room_area
        steps[sum(density > step for step in DENSITY_STEPS)] += room
for index, region in enumerate(steps):
    add(f"density{index}", region.merged())

# SPARE CLUSTERS
# A square at the middle of each cluster's cells.
clusters = {}
for name, master, x, y, orient in components:
    cluster = re.match(r"spare_(\d+)_", name)
    if cluster and master in sizes:
        width, height = sizes[master]
        clusters.setdefault(cluster[1], pya.DBox())
        clusters[cluster[1]] += pya.DBox(x, y, x + width, y + height)
# After a metal-only change (-rd changes=FILE, its change list) the clusters that it
# used and the wiring of its nets are drawn apart.
used, new_nets = set(), set()
if globals().get("changes"):
    for row in open(changes).read().split("\n")[1:]:  # noqa: F821 (given by -rd)
        fields = row.split("\t")
        if len(fields) == 5 and fields[0] == "use":
            used.add(re.sub(r"^spare_", "", fields[1]))
        elif len(fields) == 5 and fields[0] in ("create", "join") and fields[3]:
            new_nets.add(fields[3])
for index, box in clusters.items():
    centre = box.center()
    add("used" if index in used else "spare", itype(pya.DBox(centre.x - SPARE_MARK / 2, centre.y - SPARE_MARK / 2,
                                                           centre.x + SPARE_MARK / 2, centre.y + SPARE_MARK / 2)))
wire_count = 0
if new_nets:
    for (x1, y1), (x2, y2) in read_wires(def_file, {name for name in new_nets if name.startswith("eco_sat_")}):  # noqa: F821
        add("wire", itype(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y2)], WIRE_WIDTH)))
        wire_count += 1

# PINS
# A tick for each pin, pointing out of the core from the nearest edge, and one label
# for each interface group on each edge.
edges = [edge for polygon in outline_polygons for edge in polygon.each_edge()]
groups = {}
for name, x, y in pins:
    label = next((label for label, pattern in GROUPS if re.match(pattern, name)), None)
    if label is None:
        raise RuntimeError(f"picture: pin {name} is in no interface group")
    point = pya.DPoint(x, y)
    edge = min(edges, key=lambda edge: edge.distance_abs(point))
    along = edge.d() * (1.0 / edge.length())
    normal = pya.DVector(along.y, -along.x)
    if any(polygon.inside(point + normal * 2.0) for polygon in outline_polygons):
        normal = -normal
    foot = edge.p1 + along * along.sprod(point - edge.p1)
    side = (round(normal.x), round(normal.y))
    groups.setdefault((label, side), []).append(foot)
    add("pin", itype(pya.DBox(foot - along * 0.6, foot + along * 0.6 + normal * TICK)))

label_boxes = []
anchors = {(1, 0): ("left", "centre"), (-1, 0): ("right", "centre"), (0, 1): ("centre", "bottom"),
           (0, -1): ("centre", "top")}
for (label, side), feet in groups.items():
    span = pya.DBox()
    for foot in feet:
        span += foot
    reach = TICK + GAP
    label_boxes.append(text("label", label, span.center().x + side[0] * reach, span.center().y + side[1] * reach,
                            *anchors[side]))

# NOTCH, LEGEND AND SCALE BAR
for box in notches:
    notch = box & die_box
    text("note", "notch", notch.center().x, notch.center().y, "centre", "centre")

x = die_box.left
legend_y = die_box.top + GAP + TEXT_HEIGHT / 2
box = text("note", "cell density", x, legend_y, "left", "centre")
label_boxes.append(box)
bounds = (0,) + tuple(round(100 * step) for step in DENSITY_STEPS) + (100,)
for index in range(len(bounds) - 1):
    x = box.right + 3 * GAP
    swatch = itype(pya.DBox(x, legend_y - TEXT_HEIGHT / 2, x + TEXT_HEIGHT, legend_y + TEXT_HEIGHT / 2))
    add(f"density{index}", swatch)
    add("swatch", swatch)
    box = text("note", f"{bounds[index]}-{bounds[index + 1]}%", x + TEXT_HEIGHT + GAP, legend_y, "left", "centre")
    label_boxes.append(box)


def cluster_mark(layer, label, after):
    """A cluster's square and its label in the legend, right of the box after."""
    x = after.right + 4 * GAP
    add(layer, itype(pya.DBox(x + (TEXT_HEIGHT - SPARE_MARK) / 2, legend_y - SPARE_MARK / 2,
                              x + (TEXT_HEIGHT + SPARE_MARK) / 2, legend_y + SPARE_MARK / 2)))
    mark = text("note", label, x + TEXT_HEIGHT + GAP, legend_y, "left", "centre")
    label_boxes.append(mark)
    return mark


if clusters:
    box = cluster_mark("spare", f"spare cluster ({len(clusters) - len(used)})", box)
if used:
    box = cluster_mark("used", f"used by the change ({len(used)}), new wires", box)

bar_y = die_box.bottom - TICK - GAP - TEXT_HEIGHT / 2
add("note", itype(pya.DBox(die_box.left, bar_y - 3.0, die_box.left + SCALE_BAR, bar_y + 3.0)))
label_boxes.append(text("note", f"{SCALE_BAR:.0f} um", die_box.left + SCALE_BAR + GAP, bar_y, "left", "centre"))

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for number, (name, fill, frame) in enumerate(STYLE, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.dither_pattern = 0 if fill is not None else 1
    properties.fill_color = fill if fill is not None else 0
    properties.frame_color = frame if frame is not None else fill
    properties.width = 2 if name == "outline" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

picture = die_box
for box in label_boxes:
    picture += box
picture = picture.enlarged(pya.DVector(2 * GAP, 2 * GAP))
width, height = (int(value) for value in globals().get("size", "900x620").split("x"))
scale = max(picture.width() / width, picture.height() / height)
view.zoom_box(picture)
view.save_image(png, round(picture.width() / scale), round(picture.height() / scale))  # noqa: F821 (given by -rd)
