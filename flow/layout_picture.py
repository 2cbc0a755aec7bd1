import re

import pya

# klayout -zz -rd gds_file=GDS -rd layer_file=LYP -rd image_file=PNG -r flow/layout_picture.py
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# routing metals only, since the cells' own layers cover the core
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = re.search(r"\bM[2-9] drawing", properties.name) is not None
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.active_cellview().cell.dbbox()
width = 1000
view.save_image(image_file, width, round(width * box.height() / box.width()))
