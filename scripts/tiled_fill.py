# Tiled density fill

import sys
import time

try:
    import pya as kdb
except ImportError:
    import klayout.db as kdb


# Read -rd settings under KLayout, or positional arguments under Python
def setting(name, position, default=None):
    value = globals().get(name)
    if isinstance(value, str):
        return value
    arguments = [word for word in sys.argv[1:] if not word.startswith("-")]
    if sys.argv[0].endswith(".py") and len(arguments) > position:
        return arguments[position]
    if default is None:
        raise SystemExit(f"tiled_fill: missing setting {name} (-rd {name}=...)")
    return default


INPUT = setting("input", 0)
OUTPUT = setting("output", 1)
THREADS = int(setting("threads", 2, "3"))
START = time.time()


def report(text):
    print(f"tiled_fill: {time.time() - START:6.1f} s  {text}", flush=True)


# Layers as (layer, datatype)
ACTIV, ACTIV_MASK, GATPOLY, CONT = (1, 0), (1, 20), (5, 0), (6, 0)
NSD_BLOCK, PSD, SALBLOCK, THICK_OXIDE = (7, 21), (14, 0), (28, 0), (44, 0)
TRANS, NWELL, NBULAY, PWELL_BLOCK = (26, 0), (31, 0), (32, 0), (46, 21)
EDGESEAL, SRAM_CORE, NO_METAL_FILL = (39, 0), (25, 0), (160, 0)
PASSIV, BOND_PAD = (9, 0), (41, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
# Memories are kept clear on the layers that their own layout uses
UNDER_MACRO = {"Metal1", "Metal2", "Metal3", "Metal4"}

# Fill rules (SG13G2 Layout Rules)
# Distances to drawn shapes are 10 nm over the rule, since a widened 45 degree edge is rounded
# to the database grid. Each front-end unit keeps the larger of the Activ:filler distances
# (section 5.6: 0.42 to Activ, 1.1 to Cont and GatPoly, 1.0 to NWell, nBuLay and TRANS) and the
# GatPoly:filler distances (section 5.9: 1.1 to all of these and to pSD, nSD:block and SalBlock).
# ThickGateOx is kept clear by the same distance.
FRONT_SPACE = {ACTIV: 1.15, GATPOLY: 1.15, CONT: 1.15, PSD: 1.15, NSD_BLOCK: 1.15, SALBLOCK: 1.15,
               NWELL: 1.15, NBULAY: 1.15, TRANS: 1.15, THICK_OXIDE: 1.15,
               (ACTIV[0], FILLER): 1.15, (GATPOLY[0], FILLER): 1.15}
PWELL_BLOCK_SPACE = 1.55
# Section 5.18: Metal(n):filler 0.42 from Metal(n) and from other filler, 1.0 from TRANS, 1 to 5 um
# wide. The rule deck measures the width as the larger side of the box.
METAL_SPACE = 0.43
FILL_SPACE = 0.42
METAL_TRANS_SPACE = 1.01
FILL_MAX = 5.0
# Section 3.1: shapes on a 5 nm grid
GRID = 0.005
# Sections 5.6, 5.9 and 5.16 to 5.18: density limits (global minimum and maximum, then those of
# every 800 um window, stepped by 400 um)
WINDOW = 800.0
WINDOW_STEP = 400.0
LIMITS = {"Activ": (0.35, 0.55, 0.25, 0.65), "GatPoly": (0.15, 1.0, 0.0, 1.0)}
LIMITS.update({name: (0.35, 0.60, 0.25, 0.75) for name in METALS})
LIMITS.update({name: (0.25, 0.70, 0.0, 1.0) for name in TOP_METALS})

# Targets with margin over the lower limits
FRONT_TARGETS = (0.37, 0.28, 0.16)
GLOBAL_TARGET = 0.38
WINDOW_TARGET = 0.28
SQUARE_CEILING = 0.50

# Sizes in um
SEAL_MARGIN = 1.0
CELL_HALO = 2.0
MACRO_HALO = 1.0
TILE = 400.0
BORDER = 2.0

# Front-end unit
# An Activ:filler box crossed by one GatPoly:filler bar, whose ends stand 0.25 um past the box
# (section 5.9 asks for 0.18). Units are at least 0.8 um apart, the GatPoly:filler spacing.
FRONT_ACTIV = (0.0, 0.25, 4.8, 4.65)
FRONT_POLY = (1.0, 0.0, 3.8, 4.9)
FRONT_FOOTPRINT = (0.0, 0.0, 4.8, 4.9)
FRONT_PITCHES = [7.0, 6.5, 6.0, 5.8]

# Metal units
# Squares of the largest allowed size go on a fixed grid in open areas. Bars of decreasing
# width then fill the gaps between wires, but keep so far from the squares that none fits
# between two of them, so the square pitch alone sets the density of open areas.
SQUARE_PITCHES = [8.0, 9.0, 10.0]
BARS = [(5.0, 2.5), (2.5, 5.0), (5.0, 1.5), (1.5, 5.0), (5.0, 1.0), (1.0, 5.0)]

# Read the design
layout = kdb.Layout()
layout.read(INPUT)
dbu = layout.dbu
top = layout.top_cell()
die = top.bbox()
report(f"read {INPUT}, top cell {top.name}, die {die.to_dtype(dbu)}")


def units(value):
    return int(round(value / dbu))


def box(values):
    return kdb.Box(*[units(value) for value in values])


def layer_index(pair):
    return layout.layer(*pair)


def has_layers(cell, pairs):
    return any(not cell.bbox(layer_index(pair)).empty() for pair in pairs)


# Classify the cells placed in the top cell
device_layers = list(FRONT_SPACE) + [PWELL_BLOCK, PASSIV, BOND_PAD]
seal_cells, device_cells, macro_cells = set(), set(), set()
for index in top.each_child_cell():
    child = layout.cell(index)
    if has_layers(child, [EDGESEAL]):
        seal_cells.add(index)
    elif has_layers(child, [SRAM_CORE]):
        macro_cells.add(index)
        device_cells.add(index)
    elif has_layers(child, device_layers):
        device_cells.add(index)
if not seal_cells:
    raise SystemExit("tiled_fill: the layout has no seal ring, so the fill area is unknown")

# Collect cell outlines and the seal ring
outlines, macros, seal_places = kdb.Region(), kdb.Region(), []
for instance in top.each_inst():
    if instance.cell_index in device_cells:
        outlines.insert(instance.bbox())
        if instance.cell_index in macro_cells:
            macros.insert(instance.bbox())
    elif instance.cell_index in seal_cells:
        seal_places.append(instance)
outlines.merge()
macros.merge()
report(f"cells with devices cover {outlines.area() * dbu * dbu / 1e6:.3f} mm2, "
       f"macros {macros.area() * dbu * dbu / 1e6:.3f} mm2")

# Fill only inside the seal ring
seal = kdb.Region(kdb.RecursiveShapeIterator(layout, top, layer_index(EDGESEAL)))
inner = seal.holes().merged().sized(-units(SEAL_MARGIN))


# Measure density in the windows of the density rules
# Windows step by half their size from the die's lower left corner. Where the last step misses
# the upper or right die edge, one more row or column ends on that edge. Areas are kept per bin
# between window edges, so each layer is read once.
def window_starts(length):
    count = max(1 + (length - units(WINDOW)) // units(WINDOW_STEP), 1)
    starts = [index * units(WINDOW_STEP) for index in range(count)]
    if length > units(WINDOW) + starts[-1]:
        starts.append(max(length - units(WINDOW), 0))
        return starts, True
    return starts, False


(STARTS_X, RIGHT_COLUMN), (STARTS_Y, TOP_ROW) = window_starts(die.width()), window_starts(die.height())
WINDOWS = [kdb.Box(x, y, x + units(WINDOW), y + units(WINDOW)) & die for x in STARTS_X for y in STARTS_Y]

# The kit's deck also measures one window a step above the upper right one, cut at the die edge
if (TOP_ROW and die.width() > units(WINDOW)) or (RIGHT_COLUMN and die.height() > units(WINDOW)):
    corner = kdb.Box(STARTS_X[-1], STARTS_Y[-1] + units(WINDOW_STEP), STARTS_X[-1] + units(WINDOW),
                     STARTS_Y[-1] + units(WINDOW_STEP + WINDOW)) & die
    if not corner.empty() and corner.area() > 0:
        WINDOWS.append(corner)
EDGES_X = sorted({edge for window in WINDOWS for edge in (window.left, window.right)})
EDGES_Y = sorted({edge for window in WINDOWS for edge in (window.bottom, window.top)})
BINS = [kdb.Box(left, bottom, right, upper) for left, right in zip(EDGES_X, EDGES_X[1:])
        for bottom, upper in zip(EDGES_Y, EDGES_Y[1:])]
WINDOW_BINS = [[number for number, part in enumerate(BINS) if part.inside(window)] for window in WINDOWS]


class BinAreas(kdb.TileOutputReceiver):
    """Adds up the area of each tile's result per bin."""

    def __init__(self):
        self.areas = [0] * len(BINS)

    def put(self, ix, iy, tile, result, dbu, clip):
        for number, part in enumerate(BINS):
            if part.overlaps(tile):
                self.areas[number] += result.area(part & tile)


def bin_areas(region):
    return [region.area(part) for part in BINS]


def densities(*areas):
    """Global density and the density of each window, for bin areas added up"""
    total = [sum(values) for values in zip(*areas)]
    windows = [sum(total[number] for number in numbers) / window.area() for window, numbers in zip(WINDOWS, WINDOW_BINS)]
    return sum(total) / die.area(), windows


# Update the layout first, since the worker threads read it without a lock
def new_processor():
    layout.update()
    processor = kdb.TilingProcessor()
    processor.dbu = dbu
    processor.scale_to_dbu = False
    processor.threads = THREADS
    processor.tile_size(TILE, TILE)
    processor.tile_origin(0.0, 0.0)
    processor.tile_border(BORDER, BORDER)
    processor.frame = die.to_dtype(dbu)
    return processor


def shapes(pairs, cell=None):
    return kdb.RecursiveShapeIterator(layout, cell or top, [layer_index(pair) for pair in pairs])


# Copy the shapes, since a region made from an iterator reads the cell later
def flat(pairs, cell):
    region = kdb.Region()
    region.insert(shapes(pairs, cell))
    return region


# Report the density of the result
# The figures are the script's own measure of what it drew, printed beside the kit's limits.
# They judge nothing: the kit's density deck in sign-off is the check.
failures = []


def check(name, *areas):
    low, high, window_low, window_high = LIMITS[name]
    total, windows = densities(*areas)
    report(f"{name}: global {100 * total:.1f} % (kit's limits {100 * low:.0f} to {100 * high:.0f} %), "
           f"windows {100 * min(windows):.1f} to {100 * max(windows):.1f} % "
           f"(kit's limits {100 * window_low:.0f} to {100 * window_high:.0f} %)")


# Place one size of fill unit over a region
# The units go into a holder cell of their own, as arrays where they line up. Without a fixed
# origin, fill_region picks an origin for each polygon of the region, and again for each part
# of a polygon that its first grid left open, so every unit is checked against the 5 nm grid of
# the SG13G2 Layout Rules, section 3.1. Units on different origins are only kept from
# overlapping footprints, so their footprints must hold the space between units: with a margin,
# the footprint is widened by it on each side and the region too, so that units whose
# footprints do not overlap stand at least twice the margin apart, and a unit can still reach
# the edge of the region. The widened region also bridges gaps and notches narrower than twice
# the margin, and the units that this lets reach outside the region are removed.
def fill_pass(name, pairs, boxes, footprint, pitch_x, pitch_y, region, origin, margin=0.0):
    width, height = footprint.width(), footprint.height()
    holder = layout.create_cell(f"ballina_fill_{name}_{width}x{height}_{units(pitch_x)}")
    unit = layout.create_cell(f"{holder.name}_unit")
    for pair, shape in zip(pairs, boxes):
        unit.shapes(layer_index(pair)).insert(shape)
    widen = kdb.Vector(units(margin), units(margin))
    holder.fill_region(region.sized(units(margin)) if margin else region, unit.cell_index(),
                       footprint.enlarged(widen), kdb.Vector(units(pitch_x), 0), kdb.Vector(0, units(pitch_y)), origin)
    places = [place.disp for instance in holder.each_inst() for place in instance.cell_inst.each_trans()]
    removed = 0
    if margin:
        placed = kdb.Region()
        placed.merged_semantics = False
        for place in places:
            placed.insert(footprint.moved(place))
        outside = {(shape.bbox().left - footprint.left, shape.bbox().bottom - footprint.bottom)
                   for shape in placed.overlapping(placed - region).each()}
        removed = remove_units(holder, unit, outside)
        places = [place for place in places if (place.x, place.y) not in outside]
    off_grid = sum(1 for place in places if place.x % units(GRID) or place.y % units(GRID))
    if off_grid:
        failures.append(f"{off_grid} {name} fill units off the {GRID} um grid")
    return holder, unit, len(places), removed


# Remove single units from a holder cell
# The holder's instances are read and placed again. Arrays that lose a unit are replaced by
# single instances of the units that stay.
def remove_units(holder, unit, removed):
    if not removed:
        return 0
    arrays = [instance.cell_inst.dup() for instance in holder.each_inst()]
    holder.clear_insts()
    for array in arrays:
        members = [(place.disp.x, place.disp.y) for place in array.each_trans()]
        if not any(member in removed for member in members):
            holder.insert(array)
            continue
        for member in members:
            if member not in removed:
                holder.insert(kdb.CellInstArray(unit.cell_index(), kdb.Trans(kdb.Vector(*member))))
    return len(removed)


def drop(*cells):
    for cell in cells:
        layout.delete_cell(cell.cell_index())


def keep(holder, unit, count):
    if count:
        top.insert(kdb.CellInstArray(holder.cell_index(), kdb.Trans()))
    else:
        drop(holder, unit)


# Build the front-end fill area
# Shapes inside the outlines are covered by the halo, so only the top cell's own shapes and the
# seal ring's count here.
front_area = inner - outlines.sized(units(CELL_HALO))
for pair, space in list(FRONT_SPACE.items()) + [(PWELL_BLOCK, PWELL_BLOCK_SPACE)]:
    loose = kdb.Region(top.shapes(layer_index(pair)))
    for instance in seal_places:
        loose.insert(kdb.RecursiveShapeIterator(layout, instance.cell, layer_index(pair)), instance.cplx_trans)
    if not loose.is_empty():
        front_area -= loose.sized(units(space))
report(f"front-end fill area {front_area.area() * dbu * dbu / 1e6:.3f} mm2")

# Measure Activ and GatPoly before fill
existing = {"Activ": BinAreas(), "GatPoly": BinAreas()}
processor = new_processor()
processor.input("activ", shapes([ACTIV, ACTIV_MASK, (ACTIV[0], FILLER)]))
processor.input("poly", shapes([GATPOLY, (GATPOLY[0], FILLER)]))
processor.output("activ_area", existing["Activ"])
processor.output("poly_area", existing["GatPoly"])
processor.queue("_output(activ_area, (activ & _tile).merged); _output(poly_area, (poly & _tile).merged);")
processor.execute("measure Activ and GatPoly")
for name, areas in existing.items():
    report(f"{name} before fill: global {100 * densities(areas.areas)[0]:.1f} %")

# Place the front-end units on one grid
# The sparsest pitch that meets the targets is kept.
front_pairs = [(ACTIV[0], FILLER), (GATPOLY[0], FILLER)]
for pitch in FRONT_PITCHES:
    holder, unit, count, _ = fill_pass("front", front_pairs, [box(FRONT_ACTIV), box(FRONT_POLY)],
                                       box(FRONT_FOOTPRINT), pitch, pitch, front_area, kdb.Point(0, 0))
    added = {name: bin_areas(flat([pair], holder)) for name, pair in zip(("Activ", "GatPoly"), front_pairs)}
    activ, activ_windows = densities(existing["Activ"].areas, added["Activ"])
    poly = densities(existing["GatPoly"].areas, added["GatPoly"])[0]
    report(f"{count} front-end units at {pitch} um pitch: Activ {100 * activ:.1f} %, lowest window "
           f"{100 * min(activ_windows):.1f} %, GatPoly {100 * poly:.1f} %")
    if pitch == FRONT_PITCHES[-1] or (activ >= FRONT_TARGETS[0] and min(activ_windows) >= FRONT_TARGETS[1]
                                      and poly >= FRONT_TARGETS[2]):
        break
    drop(holder, unit)
keep(holder, unit, count)
check("Activ", existing["Activ"].areas, added["Activ"])
check("GatPoly", existing["GatPoly"].areas, added["GatPoly"])


# Size the metal of each cell once
# Cells repeat many times, so their own metal is widened by the spacing and merged per cell
# here, and the tiles only merge the keep-out of each instance. A shape with a slanted edge
# keeps its box plus the spacing, because a widened slant is rounded to the grid.
def keep_out(region):
    region.merge()
    result = region.sized(units(METAL_SPACE))
    slanted = region.non_rectilinear()
    if not slanted.is_empty():
        result += kdb.Region([polygon.bbox() for polygon in slanted.each()]).sized(units(METAL_SPACE))
    return result


keep_out_layers = {}
for name, number in METALS.items():
    keep_out_layers[name] = layout.layer()
    drawn = [layer_index((number, DRAWING)), layer_index((number, PIN))]
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        own = kdb.Region()
        for layer in drawn:
            own.insert(cell.shapes(layer))
        if not own.is_empty():
            cell.shapes(keep_out_layers[name]).insert(keep_out(own))
report("sized the metal of every cell")

# Fill each metal
# The fill area goes to a scratch layer of the top cell, because the worker threads cannot
# share a flat region.
area_layer = layout.layer()
for name, number in METALS.items():
    filler = (number, FILLER)

    # Find the free area and measure the metal in one pass
    processor = new_processor()
    drawn = shapes([(number, DRAWING), (number, PIN)])
    drawn.max_depth = 0
    processor.input("drawn", drawn)
    processor.input("metal", shapes([(number, DRAWING), filler]))
    processor.input("cells", kdb.RecursiveShapeIterator(layout, top, keep_out_layers[name]))
    processor.input("filled", shapes([filler]))
    processor.input("slits", shapes([(number, SLIT)]))
    processor.input("blocked", shapes([(number, NOFILL), NO_METAL_FILL]))
    processor.input("trans", shapes([TRANS]))
    top.shapes(area_layer).clear()
    top.shapes(area_layer).insert(inner - macros.sized(units(MACRO_HALO)) if name in UNDER_MACRO else inner)
    area = kdb.RecursiveShapeIterator(layout, top, area_layer)
    area.max_depth = 0
    processor.input("area", area)
    free, metal = kdb.Region(), BinAreas()
    processor.output("free", free)
    processor.output("metal_area", metal)
    processor.queue(f"_output(free, (area & _tile) - drawn.sized({units(METAL_SPACE)}) - cells"
                    f" - (slits + filled).sized({units(FILL_SPACE)}) - blocked - trans.sized({units(METAL_TRANS_SPACE)}));"
                    "_output(metal_area, (metal & _tile).merged - slits);")
    processor.execute(f"free area of {name}")
    free.merge()
    report(f"{name} before fill: global {100 * densities(metal.areas)[0]:.1f} %, "
           f"lowest window {100 * min(densities(metal.areas)[1]):.1f} %")

    # Place squares on a fixed grid, at the sparsest pitch that keeps the layer in its limits
    for pitch in SQUARE_PITCHES:
        square = box((0.0, 0.0, FILL_MAX, FILL_MAX))
        holder, unit, count, _ = fill_pass(name.lower(), [filler], [square], square, pitch, pitch, free, kdb.Point(0, 0))
        placed = flat([filler], holder)
        added = bin_areas(placed)
        if pitch == SQUARE_PITCHES[-1] or densities(metal.areas, added)[0] <= SQUARE_CEILING:
            break
        drop(holder, unit)
    keep(holder, unit, count)
    counts = [count]
    clearance = (pitch - FILL_MAX - 1.0) / 2 + 0.05
    rest = free - placed.sized(units(clearance))

    # Place bars in the windows that are still short
    for width, height in BARS:
        total, windows = densities(metal.areas, added)
        short = kdb.Region([window for window, ratio in zip(WINDOWS, windows) if ratio < WINDOW_TARGET])
        if total >= GLOBAL_TARGET and short.is_empty():
            break
        region = rest if total < GLOBAL_TARGET else rest & short
        bar = box((0.0, 0.0, width, height))
        holder, unit, count, removed = fill_pass(name.lower(), [filler], [bar], bar, width + FILL_SPACE,
                                                 height + FILL_SPACE, region, None, FILL_SPACE / 2)
        placed = flat([filler], holder)
        keep(holder, unit, count)
        added = [sum(values) for values in zip(added, bin_areas(placed))]
        rest -= placed.sized(units(FILL_SPACE))
        counts.append(count)
        report(f"{name}: {count} bars of {width} x {height} um ({removed} removed outside the free area)")
    report(f"{name}: {sum(counts)} fill shapes ({' + '.join(map(str, counts))}), squares at {pitch} um pitch")
    check(name, metal.areas, added)
for layer in list(keep_out_layers.values()) + [area_layer]:
    layout.delete_layer(layer)

# Check the top metals
# They are left unfilled, because sections 5.22 and 5.25 only ask for 25 % over the whole die,
# which the pads and the supply grid reach alone.
processor = new_processor()
top_metal_areas = {}
for name, number in TOP_METALS.items():
    top_metal_areas[name] = BinAreas()
    processor.input(name, shapes([(number, DRAWING), (number, FILLER)]))
    processor.input(f"{name}_slits", shapes([(number, SLIT)]))
    processor.output(f"{name}_area", top_metal_areas[name])
    processor.queue(f"_output({name}_area, ({name} & _tile).merged - {name}_slits);")
processor.execute("measure the top metals")
for name, areas in top_metal_areas.items():
    check(name, areas.areas)

# Write the filled design
options = kdb.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(OUTPUT, options)
report(f"wrote {OUTPUT}")


# Check the filler space on the written result
# Section 5.18: Metal(n):filler at least 0.42 from other filler. The fill shapes of each layer
# are read back from the file and merged, as the rule deck does, and their space is measured
# Euclidean. Fill shapes that touch or overlap merge into one, so their count must not fall.
def check_fill_space(path):
    result = kdb.Layout()
    result.read(path)
    for name, number in METALS.items():
        layer = result.find_layer(number, FILLER)
        if layer is None:
            continue
        fill = kdb.Region()
        fill.insert(kdb.RecursiveShapeIterator(result, result.top_cell(), layer))
        merged = fill.merged()
        close = merged.space_check(units(FILL_SPACE), False, kdb.Region.Euclidian)
        report(f"{name}: {fill.count()} fill shapes read back, {fill.count() - merged.count()} touching, "
               f"{close.count()} pairs closer than {FILL_SPACE} um")
        if fill.count() != merged.count():
            failures.append(f"{fill.count() - merged.count()} {name} fill shapes touch or overlap others")
        if close.count():
            places = ", ".join(f"({pair.bbox().center().x * dbu:.3f}, {pair.bbox().center().y * dbu:.3f}) "
                               f"{pair.distance() * dbu:.3f} um" for pair in list(close.each())[:10])
            failures.append(f"{close.count()} {name} fill pairs closer than {FILL_SPACE} um: {places}")


check_fill_space(OUTPUT)
if failures:
    print(f"tiled_fill: {', '.join(failures)}", flush=True)
    sys.exit(1)
