import fnmatch

import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.cell(top_cell)
if top is None:
    raise RuntimeError(f"metal fill: no cell {top_cell} in {input}")
dbu = layout.dbu


def um(value):
    return round(value / dbu)


# room inside the seal ring
margin = um(0.5)
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inside = seal.holes().sized(-margin)
if inside.is_empty():
    raise RuntimeError("metal fill: the GDS has no seal ring")

# keep-outs
# Macros, pad cells and bond pads are kept out by their outlines at any depth, and their contents
# are not read. The partitions' own layout carries no metal fill, and without it their Metal2 to
# Metal5 cover only 13 to 20% of the windows that they sit in, so they are filled over from the
# top like its own region, clear of their drawn metal.
hard_cells = ("RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Filler*", "sg13g2_Corner", "bondpad_*")
instances = top.begin_instances_rec()
instances.targets = [cell.cell_index() for cell in layout.each_cell()
                     if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in hard_cells)]
for pattern in hard_cells:
    instances.unselect_cells(pattern)
keep_out = db.Region()
while not instances.at_end():
    keep_out.insert(instances.inst_cell().bbox().transformed(instances.trans() * instances.inst_trans()))
    instances.next()
keep_out = keep_out.merged().sized(margin)
room = inside - keep_out


def flat(number, datatype):
    iterator = top.begin_shapes_rec(layout.layer(number, datatype))
    for pattern in hard_cells:
        iterator.unselect_cells(pattern)
    return iterator


# standard cell rows
row_height = 3.78
phases = {instance.trans.disp.y % um(row_height)
          for instance in top.each_inst() if fnmatch.fnmatchcase(instance.cell.name, "sg13g2_[a-z]*")}
if len(phases) != 1:
    raise RuntimeError(f"metal fill: standard cells on {len(phases)} row grids, not one")
row_phase = phases.pop() * dbu

# each square keeps half the filler space (0.6 um) around it in its footprint, so that squares of
# one size and the next stay apart. the room keeps the rest of the 0.5 um to drawn metal and of
# the 1 um to trans.
half_space = 0.3


def room_for(number):
    process = db.TilingProcessor()
    process.dbu = dbu
    process.threads = 4
    process.tile_size(500, 500)
    process.tile_border(2, 2)
    process.input("room", room)
    process.input("trans", flat(26, 0))
    process.input("blocked", flat(160, 0))
    for datatype in (0, 2, 23, 24):
        process.input(f"metal{datatype}", flat(number, datatype))
    left = db.Region()
    process.output("left", left)
    process.var("metal_reach", um(0.5 - half_space))
    process.var("trans_reach", um(1.0 - half_space))
    process.var("half_space", um(half_space))
    process.queue("_output(left, room - (metal0 + metal2).sized(metal_reach) - trans.sized(trans_reach)"
                  " - (metal23 + metal24 + blocked).sized(half_space))")
    process.execute(f"metal fill {number}")
    return left.merged()


# squares on one grid from the die's origin, largest first (size, x pitch, y pitch). metal1 steps
# one row in y, so that a square sits between the rails of every row.
metal1_squares = ((2.3, 2.9, 3.78), (1.0, 1.6, 3.78))
metal_squares = ((3.0, 4.0, 4.0), (1.0, 1.6, 1.6))
layers = ((1, 8, metal1_squares), (2, 10, metal_squares), (3, 30, metal_squares),
          (4, 50, metal_squares), (5, 67, metal_squares))

for level, number, squares in layers:
    left = room_for(number)
    filler = layout.layer(number, 22)
    count, area = 0, 0.0
    for size, pitch_x, pitch_y in squares:
        name = f"{top_cell}_metal{level}_fill_{size:g}".replace(".", "p")
        tile = layout.create_cell(name)
        tile.shapes(filler).insert(db.Box(um(half_space), um(half_space), um(half_space + size), um(half_space + size)))
        footprint = db.Box(0, 0, um(size + 2 * half_space), um(size + 2 * half_space))
        origin = db.Point(um((pitch_x - size) / 2 - half_space), um(row_phase + (pitch_y - size) / 2 - half_space))

        # parts narrower than the footprint are set aside first, or the next pass meets the lattice
        # between the larger squares as one polygon with a hole per square and runs for many minutes
        reach = footprint.width() // 2 - 1
        wide = left.sized(-reach).sized(reach) & left

        # polygons that take no square come back apart from the remaining parts
        remaining, unfilled = db.Region(), db.Region()
        top.fill_region(wide, tile.cell_index(), footprint, db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                        origin, remaining, db.Vector(0, 0), unfilled)
        remaining += unfilled + (left - wide)
        placed = sum(parent.inst().size() for parent in tile.each_parent_inst())
        count += placed
        area += placed * size * size
        left = remaining
    print(f"metal fill: Metal{level} {count} tiles, {area / 1e6:.3f} mm2 of filler")
    if count == 0:
        raise RuntimeError(f"metal fill: no tile fits on Metal{level}")

layout.write(output)
