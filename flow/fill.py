# Density fill of the streamed chip, flat in its top cell

import os
import re
import sys
import time

import klayout.db as db


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


input_file = globals().get("input")
out_file = globals().get("out")
if not isinstance(input_file, str) or not os.path.isfile(input_file):
    fail("-rd input=GDS is missing or does not exist")
if not out_file:
    fail("-rd out=GDS is missing")

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# Drawn layers
activ = layer(1)
gatpoly = layer(5)
cont = layer(6)
nsd_block = layer(7, 21)
psd = layer(14)
trans = layer(26)
salblock = layer(28)
nwell = layer(31)
nbulay = layer(32)
edgeseal = layer(39)
pwell_block = layer(46, 21)
no_metal_fill = layer(160)

# Cells by kind
# Pad ring cells and bond pads keep every fill layer out, SRAMs keep out the
# front end and Metal1 to Metal4, and standard cells keep out the front end.
pad_pattern = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)")
sram_pattern = re.compile(r"^RM_IHPSG13_")

# Inside the seal ring
# The fill stays 5 um inside its inner edge, more than the 4.9 um that
# Seal.b asks between Activ and the ring.
seal = db.Region(top.begin_shapes_rec(edgeseal)).merged()
if seal.is_empty():
    fail("the input has no seal ring (EdgeSeal 39/0)")
inside_seal = seal.holes().merged().sized(-um(5.0))
die = inside_seal.bbox()


def shapes_near(layers, search):
    shapes = db.RecursiveShapeIterator(layout, top, layers, search, False)
    return db.Region(shapes).merged()


def outlines_near(box, kinds):
    region = db.Region()
    for instance in top.each_overlapping_inst(box):
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        if pad_pattern.match(name):
            kind = "pad"
        elif sram_pattern.match(name):
            kind = "sram"
        else:
            kind = "cell"
        if kind in kinds:
            region.insert(instance.bbox())
    return region.merged()


# Drawn shapes are only looked up near the area still free, because inside
# the cells that area is empty and the core holds millions of shapes.
def keepout(free, rules):
    region = db.Region()
    for layers, distance in rules:
        search = free.sized(um(distance) + 1)
        shapes = shapes_near(layers, search)
        region += shapes.sized(um(distance)) if distance else shapes
    return region


# Keep-outs
# Distances are those of the kit's rule deck tables 5.6 Activ:filler, 5.9
# GatPoly:filler, 5.18 Metal(n):filler and 5.23 and 5.26 TopMetal:filler, as
# the kit's filler macros (Fill Activ/GatPoly, Fill Metal, Fill TopMetal) apply
# them.
feol_front = [
    ([cont, gatpoly], 1.1),                    # AFil.c
    ([activ], 0.42),                           # AFil.c1
    ([trans], 1.0),                            # AFil.e
    ([nwell, nbulay], 1.0),                    # AFil.d
    ([pwell_block], 1.5),                      # AFil.i
    ([layer(1, 23)], 0.0),
]
poly_front = [
    ([activ, gatpoly, cont, psd, nsd_block, salblock], 1.1),  # GFil.d
    ([nwell, nbulay], 1.1),                    # GFil.e
    ([trans], 1.1),                            # GFil.f
    ([layer(5, 23)], 0.0),
]


def metal_rules(number):
    return [
        ([layer(number, 0), layer(number, 2)], 0.5),  # MFil.c, 0.42 and rounding
        ([trans], 1.0),                               # MFil.d
        ([layer(number, 23), layer(number, 24), no_metal_fill], 0.0),
    ]


def top_metal_rules(number):
    return [
        ([layer(number, 0), layer(number, 2)], 3.05),  # TM1Fil.c, TM2Fil.c
        ([trans], 4.9),                                # TM1Fil.d, TM2Fil.d
        ([layer(number, 23), layer(number, 24), no_metal_fill], 0.0),
    ]


# Fill shapes
# Activ squares of 2.9 um and GatPoly bars of 1.4 x 4.1 um beside them, both
# at the kit's 5 um pitch (AFil.a, AFil.b, GFil.b, GFil.c). The kit's 3.4 um
# squares leave GatPoly under its 15% here. The bars keep 0.3 um off the
# squares, because poly fill over Activ fill would need the GFil.j end cap and
# could be extracted as a device.
patterns = [
    dict(name="Activ", layer=(1, 22), shape=(0.0, 0.0, 2.9, 2.9), pitch=(5.0, 5.0),
         small=[], rules=feol_front, cells={"pad", "sram", "cell"}),
    dict(name="GatPoly", layer=(5, 22), shape=(0.0, 0.0, 1.4, 4.1), pitch=(5.0, 5.0),
         offset=(3.3, 0.0), small=[], rules=poly_front, cells={"pad", "sram", "cell"}),
]
# The kit's metal macro: squares of 4 um at 2 um distance on Metal3 to
# Metal5, then 1 um squares in what is left. Its 3.5 um squares at 1.5 um
# left Metal1 under its 35%, so Metal1 takes 4 um squares at 1 um. Metal2
# loses most of the core to the routing, so its squares sit 0.6 um apart and
# 1 x 3 um bars along its tracks go into the channels between the wires.
# What is left is filled at 0.5 um (MFil.b asks 0.42), and Metal1 first takes
# 1 x 2 um bars there, which fit between the supply rails of the filler cells.
# Metal3 takes its squares at 1 um as well, because at 2 um the fourth pass
# read 24.96% in the 800 um window from (1200, 1200), against MFil.h's 25%.
for number, name, size, distance in [(8, "Metal1", 4.0, 1.0), (10, "Metal2", 4.0, 0.6),
                                     (30, "Metal3", 4.0, 1.0), (50, "Metal4", 4.0, 2.0),
                                     (67, "Metal5", 4.0, 2.0)]:
    kept = {"pad", "sram"} if number != 67 else {"pad"}
    small = {8: [(1.0, 2.0), (1.0, 1.0)], 10: [(1.0, 3.0), (1.0, 1.0)]}.get(number, [(1.0, 1.0)])
    patterns.append(dict(name=name, layer=(number, 22), shape=(0.0, 0.0, size, size),
                         pitch=(size + distance, size + distance), small=small,
                         rules=metal_rules(number), cells=kept))
# The kit's top metal macro: 5 x 10 um at 3.05 um, just over TM1Fil.b.
for number, name in [(126, "TopMetal1"), (134, "TopMetal2")]:
    patterns.append(dict(name=name, layer=(number, 22), shape=(0.0, 0.0, 5.0, 10.0),
                         pitch=(8.05, 13.05), small=[], rules=top_metal_rules(number),
                         cells={"pad"}))
scratch = layout.create_cell("FILL_SCRATCH")
trial = layout.create_cell("FILL_TRIAL")
tile_target = um(300.0)
small_space = um(0.5)
# Spaces between fill shapes of the kit's tables 5.6, 5.9, 5.18, 5.23 and 5.26
fill_space = {"Activ": 0.42, "GatPoly": 0.8, "TopMetal1": 3.0, "TopMetal2": 3.0}


def fill_cell(name, target, box):
    cell = layout.create_cell(name)
    cell.shapes(target).insert(box)
    return cell.cell_index()


for pattern in patterns:
    start = time.time()
    target = layer(*pattern["layer"])
    shape = db.Box(*[um(value) for value in pattern["shape"]])
    step_x, step_y = [um(value) for value in pattern["pitch"]]
    margin = db.Vector(step_x - shape.width(), step_y - shape.height())
    space = um(fill_space.get(pattern["name"], 0.42))
    keep_off = max(space, min(margin.x, margin.y, small_space))
    # fill_region puts the shape's lower left corner on the grid, so a shape
    # that sits beside another one shifts the grid's origin instead.
    offset_x, offset_y = pattern.get("offset", (0.0, 0.0))
    origin = db.Point(um(offset_x), um(offset_y))
    cell = fill_cell(f"FILL_{pattern['name']}", target, shape)
    small_cells = []
    for width, height in pattern["small"]:
        box = db.Box(0, 0, um(width), um(height))
        small_cells.append((fill_cell(f"FILL_{pattern['name']}_{width}x{height}", target, box), box))
    dropped = 0

    # We fill one tile at a time, because the kit's filler macros did not
    # finish their Activ step on a die of this size. Tiles are whole
    # multiples of the pitch, so that neighbouring tiles continue one grid.
    tile_x = step_x * max(1, round(tile_target / step_x))
    tile_y = step_y * max(1, round(tile_target / step_y))
    for left in range(0, die.right, tile_x):
        for bottom in range(0, die.top, tile_y):
            tile = db.Box(left, bottom, left + tile_x, bottom + tile_y)
            if not tile.overlaps(die):
                continue
            free = inside_seal & db.Region(tile)
            free -= outlines_near(tile, pattern["cells"])
            free -= keepout(free, pattern["rules"])

            # The small shapes of a tile would otherwise come within 0.25 um
            # of the squares that the next tile puts on its edge, so every
            # tile keeps off the fill of the tiles done before it.
            reach = tile.enlarged(keep_off + 1, keep_off + 1)
            earlier = db.Region(scratch.begin_shapes_rec_touching(target, reach))
            free -= earlier.sized(keep_off)
            if free.is_empty():
                continue

            # fill_region returns the rest of a piece that it filled in part
            # and, separately, the pieces it could not fill at all.
            left_over = db.Region()
            untouched = db.Region()
            trial.fill_region(free, cell, shape, db.Vector(step_x, 0), db.Vector(0, step_y),
                              origin, left_over, margin, untouched)
            left_over += untouched
            for small_cell, box in small_cells:
                if left_over.is_empty():
                    break
                remaining = db.Region()
                untouched = db.Region()
                trial.fill_region(left_over, small_cell, box,
                                  db.Vector(box.width() + small_space, 0),
                                  db.Vector(0, box.height() + small_space),
                                  None, remaining, db.Vector(small_space, small_space), untouched)
                left_over = remaining + untouched

            # Small shapes take their grid from each left-over piece, and
            # pieces that meet at a corner or a step can bring two grids
            # closer than the fill space. One shape of every such pair is
            # dropped.
            added = db.Region()
            added.insert(trial.begin_shapes_rec(target))
            added.merged_semantics = False
            trial.clear()
            close = added.space_check(space)
            if not close.is_empty():
                count = added.count()
                added = added.not_interacting(close.first_edges())
                dropped += count - added.count()
            scratch.shapes(target).insert(added)

    # Flat into the top cell
    scratch.flatten(True)
    fill = db.Region(scratch.shapes(target))
    top.shapes(target).insert(scratch.shapes(target))
    scratch.shapes(target).clear()
    print(f"[INFO] {pattern['name']:9s} {fill.count():9d} shapes, {fill.area() * dbu * dbu / 1e6:7.3f} mm2, "
          f"{dropped:5d} dropped, {time.time() - start:5.1f} s")

for name in [cell.name for cell in layout.each_cell() if cell.name.startswith("FILL_")]:
    layout.delete_cell(layout.cell(name).cell_index())
if layout.top_cells()[0].name != top.name or len(layout.top_cells()) != 1:
    fail("the filled layout has more than one top cell")

layout.write(out_file)
print(f"[INFO] wrote {out_file}")
