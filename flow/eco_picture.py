# Metal-only change picture

import re
import pya

# Read the die, the macros and the spare groups from the layout, the macro sizes from their LEFs
text = open(layout_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
sizes = {}
for lef in lefs.split():
    for master, width, height in re.findall(r"^MACRO (\S+)$.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[master] = (float(width), float(height))
macros = []
groups = {}
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text):
    if master in sizes:
        width, height = sizes[master]
        macros.append((int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))
    spare = re.match(r"spare_(\d+)_", name)
    if spare:
        groups.setdefault(int(spare.group(1)), []).append((int(x), int(y)))

# Read the wires of the changed nets
changed = set(open(changed_nets).read().split())
wires = []
body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
for entry in re.split(r"\n\s*- ", body)[1:]:
    if entry.split()[0] not in changed:
        continue
    for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment.split("RECT")[0]):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for start, end in zip(points, points[1:]):
            wires.append((start, end))
        if len(points) == 1:
            wires.append((points[0], points[0]))

# Mark the used groups, those with a cell on a changed net
used = set()
for entry in re.split(r"\n\s*- ", body)[1:]:
    if entry.split()[0] in changed:
        used.update(int(group) for group in re.findall(r"\( spare_(\d+)_(?!tie)\w+ ", entry))

# Draw the die, the macros, every spare group, the used ones and the new wires, grown to show at this scale
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("metal_eco")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
group_layer = layout.layer(3, 0)
used_layer = layout.layer(4, 0)
wire_layer = layout.layer(5, 0)
top.shapes(die_layer).insert(pya.Box(*die))
for box in macros:
    top.shapes(macro_layer).insert(pya.Box(*box))
half = units // 2
for group, places in groups.items():
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    box = pya.Box(min(xs) - 2 * half, min(ys) - 2 * half, max(xs) + 3 * half, max(ys) + 3 * half)
    top.shapes(used_layer if group in used else group_layer).insert(box)
for (x0, y0), (x1, y1) in wires:
    top.shapes(wire_layer).insert(pya.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for layer, fill, frame in ((die_layer, "#f0f0f0", "#000000"), (macro_layer, "#a0c8f0", "#2060a0"),
                           (group_layer, "#c0c0c0", "#808080"), (used_layer, "#f0a000", "#c06000"),
                           (wire_layer, "#e02020", "#e02020")):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 1000)
print("ECO picture: %d macros, %d spare groups, %d used (%s), %d wire segments of %d changed nets, in %s"
      % (len(macros), len(groups), len(used), " ".join(str(group) for group in sorted(used)), len(wires), len(changed), picture))
