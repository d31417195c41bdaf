# Floorplan picture of a DEF: unit regions, macros by group, pins by interface and the M8/M9 straps
import os
import re
import subprocess
import sys

import numpy

DEF_FILE = os.environ["PICTURE_DEF"]
PNG_FILE = os.environ["PICTURE_PNG"]
LEF_FILES = (os.environ["SC_LEF"] + " " + os.environ["ADDITIONAL_LEFS"]).split()
WIDTH = 1000
BIN_UM = 1.0

# Units by instance name, first match wins, each lane in its own shade
UNITS = [(rf"g_dec_lane\[{lane}\]", f"decode lane {lane}", f"dec {lane}", colour)
         for lane, colour in enumerate(["#1f4fa8", "#3b7dd8", "#5f9cf0", "#8cbcff"])]
UNITS += [(rf"g_enc_lane\[{lane}\]", f"encode lane {lane}", f"enc {lane}", colour)
          for lane, colour in enumerate(["#b35a10", "#e0862a", "#f0a850", "#f7c98a"])]
UNITS += [
    (r"g_lane_port\[", "lane ports", "ports", "#a8d0ff"),
    (r"u_xbar\.|g_page_bank\[", "crossbar and bank registers", "xbar", "#d8c33b"),
    (r"u_ct_xbar\.|g_ct_bank\[", "count table", "count table", "#c2413a"),
    (r"u_dict\.", "dictionary unit", "dict", "#9c5bd1"),
    (r"u_packer\.", "packer", "packer", "#49a35a"),
    (r"u_media_rx\.", "media receive", "rx", "#2fb5b0"),
    (r"u_media_tx\.", "media transmit", "tx", "#a4d65e"),
    (r"u_page_ctl\.|u_schedule\.|u_core_reset\.", "page control", "page ctl", "#a0703c"),
    (r"u_ctl_regs\.|u_ctl_reset\.", "control registers", "regs", "#ffffff"),
]
UNASSIGNED = "#3a3a3a"

MACROS = [
    (r"g_page_bank\[(\d)\]", "page banks", "P", "#f2e394"),
    (r"g_dec_lane\[(\d)\]", "old dictionaries", "D", "#a9c8f5"),
    (r"g_ct_bank\[(\d)\]", "count-table banks", "C", "#f0a39e"),
    (r"u_dict\.", "new dictionary", "N", "#d5b6f0"),
]

PINS = [
    (r"media_", "media"),
    (r"desc_|cpl_|wnotify_", "descriptor, completion, notify"),
    (r"axil_", "AXI4-Lite"),
    (r"", "clocks, resets, scan"),
]
PIN_COLOURS = {"media": "#00e5ff", "descriptor, completion, notify": "#ff40ff", "AXI4-Lite": "#ffffff",
               "clocks, resets, scan": "#ffb000"}
STRAP_COLOURS = {"VDD": "#ff2020", "VSS": "#2040ff"}


def rgb(colour):
    return [int(colour[i:i + 2], 16) for i in (1, 3, 5)]


def name_of(escaped):
    return escaped.replace("\\", "")


# Cell sizes from the LEFs
sizes = {}
for lef in LEF_FILES:
    macro = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# Die, components, pins and the straps on M8 and M9
die = None
cells = []
pins = []
straps = []
section = None
pin_name = None
supply = False
net = None
with open(DEF_FILE) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(words[2]) / dbu, float(words[3]) / dbu, float(words[6]) / dbu, float(words[7]) / dbu]
        elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if match and words[2] in sizes:
                width, height = sizes[words[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(1)) / dbu, int(match.group(2)) / dbu
                cells.append((name_of(words[1]), words[2], x, y, width, height))
        elif section == "PINS":
            if words[0] == "-":
                pin_name = name_of(words[1])
                supply = "USE POWER" in line or "USE GROUND" in line
            match = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and pin_name and not supply:
                x, y = int(match.group(1)) / dbu, int(match.group(2)) / dbu
                pins.append((pin_name, x, y))
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            match = re.search(r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+).*?\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
            if match:
                layer, width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps.append((net, layer, int(width) / dbu, int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu))

if die is None or not cells or not pins or not straps:
    sys.exit(f"FAIL picture: {DEF_FILE} lacks its die, cells, pins or M8/M9 straps")

# Canvas: die with a margin for the pins, legend band below
scale = (WIDTH - 40) / (die[2] - die[0])
margin = 20
die_height = int(round((die[3] - die[1]) * scale))
legend_height = 136
height = die_height + 2 * margin + legend_height
image = numpy.zeros((height, WIDTH, 3), dtype=numpy.uint8)


def to_pixel(x, y):
    return margin + (x - die[0]) * scale, margin + die_height - (y - die[1]) * scale


# Unit regions: the unit that owns most cell area in each bin, smoothed by a majority over the neighbours
columns = int((die[2] - die[0]) / BIN_UM) + 1
rows = int((die[3] - die[1]) / BIN_UM) + 1
area = numpy.zeros((len(UNITS) + 1, rows, columns))
unit_patterns = [re.compile(pattern) for pattern, _, _, _ in UNITS]
for name, master, x, y, width, height_um in cells:
    if master in ("TAPCELL_ASAP7_75t_L",) or master.startswith("FILLER") or master.startswith("DECAP"):
        continue
    if master.startswith("fakeregfile"):
        continue
    unit = len(UNITS)
    for index, pattern in enumerate(unit_patterns):
        if pattern.match(name):
            unit = index
            break
    column = int((x + width / 2 - die[0]) / BIN_UM)
    row = int((y + height_um / 2 - die[1]) / BIN_UM)
    area[unit, row, column] += width * height_um

owned = area[:len(UNITS)]
spread = owned.copy()
for dy in (-2, -1, 0, 1, 2):
    for dx in (-2, -1, 0, 1, 2):
        if dx or dy:
            spread += numpy.roll(numpy.roll(owned, dy, axis=1), dx, axis=2)
winner = numpy.argmax(spread, axis=0)
named = spread.max(axis=0) > 0
placed = area.sum(axis=0) > 0

palette = numpy.array([rgb(colour) for _, _, _, colour in UNITS] + [rgb(UNASSIGNED)], dtype=numpy.uint8)
bins = numpy.where(named & placed, winner, numpy.where(placed, len(UNITS), -1))
ys, xs = numpy.mgrid[0:die_height, 0:WIDTH - 2 * margin]
bin_columns = numpy.clip((xs / scale / BIN_UM).astype(int), 0, columns - 1)
bin_rows = numpy.clip(((die_height - 1 - ys) / scale / BIN_UM).astype(int), 0, rows - 1)
picked = bins[bin_rows, bin_columns]
canvas = image[margin:margin + die_height, margin:WIDTH - margin]
canvas[picked >= 0] = palette[picked[picked >= 0]]
canvas[picked < 0] = (16, 16, 16)

unit_labels = []
for index, (_, _, short, _) in enumerate(UNITS):
    rows_at, columns_at = numpy.nonzero(picked == index)
    if len(rows_at) < 200:
        continue
    nearest = numpy.argmin((rows_at - rows_at.mean()) ** 2 + (columns_at - columns_at.mean()) ** 2)
    unit_labels.append((short, margin + columns_at[nearest], margin + rows_at[nearest]))

# Straps over the regions, drawn thin and half blended so that the units stay readable
for net, layer, width, x0, y0, x1, y1 in straps:
    colour = numpy.array(rgb(STRAP_COLOURS.get(net, "#ffffff")), dtype=float)
    left, top = to_pixel(min(x0, x1), max(y0, y1))
    right, bottom = to_pixel(max(x0, x1), min(y0, y1))
    left, right, top, bottom = int(left), int(right) + 1, int(top), int(bottom) + 1
    if layer == "M9":
        region = image[top:bottom, left:left + 1]
    else:
        region = image[top:top + 1, left:right]
    region[:] = (0.45 * region + 0.55 * colour).astype(numpy.uint8)

# Macros by group, with an outline
labels = []
macro_patterns = [re.compile(pattern) for pattern, _, _, _ in MACROS]
for name, master, x, y, width, height_um in cells:
    if not master.startswith("fakeregfile"):
        continue
    for (pattern, group, prefix, colour), compiled in zip(MACROS, macro_patterns):
        match = compiled.match(name)
        if match:
            left, top = to_pixel(x, y + height_um)
            right, bottom = to_pixel(x + width, y)
            left, top, right, bottom = int(left), int(top), int(right), int(bottom)
            image[top:bottom, left:right] = rgb(colour)
            image[top:bottom, [left, right - 1]] = 0
            image[[top, bottom - 1], left:right] = 0
            labels.append((prefix + (match.group(1) if match.groups() else ""), (left + right) / 2, (top + bottom) / 2))
            break
    else:
        sys.exit(f"FAIL picture: macro {name} belongs to no group")

# Pins as ticks in the margin, by interface
for name, x, y in pins:
    group = next(group for pattern, group in PINS if re.match(pattern, name))
    colour = rgb(PIN_COLOURS[group])
    px, py = to_pixel(x, y)
    px, py = int(px), int(py)
    if y <= die[1] + 1:
        image[margin + die_height + 2:margin + die_height + 12, px:px + 2] = colour
    elif y >= die[3] - 1:
        image[margin - 12:margin - 2, px:px + 2] = colour
    elif x <= die[0] + 1:
        image[py:py + 2, margin - 12:margin - 2] = colour
    else:
        image[py:py + 2, WIDTH - margin + 2:WIDTH - margin + 12] = colour

# Legend and labels, drawn by ImageMagick on the raster
raw = PNG_FILE + ".ppm"
with open(raw, "wb") as file:
    file.write(b"P6 %d %d 255\n" % (WIDTH, height))
    file.write(image.tobytes())

draw = ["-font", "DejaVu-Sans-Bold", "-pointsize", "11", "-fill", "black"]
for text, cx, cy in labels:
    draw += ["-gravity", "NorthWest", "-annotate", "+%d+%d" % (cx - 3.5 * len(text), cy - 6), text]
draw += ["-fill", "white", "-undercolor", "#000000b0"]
for text, cx, cy in unit_labels:
    draw += ["-annotate", "+%d+%d" % (cx - 3.3 * len(text), cy - 6), text]
draw += ["-undercolor", "none", "-font", "DejaVu-Sans", "-pointsize", "12"]
entries = [(label, colour) for _, label, _, colour in UNITS] + [("other logic", UNASSIGNED)]
entries += [(group + " (" + prefix + ")", colour) for _, group, prefix, colour in MACROS]
entries += [("pins: " + group, PIN_COLOURS[group]) for _, group in PINS]
entries += [("M9 / M8 strap " + net, colour) for net, colour in STRAP_COLOURS.items()]
top = margin * 2 + die_height + 4
for index, (label, colour) in enumerate(entries):
    column, row = divmod(index, 8)
    x = 10 + column * 250
    y = top + row * 16
    draw += ["-fill", colour, "-stroke", "#808080", "-draw", "rectangle %d,%d %d,%d" % (x, y, x + 12, y + 11),
             "-stroke", "none", "-fill", "#e0e0e0", "-annotate", "+%d+%d" % (x + 18, y - 2), label]
result = subprocess.run(["convert", raw, "-gravity", "NorthWest"] + draw + ["-colors", "64", "PNG8:" + PNG_FILE])
os.remove(raw)
if result.returncode != 0:
    sys.exit("FAIL picture: convert failed")
print(f"picture {PNG_FILE}: {len(cells)} cells, {len(labels)} macros, {len(pins)} pins, {len(straps)} straps")
