#!/usr/bin/env python3
# Hand-off files check

import hashlib
import os
import re
import sys

import klayout.db as kdb

level, folder = sys.argv[1], sys.argv[2]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {level}: {message}")


def path(suffix):
    return os.path.join(folder, level + suffix)


# Require every file, not empty
suffixes = [".odb", ".gds", ".lef", "_ss.lib", "_ff.lib", ".v", ".pg.v", "_ss.spef", "_ff.spef", "_func.sdc",
            "_shift.sdc"]
present = []
for suffix in suffixes:
    name = path(suffix)
    if not os.path.isfile(name):
        fail(f"{level}{suffix} is missing")
    elif os.path.getsize(name) == 0:
        fail(f"{level}{suffix} is empty")
    else:
        present.append(suffix)
print(f"check {level}: {len(present)} of {len(suffixes)} files present and not empty")

# Read the outline from the LEF
outline = None
if ".lef" in present:
    text = open(path(".lef")).read()
    found = re.search(rf"^MACRO {re.escape(level)}$.*?^  SIZE (\S+) BY (\S+) ;", text, re.M | re.S)
    if not found or not text.rstrip().endswith("END LIBRARY"):
        fail(f"{level}.lef holds no whole macro {level} (no SIZE, or no END LIBRARY)")
    else:
        outline = (float(found.group(1)), float(found.group(2)))
        print(f"check {level}: LEF outline {outline[0]} x {outline[1]} um")


# Count the shapes of a cell and of every cell below it
def shape_count(layout, cell):
    count = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        for layer in layout.layer_indexes():
            count += layout.cell(index).shapes(layer).size()
    return count


# Describe a cell and every cell below it: {cell: (distinct shapes, shapes, instances)}
def cell_tree(layout, cell):
    tree = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        below = layout.cell(index)
        shapes = [(str(layout.get_info(layer)), str(shape))
                  for layer in layout.layer_indexes() for shape in below.shapes(layer).each()]
        instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans} {instance.na} {instance.nb}"
                           for instance in below.each_inst())
        tree[below.name] = (frozenset(shapes), len(shapes), tuple(instances))
    return tree


# Read the GDS
# Its top cell must be the level and match the LEF's outline. The top's GDS must carry the tile's own layout.
if ".gds" in present:
    layout = kdb.Layout()
    try:
        layout.read(path(".gds"))
    except RuntimeError as error:
        fail(f"{level}.gds does not read: {error}")
    else:
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            fail(f"{level}.gds has the top cells {tops}, not {level}")
        else:
            box = layout.top_cell().dbbox()
            print(f"check {level}: GDS top cell {level}, {box.width():.3f} x {box.height():.3f} um, "
                  f"{shape_count(layout, layout.top_cell())} shapes")
            if outline and (abs(box.width() - outline[0]) > 0.001 or abs(box.height() - outline[1]) > 0.001):
                fail(f"{level}.gds spans {box.width()} x {box.height()} um, the LEF {outline[0]} x {outline[1]} um")
        tile_gds = os.path.join(os.environ.get("TILE_VIEW_DIR", ""), "rems_tile.gds")
        if level != "rems_tile":
            if not os.path.isfile(tile_gds):
                fail(f"{tile_gds} is missing, so the tile in {level}.gds can't be compared")
            elif not layout.has_cell("rems_tile"):
                fail(f"{level}.gds holds no cell rems_tile")
            else:
                tile_layout = kdb.Layout()
                tile_layout.read(tile_gds)
                inner = cell_tree(layout, layout.cell("rems_tile"))
                own = cell_tree(tile_layout, tile_layout.top_cell())
                other = sorted(name for name in set(inner) | set(own)
                               if name not in inner or name not in own
                               or inner[name][0] != own[name][0] or inner[name][2] != own[name][2])
                doubled = [name for name in inner if name in own and inner[name][1] > own[name][1]]
                print(f"check {level}: tile in the GDS {len(inner)} cells, {len(other)} differ from the tile's GDS")
                for name in other[:5]:
                    fail(f"cell {name} under rems_tile in {level}.gds differs from the tile's own GDS")
                if doubled:
                    print(f"note {level}: {len(doubled)} cells under rems_tile hold each shape more than once "
                          f"(the same shapes, from the kit's GDS and the tile's GDS)")


# Read the clock-to-output and clock insertion tables of a Liberty model
# {(pin, timing type, table): [values]} for rising_edge arcs and the clock tree paths, the rows of a table in a row.
def liberty_arcs(name):
    arcs = {}
    pin = timing_type = None
    table = None
    for line in open(name):
        if found := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin = found.group(1)
        elif found := re.match(r"\s*timing_type : (\S+);", line):
            timing_type = found.group(1)
        elif found := re.match(r"\s*(cell_rise|cell_fall)\(", line):
            table = found.group(1)
        elif (found := re.match(r'\s*values\(((?:\s*"[^"]+",?)+)\);', line)) and table:
            # One row, or one row for each clock slew
            if timing_type in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path"):
                rows = re.findall(r'"([^"]+)"', found.group(1))
                arcs[(pin, timing_type, table)] = [float(value) for row in rows for value in row.split(",")]
            table = None
    return arcs


# Compare the corners of the Liberty models
# Every clock-to-output and insertion delay must be shorter at FF than at SS, else the FF model was written with
# the slow corner loaded.
if "_ss.lib" in present and "_ff.lib" in present:
    slow = liberty_arcs(path("_ss.lib"))
    fast = liberty_arcs(path("_ff.lib"))
    for corner, name in (("ss", "_ss.lib"), ("ff", "_ff.lib")):
        header = open(path(name)).read(200)
        if f"library ({level}_{corner})" not in header:
            fail(f"{level}{name} is not the library {level}_{corner}")
    outputs = {key[0] for key in slow if key[1] == "rising_edge"}
    if not outputs or set(slow) != set(fast):
        fail(f"the SS and FF models of {level} hold other arcs ({len(slow)} and {len(fast)})")
    else:
        slower = [key for key in slow if any(f >= s for f, s in zip(fast[key], slow[key]))]
        print(f"check {level}: {len(slow)} clock tables at SS and FF, {len(outputs)} outputs, "
              f"{len(slower)} not faster at FF")
        for key in slower[:5]:
            fail(f"{key[0]} {key[1]} {key[2]} is not faster at FF ({fast[key][0]} against {slow[key][0]} ps)")
        for key in sorted(key for key in slow if key[0] == "clk" and key[1].endswith("clock_tree_path")):
            print(f"check {level}: clk {key[1]} {key[2]} {slow[key][0]:.1f} ps at SS, {fast[key][0]:.1f} ps at FF")

# Compare the SPEF of both corners
# The kit's extraction rules hold one RC corner, so both files hold the same parasitics.
if "_ss.spef" in present and "_ff.spef" in present:
    digests = []
    for name in ("_ss.spef", "_ff.spef"):
        digest = hashlib.sha256()
        with open(path(name), "rb") as spef:
            for line in spef:
                if not line.startswith(b"*DATE"):
                    digest.update(line)
        digests.append(digest.hexdigest())
    design = re.search(r'^\*DESIGN "([^"]+)"', open(path("_ss.spef")).read(2000), re.M)
    if not design or design.group(1) != level:
        fail(f"{level}_ss.spef is not the SPEF of {level}")
    if digests[0] != digests[1]:
        fail(f"{level}_ss.spef and {level}_ff.spef differ")
    else:
        print(f"check {level}: SPEF equal at SS and FF apart from the date")

# Compare the tile's views with those on which the top was laid out
layout_views = os.environ.get("LAYOUT_VIEW_DIR", "")
if layout_views:
    for name in (".lef", "_ss.lib", "_ff.lib"):
        other = os.path.join(layout_views, level + name)
        if not os.path.isfile(other):
            fail(f"{other} is missing, so the top's layout views can't be compared")
        elif name in present and open(other, "rb").read() != open(path(name), "rb").read():
            fail(f"{level}{name} differs from {other}, on which the top was laid out")
    print(f"check {level}: LEF and Liberty compared with {layout_views}")

if failures:
    print(f"check: FAIL {level}, {len(failures)} failures")
    sys.exit(1)
print(f"check {level}: files pass")
