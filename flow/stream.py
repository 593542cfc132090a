# ============================================================================
# stream.py
# Final DEF merged with the kit layouts into one GDS
# ============================================================================
"""Usage: python3 flow/stream.py --def DEF --out GDS --top NAME
            --lyt LYT --map MAP --lef LEF ... --gds GDS ..."""

import argparse
import collections
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
args = parser.parse_args()

start = time.time()
errors = []


def log(text):
    print(f"[{time.time() - start:7.1f} s] {text}", flush=True)


# ----------------------------------------------------------------------------
# DEF statements to hold the layout to
# ----------------------------------------------------------------------------
# KLayout drops a via or a macro that it has no LEF for with no more than a
# warning, so the counts below are taken from the DEF text and compared with
# what was read.
def_text = open(args.def_file).read()


def def_section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", def_text, re.S | re.M)
    return match.group(1) if match else ""


via_names = set(re.findall(r"^\s*-\s+(\S+)", def_section("VIAS"), re.M))
# The kit's technology LEF writes the keyword as "Via".
for lef in args.lef:
    via_names |= set(re.findall(r"^VIA\s+(\S+)", open(lef).read(), re.M | re.I))

def_vias = 0
def_layers = set()
unknown_vias = set()
for section in ("SPECIALNETS", "NETS"):
    wiring = def_section(section)
    def_layers |= set(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+(\w+)", wiring))
    for match in re.finditer(r"\)\s+([A-Za-z_]\S*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", wiring):
        if match.group(1) in via_names:
            def_vias += int(match.group(2)) * int(match.group(3)) if match.group(2) else 1
        elif match.group(1) not in ("NEW", "RECT", "MASK", "VIRTUAL"):
            unknown_vias.add(match.group(1))
for name in sorted(unknown_vias):
    errors.append(f"via {name} is defined neither in the DEF nor in a LEF")

components = {}
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_section("COMPONENTS"), re.M):
    name, master, x, y = match.groups()
    components[name.replace("\\", "")] = (master, int(x), int(y))
del def_text

# ----------------------------------------------------------------------------
# DEF with the LEF views
# ----------------------------------------------------------------------------
# Every path is given in full. A relative LEF or map path in the .lyt would
# count from the DEF's folder.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = args.map
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"ERROR: no cell {args.top} in {args.def_file}")
log(f"read {args.def_file}: {len(components)} components, {def_vias} vias")

# Wiring and vias
via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")}
layout_vias = 0
for inst in top.each_inst():
    if inst.cell_index in via_cells:
        layout_vias += inst.size()
if layout_vias != def_vias:
    errors.append(f"{layout_vias} vias in the layout, {def_vias} in the DEF")
for index in via_cells:
    if layout.cell(index).is_empty():
        errors.append(f"via cell {layout.cell(index).name} has no shapes")

wiring_shapes = collections.Counter()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    for _ in iterator.each():
        wiring_shapes[(info.layer, info.datatype, info.name.split(".")[0])] += 1
for (number, datatype, name), count in sorted(wiring_shapes.items()):
    log(f"wiring {name:10s} {number:3d}/{datatype:<2d} {count:9d} shapes")
for name in sorted(def_layers):
    if not any(count for (_, _, layer), count in wiring_shapes.items() if layer == name):
        errors.append(f"layer {name} is routed in the DEF and has no shapes")

# ----------------------------------------------------------------------------
# Kit layouts in place of the LEF views
# ----------------------------------------------------------------------------
# Cells of the same name in two macros (the SRAMs share their bit cells and
# a few of them differ) are renamed, never merged. The LEF views are ghost
# cells, which the GDS fills in.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.cell_index() not in via_cells:
        cell.clear()
        cell.ghost_cell = True

gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
for path in args.gds:
    layout.read(path, gds_options)
    log(f"read {path}")

output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(args.top)
output_top.copy_tree(top)

# Every instance has its layout
masters = collections.Counter()
for inst in output_top.each_inst():
    masters[inst.cell.name] += 1
for cell in output.each_cell():
    if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")
for index in output_top.each_child_cell():
    if output.cell(index).is_empty():
        errors.append(f"cell {output.cell(index).name} has no layout")

# Same cells in the same places. A cell's prBoundary is its LEF outline, and
# its placed corner is the DEF's location.
boundary = output.find_layer(189, 4)
def_masters = collections.Counter(master for master, _, _ in components.values())
for master, count in def_masters.items():
    if masters[master] != count:
        errors.append(f"{masters[master]} instances of {master}, {count} in the DEF")
misplaced = 0
for inst in output_top.each_inst():
    if inst.cell.name.startswith("VIA_"):
        continue
    name = str(inst.property(1)).replace("\\", "")
    master, x, y = components.get(name, (None, None, None))
    outline = inst.cell.bbox_per_layer(boundary) if boundary is not None else db.Box()
    if outline.empty():
        outline = inst.cell.bbox()
    corner = outline.transformed(inst.cplx_trans).p1
    if master != inst.cell.name or (corner.x, corner.y) != (x, y):
        misplaced += 1
        if misplaced <= 10:
            errors.append(f"instance {name} ({inst.cell.name}) is at {corner}, the DEF has {master} at {x} {y}")
log(f"{sum(masters.values())} instances of {len(masters)} cells, {misplaced} misplaced")

if errors:
    for error in errors:
        print(f"ERROR: {error}")
    sys.exit(1)

output.write(args.out)
log(f"wrote {args.out}")
