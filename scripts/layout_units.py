import re
import sys
import zlib
from collections import Counter, defaultdict

import pya

# UNITS AND COLOURS
# The pipeline runs west to east, so its units go from violet to red in that order.
UNITS = (
    ("u_aligner", "aligner", 0x7b3fbf),
    ("u_whiten", "whitening", 0x2f6fdf),
    ("u_lag", "lag product", 0x1aa0a0),
    ("u_accum", "accumulator", 0x3caa3c),
    ("u_moment", "moment and CORDIC", 0xe0402a),
    ("u_prev_buffer", "previous pulse", 0xd9a21b),
    ("u_config_sync", "configuration sync", 0x8a6a4a),
    ("u_regs", "AHB-Lite registers", 0xe070c0),
)
SPARE = ("spare", "spare groups", 0x00e5ff)
CLOCK = ("clock", "clock tree", 0x202020)
BUFFER = ("buffer", "buffers: repair, hold, ports", 0x9aa0a8)
OTHER = ("other", "other", 0xc8c8c8)
CLASSES = UNITS + (SPARE, CLOCK, BUFFER, OTHER)
UNIT_NAMES = {unit for unit, _, _ in UNITS}

SKIPPED_MASTERS = re.compile(r"sg13g2_(fill|decap)")
CLOCK_NAMES = re.compile(r"(clkbuf|clkload|delaybuf)")
# Names given by the flow's repair and hold steps, the port buffers and the antenna diodes
BUFFER_NAMES = re.compile(r"(place|fanout|wire|rebuffer|max_length|load_slew|input|output|hold|split|"
                          r"\w*memory_hold_|memory_output_|scan_in_buffer_|ANTENNA_|arcus_spp_)\d")

# LEF SIZES AND OUTPUTS
sizes = {}
outputs = defaultdict(set)
for path in lefs.split(","):
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)

# DEF
components = {}
pins = []
nets = []
with open(layout) as handle:
    section = None
    pin = None
    net = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = words.index("(")
            components[words[1].replace("\\", "")] = (
                words[2], float(words[place + 1]) / dbu, float(words[place + 2]) / dbu, words[place + 4])
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "special": "SPECIAL" in words}
                pins.append(pin)
            elif "PLACED" in words or "FIXED" in words:
                place = words.index("(")
                pin["x"] = float(words[place + 1]) / dbu
                pin["y"] = float(words[place + 2]) / dbu
        elif section == "NETS":
            if words[0] == "-":
                net = []
                nets.append(net)
                words = words[2:]
            elif words[0] in ("+", "NEW"):
                net = None
            if net is not None:
                for index, word in enumerate(words):
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        if words[index + 1] != "PIN":
                            net.append((words[index + 1].replace("\\", ""), words[index + 2]))
                    elif word == "+":
                        net = None
                        break

# CLASSIFY
labels = {}
macros = {}
for name, (master, x, y, orient) in components.items():
    if SKIPPED_MASTERS.match(master):
        continue
    if master.startswith("RM_"):
        macros[name] = (master, x, y, orient)
        continue
    prefix = name.split(".")[0]
    if name.startswith("spare_"):
        labels[name] = "spare"
    elif prefix in UNIT_NAMES:
        labels[name] = prefix
    elif CLOCK_NAMES.match(name):
        labels[name] = "clock"
    elif BUFFER_NAMES.match(name):
        labels[name] = "buffer"
    else:
        labels[name] = None

# Cells that synthesis named only by number belong to the unit whose registers they feed. The search runs back
# from the named registers one level at a time, and a cell that feeds several units takes the one that most of its
# loads belong to. Cells that feed no register, such as output logic, then take the unit that drives them. Clock and
# buffer cells pass the search on but keep their own class.
drivers = defaultdict(set)
loads = defaultdict(set)
for net in nets:
    cells = [(cell, pin) for cell, pin in net if cell in labels]
    sources = [cell for cell, pin in cells if pin in outputs[components[cell][0]]]
    if len(sources) != 1:
        continue
    for cell, pin in cells:
        if cell != sources[0]:
            drivers[cell].add(sources[0])
            loads[sources[0]].add(cell)
unit_of = {name: label for name, label in labels.items() if label in UNIT_NAMES}
unit_order = {unit: index for index, (unit, _, _) in enumerate(UNITS)}
for towards, away in ((drivers, loads), (loads, drivers)):
    frontier = set(unit_of)
    while frontier:
        candidates = {other for cell in frontier for other in towards[cell] if other not in unit_of}
        found = {}
        for cell in candidates:
            votes = Counter(unit_of[other] for other in away[cell] if other in unit_of)
            found[cell] = max(votes, key=lambda unit: (votes[unit], -unit_order[unit]))
        unit_of.update(found)
        frontier = set(found)
for name, label in labels.items():
    if label is None:
        labels[name] = unit_of.get(name, "other")

counts = Counter(labels.values())
print("layout_units: " + ", ".join(f"{name} {counts[name]}" for name, _, _ in CLASSES))
# A unit that no cell names any more would drop out of the picture unseen.
missing = [unit for unit, _, _ in UNITS + (SPARE,) if not counts[unit]]
if missing or not macros or not nets:
    # KLayout ends with status 0 on SystemExit, so the status is set here.
    print(f"layout_units: {layout} gives no cells of {missing or 'macros or nets'}", file=sys.stderr)
    sys.exit(1)

# DRAWING
output = pya.Layout()
output.dbu = 0.01
top = output.create_cell("arcus_spp")
layer_of = {name: output.layer(index + 1, 0) for index, (name, _, _) in enumerate(CLASSES)}
outline_layer = output.layer(20, 0)
pin_layer = output.layer(21, 0)
text_layer = output.layer(22, 0)
text_height = 26.0


def outline(box, width):
    points = [box.p1, pya.DPoint(box.right, box.bottom), box.p2, pya.DPoint(box.left, box.top), box.p1]
    top.shapes(outline_layer).insert(pya.DPath(points, width))


# KLayout marks each text's origin with a dot, so every origin is put on a drawn line or swatch.
def label(string, x, y, halign, valign):
    text = pya.DText(string, pya.DTrans(pya.DVector(x, y)), text_height, 0)
    text.halign = halign
    text.valign = valign
    top.shapes(text_layer).insert(text)


for name, label_name in labels.items():
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(layer_of[label_name]).insert(pya.DBox(x, y, x + width, y + height))

die_box = pya.DBox(*die)
outline(die_box, 3.0)

for name, (master, x, y, orient) in sorted(macros.items()):
    width, height = sizes[master]
    macro_box = pya.DBox(x, y, x + width, y + height)
    outline(macro_box, 4.0)
    label(name, macro_box.center().x, macro_box.center().y, pya.HAlign.HAlignCenter, pya.VAlign.VAlignCenter)

# PINS
# Each signal pin is a short tick across the die edge, and each group of pins is named beside its ticks.
groups = defaultdict(list)
for pin in pins:
    if pin["special"] or "x" not in pin:
        continue
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die_box.left, "east": die_box.right - x,
                 "south": y - die_box.bottom, "north": die_box.top - y}
    side = min(distances, key=distances.get)
    if side in ("west", "east"):
        top.shapes(pin_layer).insert(pya.DBox(x - 12, y - 1.2, x + 12, y + 1.2))
    else:
        top.shapes(pin_layer).insert(pya.DBox(x - 1.2, y - 12, x + 1.2, y + 12))
    if side == "north" and re.sub(r"\[\d+\]$", "", pin["name"]) in ("clk", "rst_n"):
        side = "north clock"
    groups[side].append((x, y))

for side, points in groups.items():
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    x_middle = xs[len(xs) // 2]
    y_middle = ys[len(ys) // 2]
    count = f"{len(points)} pins"
    if side == "west":
        label("samples in  ", die_box.left - 6, y_middle, pya.HAlign.HAlignRight, pya.VAlign.VAlignBottom)
        label(count + "  ", die_box.left - 6, y_middle, pya.HAlign.HAlignRight, pya.VAlign.VAlignTop)
    elif side == "east":
        label("  moments out", die_box.right + 6, y_middle, pya.HAlign.HAlignLeft, pya.VAlign.VAlignBottom)
        label("  " + count, die_box.right + 6, y_middle, pya.HAlign.HAlignLeft, pya.VAlign.VAlignTop)
    elif side == "north":
        label(f"AHB-Lite, hclk, hresetn, scan: {count}", x_middle, die_box.top + 6, pya.HAlign.HAlignCenter,
              pya.VAlign.VAlignBottom)
    elif side == "north clock":
        label("clk, rst_n", x_middle, die_box.top + 6, pya.HAlign.HAlignCenter, pya.VAlign.VAlignBottom)
    else:
        label(f"{side}: {count}", x_middle, die_box.bottom - 6, pya.HAlign.HAlignCenter, pya.VAlign.VAlignTop)

# LEGEND
# Four columns below the die, in the order of the data flow.
row_pitch = 50
column_width = die_box.width() / 4
legend_top = die_box.bottom - 70
for index, (name, title, _) in enumerate(CLASSES):
    row, column = divmod(index, 4)
    x = die_box.left + column * column_width
    y = legend_top - row * row_pitch
    top.shapes(layer_of[name]).insert(pya.DBox(x, y - 34, x + 56, y))
    label(f"  {title} ({counts[name]})", x + 56, y - 17, pya.HAlign.HAlignLeft, pya.VAlign.VAlignCenter)
rows = (len(CLASSES) + 3) // 4
area = pya.DBox(die_box.left - 230, legend_top - rows * row_pitch - 20, die_box.right + 230, die_box.top + 70)

# RENDERING
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.create_layout(True)
view.active_cellview().layout().assign(output)
view.active_cellview().cell_name = "arcus_spp"
for layer, colour, width in [(layer_of[name], colour, 1) for name, _, colour in CLASSES] + [
        (outline_layer, 0x000000, 1), (pin_layer, 0x000000, 1), (text_layer, 0x000000, 1)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{output.get_info(layer).layer}/0"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

image_width = 1600
image_height = int(round(image_width * area.height() / area.width()))
view.save_image_with_options(image, image_width, image_height, 0, 1, 0, area, False)

# The picture names its generator in a text chunk after the header.
with open(image, "rb") as handle:
    data = handle.read()
text = b"Comment\x00Generated by scripts/layout_units.py from " + layout.encode()
chunk = len(text).to_bytes(4, "big") + b"tEXt" + text + (zlib.crc32(b"tEXt" + text) & 0xffffffff).to_bytes(4, "big")
header_end = 8 + 25
with open(image, "wb") as handle:
    handle.write(data[:header_end] + chunk + data[header_end:])
