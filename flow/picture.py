import os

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

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
width = int(os.environ["WIDTH"])
view.save_image(os.environ["IMAGE"], width, round(width * box.height() / box.width()))
