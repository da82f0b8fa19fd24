# Layout picture

import sys
import klayout.db as db
import klayout.lay as lay

source, target = sys.argv[1], sys.argv[2]

# Read the boxes by unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("avs2_inverse_transform")
layers = {}
die = None
with open(source) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            scale = 1000.0 / float(fields[5])
            die = db.Box(*(int(int(value) * scale) for value in fields[1:5]))
            continue
        unit = fields[0]
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(db.Box(*(int(int(value) * scale) for value in fields[1:5])))
outline = layout.layer(100, 0, "outline")
top.shapes(outline).insert(die)

# Colour each unit
colours = [0x4e79a7, 0xf28e2b, 0xe15759, 0x76b7b2, 0x59a14f, 0xedc948, 0xb07aa1, 0xff9da7, 0x9c755f, 0x86bcb6, 0xd37295]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
ordered = sorted(layers)
for number, unit in enumerate(ordered):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(unit) + 1}/0@{index + 1}"
    colour = 0x202020 if unit == "sram" else 0xd8d8d8 if unit == "other" else colours[number % len(colours)]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
frame = lay.LayerPropertiesNode()
frame.source = f"100/0@{index + 1}"
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
view.save_image(target, 800, int(800 * die.height() / die.width()) + 20)
print("picture: wrote", target, "units:", ", ".join(sorted(layers)))
