# Density fill of the chip's top cell, inside the seal ring and outside the pad ring.
# Run as: klayout -zz -r flow/fill.py -rd input=GDS -rd output=GDS
import re
import sys
import time

import pya

start = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def layer(number, purpose):
    return layout.layer(number, purpose)


# Outlines of the placed cells. Pads, pad fillers and bond pads are never filled, nor are the
# memories below Metal5, which is where their own metal ends.
pads, memories, cells = pya.Region(), pya.Region(), pya.Region()
skipped = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name == "sealring":
        continue
    if re.match(r"sg13g2_(IOPad|Filler\d|Corner)|emgc_bondpad", name):
        pads.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13_"):
        memories.insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        cells.insert(instance.bbox())
    else:
        skipped.append(name)
if skipped:
    print(f"fill: no rule for cells {sorted(set(skipped))[:5]}")
    sys.exit(1)
pad_cells = [cell.cell_index() for cell in layout.each_cell() if re.match(r"sg13g2_(IOPad|Filler\d|Corner)|emgc_bondpad", cell.name)]
memory_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_")]
standard_cells = [cell.cell_index() for cell in layout.each_cell()
                  if cell.name.startswith("sg13g2_") and cell.cell_index() not in pad_cells]

# Inside of the seal ring
edge_seal = pya.Region(top.begin_shapes_rec(layer(39, 0))).merged()
inside = edge_seal.holes()
if inside.count() != 1:
    print(f"fill: the seal ring (39/0) encloses {inside.count()} areas, not one")
    sys.exit(1)
frame = inside.sized(-um(3.0))
print(f"fill: {pads.count()} pad cells, {memories.count()} memories, {cells.count()} standard cells, "
      f"inside the seal ring {frame.bbox().to_dtype(dbu)}")


# Shapes that fill keeps clear of, flattened tile by tile in four threads. The drawn shapes are
# taken from everything but the cells in skip, whose outlines are kept out whole.
def free_area(allowed, sources, spacing, skip):
    tiles = pya.TilingProcessor()
    tiles.threads = 4
    tiles.dbu = dbu
    tiles.frame = frame.bbox().to_dtype(dbu)
    tiles.tile_size(400, 400)
    tiles.tile_border(spacing + 1, spacing + 1)
    tiles.input("allowed", allowed)
    names = []
    for number, purpose in sources:
        index = layout.find_layer(number, purpose)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(skip)
        tiles.input(f"drawn{len(names)}", shapes)
        names.append(f"drawn{len(names)}")
    free = pya.Region()
    tiles.output("free", free)
    drawn = " + ".join(names) if names else "Region.new"
    tiles.var("spacing", um(spacing))
    tiles.queue(f"_output(free, (allowed & _tile) - ({drawn}).sized(spacing), true)")
    tiles.execute("fill area")
    return free.merged()


# A fill cell of boxes on (layer, datatype 22), placed on a grid that starts at the die's origin.
# The area is cut into pieces of about 50 um first, along lines that run in the gaps of the grid,
# since fill_region slows down badly on large polygons with many holes.
def place(free, name, boxes, pitch, margin, origin=(0, 0)):
    cell = layout.create_cell(name)
    for number, box in boxes:
        cell.shapes(layer(number, 22)).insert(pya.Box(*[um(value) for value in box]))
    footprint = cell.bbox()
    limits = free.bbox()
    cuts = pya.Region()
    for axis, size in enumerate((footprint.width(), footprint.height())):
        step = um(pitch[axis])
        stride = step * max(1, round(50 / pitch[axis]))
        low, high = (limits.left, limits.right) if axis == 0 else (limits.bottom, limits.top)
        position = (low // stride) * stride + um(origin[axis]) + (size + step) // 2
        while position < high:
            line = (pya.Box(position, limits.bottom, position + 1, limits.top) if axis == 0
                    else pya.Box(limits.left, position, limits.right, position + 1))
            cuts.insert(line)
            position += stride
    pieces = free - cuts
    before = top.child_instances()
    # What is left for a later pass: the rest of each filled piece, and the pieces too small to fill
    remaining, untouched = pya.Region(), pya.Region()
    top.fill_region(pieces, cell.cell_index(), footprint, pya.Vector(um(pitch[0]), 0), pya.Vector(0, um(pitch[1])),
                    pya.Point(um(origin[0]), um(origin[1])), remaining, pya.Vector(um(margin), um(margin)), untouched)
    placed = top.child_instances() - before
    if not placed:
        cell.delete()
        return remaining + untouched, placed

    # fill_region keeps the margin only to fill in the same piece. Beside a cut, the next piece's
    # remainder comes within half a grid gap of this fill (0.25 um on Metal2, 1.5 um on the
    # TopMetals), so the fill is taken out of everything that is left.
    shapes = top.begin_shapes_rec(layer(boxes[0][0], 22))
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index()])
    filled = pya.Region(shapes)
    return (remaining + untouched) - filled.sized(um(margin)), placed


# Activ and GatPoly, outside every cell. Each step of 5.2 x 5 um holds an Activ square and a
# GatPoly bar beside it. The 2 um around cell outlines covers their well overhang (0.62 um on the
# pads) and the 1 to 1.5 um that the filler rules ask from wells, gates and contacts.
feol = frame - (pads + memories + cells).sized(um(2.0))
feol_layers = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21), (1, 23), (5, 23)]
free = free_area(feol, feol_layers, 1.5, pad_cells + memory_cells + standard_cells)
_, count = place(free, "emgc_fill_activ", [(1, (0, 0, 3.2, 3.2)), (5, (3.7, 0, 4.7, 3.2))], (5.2, 5.0), 0)
print(f"fill: Activ and GatPoly, {count} arrays, {time.time() - start:.0f} s")

# Metal1 to Metal5: large squares, then small ones in what is left. The memories' own metal
# reaches Metal4. Metal2 carries the least routing and takes the densest pattern, and Metal5,
# which also runs over the memories, the sparsest.
metals = [(8, "metal1", True, 3.0, 4.0, 1.0, 1.42),
          (10, "metal2", True, 3.0, 3.5, 1.0, 1.42),
          (30, "metal3", True, 3.0, 4.0, 1.0, 1.42),
          (50, "metal4", True, 3.0, 4.0, 1.0, 1.42),
          (67, "metal5", False, 3.0, 4.0, 1.2, 1.8)]

# Metal1 over the fill cells has only the supply rails, which leave a band of 2.5 um in each row
# after spacing. Ahead of the squares, a pass of 2 um bars on the rows' grid puts one in each band.
row_height = 3.78
row_cell = next(instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_fill_"))
row_offset = (row_cell.trans.disp.y % um(row_height)) * dbu

for number, name, memory_below, large_side, large_pitch, small_side, small_pitch in metals:
    spacing = 0.42
    allowed = frame - pads.sized(um(spacing))
    skip = list(pad_cells)
    if memory_below:
        allowed -= memories.sized(um(spacing))
        skip += memory_cells
    free = free_area(allowed, [(number, 0), (number, 2), (number, 23), (160, 0)], spacing, skip)
    rows = 0
    if number == 8:
        free, rows = place(free, f"emgc_fill_{name}_row", [(number, (0, 0, 3.0, 2.0))], (3.8, row_height), spacing,
                           (0, row_offset + 0.89))
    remaining, large = place(free, f"emgc_fill_{name}", [(number, (0, 0, large_side, large_side))],
                             (large_pitch, large_pitch), spacing)
    _, small = place(remaining, f"emgc_fill_{name}_small", [(number, (0, 0, small_side, small_side))],
                     (small_pitch, small_pitch), 0)
    print(f"fill: {name}, {rows} + {large} + {small} arrays, {time.time() - start:.0f} s")

# TopMetal1 and TopMetal2: 8 um squares 3 um apart, then 5 um squares
for number, name in [(126, "topmetal1"), (134, "topmetal2")]:
    spacing = 3.0
    allowed = frame - pads.sized(um(spacing))
    free = free_area(allowed, [(number, 0), (number, 2), (number, 23), (160, 0)], spacing, list(pad_cells))
    remaining, large = place(free, f"emgc_fill_{name}", [(number, (0, 0, 8.0, 8.0))], (11.0, 11.0), 3.0)
    _, small = place(remaining, f"emgc_fill_{name}_small", [(number, (0, 0, 5.0, 5.0))], (8.0, 8.0), 0)
    print(f"fill: {name}, {large} + {small} arrays, {time.time() - start:.0f} s")

if len(layout.top_cells()) != 1:
    print(f"fill: top cells {[cell.name for cell in layout.top_cells()]}, not one")
    sys.exit(1)
layout.write(output)
print(f"fill: {output} in {time.time() - start:.0f} s")
