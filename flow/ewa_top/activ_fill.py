import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.cell(top_cell)
if top is None:
    raise RuntimeError(f"activ fill: no cell {top_cell} in {input}")
dbu = layout.dbu


def um(value):
    return round(value / dbu)


# room inside the seal ring
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inside = seal.holes().sized(-um(1.1))
if inside.is_empty():
    raise RuntimeError("activ fill: the GDS has no seal ring")

# Cells are kept out by their outlines, so no fill lies over a cell and no device layer needs to
# be read. Via cells hold only metal and cuts, which the filler rules do not name, so they keep
# nothing out. Each square stands 0.5 um inside its tile, and the room keeps 0.6 um from every
# outline, so a square lies 1.1 um from it, the largest of the kit's filler spacings (AFil.c,
# AFil.c1, AFil.d and AFil.e).
wiring = {8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}
blocking = {}


def blocks(cell):
    if cell.cell_index() not in blocking:
        blocking[cell.cell_index()] = any(
            layout.get_info(layer).layer not in wiring and not cell.bbox_per_layer(layer).empty()
            for layer in layout.layer_indexes())
    return blocking[cell.cell_index()]


keep_out = db.Region()
for instance in top.each_inst():
    if instance.cell.name != "sealring" and blocks(instance.cell):
        keep_out.insert(instance.bbox())
for number in (1, 5, 6, 7, 14, 26, 31, 44, 46):
    keep_out.insert(top.shapes(layout.layer(number, 0)))
keep_out = keep_out.merged().sized(um(0.6))
room = (inside - keep_out).merged()

# Squares of Activ filler in passes from the kit's largest width (5 um, AFil.a) down to its
# smallest (1 um, AFil.a1), each 1 um from the next (AFil.b). Every pass fills what the last one
# left, on a grid aligned to each piece of room. The 5 um squares give 69% in their tiles, above
# the 65% window maximum (AFil.g3), but no 800 um window holds more than a strip of room.
activ_filler = layout.layer(1, 22)
count, activ = 0, 0
for size in (5.0, 4.0, 3.0, 2.0, 1.6, 1.0):
    pitch = size + 1.0
    tile = layout.create_cell(f"{top_cell}_activ_fill_{size:g}".replace(".", "p"))
    tile.shapes(activ_filler).insert(db.Box(um(0.5), um(0.5), um(0.5 + size), um(0.5 + size)))
    left = db.Region()
    top.fill_region(room, tile.cell_index(), db.Box(0, 0, um(pitch), um(pitch)), db.Vector(um(pitch), 0),
                    db.Vector(0, um(pitch)), None, left, db.Vector(0, 0), None)
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
    print(f"activ fill: {size:g} um squares, {placed} tiles")
    count += placed
    activ += placed * size * size
    room = left

print(f"activ fill: {count} tiles, {activ / 1e6:.3f} mm2 of Activ filler")
if count == 0:
    raise RuntimeError("activ fill: no tile fits")
layout.write(output)
