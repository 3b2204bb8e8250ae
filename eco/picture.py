# ============================================================================
# picture.py
# Picture of a functional ECO: the patch and the spare cells on the block
# ============================================================================
# Run by KLayout: klayout -zz -rd def_path=DEF -rd png_path=PNG
#   [-rd patch_prefix=rev3_ -rd patch_registers=NAME,...] -r eco/picture.py
# The DEF is read as text and each cell drawn as its LEF box: the start
# database's cells grey, the memories green, the patch (cells named with
# the ECO's prefix and the new registers, whose names hold one of the
# given parts) red, and the spare clusters blue.

import os
import re

import pya

platform_dir = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = [platform_dir + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
lefs += [platform_dir + "/lef/%s.lef" % name for name in ("fakeram7_256x256", "fakeram7_64x256", "fakeram_32x46")]
patch_prefix = globals().get("patch_prefix", "rev2_")
new_registers = tuple(globals().get("patch_registers", "u_pending.level[,u_regs.pending_peak[").split(","))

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

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("xdp_encoder")
names = ("DIE", "CELLS", "MACROS", "PATCH", "SPARE")
layers = {name: layout.layer(pya.LayerInfo(number, 0, name)) for number, name in enumerate(names, 1)}
counts = dict.fromkeys(names, 0)
dbu = 1000.0
die = None
section = None
with open(def_path) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(numbers[0], numbers[1], numbers[-2], numbers[-1])
        elif line.startswith("COMPONENTS"):
            section = "COMPONENTS"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif section == "COMPONENTS":
            found = component.match(line)
            if not found:
                continue
            name, master = found.group(1).replace("\\", ""), found.group(2)
            if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            x, y = float(found.group(4)) / dbu, float(found.group(5)) / dbu
            dx, dy = sizes[master]
            if found.group(6) in ("E", "W", "FE", "FW"):
                dx, dy = dy, dx
            if master.startswith("fakeram"):
                layer = "MACROS"
            elif name.startswith("spare_"):
                layer = "SPARE"
            elif name.startswith(patch_prefix) or any(part in name for part in new_registers):
                layer = "PATCH"
            else:
                layer = "CELLS"
            counts[layer] += 1
            top.shapes(layers[layer]).insert(pya.DBox(x, y, x + dx, y + dy))
if die is None or counts["PATCH"] == 0 or counts["SPARE"] == 0:
    raise SystemExit("eco picture: no die area, patch or spare cell in %s" % def_path)
top.shapes(layers["DIE"]).insert(die)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
colors = {"DIE": 0x000000, "CELLS": 0xd4d8e0, "MACROS": 0x9cc89c, "PATCH": 0xd02020, "SPARE": 0x2050d0}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = layout.get_info(node.layer_index()).name
    node.fill_color = colors[name]
    node.frame_color = colors[name]
    node.dither_pattern = 1 if name == "DIE" else 0
    node.width = 2 if name in ("PATCH", "SPARE") else 0
    layer.next()
view.zoom_fit()
width = 1200
view.save_image(png_path, width, int(width * die.height() / die.width()) + 8)
print("eco picture: %s, %d patch cells, %d spare cells" % (png_path, counts["PATCH"], counts["SPARE"]))
