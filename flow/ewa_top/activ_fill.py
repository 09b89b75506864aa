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
margin = um(1.1)
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inside = seal.holes().sized(-margin)
if inside.is_empty():
    raise RuntimeError("activ fill: the GDS has no seal ring")

# Cells are kept out by their outlines, so no fill lies over a cell and no device layer needs to
# be read. The margin covers the rules to NWell, GatPoly, Cont and Activ (1.1 um at most), and
# each square stands a further 0.5 um inside its tile.
keep_out = db.Region()
for instance in top.each_inst():
    if instance.cell.name != "sealring":
        keep_out.insert(instance.bbox())
for number in (1, 5, 6, 7, 14, 26, 31, 44, 46):
    keep_out.insert(top.shapes(layout.layer(number, 0)))
keep_out = keep_out.merged().sized(margin)
room = (inside - keep_out).merged()

# Squares of Activ filler on one grid from the die's origin: 4 um in 5 um tiles where they fit,
# then 1.6 um in 2.6 um tiles in what is left. Both keep the kit's filler width (1 to 5 um) and
# spacing (1 um).
activ_filler = layout.layer(1, 22)
count, activ = 0, 0
for size, pitch in ((4.0, 5.0), (1.6, 2.6)):
    tile = layout.create_cell(f"{top_cell}_activ_fill_{pitch:g}".replace(".", "p"))
    inset = (pitch - size) / 2
    tile.shapes(activ_filler).insert(db.Box(um(inset), um(inset), um(inset + size), um(inset + size)))
    left = db.Region()
    top.fill_region(room, tile.cell_index(), db.Box(0, 0, um(pitch), um(pitch)), db.Vector(um(pitch), 0),
                    db.Vector(0, um(pitch)), db.Point(0, 0), left, db.Vector(0, 0), None)
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
    count += placed
    activ += placed * size * size
    room = left

print(f"activ fill: {count} tiles, {activ / 1e6:.3f} mm2 of Activ filler")
if count == 0:
    raise RuntimeError("activ fill: no tile fits")
layout.write(output)
