# An inverter whose input carries a 10 x 10 um Metal4 plate over a via stack, with no diode and
# no driver: 100 um2 of metal over 0.24 um2 of gate, twice the antenna limit on Metal4. A second
# inverter carries a 4 x 4 um plate, within the limit.
import os
import pya

layout = pya.Layout()
layout.read(os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
top = layout.create_cell("antenna_plate")
inverter = layout.cell("sg13g2_inv_1")

metals = [layout.layer(8, 0), layout.layer(10, 0), layout.layer(30, 0), layout.layer(50, 0)]
vias = [layout.layer(19, 0), layout.layer(29, 0), layout.layer(49, 0)]


def um(value):
    return int(round(value / layout.dbu))


# pin A of the inverter at (0.31, 1.52) to (0.625, 1.85)
for index, plate in enumerate([10.0, 4.0]):
    x = index * 40.0
    top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(pya.Point(um(x), 0))))
    centre_x = x + 0.4675
    centre_y = 1.685
    for via in vias:
        top.shapes(via).insert(pya.Box(um(centre_x - 0.095), um(centre_y - 0.095), um(centre_x + 0.095), um(centre_y + 0.095)))
    for metal in metals[1:3]:
        top.shapes(metal).insert(pya.Box(um(centre_x - 0.25), um(centre_y - 0.25), um(centre_x + 0.25), um(centre_y + 0.25)))
    top.shapes(metals[3]).insert(pya.Box(um(centre_x - 0.25), um(centre_y - 0.25), um(centre_x + plate - 0.25), um(centre_y + plate - 0.25)))

options = pya.SaveLayoutOptions()
options.add_cell(top.cell_index())
layout.write(output, options)
