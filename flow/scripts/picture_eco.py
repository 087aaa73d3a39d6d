# Picture of a functional ECO: the cells that it added and removed over its start

# Arguments: start DEF, ECO DEF, PNG, width in pixels, and the LEF files of the blocks (the tile's abstract).
# Fill cells are left out. Start cells are grey, tiles dark grey, removed cells blue and added cells red, each
# drawn at least 1.5 um wide so that single cells show at the picture's scale.
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = "/opt/orfs/flow/platforms/asap7"
start_def, eco_def, png_path, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
block_lefs = sys.argv[5:]
cell_lefs = [f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef", f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
             f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef"]


def fail(message):
    print(f"picture_eco: FAIL {message}")
    sys.exit(1)


# Sizes of the masters, in microns
sizes = {}
for path in cell_lefs + block_lefs:
    master = None
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} unreadable: {error}")
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
if not sizes:
    fail("no master sizes in the LEF files")


# Read the die and the placed components of a DEF
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} unreadable: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or components")
    scale = float(units.group(1))
    cells = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            fail(f"{path}: unplaced or unparsed component {' '.join(words[:3])}")
        cells[words[1]] = (words[2], int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
    return [int(value) / scale for value in die.groups()], cells


die, start = read_def(start_def)
_, eco = read_def(eco_def)
fill = re.compile(r"^(FILLER|DECAP|TAPCELL)")
added = [name for name in eco if name not in start and not fill.match(eco[name][0])]
removed = [name for name in start if name not in eco and not fill.match(start[name][0])]
print(f"picture_eco: {len(added)} cells added, {len(removed)} removed (fill and taps left out)")
if not added:
    fail("the ECO adds no cell")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layer_die = layout.layer(1, 0)
layer_start = layout.layer(2, 0)
layer_tile = layout.layer(3, 0)
layer_removed = layout.layer(4, 0)
layer_added = layout.layer(5, 0)


def box(master, x, y, orient, grow):
    if master not in sizes:
        fail(f"no size for master {master}")
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    extra_x = max(0.0, grow - w) / 2
    return db.DBox(x - extra_x, y, x + w + extra_x, y + h)


x0, y0, x1, y1 = die
for edge in (db.DBox(x0, y0, x1, y0 + 0.5), db.DBox(x0, y1 - 0.5, x1, y1), db.DBox(x0, y0, x0 + 0.5, y1),
             db.DBox(x1 - 0.5, y0, x1, y1)):
    top.shapes(layer_die).insert(edge)
for name, (master, x, y, orient) in start.items():
    if fill.match(master):
        continue
    is_block = master in sizes and sizes[master][0] > 20
    top.shapes(layer_tile if is_block else layer_start).insert(box(master, x, y, orient, 0))
for name in removed:
    top.shapes(layer_removed).insert(box(*start[name], 1.5))
for name in added:
    top.shapes(layer_added).insert(box(*eco[name], 1.5))

view = lay.LayoutView()
index = view.show_layout(layout, True)
colours = {layer_die: 0x000000, layer_start: 0xc8c8c8, layer_tile: 0x707070, layer_removed: 0x2050ff,
           layer_added: 0xff2020}
for layer, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
height = max(1, int(width * (die[3] - die[1]) / (die[2] - die[0])))
view.zoom_box(db.DBox(*die))
view.save_image(png_path, width, height)
print(f"wrote {png_path} ({width} x {height})")
