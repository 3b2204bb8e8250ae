# ============================================================================
# picture.py
# Layout pictures of the block, drawn by KLayout
# ============================================================================

import os
import re
import sys

import pya

design = os.environ["DESIGN"]
build_dir = os.environ["BUILD_DIR"]
stage = os.environ.get("PICTURE_STAGE", "place")
platform_dir = os.environ["FLOW_HOME"] + "/platforms/asap7"
picture_dir = os.path.join(build_dir, "pictures")
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
os.makedirs(picture_dir, exist_ok=True)

# ---------------------------------------------------------------- routed layout
# The final GDS is drawn with its metals, M1 at the bottom and M7 on top.
# M8 and M9 carry only the bump mesh and would hide the rest.
if stage == "final":
    metal_colors = ((19, 0x404040), (20, 0x2a6fdb), (30, 0x1fa35a), (40, 0xd8a01c),
                    (50, 0xc03030), (60, 0x8a4fd0), (70, 0x20b8c8))
    view = pya.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(os.path.join(build_dir, "final", design + ".gds"), False)
    view.clear_layers()
    for number, color in metal_colors:
        node = pya.LayerPropertiesNode()
        node.source = "%d/0@1" % number
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = view.cellview(index).layout().top_cell().dbbox()
    for name, picture_width in (("final_layout.png", width), ("final_layout_small.png", width // 2)):
        path = os.path.join(picture_dir, name)
        view.save_image(path, picture_width, int(picture_width * box.height() / box.width()))
        print("picture:", path)
    sys.exit(0)

# ---------------------------------------------------------------- cell sizes
# The DEF is read as text. KLayout's own reader leaves the memories without
# an outline, so every box is drawn from the LEF sizes instead.
lefs = [platform_dir + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
lefs += [platform_dir + "/lef/%s.lef" % name for name in ("fakeram7_256x256", "fakeram7_64x256", "fakeram_32x46")]

sizes = {}
for lef in lefs:
    master = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))

# ---------------------------------------------------------------- design
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
pin_name = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
pin_place = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Cells are coloured by the unit that their name carries. Synthesis names
# only registers and clock gates by hierarchy, so the rest stay grey.
units = (
    ("LANE0", "g_lane[0].u_lane."),
    ("LANE1", "g_lane[1].u_lane."),
    ("PT_OUT", "u_ingress.u_pt_out."),
)

dbu = 1000.0
die = None
cells = []
macros = []
pins = []
section = None
with open(os.path.join(build_dir, stage, design + ".def")) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
        elif line.startswith("COMPONENTS") or line.startswith("PINS"):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            found = component.match(line)
            if not found:
                continue
            name, master = found.group(1).replace("\\", ""), found.group(2)
            if master not in sizes or master.startswith("TAPCELL"):
                continue
            x, y = float(found.group(4)) / dbu, float(found.group(5)) / dbu
            dx, dy = sizes[master]
            if found.group(6) in ("E", "W", "FE", "FW"):
                dx, dy = dy, dx
            box = pya.DBox(x, y, x + dx, y + dy)
            if master.startswith("fakeram"):
                macros.append(box)
            else:
                layer = "CELLS"
                for unit, prefix in units:
                    if name.startswith(prefix):
                        layer = unit
                cells.append((layer, box))
        elif section == "PINS":
            found = pin_place.search(line)
            if found:
                x, y = float(found.group(2)) / dbu, float(found.group(3)) / dbu
                pins.append(pya.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))

# ---------------------------------------------------------------- drawing
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
names = ("DIE", "CELLS", "LANE0", "LANE1", "PT_OUT", "MACROS", "PINS", "OVERFLOW")
layers = {name: layout.layer(pya.LayerInfo(number, 0, name)) for number, name in enumerate(names, 1)}

top.shapes(layers["DIE"]).insert(pya.DBox(*die))
for layer, box in cells:
    top.shapes(layers[layer]).insert(box)
for box in macros:
    top.shapes(layers["MACROS"]).insert(box)
for box in pins:
    top.shapes(layers["PINS"]).insert(box)

# The router's report lists each overfull gcell edge as a box in microns.
if stage == "groute":
    edge = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(os.path.join(build_dir, "groute", "congestion.rpt")) as report:
        for line in report:
            found = edge.search(line)
            if found:
                x1, y1, x2, y2 = (float(value) for value in found.groups())
                top.shapes(layers["OVERFLOW"]).insert(pya.DBox(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()


def show(picture, colors):
    """Draw only the named layers, in the given colors."""
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        name = layout.get_info(node.layer_index()).name
        node.visible = name in colors
        if name in colors:
            node.fill_color = colors[name]
            node.frame_color = colors[name]
            node.dither_pattern = 1 if name == "DIE" else 0
            node.width = 0
        layer.next()
    view.zoom_fit()
    path = os.path.join(picture_dir, picture)
    view.save_image(path, width, int(width * (die[3] - die[1]) / (die[2] - die[0])) + 8)
    print("picture:", path)


placed = {"DIE": 0x000000, "CELLS": 0x9aa8c0, "LANE0": 0x2060d0, "LANE1": 0xd07020,
          "PT_OUT": 0xc02080, "MACROS": 0x50a050, "PINS": 0xd02020}
show("%s_layout.png" % stage, placed)
if stage == "groute":
    show("groute_congestion.png", {"DIE": 0x000000, "MACROS": 0xb0d8b0, "CELLS": 0xd0d0d0,
                                   "OVERFLOW": 0xe02020})
