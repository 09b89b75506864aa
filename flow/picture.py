import os

import csv

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["LAYERS"])
view.max_hier()

# Metal2 to Metal5 and the outlines; the Metal1 rails and the cells would hide the wiring
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (189, 4)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

# spare modules, when a list is given, as red squares over their places
if os.environ.get("SPARES"):
    cellview = view.active_cellview()
    marks = cellview.layout().layer(1000, 0)
    size = float(os.environ.get("SPARE_MARK_UM", "20"))
    places = {}
    with open(os.environ["SPARES"]) as listing:
        for row in csv.DictReader(line for line in listing if not line.startswith("#")):
            places.setdefault(row["module"], []).append((float(row["x_um"]), float(row["y_um"])))
    for points in places.values():
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        cellview.cell.shapes(marks).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    properties = lay.LayerPropertiesNode()
    properties.source = "1000/0"
    properties.fill_color = 0xE00000
    properties.frame_color = 0xE00000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
width = int(os.environ["WIDTH"])
view.save_image(os.environ["IMAGE"], width, round(width * box.height() / box.width()))
