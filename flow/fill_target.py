import klayout.db as kdb

# RULES
# The kit's fill rules for each layer that the block fills to a target (SG13G2 layout
# rules, Activ:filler and Metal(n):filler). Sizes are in microns.
GRID = 0.005
METAL_RULES = {"least": 1.0, "most": 5.0, "space": 0.42, "to_drawing": 0.42, "to_trans": 1.0}
ACTIV_RULES = {"least": 1.0, "most": 5.0, "space": 0.42, "to_drawing": 0.42, "to_trans": 1.0,
               "to_cont_poly": 1.1, "to_nwell": 1.0}

# TARGETS
# Each tile of the L is filled up to the tile target and no further. Tiles are 50 um, so
# that any 800 um window, wherever the SoC's grid puts it, averages many tiles.
TILE = 50.0
METAL_TARGET = 0.40
ACTIV_TARGET = 0.37
WINDOW, STEP = 800.0, 400.0
WINDOW_TARGET = 0.30

# LISTED NETS
# Fill keeps a wider space from the clock nets and from the nets of paths near the
# period: LISTED_SPACE on the same layer, and off their footprint grown by
# LISTED_ABOVE_BELOW on the layers just above and below. Where a window is still short,
# the second pass closes in on the data nets to the CLOSER figures, and where the
# layer's global figure is still short, the third goes to the rules' least space from
# them. Neither closes in on the clock nets.
LISTED_SPACE = 1.5
LISTED_ABOVE_BELOW = 1.0
CLOSER_SPACE = 0.8
CLOSER_ABOVE_BELOW = 0.4
GLOBAL_TARGET = 0.36
METAL_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SRAM_PREFIX = "RM_IHPSG13_1P_"


def um(layout, value):
    return int(round(value / layout.dbu))


def snap_in(layout, box):
    step = um(layout, GRID)
    left = -(-box.left // step) * step
    bottom = -(-box.bottom // step) * step
    right = box.right // step * step
    top = box.top // step * step
    return kdb.Box(left, bottom, right, top)


# The SRAMs' own layouts are left out of the flat shapes. Fill never enters them, and
# each adds its cell's own share of the layer to the tiles that it covers. On Metal4
# the grid's via pads sit on the macros' supply pins and would count twice, so there
# the macros' few shapes are taken flat instead.
FLAT_MACROS = {50}


def layer_region(layout, top, number, datatypes):
    region = kdb.Region()
    srams = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(SRAM_PREFIX)]
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            if number not in FLAT_MACROS:
                shapes.unselect_cells(srams)
            region.insert(kdb.Region(shapes))
    region.merge()
    return region


# The part of a macro's box that its own layout covers on one layer.
def macro_share(layout, cell, number, datatypes, store):
    region = kdb.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += kdb.Region(cell.begin_shapes_rec(index), store)
    return region.merged().area() / cell.bbox().area()


def sram_raster(layout, top, tiles, number, datatypes):
    store = kdb.DeepShapeStore()
    share = {}
    total = [[0.0] * tiles.columns for _ in range(tiles.rows)]
    if number in FLAT_MACROS:
        return total
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith(SRAM_PREFIX):
            continue
        if cell.name not in share:
            share[cell.name] = macro_share(layout, cell, number, datatypes, store)
        raster = tiles.raster(kdb.Region(instance.bbox()))
        for row in range(tiles.rows):
            for column in range(tiles.columns):
                total[row][column] += share[cell.name] * raster[row][column]
    return total


def listed_regions(layout, files):
    regions = {}
    for path in files:
        for line in open(path):
            fields = line.split()
            if len(fields) != 6 or fields[0] not in ("clock", "slack"):
                raise SystemExit(f"fill: unparsed line in {path}: {line.strip()}")
            kind, name, x1, y1, x2, y2 = fields
            box = kdb.DBox(float(x1), float(y1), float(x2), float(y2)).to_itype(layout.dbu)
            regions.setdefault((kind, name), kdb.Region()).insert(box)
    for region in regions.values():
        region.merge()
    return regions


# The keep-out around the listed nets for fill on one layer.
def listed_keep_out(layout, listed, name, kinds, space, above_below):
    keep_out = kdb.Region()
    position = METAL_ORDER.index(name)
    for kind in kinds:
        for neighbour in METAL_ORDER[max(position - 1, 0):position + 2]:
            region = listed.get((kind, neighbour))
            if region is not None:
                grow = space if neighbour == name else above_below
                keep_out += region.sized(um(layout, grow))
    return keep_out.merged()


# CANDIDATES
# The free area is cut into cells of the largest fill size, on a pitch that leaves the
# fill space between cells. Each cell's piece gives its largest rectangle, and what stays
# after the rectangle and its spacing gives the next, so shapes come out as large as
# the room allows and never closer than the fill space. A second grid, shifted by half a
# pitch, takes what the first one's cell edges cut too small.
def candidates(layout, free, rules, bounds, shift):
    largest = um(layout, rules["most"])
    pitch = largest + um(layout, rules["space"])
    least = um(layout, rules["least"])
    space = um(layout, rules["space"])
    start = snap_in(layout, kdb.Box(bounds.left - pitch + shift, bounds.bottom - pitch + shift, bounds.right, bounds.top))
    grid = kdb.Region()
    for x in range(start.left, bounds.right, pitch):
        for y in range(start.bottom, bounds.top, pitch):
            grid.insert(kdb.Box(x, y, x + largest, y + largest))
    # The opening drops parts narrower than the least width. Its parts can grow back
    # into each other, so they are merged again. Where it cuts a short neck, the parts
    # of one grid cell lie closer than the fill space, so each cell's parts are cut
    # into rectangles together.
    pieces = (free & grid).sized(-(least // 2 - 1)).sized(least // 2 - 1).merged()
    by_cell = {}
    for polygon in pieces.each():
        corner = polygon.bbox().p1
        by_cell.setdefault(((corner.x - start.left) // pitch, (corner.y - start.bottom) // pitch), []).append(polygon)
    found = []
    for key in sorted(by_cell):
        polygons = by_cell[key]
        if len(polygons) == 1 and polygons[0].is_box():
            box = snap_in(layout, polygons[0].bbox())
            if box.width() >= least and box.height() >= least:
                found.append(box)
        else:
            found.extend(piece_rectangles(layout, kdb.Region(polygons), least, space))
    return found


def piece_rectangles(layout, piece, least, space):
    found = []
    while not piece.is_empty():
        best = None
        for polygon in piece.each():
            if polygon.is_box():
                options = [polygon.bbox()]
            else:
                options = [part.bbox() for mode in (kdb.Polygon.TD_htrapezoids, kdb.Polygon.TD_vtrapezoids)
                           for part in polygon.decompose_trapezoids(mode)]
            for box in options:
                box = snap_in(layout, box)
                if box.width() >= least and box.height() >= least:
                    if best is None or box.area() > best.area():
                        best = box
        if best is None:
            break
        found.append(best)
        piece = (piece - kdb.Region(best.enlarged(space, space))).sized(-(least // 2 - 1)).sized(least // 2 - 1)
    return found


# TILES
class Tiles:
    def __init__(self, layout, shape):
        self.layout = layout
        self.box = shape.bbox()
        self.size = um(layout, TILE)
        self.columns = -(-self.box.width() // self.size)
        self.rows = -(-self.box.height() // self.size)
        self.area = self.raster(shape)

    def raster(self, region):
        origin = kdb.Point(self.box.left, self.box.bottom)
        step = kdb.Vector(self.size, self.size)
        return region.rasterize(origin, step, step, self.columns, self.rows)

    def index(self, box):
        centre = box.center()
        return ((centre.y - self.box.bottom) // self.size, (centre.x - self.box.left) // self.size)


def add(first, second):
    return [[a + b for a, b in zip(row_one, row_two)] for row_one, row_two in zip(first, second)]


def choose(tiles, filled, found, target, allowed=None):
    chosen = []
    by_tile = {}
    for box in found:
        by_tile.setdefault(tiles.index(box), []).append(box)
    for (row, column), boxes in sorted(by_tile.items()):
        if allowed is not None and (row, column) not in allowed:
            continue
        need = target * tiles.area[row][column] - filled[row][column]
        for box in sorted(boxes, key=lambda each: (-each.area(), each.left, each.bottom)):
            if need <= 0:
                break
            chosen.append(box)
            need -= box.area()
            filled[row][column] += box.area()
    return chosen


# Tiles in order of their density, each up to the tile target, until the layer as a
# whole reaches the global target.
def choose_global(tiles, filled, found, target, global_target):
    need = global_target * sum(map(sum, tiles.area)) - sum(map(sum, filled))
    chosen = []
    if need <= 0:
        return chosen
    by_tile = {}
    for box in found:
        by_tile.setdefault(tiles.index(box), []).append(box)
    order = sorted(by_tile, key=lambda key: filled[key[0]][key[1]] / max(tiles.area[key[0]][key[1]], 1.0))
    for row, column in order:
        room = target * tiles.area[row][column] - filled[row][column]
        for box in sorted(by_tile[(row, column)], key=lambda each: (-each.area(), each.left, each.bottom)):
            if room <= 0 or need <= 0:
                break
            chosen.append(box)
            room -= box.area()
            need -= box.area()
            filled[row][column] += box.area()
        if need <= 0:
            break
    return chosen


def window_starts(low, high, dbu):
    size, step = int(round(WINDOW / dbu)), int(round(STEP / dbu))
    values = list(range(low, high - size + 1, step))
    if not values or values[-1] + size < high:
        values.append(max(low, high - size))
    return values


# Windows on the kit's grid, from the tiles whose centres they hold.
def short_windows(layout, tiles, filled):
    size = int(round(WINDOW / layout.dbu))
    short = []
    for x in window_starts(tiles.box.left, tiles.box.right, layout.dbu):
        for y in window_starts(tiles.box.bottom, tiles.box.top, layout.dbu):
            window = kdb.Box(x, y, x + size, y + size)
            inside = covered = 0.0
            for row, column in tiles_in(tiles, [window]):
                inside += tiles.area[row][column]
                covered += filled[row][column]
            if inside and covered / inside < WINDOW_TARGET:
                short.append(window)
    return short


def tiles_in(tiles, windows):
    found = set()
    for window in windows:
        for row in range(tiles.rows):
            for column in range(tiles.columns):
                centre = kdb.Point(tiles.box.left + column * tiles.size + tiles.size // 2,
                                   tiles.box.bottom + row * tiles.size + tiles.size // 2)
                if window.contains(centre):
                    found.add((row, column))
    return found


def fill_pass(layout, tiles, filled, free, rules, target, allowed=None, global_target=None):
    chosen = []
    pitch = um(layout, rules["most"]) + um(layout, rules["space"])
    for shift in (0, pitch // 2):
        taken = kdb.Region()
        for box in chosen:
            taken.insert(box)
        found = candidates(layout, free - taken.sized(um(layout, rules["space"])), rules, tiles.box, shift)
        if global_target is None:
            chosen += choose(tiles, filled, found, target, allowed)
        else:
            chosen += choose_global(tiles, filled, found, target, global_target)
    return chosen


# METAL
# Pass one keeps the listed nets' full space. Pass two closes in on the data nets in the
# tiles of windows still under the window target, and pass three, lowest tiles first,
# until the layer reaches its global target.
def fill_metal(layout, top, shape, keep_out, number, listed, name, report):
    tiles = Tiles(layout, shape)
    existing = layer_region(layout, top, number, (0, 2, 22)) & shape
    rules = METAL_RULES
    blocked = existing.sized(um(layout, rules["to_drawing"])) + keep_out
    trans = layer_region(layout, top, 26, (0,))
    if not trans.is_empty():
        blocked += trans.sized(um(layout, rules["to_trans"]))
    free_rules = shape - blocked

    strict = listed_keep_out(layout, listed, name, ("clock", "slack"), LISTED_SPACE, LISTED_ABOVE_BELOW)
    filled = add(tiles.raster(existing), sram_raster(layout, top, tiles, number, (0, 2, 22)))
    first = fill_pass(layout, tiles, filled, free_rules - strict, rules, METAL_TARGET)
    first_region = kdb.Region()
    for box in first:
        first_region.insert(box)

    closer = listed_keep_out(layout, listed, name, ("clock",), LISTED_SPACE, LISTED_ABOVE_BELOW)
    closer += listed_keep_out(layout, listed, name, ("slack",), CLOSER_SPACE, CLOSER_ABOVE_BELOW)
    free_second = free_rules - closer - first_region.sized(um(layout, rules["space"]))
    short = short_windows(layout, tiles, filled)
    second = fill_pass(layout, tiles, filled, free_second, rules, METAL_TARGET, tiles_in(tiles, short)) if short else []
    for box in second:
        first_region.insert(box)
    clocks = listed_keep_out(layout, listed, name, ("clock",), LISTED_SPACE, LISTED_ABOVE_BELOW)
    free_third = free_rules - clocks - first_region.sized(um(layout, rules["space"]))
    third = fill_pass(layout, tiles, filled, free_third, rules, METAL_TARGET, global_target=GLOBAL_TARGET)
    report.append((name, len(first), len(second), len(third), len(short)))
    return first + second + third


# ACTIV
# Activ fill stays off every cell and SRAM, and keeps the kit's spaces to contacts,
# gate poly (drawn and fill), n-well and the other Activ.
def fill_activ(layout, top, shape, keep_out, report):
    tiles = Tiles(layout, shape)
    rules = ACTIV_RULES
    existing = layer_region(layout, top, 1, (0, 2, 20, 22)) & shape
    blocked = existing.sized(um(layout, rules["to_drawing"])) + keep_out
    blocked += layer_region(layout, top, 5, (0, 2, 22)).sized(um(layout, rules["to_cont_poly"]))
    blocked += layer_region(layout, top, 6, (0,)).sized(um(layout, rules["to_cont_poly"]))
    blocked += layer_region(layout, top, 31, (0,)).sized(um(layout, rules["to_nwell"]))
    blocked += layer_region(layout, top, 32, (0,)).sized(um(layout, rules["to_nwell"]))
    trans = layer_region(layout, top, 26, (0,))
    if not trans.is_empty():
        blocked += trans.sized(um(layout, rules["to_trans"]))
    filled = add(tiles.raster(existing), sram_raster(layout, top, tiles, 1, (0, 2, 20, 22)))
    chosen = fill_pass(layout, tiles, filled, shape - blocked, rules, ACTIV_TARGET)
    report.append(("Activ", len(chosen), 0, 0, 0))
    return chosen
