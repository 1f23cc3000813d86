"""Small PNG of the final layout, signal layers only.

klayout -zz -r scripts/layout_picture.py -rd gds=LAYOUT.gds -rd out=PICTURE.png
"""

import pya

WIDTH = 900

# GDS layer, datatype and color of each layer drawn, lowest first
LAYERS = [
    ("M2", 20, 0, 0x4060C0),
    ("M3", 30, 0, 0x40A040),
    ("M4", 40, 0, 0xD08020),
    ("M5", 50, 0, 0xC03030),
    ("M6", 60, 0, 0x8040B0),
    ("M7", 70, 0, 0x30A0A0),
]

layout_path = gds  # noqa: F821 (from -rd)
picture_path = out  # noqa: F821 (from -rd)

view = pya.LayoutView()
view.load_layout(layout_path, True)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

for name, layer, datatype, color in LAYERS:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = view.box()
height = int(WIDTH * box.height() / box.width())
view.save_image(picture_path, WIDTH, height)
print(f"{picture_path}: {WIDTH} x {height} pixels")
