# Cells that the ECO added and removed, on the part of the final layout that holds them
import os
import re
import subprocess
import sys

import numpy


def fail(message):
    sys.exit(f"FAIL picture: {message}")


settings = {}
for variable in ("PICTURE_START", "PICTURE_DEF", "PICTURE_PNG", "SC_LEF", "ADDITIONAL_LEFS"):
    if variable not in os.environ:
        fail(f"{variable} is not set")
    settings[variable] = os.environ[variable]
START_FILE = settings["PICTURE_START"]
DEF_FILE = settings["PICTURE_DEF"]
PNG_FILE = settings["PICTURE_PNG"]
LEF_FILES = (settings["SC_LEF"] + " " + settings["ADDITIONAL_LEFS"]).split()
for path in [START_FILE, DEF_FILE] + LEF_FILES:
    if not os.path.isfile(path):
        fail(f"no file {path}")
HEIGHT = 900
MARGIN = 20
WINDOW_MARGIN = 8.0
MARKER = 3

CELL_COLOUR = "#4a4a4a"
PHYSICAL_COLOUR = "#262626"
BACKGROUND = "#111111"
MACRO_COLOUR = "#9a9a9a"
ADDED_COLOUR = "#ff3b30"
REMOVED_COLOUR = "#35c8ff"
PIN_COLOUR = "#ffd60a"
PHYSICAL = re.compile(r"TAPCELL|FILLER|DECAP")
RESERVED = re.compile(r"^desc_data\[(29|30|31|4\d|5\d|6[0-3])\]$")


def rgb(colour):
    return numpy.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=numpy.uint8)


# Cell sizes and classes from the LEFs
sizes = {}
blocks = set()
for lef in LEF_FILES:
    macro = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif len(words) >= 2 and words[:2] == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)


# Components, die and pins of a DEF
def read_def(path):
    components = {}
    pins = {}
    die = None
    dbu = None
    section = None
    statement = ""
    location = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(words[2]), float(words[3]), float(words[6]), float(words[7])]
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            parts = statement.split()
            place = location.search(statement)
            if parts and parts[0] == "-" and place:
                x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
                if section == "COMPONENTS":
                    components[parts[1].replace("\\", "")] = (parts[2], x, y, place.group(3))
                else:
                    pins[parts[1]] = (x, y)
            statement = ""
    if dbu is None or die is None or not components:
        fail(f"{path} lacks its units, die or components")
    return components, pins, [value / dbu for value in die]


start, _, _ = read_def(START_FILE)
final, pins, die = read_def(DEF_FILE)

# Changed cells, fill left out
added = [name for name, cell in final.items() if name not in start and not PHYSICAL.search(cell[0])]
removed = [name for name, cell in start.items() if name not in final and not PHYSICAL.search(cell[0])]
if not added:
    fail(f"{DEF_FILE} adds no cell to {START_FILE}")
for name in added + removed:
    if (final.get(name) or start.get(name))[0] not in sizes:
        fail(f"no LEF size for {name}")
reserved = [place for name, place in pins.items() if RESERVED.match(name)]

# Window: every changed cell and reserved pin, with a margin, within the die
xs = [final[name][1] for name in added] + [start[name][1] for name in removed] + [x for x, _ in reserved]
ys = [final[name][2] for name in added] + [start[name][2] for name in removed] + [y for _, y in reserved]
window = [max(die[0], min(xs) - WINDOW_MARGIN), max(die[1], min(ys) - WINDOW_MARGIN),
          min(die[2], max(xs) + WINDOW_MARGIN), min(die[3], max(ys) + WINDOW_MARGIN)]
scale = (HEIGHT - 2 * MARGIN) / (window[3] - window[1])
width_px = int(round((window[2] - window[0]) * scale)) + 2 * MARGIN
legend_width = 330
image = numpy.zeros((HEIGHT, width_px + legend_width, 3), dtype=numpy.uint8)
image[:, :] = rgb(BACKGROUND)


def box(x, y, width, height):
    left = int(MARGIN + (x - window[0]) * scale)
    right = int(MARGIN + (x + width - window[0]) * scale)
    top = int(HEIGHT - MARGIN - (y + height - window[1]) * scale)
    bottom = int(HEIGHT - MARGIN - (y - window[1]) * scale)
    return max(left, 0), max(top, 0), min(max(right, left + 1), width_px), min(max(bottom, top + 1), HEIGHT)


def paint(cells, colour, minimum=0):
    for master, x, y, orient in cells:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, top, right, bottom = box(x, y, width, height)
        if minimum:
            centre_x, centre_y = (left + right) // 2, (top + bottom) // 2
            left, right = min(left, centre_x - minimum), max(right, centre_x + minimum + 1)
            top, bottom = min(top, centre_y - minimum), max(bottom, centre_y + minimum + 1)
        image[max(top, 0):min(bottom, HEIGHT), max(left, 0):min(right, width_px)] = rgb(colour)


# Background cells, macros, then the changes on top, enlarged so that single cells show
inside = [cell for cell in final.values() if cell[0] in sizes
          and window[0] - 20 < cell[1] < window[2] and window[1] - 20 < cell[2] < window[3]]
paint([cell for cell in inside if PHYSICAL.search(cell[0]) and cell[0] not in blocks], PHYSICAL_COLOUR)
paint([cell for cell in inside if not PHYSICAL.search(cell[0]) and cell[0] not in blocks], CELL_COLOUR)
paint([cell for cell in inside if cell[0] in blocks], MACRO_COLOUR)
paint([start[name] for name in removed], REMOVED_COLOUR, MARKER)
paint([final[name] for name in added], ADDED_COLOUR, MARKER)
for x, y in reserved:
    left, top, right, bottom = box(x, y, 0.1, 0.1)
    image[max(top - 2, 0):bottom + 2, 0:MARGIN] = rgb(PIN_COLOUR)

# Legend, drawn by ImageMagick on the raster
raw = PNG_FILE + ".ppm"
with open(raw, "wb") as file:
    file.write(b"P6 %d %d 255\n" % (image.shape[1], HEIGHT))
    file.write(image.tobytes())
entries = [
    (f"cells added by the ECO: {len(added)}", ADDED_COLOUR),
    (f"cells removed by the ECO: {len(removed)}", REMOVED_COLOUR),
    (f"reserved desc_data pins: {len(reserved)}", PIN_COLOUR),
    ("other standard cells", CELL_COLOUR),
    ("macros", MACRO_COLOUR),
    ("taps and fill", PHYSICAL_COLOUR),
]
draw = ["-font", "DejaVu-Sans", "-pointsize", "13"]
for index, (label, colour) in enumerate(entries):
    x = width_px + 16
    y = MARGIN + index * 22
    draw += ["-fill", colour, "-stroke", "#808080", "-draw", "rectangle %d,%d %d,%d" % (x, y, x + 13, y + 12),
             "-stroke", "none", "-fill", "#e0e0e0", "-annotate", "+%d+%d" % (x + 20, y - 1), label]
draw += ["-fill", "#e0e0e0", "-annotate", "+%d+%d" % (width_px + 16, MARGIN + len(entries) * 22 + 10),
         "x %.0f to %.0f um, y %.0f to %.0f um" % tuple(window[i] for i in (0, 2, 1, 3))]
result = subprocess.run(["convert", raw, "-gravity", "NorthWest"] + draw + ["-colors", "64", "PNG8:" + PNG_FILE])
os.remove(raw)
if result.returncode != 0:
    fail("convert failed")
print(f"picture {PNG_FILE}: {len(added)} cells added, {len(removed)} removed, window x {window[0]:.1f} to "
      f"{window[2]:.1f} um, y {window[1]:.1f} to {window[3]:.1f} um")
