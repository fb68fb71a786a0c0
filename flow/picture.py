import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]

# UNIT COLOURS
# Layers are drawn in this order, so the congestion markers come last and stay on top
colours = {
    "halo": 0xd0d0d0, "macro": 0x808080, "other": 0xc7c7c7,
    "curves": 0x1f77b4, "input_stage": 0x17becf, "sort": 0x9467bd, "vertices": 0x8c564b,
    "banks": 0xff7f0e, "crossbar": 0xd62728, "lanes": 0x2ca02c, "limiter": 0xbcbd22,
    "linearize": 0xe377c2, "registers": 0x404040, "output_stage": 0x000080,
    "ahb": 0x800000, "bridge": 0x808000, "spare": 0x000000, "die": 0x000000, "congestion": 0xff0000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("unimak_cse")
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours, start=1)}

with open(boxes_file) as source:
    for line in source:
        kind, x1, y1, x2, y2 = line.split()
        box = db.Box(int(x1), int(y1), int(x2), int(y2))
        top.shapes(layers.get(kind, layers["other"])).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, name in enumerate(colours, start=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 1000)
