import re

import pya

# klayout -zz -rd gds_file=GDS -rd layer_file=LYP -rd image_file=PNG -r flow/layout_picture.py
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# the vertical signal metals M4 and M7 only; the power straps on M5, M6,
# M8 and M9 and the dense lower metals would hide the routing
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = re.search(r"\bM[4] drawing|\bM7 drawing", properties.name) is not None
    properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.active_cellview().cell.dbbox()
width = 1000
view.save_image(image_file, width, round(width * box.height() / box.width()))
