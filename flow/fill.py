import os
import sys
import time

import pya

start = time.time()


def stop(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


settings = globals()
missing = [key for key in ("design", "input", "output", "keep_out") if key not in settings]
if missing:
    stop("missing " + " ".join(f"-rd {key}=..." for key in missing))
output = os.path.abspath(output)
if os.path.exists(output):
    os.remove(output)

layout = pya.Layout()
layout.read(input)
top = layout.cell(design)
if top is None:
    stop(f"no cell {design} in {input}")

# filled views of the hardened cells take the place of their plain layouts
replacements = settings.get("replace", "").split()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in replacements:
    layout.read(path, merge)
for cell_index in [cell.cell_index() for cell in layout.top_cells()]:
    if cell_index != top.cell_index():
        layout.prune_cell(cell_index, -1)

dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# the macros and partitions carry their own metal and fill, so the level's fill stays out of
# their outlines
blocked = pya.Region()
kept_out = set(keep_out.split())
for instance in top.each_inst():
    if instance.cell.name in kept_out:
        blocked.insert(instance.bbox())
blocked_cells = [layout.cell(name).cell_index() for name in kept_out if layout.cell(name)]
boundary = pya.Region(top.bbox())

# square fill on each routing metal, the kit's fill datatype 22: large squares first and small
# ones in what remains, spaced from drawn metal and from each other by the kit's fill rules
metals = {
    "Metal1": (8, 1.5),
    "Metal2": (10, 1.5),
    "Metal3": (30, 2.0),
    "Metal4": (50, 2.0),
    "Metal5": (67, 2.0),
}
metal_gap = 0.42
fill_datatype = 22
small = 1.0

summary = []
for name, (number, spacing) in metals.items():
    drawn = pya.Region()
    for datatype in (0, 2, fill_datatype):
        index = layout.find_layer(number, datatype)
        if index is not None:
            # the blocks' own shapes lie inside their outlines, which the fill keeps out of anyway
            found = top.begin_shapes_rec(index)
            found.unselect_cells(blocked_cells)
            drawn += pya.Region(found)
    drawn.merge()
    # half a spacing inside the outline and a whole one round the blocks, so that fill of
    # two levels that abut keeps its spacing too
    space = boundary.sized(-um(spacing / 2)) - blocked.sized(um(spacing)) - drawn.sized(um(metal_gap))
    space = space.sized(-um(spacing / 2)).sized(um(spacing / 2))

    target = layout.layer(number, fill_datatype)
    shapes = 0
    remaining = space
    for size in (small + spacing + small, small):
        cell = layout.create_cell(f"{design}_{name}_fill_{size:g}")
        cell.shapes(target).insert(pya.Box(0, 0, um(size), um(size)))
        step = um(size + spacing)
        left = pya.Region()
        top.fill_region(remaining, cell.cell_index(), pya.Box(0, 0, step, step),
                        pya.Point(step, 0), pya.Point(0, step), None, left, pya.Vector(um(spacing), um(spacing)),
                        None)
        shapes += sum(instance.na * instance.nb if instance.is_regular_array() else 1
                      for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        remaining = left
    summary.append(f"  {name:7s} {shapes} squares")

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
