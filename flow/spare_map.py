# Draws a level's placed cells with its spare groups marked, from the
# finished DEF and the cell LEFs (klayout -zz -rd def_file=... -rd png_file=...)
import os
import re

import pya

def_path = def_file  # noqa: F821, given by -rd
png_path = png_file  # noqa: F821, given by -rd

# An ECO's picture marks the spares it used and shows the part of the die up
# to a given x, in um (-rd used_file=... -rd east=...)
used = set()
if "used_file" in globals():
    used = set(re.findall(r"spare_g\d+_[a-z]+\d*", open(used_file).read()))  # noqa: F821

# CELL SIZES
sizes = {}
classes = {}
for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split():
    macro = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "CLASS" and macro:
            classes[macro] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# PLACEMENT
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
outline = layout.layer(1, 0)
logic = layout.layer(2, 0)
blocks = layout.layer(3, 0)
spares = layout.layer(4, 0)
taken = layout.layer(5, 0)
if "east" in globals():
    die[2] = min(die[2], round(float(east) * units))  # noqa: F821
top.shapes(outline).insert(pya.Box(*die))
for match in placement.finditer(components):
    name, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    if box.left >= die[2]:
        continue
    if name in used:
        top.shapes(taken).insert(box.enlarged(round(0.6 * units)))
    elif name.startswith("spare_g"):
        # A spare is drawn larger than it is, so that its group shows at this scale
        top.shapes(spares).insert(box.enlarged(round(0.6 * units)))
    elif classes.get(master, "").startswith("BLOCK"):
        top.shapes(blocks).insert(box)
    else:
        top.shapes(logic).insert(box)

# PICTURE
drawing = png_path + ".oas"
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing)
os.remove(drawing)
colours = {1: (0x000000, 1), 2: (0xb0b0b0, 0), 3: (0x8080c0, 2), 4: (0xd00000, 0), 5: (0x00a000, 0)}
view.clear_layers()
for number, (colour, dither) in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
width = 800
view.save_image(png_path, width, round(width * (die[3] - die[1]) / (die[2] - die[0])))
print(f"wrote {png_path}")
