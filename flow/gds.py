# Stream the final DEF to GDS with the kit's layouts and the seal ring

import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


def env_path(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    paths = value.split()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{name} names {path}, which does not exist")
    return paths


def argument(name):
    value = globals().get(name)
    if not value:
        fail(f"-rd {name}=... is missing")
    return value


def_file = argument("def")
seal_file = argument("seal")
out_file = argument("out")
if not os.path.isfile(def_file):
    fail(f"{def_file} does not exist")

lef_files = env_path("TECH_LEF") + env_path("CELL_LEF") + env_path("IO_LEF") \
    + env_path("SRAM_LEFS") + env_path("BONDPAD_LEF")
gds_files = env_path("CELL_GDS") + env_path("IO_GDS") + env_path("SRAM_GDS") \
    + env_path("BONDPAD_GDS")
layer_map = env_path("GDS_LAYER_MAP")[0]

# What the DEF asks for
# Components by master, and every via reference of the routing with its
# array size, so that both can be held against the stream.
masters = {}
via_uses = {}
die_area = None
section = None
via_token = re.compile(r"\)\s+([A-Za-z_][\w\[\]$.]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            die_area = numbers
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            masters[words[2]] = masters.get(words[2], 0) + 1
        elif section in ("NETS", "SPECIALNETS") and ")" in line:
            for match in via_token.finditer(line):
                name = match.group(1)
                if name in ("NEW", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
                    continue
                count = 1
                if match.group(2):
                    count = int(match.group(2)) * int(match.group(3))
                via_uses[name] = via_uses.get(name, 0) + count
if die_area is None or len(die_area) != 4:
    fail(f"{def_file} has no rectangular DIEAREA")
print(f"[INFO] DEF: {sum(masters.values())} components of {len(masters)} masters, "
      f"{sum(via_uses.values())} vias of {len(via_uses)} kinds")

# Read the DEF
# Every LEF is named by its absolute path and the reader never searches the
# DEF's folder, because a LEF that is missing there costs only a warning and
# the stream then silently loses its vias.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.via_cellname_prefix = "VIA_"
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = db.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name
print(f"[INFO] top cell {top_name}, die {[value / 1000 for value in die_area]} um")

# Replace the LEF views by the kit's layouts
# Vias stay as the reader drew them from the technology LEF and the DEF.
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    print(f"[INFO] merging {path}")
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(top_name)
top.copy_tree(layout.cell(top_name))
layout = None

# Every master and via must have a layout
# Only the cells that the DEF places are held to this, because some of the
# kit's SRAM layouts contain empty leaf cells of their own.
errors = 0
for cell in streamed.each_cell():
    placed_by_def = cell.name in masters or cell.name.startswith("VIA_")
    if placed_by_def and cell.is_empty():
        print(f"[ERROR] cell {cell.name} is empty: no layout was found for it")
        errors += 1

placed = {}
via_count = {}
for instance in top.each_inst():
    name = instance.cell.name
    size = instance.cell_inst.size()
    if name.startswith("VIA_"):
        key = name[len("VIA_"):]
        via_count[key] = via_count.get(key, 0) + size
    else:
        placed[name] = placed.get(name, 0) + size
for master, count in sorted(masters.items()):
    if placed.get(master, 0) != count:
        print(f"[ERROR] master {master}: {count} in the DEF, {placed.get(master, 0)} in the GDS")
        errors += 1
for name in sorted(set(placed) - set(masters)):
    print(f"[ERROR] cell {name} is placed in the GDS but not in the DEF")
    errors += 1
for via, count in sorted(via_uses.items()):
    if via_count.get(via, 0) != count:
        print(f"[ERROR] via {via}: {count} in the DEF, {via_count.get(via, 0)} in the GDS")
        errors += 1
if errors:
    fail(f"{errors} errors in the stream of {def_file}")
print(f"[INFO] every master and via of the DEF is in the stream")

# Seal ring
# Its shapes go flat into the top cell, so that the stream keeps exactly
# the database's instances. Its boundary must be the die.
seal = db.Layout()
seal.read(seal_file)
seal_boundary = db.Region(seal.top_cell().begin_shapes_rec(seal.layer(39, 4)))
die_box = db.Box(*die_area)
if seal_boundary.bbox() != die_box:
    fail(f"seal ring boundary {seal_boundary.bbox()} is not the die {die_box}")
seal_top = seal.top_cell()
for index in seal.layer_indexes():
    info = seal.get_info(index)
    target = streamed.layer(info.layer, info.datatype)
    top.shapes(target).insert(db.Region(seal_top.begin_shapes_rec(index)).merged())
print(f"[INFO] seal ring merged, boundary {seal_boundary.bbox()}")

streamed.write(out_file)
print(f"[INFO] wrote {out_file}")
