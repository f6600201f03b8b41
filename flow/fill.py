import bisect
import os
import sys
import time

import pya

start = time.time()


def stop(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


settings = globals()
missing = [key for key in ("design", "input", "output", "keep_out", "layers") if key not in settings]
if missing:
    stop("missing " + " ".join(f"-rd {key}=..." for key in missing))
output = os.path.abspath(output)
if os.path.exists(output):
    os.remove(output)

# layer number, space to drawn metal, gap between fill shapes, smallest and largest side,
# and whether the layer is filled over the partitions and memories; the largest sides stay
# 0.2 um under the widest fill that the kit allows
fill_datatype = 22
metals = {
    "Metal1": (8, 0.42, 0.42, 1.0, 4.8, False),
    "Metal2": (10, 0.42, 0.42, 1.0, 4.8, False),
    "Metal3": (30, 0.42, 0.42, 1.0, 4.8, False),
    "Metal4": (50, 0.42, 0.42, 1.0, 4.8, False),
    "Metal5": (67, 0.42, 0.42, 1.0, 4.8, False),
    "TopMetal1": (126, 3.0, 3.0, 5.0, 9.8, True),
}
filled = layers.split()
unknown = [name for name in filled if name not in metals]
if unknown:
    stop("no fill rules for " + " ".join(unknown))

# metal and fill together are brought to half of each tile where there is room, the middle
# of the kit's limits for an 800 um window
target = 0.5
tile = 100.0

layout = pya.Layout()
layout.read(input)
top = layout.cell(design)
if top is None:
    stop(f"no cell {design} in {input}")

# filled views of the hardened cells take the place of their plain layouts
replacements = settings.get("replace", "").split()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
names_only = pya.LoadLayoutOptions()
names_only.layer_map = pya.LayerMap()
names_only.create_other_layers = False
hardened = set()
for path in replacements:
    layout.read(path, merge)
    names = pya.Layout()
    names.read(path, names_only)
    hardened.update(cell.name for cell in names.top_cells())
for cell_index in [cell.cell_index() for cell in layout.top_cells()]:
    if cell_index != top.cell_index():
        layout.prune_cell(cell_index, -1)

dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Each level's abstract leaves the outer 20 um of its signal layers open to the wires of
# the level above (flow/abstract.tcl). The fill of a level stays out of that band, and
# the level above fills the band of each partition along with its own wires. Memories
# are kept out whole, also where a partition's memory reaches into its band.
band = 20.0
blocked = pya.Region()
kept_out = set(keep_out.split())


def keep_out_blocks(cell, placement):
    for instance in cell.each_inst():
        name = instance.cell.name
        for member in instance.cell_inst.each_cplx_trans():
            box = instance.cell.bbox().transformed(placement * member)
            if name in hardened:
                blocked.insert(box.enlarged(-um(band), -um(band)))
                keep_out_blocks(instance.cell, placement * member)
            elif name in kept_out:
                blocked.insert(box)


keep_out_blocks(top, pya.ICplxTrans())
blocked.merge()
die = top.bbox()
open_area = pya.Region(die) - blocked

# The fill is drawn in units of the kit's 5 nm grid. The free space is shrunk by one unit
# before it is rounded to that grid, so that rounding never moves it towards the metal.
grid = 0.005
scale = int(round(grid / dbu))


def units(value):
    return int(round(value / grid))


# tiles of about 100 um that divide the die evenly
columns = max(1, round(die.width() * dbu / tile))
rows = max(1, round(die.height() * dbu / tile))
x_edges = [die.left + die.width() * column // columns for column in range(columns + 1)]
y_edges = [die.bottom + die.height() * row // rows for row in range(rows + 1)]


def tile_of(x, y):
    column = min(max(bisect.bisect_right(x_edges, x) - 1, 0), columns - 1)
    row = min(max(bisect.bisect_right(y_edges, y) - 1, 0), rows - 1)
    return column, row


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.found = {}

    def put(self, column, row, box, value, dbu, clip):
        key = tile_of(box.center().x, box.center().y)
        self.found[key] = self.found.get(key, 0) + value


def metal_per_tile(number):
    areas = Areas()
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.frame = die.to_dtype(dbu)
    processor.tiles(columns, rows)
    processor.threads = int(os.environ.get("THREADS", "4"))
    for datatype in (0, fill_datatype):
        index = layout.find_layer(number, datatype)
        if index is not None:
            processor.input(f"metal_{datatype}", top.begin_shapes_rec(index))
        else:
            processor.input(f"metal_{datatype}", pya.Region())
    processor.output("areas", areas)
    processor.queue(f"_output(areas, (metal_0 + metal_{fill_datatype}).area(_tile.bbox))")
    processor.execute("metal per tile")
    return areas.found


def opened(region, half):
    return region.sized(-half).sized(half)


def cut(region, pitch, gap, vertical, horizontal):
    lines = pya.Region()
    frame = region.bbox()
    if vertical:
        for x in range(frame.left - frame.left % pitch, frame.right, pitch):
            lines.insert(pya.Box(x, frame.bottom, x + gap, frame.top))
    if horizontal:
        for y in range(frame.bottom - frame.bottom % pitch, frame.top, pitch):
            lines.insert(pya.Box(frame.left, y, frame.right, y + gap))
    return region - lines


summary = []
for name in filled:
    number, space, gap, smallest, largest, over_blocks = metals[name]
    layer_start = time.time()

    drawn = pya.Region()
    for datatype in (0, 2, fill_datatype, 23):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        if over_blocks:
            drawn += pya.Region(top.begin_shapes_rec(index))
        else:
            drawn += pya.Region(pya.RecursiveShapeIterator(layout, top, index, open_area, True))

    free = pya.Region(die).sized(-um(band + space)) - drawn.sized(um(space))
    if not over_blocks:
        free -= blocked.sized(um(space))
    free = free.sized(-scale).transformed(pya.ICplxTrans(1.0 / scale))

    # Room narrower than twice the largest side, mostly between wires, is cut into bars by
    # gaps across its length, first one way and then the other. The wider room is cut by a
    # grid of gaps into squares of the largest side, and bars take what the squares leave.
    # After each cut an opening by half the smallest side removes what is too thin for fill.
    half = units(smallest) // 2
    gap_units = units(gap)
    pitch = units(largest) + gap_units
    pieces = pya.Region()

    def add_bars(room):
        for vertical in (True, False):
            bars = opened(cut(room, pitch, gap_units, vertical, not vertical), half)
            bars = bars.with_bbox_max(0, units(largest) + 1, False)
            pieces.insert(bars)
            room = opened(room - bars.sized(gap_units), half)

    room = opened(free, half)
    add_bars(opened(room - opened(room, units(largest)).sized(gap_units), half))
    room = opened(room - pieces.sized(gap_units), half)
    squares = opened(cut(room, pitch, gap_units, True, True), half)
    pieces.insert(squares)
    add_bars(opened(room - squares.sized(gap_units), half))

    # The opening grows each remaining part back on its own, so parts of one cut can overlap
    # and join by a neck or at a corner. Such a piece is cut apart where it breaks the width
    # or space rules and opened again, and what still breaks them is dropped.
    # A marker is cut out by its bounding box, since a corner marker is a slanted quadrangle
    # whose sized edges left spikes that reached under the space to the metal, and a piece
    # that is still not rectilinear is dropped.
    pieces.merge()
    for attempt in range(3):
        markers = pieces.width_check(units(smallest)) + pieces.space_check(gap_units)
        if markers.is_empty():
            break
        faulty = pieces.interacting(markers.edges())
        pieces -= faulty
        if attempt < 2:
            marked = pya.Region([polygon.bbox() for polygon in markers.polygons().each()])
            pieces += opened(faulty - marked.sized(gap_units), half).merged()
    pieces = pieces.with_bbox_max(0, units(largest) + 1, False)
    pieces = pieces.rectilinear()

    # Where a tile has room to spare, its square and oblong pieces shrink alike by whole grid
    # steps, never below the smallest side, until metal and fill together just reach the
    # target. Pieces of other shapes lie against wires and keep their size.
    metal = metal_per_tile(number)
    placed = {}
    for polygon in pieces.each():
        box = polygon.bbox()
        key = tile_of(box.center().x * scale, box.center().y * scale)
        placed.setdefault(key, []).append(polygon)

    smallest_units = units(smallest)
    target_shapes = top.shapes(layout.layer(number, fill_datatype))
    to_layout = pya.ICplxTrans(float(scale))
    filled_area = 0
    count = 0
    for key, polygons in placed.items():
        boxes = [polygon.bbox() for polygon in polygons if polygon.is_box()]
        others = [polygon for polygon in polygons if not polygon.is_box()]
        fixed = sum(polygon.area() for polygon in others)
        tile_area = (x_edges[key[0] + 1] - x_edges[key[0]]) * (y_edges[key[1] + 1] - y_edges[key[1]])
        need = (target * tile_area - metal.get(key, 0)) / (scale * scale) - fixed

        def area_at(step):
            total = 0
            for box in boxes:
                shrink = min(step, (min(box.width(), box.height()) - smallest_units) // 2)
                total += (box.width() - 2 * shrink) * (box.height() - 2 * shrink)
            return total

        low, high = 0, (units(largest) - smallest_units) // 2
        while low < high:
            middle = (low + high + 1) // 2
            if area_at(middle) >= need:
                low = middle
            else:
                high = middle - 1
        for box in boxes:
            shrink = min(low, (min(box.width(), box.height()) - smallest_units) // 2)
            shape = box.enlarged(-shrink, -shrink).transformed(to_layout)
            target_shapes.insert(shape)
            filled_area += shape.area()
        for polygon in others:
            shape = polygon.transformed(to_layout)
            target_shapes.insert(shape)
            filled_area += shape.area()
        count += len(polygons)

    density = (sum(metal.values()) + filled_area) / die.area()
    summary.append(f"  {name:9s} {count:8d} shapes, {filled_area * dbu * dbu / 1e6:7.4f} mm2, "
                   f"{100 * density:5.1f}% of the die with the metal, {time.time() - layer_start:5.1f} s")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_libname = design
save.gds2_write_timestamps = False
partial = output + ".part"
layout.write(partial, save)
os.replace(partial, output)

print(f"fill: {design} from {input}" + (f", with {' '.join(replacements)}" if replacements else ""))
print("\n".join(summary))
print(f"  wrote {output} in {time.time() - start:.1f} s")
