# Hand-off GDS read back

import re
import sys

import pya

# Take the settings from the command line (klayout -rd NAME=VALUE)
gds_path = globals()["gds"]
design = globals()["design"]
layout_def = globals()["layout_def"]


# Print the reason and exit with a failure. KLayout exits with 0 from sys.exit with a message.
def stop(message):
    print(f"Error: {message}")
    sys.exit(1)


# Read the die from the layout's DEF
die = None
units = 1000
with open(layout_def) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = pya.DBox(*(int(value) / units for value in match.groups()))
            break
if die is None:
    stop(f"{layout_def} has no DIEAREA")

# Read the GDS and find its top cell
print(f"Reading {gds_path}")
layout = pya.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    stop(f"the GDS does not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    stop(f"the GDS has the top cells {tops} in place of {design} alone")

# Compare the top cell's extent with the die
box = layout.cell(design).dbbox()
print(f"GDS top cell {design}: {box}, die {die}, {layout.cells()} cells")
if box != die:
    stop(f"the GDS extent {box} differs from the die {die}")
print("GDS read-back: PASS")
