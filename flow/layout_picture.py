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

box = view.active_cellview().cell.dbbox()
width = 1000
view.save_image(image_file, width, round(width * box.height() / box.width()))
