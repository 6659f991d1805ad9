# raton_rp3 layout picture

import os
import re
from collections import Counter

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
macro_dir = os.environ["MACRO_DIR"]
stage_dir = os.environ["STAGE_DIR"]

# Colour the units, the four links' units by kind
groups = [
    ("store", 0x1f77b4, r"u_store"),
    ("scheduler", 0xd62728, r"u_scheduler"),
    ("router", 0x8c564b, r"u_router"),
    ("ingress arbiter", 0xbcbd22, r"u_ingress_arbiter"),
    ("local ingress", 0xff7f0e, r"u_local_ingress"),
    ("local egress", 0x9467bd, r"u_local_egress"),
    ("register file", 0x17becf, r"u_regs"),
    ("timing unit", 0xe377c2, r"u_timing"),
    ("RX word ports", 0x98df8a, r"g_link\[\d+\]\.u_rx_port"),
    ("RX framers", 0x2ca02c, r"g_link\[\d+\]\.u_rx_framer"),
    ("TX framers", 0xffbb00, r"g_link\[\d+\]\.u_tx_framer"),
    ("TX engines and ports", 0x7f3f00, r"g_link\[\d+\]\.u_tx_(engine|port|clock_mux)"),
]
other = len(groups)
unit_pattern = re.compile(r"(g_link\[\d+\]\.)?u_\w+")


def group_of(name):
    found = unit_pattern.match(name)
    if not found or "." not in name:
        return None
    for index, (_, _, pattern) in enumerate(groups):
        if re.fullmatch(pattern, found.group(0)):
            return index
    return other


# Read the cell and SRAM sizes
sizes = {}
lefs = [os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")]
lefs += [os.path.join(macro_dir, name) for name in sorted(os.listdir(macro_dir)) if name.endswith(".lef")]
for path in lefs:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro and macro not in sizes:
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the die, the placed cells and the signal nets
physical = re.compile(r"sky130_fd_sc_hd__(fill|decap|tap|diode)")
component = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
connection = re.compile(r"\( (\S+) \S+ \)")
die = None
cells = {}
macros = []
nets = []
section = None
pins = None
dbu = 1000.0
print("gds: reading", os.path.join(stage_dir, "6_final.def"))
with open(os.path.join(stage_dir, "6_final.def")) as def_file:
    for line in def_file:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                x0, y0, x1, y1 = (float(value) / dbu for value in re.findall(r"-?\d+", text))
                die = pya.DBox(x0, y0, x1, y1)
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            continue
        if text.startswith("END "):
            section = None
            continue
        if section == "components":
            found = component.match(text)
            if not found or physical.match(found.group(2)):
                continue
            name, master, x, y, orient = found.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = float(x) / dbu, float(y) / dbu
            box = pya.DBox(left, bottom, left + width, bottom + height)
            if master.startswith("sky130_sram"):
                macros.append(box)
            else:
                cells[name] = box
        else:
            if text.startswith("- "):
                pins = [name for name in connection.findall(text.split("+")[0]) if name in cells]
                nets.append(pins)
            elif pins is not None and text.startswith("("):
                pins.extend(name for name in connection.findall(text.split("+")[0]) if name in cells)
            if "+" in text or text.endswith(";"):
                pins = None
print("gds: %d cells, %d SRAMs, %d nets" % (len(cells), len(macros), len(nets)))

# Name each cell's unit from its own name where synthesis kept the hierarchy
unit = {}
for name in cells:
    index = group_of(name.replace("\\", ""))
    if index is not None:
        unit[name] = index
print("gds: %d cells named by hierarchy" % len(unit))

# Give the other cells the unit that most of their neighbours have, one ring at a time. Synthesis flattened the
# block, so gates and repair buffers carry no hierarchy. Nets over 12 pins (clocks, resets, scan enable) are left
# out, because they cross units.
neighbours = {}
for pins in nets:
    if 2 <= len(pins) <= 12:
        for name in pins:
            neighbours.setdefault(name, []).extend(pin for pin in pins if pin != name)
for ring in range(1, 13):
    votes = {}
    for name, others in neighbours.items():
        if name in unit:
            continue
        counts = Counter(unit[pin] for pin in others if pin in unit)
        if counts:
            votes[name] = counts.most_common(1)[0][0]
    if not votes:
        break
    unit.update(votes)
    print("gds: ring %d named %d more cells" % (ring, len(votes)))
print("gds: %d of %d cells have a unit" % (len(unit), len(cells)))

# Lay out the die, the cells by unit, the SRAM outlines and a legend
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("raton_rp3")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
cell_layers = [layout.layer(10 + index, 0) for index in range(len(groups) + 1)]
for name, box in cells.items():
    top.shapes(cell_layers[unit.get(name, other)]).insert(box)
for box in macros:
    top.shapes(macro_layer).insert(box)
top.shapes(outline_layer).insert(die)

# Add the legend right of the die
legend = [(label, cell_layers[index]) for index, (label, _, _) in enumerate(groups)]
legend += [("clock tree and other", cell_layers[other]), ("SRAM", macro_layer)]
row = die.height() / 15
key_left = die.right + 80
for position, (label, layer) in enumerate(legend):
    bottom = die.top - (position + 1) * row
    top.shapes(layer).insert(pya.DBox(key_left, bottom, key_left + 0.8 * row, bottom + 0.8 * row))
    top.shapes(text_layer).insert(pya.DText(label, key_left + row, bottom))

# Draw on white, the cells solid and the SRAMs as outlines, 700 pixels wide
colours = [colour for _, colour, _ in groups] + [0xc8c8c8]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("text-visible", "true")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
layout_index = view.create_layout(False)
view.cellview(layout_index).layout().assign(layout)
view.select_cell(view.cellview(layout_index).layout().top_cell().cell_index(), layout_index)
view.clear_layers()
drawing = [(1, 0x000000, 1, 2), (2, 0x000000, 1, 2), (3, 0x000000, 1, 1)]
drawing += [(10 + number, colour, 0, 1) for number, colour in enumerate(colours)]
for number, colour, pattern, width in drawing:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Save at 700 pixels wide, oversampled so that cells under a pixel blend
frame = pya.DBox(die.left - 40, die.bottom - 40, die.right + 1250, die.top + 40)
image = os.path.join(stage_dir, "6_final.png")
view.save_image_with_options(image, 700, round(700 * frame.height() / frame.width()), 0, 2, 0, frame, False)
print("gds: picture in", image)
