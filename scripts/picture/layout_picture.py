# ----------------------------------------------------------------
# layout_picture.py : PNG of a placed or routed level, by unit
# ----------------------------------------------------------------
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

# Fixed colours for the kinds that every level has, a palette for units
fixed = {"die": 0xffffff, "macro": 0x9e9e9e, "clock": 0xd32f2f, "hold": 0xff9800, "glue": 0x607d8b}
palette = [0x1e88e5, 0x43a047, 0x8e24aa, 0xfdd835, 0x00acc1, 0x6d4c41, 0xc2185b, 0x7cb342,
           0x3949ab, 0xf4511e, 0x00897b, 0x5e35b1]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None
for line in open(boxes_file):
    kind, x1, y1, x2, y2 = line.split()
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    box = db.Box(int(x1), int(y1), int(x2), int(y2))
    if kind == "die":
        die = box
        top.shapes(layers[kind]).insert(db.Box(box.left, box.bottom, box.left + 1, box.bottom + 1))
    top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.select_cell(top.cell_index(), index)

order = ["die", "macro"] + sorted(k for k in layers if k not in fixed) + ["glue", "hold", "clock"]
colour = 0
for kind in order:
    if kind not in layers:
        continue
    props = lay.LayerPropertiesNode()
    info = layout.get_info(layers[kind])
    props.source = f"{info.layer}/0"
    props.name = kind
    if kind in fixed:
        props.fill_color = fixed[kind]
    else:
        props.fill_color = palette[colour % len(palette)]
        colour += 1
    props.frame_color = 0x000000 if kind in ("die", "macro") else props.fill_color
    props.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_box(db.DBox(die.left * 0.001, die.bottom * 0.001, die.right * 0.001, die.top * 0.001))
height = max(100, int(width * die.height() / die.width()))
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height}, kinds: {', '.join(k for k in order if k in layers)}")
