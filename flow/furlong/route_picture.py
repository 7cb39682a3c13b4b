# Picture of the routed top from its GDS: cells, M7 and the upper supply straps
# Usage: klayout -zz -r flow/furlong/route_picture.py -rd gds=FILE -rd png=FILE
import pya

# GDS layer and datatype of each drawn layer, its colour, and whether it is filled
LAYERS = [
    ("die", (235, 0), 0x000000, False),
    ("M5", (50, 0), 0x27ae60, True),
    ("M6", (60, 0), 0x2e86de, True),
    ("M7", (70, 0), 0xe67e22, True),
    ("M9", (90, 0), 0x7f8c8d, False),
]

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.max_hier()

for name, (number, datatype), colour, fill in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@%d" % (number, datatype, index + 1)
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png, 1600, 1880)
