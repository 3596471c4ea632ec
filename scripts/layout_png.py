# Placement picture from instance boxes, colored by unit
# klayout -zz -r scripts/layout_png.py -rd boxes=X.txt -rd png=X.png [-rd width=800]
import os

import pya

# Instance name prefixes and their colors, first match wins
units = [
    ("spare", "#d00000"),
    ("lanes", "#2a9d8f"),
    ("mac", "#e9c46a"),
    ("importance", "#f4a261"),
    ("exponent", "#e76f51"),
    ("seq", "#8d99ae"),
    ("g_banks", "#6a4c93"),
    ("list", "#2a9d8f"),
    ("merge", "#264653"),
    ("reduce", "#e9c46a"),
    ("query", "#f4a261"),
    ("softmax", "#e76f51"),
    ("evict", "#9b5de5"),
    ("fill", "#8d99ae"),
    ("sequencer", "#6a4c93"),
]
other = "#4a6fa5"

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer_for(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return layers[name]


with open(globals()["boxes"]) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            box = [int(value) // 1 for value in fields[1:5]]
            top.shapes(layer_for("die")).insert(pya.Box(*box))
            continue
        kind, name = fields[0], fields[1]
        box = pya.Box(*[int(value) for value in fields[2:6]])
        if kind == "macro":
            key = "macro"
        elif kind == "tap":
            key = "tap"
        else:
            key = next((color for prefix, color in units if name.startswith(prefix)), other)
        top.shapes(layer_for(key)).insert(box)

gds = globals()["png"] + ".gds"
layout.write(gds)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for key, layer in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    if key == "die":
        node.frame_color = 0x000000
        node.dither_pattern = 1
    elif key == "macro":
        node.fill_color = 0x9fa6b2
        node.frame_color = 0x303030
        node.dither_pattern = 0
    elif key == "tap":
        node.fill_color = 0xc0c0c0
        node.frame_color = 0xc0c0c0
        node.dither_pattern = 0
    else:
        color = int(key[1:], 16)
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
size = int(globals().get("width", "800"))
view.save_image(globals()["png"], size, size)
os.remove(gds)
