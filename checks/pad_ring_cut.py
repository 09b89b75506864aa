# The pad ring of a chip's GDS: every pad cell, corner, filler and bond pad that lies wholly
# inside four bands from the die edge to depth_um inside it, as placed. The router's wires and
# vias, the fill and the seal ring are left out, since their shapes would be cut at the bands'
# edges and leave slivers for the decks to flag; the whole die's deck covers them.
import re
import pya

layout = pya.Layout()
layout.read(input)
top = layout.cell(top_cell)
die = top.bbox()
depth = int(round(float(depth_um) / layout.dbu))
bands = [
    pya.Box(die.left, die.bottom, die.right, die.bottom + depth),
    pya.Box(die.left, die.top - depth, die.right, die.top),
    pya.Box(die.left, die.bottom, die.left + depth, die.top),
    pya.Box(die.right - depth, die.bottom, die.right, die.top),
]
ring_cells = re.compile(cells)


def inside(box):
    return any(band.contains(box.p1) and band.contains(box.p2) for band in bands)


ring = layout.create_cell(top_cell + "_pad_ring")
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if ring_cells.fullmatch(name) and inside(instance.bbox()):
        ring.insert(instance.cell_inst)
        placed[name] = placed.get(name, 0) + 1

options = pya.SaveLayoutOptions()
options.select_all_layers()
options.clear_cells()
options.add_cell(ring.cell_index())
layout.write(output, options)
print(f"pad ring: {sum(placed.values())} cells within {depth_um} um of the die edge")
for name, count in sorted(placed.items()):
    print(f"  {name}: {count}")
