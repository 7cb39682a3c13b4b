# Picture of the routed tile from its GDS: routing layers M3 to M6, supply straps included
# (M2 is left out, since its rails on every row hide the wires)
# Usage: klayout -zz -r flow/furlong_tile/layout_picture.py -rd gds=FILE -rd png=FILE
import pya

# GDS layer, name, colour; drawn bottom first
LAYERS = [
    (30, "M3", 0x27ae60),
    (40, "M4", 0xe67e22),
    (50, "M5", 0xc0392b),
    (60, "M6", 0x8e44ad),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
for number, name, colour in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = 0xff000000 | colour
    properties.frame_color = 0xff000000 | colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 1280)
