import hashlib
import os
import re
import sys
import time

import pya

start = time.time()
problems = []


def stop(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def stop_on_problems():
    if problems:
        for problem in problems:
            print(f"gds: FAIL {problem}", file=sys.stderr)
        stop(f"no GDS written, {len(problems)} failed")


# LayoutDiff also compares the layer tables, which differ from file to file, so a cell is
# compared by a digest of its shapes, its instances and its children's digests
def digest(cell, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    layout = cell.layout()
    lines = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            lines.append(f"{info.layer}/{info.datatype} {shape} {shape.properties()}")
    for instance in cell.each_inst():
        child = instance.cell
        lines.append(f"{child.name} {digest(child, memo)} {instance.dcplx_trans} "
                     f"{instance.na} {instance.nb} {instance.a} {instance.b} {instance.properties()}")
    text = "\n".join(sorted(lines))
    memo[cell.cell_index()] = hashlib.sha256(text.encode()).hexdigest()
    return memo[cell.cell_index()]


# arguments, given with -rd
settings = globals()
missing = [key for key in ("design", "def_file", "lef_files", "gds_files", "output") if not settings.get(key)]
if missing:
    stop("missing " + " ".join(f"-rd {key}=..." for key in missing))
def_file = os.path.abspath(def_file)
lef_files = [os.path.abspath(path) for path in lef_files.split()]
gds_files = [os.path.abspath(path) for path in gds_files.split()]
output = os.path.abspath(output)
if output in gds_files:
    stop(f"output {output} is also an input")
if os.path.exists(output):
    os.remove(output)
for path in [def_file] + lef_files + gds_files:
    if not os.path.isfile(path):
        problems.append(f"no file {path}")
if "PDK_ROOT" not in os.environ:
    problems.append("PDK_ROOT is not set")
stop_on_problems()

# kit layer map
kit_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
map_file = os.path.join(kit_tech, "sg13g2.map")
drawing_layers = {}
pin_layers = {}
label_layers = {}
with open(map_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = fields
        if name == "NAME" and purposes.endswith("/PIN"):
            label_layers[purposes.split("/")[0]] = (int(number), int(datatype))
        elif purposes.split(",") == ["PIN", "LEFPIN"]:
            pin_layers[name] = (int(number), int(datatype))
        elif "NET" in purposes.split(","):
            drawing_layers[name] = (int(number), int(datatype))
if not drawing_layers or not pin_layers or not label_layers:
    stop(f"no drawing, pin or label layers in {map_file}")

# via names from the LEFs
via_names = set()
for path in lef_files:
    with open(path) as handle:
        via_names.update(re.findall(r"^\s*VIA\s+([^\s;]+)(?:\s+(?:DEFAULT|GENERATED))?\s*$",
                                    handle.read(), re.I | re.M))

# what the DEF holds
with open(def_file) as handle:
    def_text = handle.read()


def section(name):
    found = re.search(rf"^\s*{name}\b.*?^\s*END\s+{name}\b", def_text, re.M | re.S)
    return found.group(0) if found else ""


found = re.search(r"^\s*DESIGN\s+(\S+)\s*;", def_text, re.M)
if not found or found.group(1) != design:
    problems.append(f"{def_file} is not the DEF of {design}")
via_names.update(re.findall(r"^\s*-\s+(\S+)", section("VIAS"), re.M))
placed = {}
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section("COMPONENTS"), re.M):
    placed[master] = placed.get(master, 0) + 1
def_pins = {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\b", section("PINS"), re.M)}

# a via is the word after a point in a routing statement, and DO n BY m repeats it
not_vias = {"(", "NEW", "+", ";", "RECT", "VIRTUAL"}
def_vias = 0
def_wires = 0
used_vias = set()
for name in ("SPECIALNETS", "NETS"):
    tokens = re.sub(r"\bMASK\s+\d+", "", section(name)).split()
    def_wires += sum(1 for token in tokens if token in ("ROUTED", "FIXED", "COVER", "NEW"))
    for position in range(1, len(tokens)):
        token = tokens[position]
        if tokens[position - 1] != ")" or token in not_vias:
            continue
        used_vias.add(token)
        if tokens[position + 1:position + 2] == ["DO"]:
            def_vias += int(tokens[position + 2]) * int(tokens[position + 4])
        else:
            def_vias += 1
if used_vias - via_names:
    problems.append("vias that no LEF or VIAS section defines: " + " ".join(sorted(used_vias - via_names)))
stop_on_problems()

# cell layouts, and a cell found in two files must be the same in both
libraries = []
owners = {}
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    if abs(library.dbu - 0.001) > 1e-9:
        problems.append(f"{path} has a database unit of {library.dbu} um, not 0.001")
    memo = {}
    for cell in library.each_cell():
        if cell.is_ghost_cell():
            continue
        if cell.name not in owners:
            owners[cell.name] = (path, cell, memo)
            continue
        first_path, first_cell, first_memo = owners[cell.name]
        if digest(first_cell, first_memo) != digest(cell, memo):
            problems.append(f"cell {cell.name} differs between {first_path} and {path}")

# the level, with LEF abstracts for its cells
tech = pya.Technology()
tech.load(os.path.join(kit_tech, "sg13g2.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files
# the kit's technology also reads every LEF in the DEF's folder, which holds the level's
# own abstract, and relative LEF paths would resolve from there and lose the vias quietly
lefdef.read_lef_with_def = False
# via cells are named after the level, because the partition's GDS brings via cells whose
# DEF names repeat at the top, and the SRAM has cells named VIA_*
via_prefix = f"{design}_VIA_"
lefdef.via_cellname_prefix = via_prefix
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    stop(f"no cell {design} after reading {def_file}")

# masters and vias under the top
masters = {}
via_cells = {}
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.name.startswith(via_prefix):
        via_cells[cell.name] = cell
    else:
        masters[cell.name] = cell
if set(masters) != set(placed):
    problems.append("masters read from the DEF differ from its COMPONENTS: "
                    + " ".join(sorted(set(masters) ^ set(placed))))
for name in [design] + sorted(via_cells):
    if name in owners:
        problems.append(f"cell {name} of the DEF is also in {owners[name][0]}")
no_layout = sorted(name for name in masters if name not in owners)
if no_layout:
    problems.append("no layout in the GDS files for "
                    + ", ".join(f"{name} ({placed.get(name, 0)} placed)" for name in no_layout))
stop_on_problems()

# real layouts in place of the abstracts
for cell in masters.values():
    cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files:
    layout.read(path, merge)
for cell_index in [cell.cell_index() for cell in layout.top_cells()]:
    if cell_index != top.cell_index():
        layout.prune_cell(cell_index, -1)

# hierarchy
if [cell.name for cell in layout.top_cells()] != [design]:
    problems.append("top cells " + " ".join(cell.name for cell in layout.top_cells()))
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        problems.append(f"cell {cell.name} is placed but never defined")
for name, cell in masters.items():
    if cell.is_empty():
        problems.append(f"cell {name} is empty after the merge")
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer < 0 and not layout.begin_shapes(top, index).at_end():
        problems.append(f"layer {info.name} holds shapes but has no GDS number")

# vias
via_count = 0
for instance in top.each_inst():
    if instance.cell.name in via_cells:
        via_count += instance.na * instance.nb if instance.is_regular_array() else 1
if via_count != def_vias:
    problems.append(f"{via_count} vias in the layout against {def_vias} in the DEF")
if def_wires and not via_count:
    problems.append("the DEF is routed but the layout has no vias")


# pins on the kit's pin datatype over drawn metal, each named by a label on it
def top_region(layer):
    index = layout.find_layer(*layer)
    return pya.Region(top.shapes(index)) if index is not None else pya.Region()


labels = set()
pin_shapes = 0
for metal, label_layer in label_layers.items():
    index = layout.find_layer(*label_layer)
    if index is None or metal not in pin_layers:
        continue
    texts = pya.Texts(top.shapes(index))
    pins = top_region(pin_layers[metal])
    pin_shapes += pins.count()
    if not (pins - top_region(drawing_layers[metal])).is_empty():
        problems.append(f"pin shapes on {metal} have no drawn metal under them")
    for text in texts.not_interacting(pins).each():
        problems.append(f"label {text.string} on {metal} is on no pin shape")
    labels.update(text.string for text in texts.each())
if def_pins - labels:
    problems.append("pins without a label: " + " ".join(sorted(def_pins - labels)[:20]))
stop_on_problems()

# write
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_libname = design
save.gds2_write_timestamps = False
partial = output + ".part"
layout.write(partial, save)
os.replace(partial, output)

# summary
box = top.dbbox()
label_datatypes = ",".join(sorted({str(datatype) for _, datatype in label_layers.values()}))
pin_datatypes = ",".join(sorted({str(datatype) for _, datatype in pin_layers.values()}))
print(f"gds: {design} from {def_file}")
print(f"  cells          {len(top.called_cells()) + 1} ({len(masters)} masters, {len(via_cells)} vias, "
      "the rest below the masters)")
print(f"  instances      {sum(placed.values())} cells and macros")
print(f"  vias           {via_count} (DEF: {def_vias}, {def_wires} wire statements)")
print(f"  pins           {len(labels)} labelled of {len(def_pins)} in the DEF, {pin_shapes} pin shapes "
      f"(datatype {pin_datatypes}, labels on {label_datatypes})")
print(f"  bounding box   ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um")
print(f"  wrote {output} in {time.time() - start:.1f} s")
