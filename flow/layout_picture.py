import os
import re

import klayout.db as db
import klayout.lay as lay

# cell outlines from the LEF files
sizes = {}
classes = {}
for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([^;]+);", body)
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        classes[name] = kind.group(1).split() if kind else []

# placed instances from the DEF
text = open(os.environ["INPUT_DEF"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components)

# the spares that a metal-only change puts to use, from the list that SPARES_USED names, if any
used = set()
if os.environ.get("SPARES_USED"):
    for line in open(os.environ["SPARES_USED"]):
        line = line.split("#", 1)[0].strip()
        if line:
            used.add(line)

# a layer for each kind of cell: logic, registers, clock tree, hold buffers, macros, spares and spares in use.
# Fillers, taps and end caps are left out. A spare group is a few microns wide, so each spare also gets a frame 2 um
# around it, and each spare in use a black one 4 um around it.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
kinds = ["logic", "registers", "clock", "hold", "macros", "spares", "used"]
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(kinds)}
die_layer = layout.layer(len(kinds) + 1, 0)
frame_layer = layout.layer(len(kinds) + 2, 0)
used_frame_layer = layout.layer(len(kinds) + 3, 0)
black_boxes = set(os.environ["BLACK_BOX_CELLS"].split())
counts = dict.fromkeys(kinds, 0)
for name, master, x, y, orientation in placed:
    lef_class = classes.get(master, [])
    if "SPACER" in lef_class or "WELLTAP" in lef_class or "ENDCAP" in lef_class:
        continue
    if name.startswith("spare_"):
        kind = "used" if name in used else "spares"
    elif master in black_boxes or "BLOCK" in lef_class:
        kind = "macros"
    elif name.startswith("clkbuf") or master.startswith("ICG"):
        kind = "clock"
    elif name.startswith("hold"):
        kind = "hold"
    elif master.startswith(("DFF", "SDF")):
        kind = "registers"
    else:
        kind = "logic"
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    top.shapes(layers[kind]).insert(box)
    if kind == "spares":
        top.shapes(frame_layer).insert(box.enlarged(2.0, 2.0))
    if kind == "used":
        top.shapes(used_frame_layer).insert(box.enlarged(4.0, 4.0))
    counts[kind] += 1
if len(used) != counts["used"]:
    raise SystemExit(f"{len(used)} spares in use are listed and {counts['used']} were found in the layout")
top.shapes(die_layer).insert(db.DBox(*die))
print(", ".join(f"{counts[kind]} {kind}" for kind in kinds))

# solid fills at one pixel per third of a micron hide the single cells and show where they crowd
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for source, fill, frame, dither in (
    ("8/0", 0xffffff, 0x000000, 1),
    ("1/0", 0x9aa88c, 0x9aa88c, 0),
    ("2/0", 0xd08a2e, 0xd08a2e, 0),
    ("4/0", 0x8a5cc2, 0x8a5cc2, 0),
    ("3/0", 0xc8102e, 0xc8102e, 0),
    ("5/0", 0x2f5fa8, 0x10305f, 0),
    ("9/0", 0x00a651, 0x00a651, 1),
    ("6/0", 0x00a651, 0x00a651, 0),
    ("10/0", 0x000000, 0x000000, 1),
    ("7/0", 0x000000, 0x000000, 0),
):
    properties = lay.LayerPropertiesNode()
    properties.source = source + "@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(*die))
width = int(os.environ.get("IMAGE_WIDTH", "800"))
view.save_image(os.environ["OUTPUT_PNG"], width, round(width * (die[3] - die[1]) / (die[2] - die[0])))
print(f"wrote {os.environ['OUTPUT_PNG']}")
