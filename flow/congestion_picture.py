# Congestion picture

import re
import pya

# Read the die and the macros from the layout, the macro sizes from their LEFs
text = open(layout_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
sizes = {}
for lef in lefs.split():
    for master, width, height in re.findall(r"^MACRO (\S+)$.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[master] = (float(width), float(height))
macros = []
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))

# Read the gcell edges over capacity from the router's report
edges = []
for block in open(report).read().split("violation type:")[1:]:
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
    usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
    if box and usage:
        edges.append(([round(float(v) * units) for v in box.groups()], int(usage.group(2)) - int(usage.group(1))))

# Draw the die, the macros and each edge over capacity, grown so that a single gcell shows
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
edge_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(pya.Box(*die))
for box in macros:
    top.shapes(macro_layer).insert(pya.Box(*box))
grow = 2 * units
for box, over in edges:
    top.shapes(edge_layer).insert(pya.Box(box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for layer, fill, frame in ((die_layer, "#f0f0f0", "#000000"), (macro_layer, "#a0c8f0", "#2060a0"), (edge_layer, "#e02020", "#e02020")):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 1000)
print("Congestion picture: %d macros, %d gcell edges over capacity by %d tracks, in %s"
      % (len(macros), len(edges), sum(over for _, over in edges), picture))
