# GDS merge

import sys

import pya

# Stop with a message and a failing exit code. KLayout ends a script that calls sys.exit with a message
# with code 0 and prints nothing, so the message is printed here first.
def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(1)


# Take the settings from the command line (klayout -rd NAME=VALUE)
platform = globals()["platform"]
layout_def = globals()["layout_def"]
layout_gds = globals()["layout_gds"]
design = globals()["design"]
macros = globals()["macros"].split()
cell_views = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL")]
cell_layouts = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "SL")]

# Read the cells' own layouts
libraries = []
for path in cell_layouts:
    print(f"Reading {path}")
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# Read the DEF with the platform's layer map and reader options, without the placement blockages and
# regions, which are no mask layers. The LEF paths are given in full, because those of the technology
# file count from the DEF's folder, and a via read without its LEF would be left out with only a warning.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef", *cell_views] + [f"{platform}/lef/{macro}.lef" for macro in macros]
lefdef.macro_layouts = libraries
print(f"Reading {layout_def}")
layout = pya.Layout()
layout.read(layout_def, options)

# Keep the macros as empty cells, which sign-off takes as black boxes with their LEF pins
top = layout.cell(design)
if top is None:
    fail(f"{layout_def} holds no cell {design}")
for macro in macros:
    cell = layout.cell(macro)
    if cell is not None:
        cell.clear()

# Fail on a standard cell that came without its layout
drawn = set()
for library in libraries:
    drawn.update(cell.name for cell in library.each_cell())
missing = set()
for index in top.called_cells():
    name = layout.cell(index).name
    if name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")) and name not in drawn:
        missing.add(name)
if missing:
    fail(f"no layout for {', '.join(sorted(missing))}")

# Fail on a layout without vias, which a missing technology LEF would give
cuts = layout.find_layer(pya.LayerInfo(25, 0))
if cuts is None or top.begin_shapes_rec(cuts).at_end():
    fail("the layout has no V2 cuts; the technology LEF was not read")

# Write the GDS with the design as its only top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"the layout has top cells {', '.join(tops)}")
print(f"Writing {layout_gds}")
layout.write(layout_gds)
