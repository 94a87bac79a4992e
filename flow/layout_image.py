# ======================================================================
# layout_image.py  PNG of the placed layout, drawn by KLayout
# ======================================================================

import os
import pya

boxes_file = os.environ["LAYOUT_BOXES"]
image_file = os.environ["LAYOUT_IMAGE"]

# kind: (layer, fill colour, frame colour, dither pattern)
styles = {
    "die":     (1, 0xffffff, 0x000000, 1),
    "core":    (2, 0xf4f4f4, 0x808080, 0),
    "strap":   (3, 0xd8c8e8, 0xd8c8e8, 0),
    "cell":    (4, 0x6f9fd8, 0x6f9fd8, 0),
    "slice":   (5, 0xe03030, 0xe03030, 0),
    "macro":   (6, 0x909090, 0x303030, 0),
    "keepout": (7, 0xffd070, 0xc08000, 5),
    "pin":     (8, 0x008000, 0x008000, 0),
    "test":    (9, 0xf08000, 0xf08000, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("mummichog_eq")
layers = {kind: layout.layer(style[0], 0) for kind, style in styles.items()}

with open(boxes_file) as handle:
    for line in handle:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, True)
view.clear_layers()
for kind in ["die", "core", "strap", "cell", "slice", "test", "macro", "keepout", "pin"]:
    layer, fill, frame, dither = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.transparent = kind in ("keepout", "strap")
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 1030)
