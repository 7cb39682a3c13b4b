# Layout picture of a placed level: cells coloured by unit, macros outlined
# Usage: klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd png=FILE
import re
import pya

# Unit groups, first match wins: pattern on the instance name, colour
GROUPS = [
    ("query lanes", r"lanes\[\d+\]|lane", 0x2e86de),
    ("hypothesis engine", r"engine", 0xe67e22),
    ("pixel pipe", r"pixel", 0x27ae60),
    ("stream source and collector", r"stream_source|result_collector|sampler|correspondence_builder", 0x8e44ad),
    ("loader, sequencer, registers", r"frame_loader|sequencer|register|reset|homography", 0xc0392b),
    ("SRAM capture", r"u_descriptor|u_coordinate|u_match|u_correspondence", 0x16a085),
    ("taps", r"TAP|tap", 0xbdc3c7),
]
OTHER = 0x7f8c8d

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
view_layers = []


def layer_for(name, colour, fill=True):
    if name not in layers:
        index = layout.layer(len(layers) + 1, 0, name)
        layers[name] = index
        view_layers.append((index, colour, fill))
    return layers[name]


def box(x0, y0, x1, y1):
    return pya.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000))


with open(boxes) as source:
    for line in source:
        fields = line.split()
        if fields[0] == "die":
            top.shapes(layer_for("die", 0x000000, False)).insert(box(*map(float, fields[1:5])))
            continue
        name, master, kind = fields[0], fields[1], fields[2]
        x0, y0, x1, y1 = map(float, fields[3:7])
        if kind == "BLOCK":
            top.shapes(layer_for("macros", 0x34495e, False)).insert(box(x0, y0, x1, y1))
            continue
        group, colour = "other logic", OTHER
        for label, pattern, group_colour in GROUPS:
            if re.search(pattern, name) or re.search(pattern, master):
                group, colour = label, group_colour
                break
        top.shapes(layer_for(group, colour)).insert(box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for layer_index, colour, fill in view_layers:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 2 if not fill else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 900)
