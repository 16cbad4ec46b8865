import sys

import pya


# klayout takes sys.exit with a message as success
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# input, output and top cell from klayout -rd
layout = pya.Layout()
layout.read(input)
top = layout.cell(top_cell)
if top is None:
    fail(f"fill: no cell {top_cell} in {input}")


def um(value):
    return round(value / layout.dbu)


def fill_cell(name, layer, datatype, width, height, offset=0.0):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, datatype)).insert(pya.Box(um(offset), 0, um(offset + width), um(height)))
    return cell


# fill inside the seal ring, on the kit's filler datatype, as cells placed in the top cell
seal_ring = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
if seal_ring.is_empty():
    fail(f"fill: no seal ring (EdgeSeal) in {input}")
inside = seal_ring.holes() - seal_ring.sized(um(2.0))

# the seal ring's chamfered corners are cut back in 2 um steps, since fill placed against a 45 degree
# edge lands off the drawing grid
corners = pya.Region(inside.bbox()) - inside
steps = pya.Region()
for corner in corners.each():
    box = corner.bbox()
    for x in range(box.left, box.right, um(2.0)):
        for y in range(box.bottom, box.top, um(2.0)):
            steps.insert(pya.Box(x, y, x + um(2.0), y + um(2.0)))
inside -= steps.interacting(corners)

# Activ and GatPoly fill only where no instance of the design lies, 2 um clear of its outline,
# so that no device layer is drawn over a cell
cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if not (name.startswith("VIA_") or name.startswith("sealring") or name.endswith("_FILL_CELL")):
        cells.insert(instance.bbox())
cells.merge()
device_area = inside - cells.sized(um(2.0))

# Activ squares with two GatPoly bars across each, in one cell, so that every bar ends beyond its square's
# sides by 0.2 um (GFil.j asks 0.18) and lies within its square's height; bars stand 0.8 um apart (GFil.c).
# With bars on a grid of their own (run r08) they met the squares' top and bottom edges 6,420 times.
activ = fill_cell("Activ_FILL_CELL", 1, 22, 3.8, 4.0, 0.2)
for bottom in (0.2, 2.4):
    activ.shapes(layout.layer(5, 22)).insert(pya.Box(0, um(bottom), um(4.2), um(bottom + 1.4)))
top.fill_region(device_area, activ.cell_index(), pya.Box(0, 0, um(5.0), um(5.0)), pya.Point(0, 0))
print(f"fill: Activ and GatPoly in {device_area.area() * layout.dbu ** 2 / 1e6:.3f} mm2 outside the cells")

# the kit's pad and memory cells hold shapes off the 5 nm drawing grid, and fill placed against them
# inherits their offsets; each piece is kept 5 nm inside the free space and 10 nm further from the
# next, and is moved down to the grid at the end
grid = um(0.005)
margin = um(0.01)


def inner(region):
    return region.sized(-grid)


# Metal1 to Metal5 fill over the whole die, 0.42 um clear of the layer's own shapes, at least 1 um wide.
# Bars along the preferred direction go first, the widest first, then smaller pieces in what is left,
# each with its own origin, so that the gaps between the partition's wires fill as well; the partition's
# centre needs this to reach the 25% local minimum on Metal2. Metal4 and Metal5 fill keeps 1 um between
# pieces outside the partition, or the open channel and pad ring would take them past the 60% global
# maximum; over the partition Metal4 fill keeps 0.42 um, since its centre window stood at 24.9% with 1 um
# (the kit's local minimum is 25%).
partition = pya.Region()
for instance in top.each_inst():
    if instance.cell.name == "psi_core":
        partition.insert(instance.bbox())
if partition.is_empty():
    fail(f"fill: no psi_core instance in {input}")
clearance = um(0.42)
for number, gds_layer, vertical, over_partition, elsewhere in ((1, 8, False, 0.42, 0.42), (2, 10, True, 0.42, 0.42),
                                                  (3, 30, False, 0.42, 0.42), (4, 50, True, 0.42, 1.0),
                                                  (5, 67, False, 1.0, 1.0)):
    metal = pya.Region(top.begin_shapes_rec(layout.layer(gds_layer, 0)))
    metal.merge()
    free = inside - metal.sized(clearance)
    passes = [(free & partition, over_partition), (None, elsewhere)] if over_partition != elsewhere else [(free, elsewhere)]
    carried = pya.Region()
    for region, spacing in passes:
        remaining = inner(free - partition + carried if region is None else region)
        for across, along in ((1.2, 4.0), (1.0, 4.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)):
            width, height = (across, along) if vertical else (along, across)
            name = f"Metal{number}_{round(width * 10)}x{round(height * 10)}_{round(spacing * 100)}_FILL_CELL"
            cell = fill_cell(name, gds_layer, 22, width, height)
            left = pya.Region()
            footprint = pya.Box(0, 0, um(width + spacing) + margin, um(height + spacing) + margin)
            top.fill_region(remaining, cell.cell_index(), footprint, None, left, pya.Vector(), None)
            remaining = left
        carried = remaining
    print(f"fill: Metal{number} done")

# every piece on the drawing grid
moved = 0
for instance in top.each_inst():
    if instance.cell.name.endswith("_FILL_CELL"):
        trans = instance.trans
        snapped = pya.Vector(trans.disp.x // grid * grid, trans.disp.y // grid * grid)
        if snapped != trans.disp:
            instance.trans = pya.Trans(trans.rot, trans.is_mirror(), snapped)
            moved += 1
        if instance.is_regular_array() and (instance.a.x % grid or instance.a.y % grid or instance.b.x % grid or instance.b.y % grid):
            fail(f"fill: array steps of {instance.cell.name} off the 5 nm grid")
print(f"fill: {moved} fill instances moved onto the 5 nm grid")

layout.write(output)
print(f"fill: {output} written")
