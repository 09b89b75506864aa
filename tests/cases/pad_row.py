# one row of the kit's pad cells, each abutting the next at its LEF width
import os
import re
import pya

kit = pya.Layout()
kit.read(os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds")
lef = open(os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/sg13g2_io.lef").read()
widths = {name: float(width) for name, width in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY", lef, re.S)}

layout = pya.Layout()
layout.dbu = kit.dbu
top = layout.create_cell("pad_row")
x = 0.0
for name in open(pads).read().split():
    cell = layout.cell(name)
    if cell is None:
        cell = layout.create_cell(name)
        cell.copy_tree(kit.cell(name))
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(pya.Point(int(round(x / layout.dbu)), 0))))
    x += widths[name]
layout.write(output)
print(f"pad row: {x:.1f} um")
