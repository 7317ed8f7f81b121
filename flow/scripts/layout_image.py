# ----------------------------------------------------------------
# layout_image.py : picture of the routed slice from its GDS
# ----------------------------------------------------------------
# Run in KLayout: klayout -zz -r layout_image.py -rd gds_file=.. -rd layer_file=.. -rd out_file=.. -rd width=..

import pya

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(layer_file)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell outlines and the device layers make noise at this scale; the metals show the floorplan.
shown = ("Metal", "TopMetal")
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    props.visible = props.name.startswith(shown) and props.name.endswith(".drawing")
    view.set_layer_properties(layers, props)
    layers.next()

box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
pixels_x = int(width)
pixels_y = int(pixels_x * box.height() / box.width())
view.save_image(out_file, pixels_x, pixels_y)
print(f"wrote {out_file} ({pixels_x} x {pixels_y})")
