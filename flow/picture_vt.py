# Standard cells of a placed DEF coloured by threshold voltage, with the clock tree in a lighter shade
import os
import re
import subprocess
import sys

import numpy


def fail(message):
    sys.exit(f"FAIL picture: {message}")


settings = {}
for variable in ("PICTURE_DEF", "PICTURE_PNG", "SC_LEF", "ADDITIONAL_LEFS"):
    if variable not in os.environ:
        fail(f"{variable} is not set")
    settings[variable] = os.environ[variable]
DEF_FILE = settings["PICTURE_DEF"]
PNG_FILE = settings["PICTURE_PNG"]
LEF_FILES = (settings["SC_LEF"] + " " + settings["ADDITIONAL_LEFS"]).split()
for path in [DEF_FILE] + LEF_FILES:
    if not os.path.isfile(path):
        fail(f"no file {path}")
WIDTH = 1000
MARGIN = 20
SUPERSAMPLE = 4
MINORITY_WEIGHT = 3

# Flavours by master suffix, each with a lighter shade for clock-tree cells
FLAVOURS = [
    ("L", "LVT", "#3a5a8c", "#a9d6ff"),
    ("R", "RVT", "#3fd35a", "#b4ff8a"),
    ("SL", "SLVT", "#ff7a1a", "#ffd84a"),
]
PHYSICAL = re.compile(r"TAPCELL|FILLER|DECAP")
PHYSICAL_COLOUR = "#2b2b2b"
BACKGROUND = "#111111"
MACRO_COLOUR = "#9a9a9a"
DIE_COLOUR = "#d0d0d0"

# Macro labels as in the floorplan picture
MACROS = [
    (r"g_page_bank\[(\d)\]", "P"),
    (r"g_dec_lane\[(\d)\]", "D"),
    (r"g_ct_bank\[(\d)\]", "C"),
    (r"u_dict\.", "N"),
]


def rgb(colour):
    return numpy.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)


# Cell sizes, classes and output pins from the LEFs
sizes = {}
blocks = set()
outputs = set()
for lef in LEF_FILES:
    macro = None
    pin = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif len(words) >= 2 and words[:2] == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                outputs.add((macro, pin))
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None

# Die and components
# A component may run over several lines, so the section is split at its semicolons.
die = None
dbu = None
component_text = []
net_text = []
in_components = False
in_nets = False
with open(DEF_FILE) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if in_components:
            if words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            else:
                component_text.append(line)
        elif in_nets:
            if words[:2] == ["END", "NETS"]:
                in_nets = False
            else:
                net_text.append(line)
        elif words[0] == "NETS":
            in_nets = True
        elif words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(words[2]), float(words[3]), float(words[6]), float(words[7])]
        elif words[0] == "COMPONENTS":
            in_components = True
if dbu is None or die is None or not component_text:
    fail(f"{DEF_FILE} lacks its units, die or components")
die = [value / dbu for value in die]

# The clock tree is every driver of a net of type CLOCK, as the threshold-voltage swap stage takes it: the tree's
# buffers and the clock gates.
masters = {}
for statement in "".join(component_text).split(";"):
    words = statement.split()
    if len(words) >= 3 and words[0] == "-":
        masters[words[1].replace("\\", "")] = words[2]
clock_cells = set()
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
for statement in "".join(net_text).split(";"):
    if not re.search(r"\+\s*USE\s+CLOCK\b", statement):
        continue
    for instance, pin in connection.findall(statement):
        instance = instance.replace("\\", "")
        if (masters.get(instance), pin) in outputs:
            clock_cells.add(instance)
if not clock_cells:
    fail(f"{DEF_FILE} has no driver on a net of type CLOCK")

location = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
cells = {}
macros = []
counts = {suffix: 0 for suffix, _, _, _ in FLAVOURS}
clock_counts = {suffix: 0 for suffix, _, _, _ in FLAVOURS}
unknown = {}
unflavoured = {}
unplaced = []
for statement in "".join(component_text).split(";"):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        continue
    name, master = words[1].replace("\\", ""), words[2]
    if master not in sizes:
        unknown[master] = unknown.get(master, 0) + 1
        continue
    match = location.search(statement)
    if not match:
        unplaced.append(name)
        continue
    width, height = sizes[master]
    if match.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(match.group(1)) / dbu, int(match.group(2)) / dbu

    if master in blocks:
        macros.append((name, x, y, width, height))
        continue
    if PHYSICAL.match(master):
        layer = "physical"
    else:
        flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not flavour:
            unflavoured[master] = unflavoured.get(master, 0) + 1
            continue
        suffix = flavour.group(1)
        counts[suffix] += 1
        if name in clock_cells:
            clock_counts[suffix] += 1
            layer = suffix + " clock"
        else:
            layer = suffix
    cells.setdefault(layer, []).append((x, y, x + width, y + height))


def listing(masters):
    listed = ", ".join(f"{master} ({count})" for master, count in sorted(masters.items())[:5])
    return listed + (f" and {len(masters) - 5} more masters" if len(masters) > 5 else "")


if unknown:
    fail(f"components of {DEF_FILE} with a master in no LEF given: {listing(unknown)}")
if unflavoured:
    fail(f"standard cells without a threshold-voltage suffix: {listing(unflavoured)}")
if unplaced:
    fail(f"unplaced components, such as {unplaced[0]} ({len(unplaced)} in all)")
total = sum(counts.values())
if total == 0:
    fail(f"{DEF_FILE} holds no standard cell")

# Canvas: die with a margin, legend band below
scale = (WIDTH - 2 * MARGIN) / (die[2] - die[0])
die_width = WIDTH - 2 * MARGIN
die_height = int(round((die[3] - die[1]) * scale))
legend_height = 64
height = die_height + 2 * MARGIN + legend_height


def to_pixel(x, y):
    return MARGIN + (x - die[0]) * scale, MARGIN + die_height - (y - die[1]) * scale


# Cell footprints as coverage per pixel, from a grid four times finer than the image
def coverage(rectangles):
    boxes = numpy.array(rectangles)
    fine = scale * SUPERSAMPLE
    left = numpy.clip(numpy.rint((boxes[:, 0] - die[0]) * fine), 0, die_width * SUPERSAMPLE).astype(int)
    right = numpy.clip(numpy.rint((boxes[:, 2] - die[0]) * fine), 0, die_width * SUPERSAMPLE).astype(int)
    top = numpy.clip(numpy.rint((die[3] - boxes[:, 3]) * fine), 0, die_height * SUPERSAMPLE).astype(int)
    bottom = numpy.clip(numpy.rint((die[3] - boxes[:, 1]) * fine), 0, die_height * SUPERSAMPLE).astype(int)
    steps = numpy.zeros((die_height * SUPERSAMPLE + 1, die_width * SUPERSAMPLE + 1), dtype=numpy.int32)
    numpy.add.at(steps, (top, left), 1)
    numpy.add.at(steps, (top, right), -1)
    numpy.add.at(steps, (bottom, left), -1)
    numpy.add.at(steps, (bottom, right), 1)
    filled = numpy.clip(steps.cumsum(axis=0).cumsum(axis=1)[:-1, :-1], 0, 1)
    return filled.reshape(die_height, SUPERSAMPLE, die_width, SUPERSAMPLE).sum(axis=(1, 3)) / SUPERSAMPLE ** 2


# Each pixel takes the layer that covers most of it, empty space included. A row is about one pixel high, so
# blending would mix flavours into colours that the legend lacks. RVT, SLVT and clock-tree cells count three
# times, because the small hold buffers and clock cells would otherwise vanish among the LVT logic.
layers = []
weights = []
for suffix, _, colour, clock_colour in reversed(FLAVOURS):
    layers += [(suffix + " clock", clock_colour), (suffix, colour)]
    weights += [MINORITY_WEIGHT, 1 if suffix == "L" else MINORITY_WEIGHT]
layers.append(("physical", PHYSICAL_COLOUR))
weights.append(1)
shares = [coverage(cells[layer]) if layer in cells else numpy.zeros((die_height, die_width)) for layer, _ in layers]
empty = 1 - numpy.clip(sum(shares), 0, 1)
weighted = [weight * share for weight, share in zip(weights, shares)]
winner = numpy.argmax(numpy.stack(weighted + [empty]), axis=0)
palette = numpy.array([rgb(colour) for _, colour in layers] + [rgb(BACKGROUND)], dtype=numpy.uint8)

image = numpy.zeros((height, WIDTH, 3), dtype=numpy.uint8)
image[MARGIN:MARGIN + die_height, MARGIN:MARGIN + die_width] = palette[winner]

# Die outline
outline = rgb(DIE_COLOUR).astype(numpy.uint8)
image[[MARGIN - 1, MARGIN + die_height], MARGIN - 1:MARGIN + die_width + 1] = outline
image[MARGIN - 1:MARGIN + die_height + 1, [MARGIN - 1, MARGIN + die_width]] = outline

# Macros in grey with a dark outline
labels = []
macro_patterns = [(re.compile(pattern), prefix) for pattern, prefix in MACROS]
for name, x, y, width, height_um in macros:
    left, top = to_pixel(x, y + height_um)
    right, bottom = to_pixel(x + width, y)
    left, top, right, bottom = int(left), int(top), int(right), int(bottom)
    image[top:bottom, left:right] = rgb(MACRO_COLOUR).astype(numpy.uint8)
    image[top:bottom, [left, right - 1]] = 40
    image[[top, bottom - 1], left:right] = 40
    for pattern, prefix in macro_patterns:
        match = pattern.match(name)
        if match:
            labels.append((prefix + (match.group(1) if match.groups() else ""), (left + right) / 2, (top + bottom) / 2))
            break

# Legend and labels, drawn by ImageMagick on the raster
raw = PNG_FILE + ".ppm"
with open(raw, "wb") as file:
    file.write(b"P6 %d %d 255\n" % (WIDTH, height))
    file.write(image.tobytes())

draw = ["-font", "DejaVu-Sans-Bold", "-pointsize", "11", "-fill", "black"]
for text, cx, cy in labels:
    draw += ["-gravity", "NorthWest", "-annotate", "+%d+%d" % (cx - 3.5 * len(text), cy - 6), text]
draw += ["-font", "DejaVu-Sans", "-pointsize", "12"]
entries = []
for suffix, label, colour, clock_colour in FLAVOURS:
    entries.append((f"{label}: {counts[suffix]:,} cells ({100.0 * counts[suffix] / total:.1f}%)", colour))
for suffix, label, colour, clock_colour in FLAVOURS:
    entries.append((f"{label} in the clock tree: {clock_counts[suffix]:,}", clock_colour))
entries += [("macros", MACRO_COLOUR), ("taps, fill and decap, not counted", PHYSICAL_COLOUR)]
top = MARGIN * 2 + die_height + 2
for index, (label, colour) in enumerate(entries):
    column, row = index % 3, index // 3
    x = 10 + column * 300
    y = top + row * 18
    draw += ["-fill", colour, "-stroke", "#808080", "-draw", "rectangle %d,%d %d,%d" % (x, y, x + 12, y + 11),
             "-stroke", "none", "-fill", "#e0e0e0", "-annotate", "+%d+%d" % (x + 18, y - 2), label]
result = subprocess.run(["convert", raw, "-gravity", "NorthWest"] + draw + ["-colors", "64", "PNG8:" + PNG_FILE])
os.remove(raw)
if result.returncode != 0:
    fail("convert failed")
summary = ", ".join(f"{label} {counts[suffix]}" for suffix, label, _, _ in FLAVOURS)
print(f"picture {PNG_FILE}: {total} standard cells ({summary}), {sum(clock_counts.values())} in the clock tree, "
      f"{len(macros)} macros")
