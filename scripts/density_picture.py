# usage: klayout -z -rd def_file=DEF -rd lef="LEF ..." -rd congestion=REPORT -rd picture=PNG -r scripts/density_picture.py
import collections
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_data

# M1 carries pin access only, so it gets no panel
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BIN = 2.16
WIDTH = 1200
GAP = 10
TITLE = 16
SCALE_BAND = 34

masters = layout_data.read_lef(lef.split())
units, (die_x0, die_y0, die_x1, die_y1) = layout_data.read_def_header(def_file)
components = layout_data.read_def_components(def_file)
columns = int((die_x1 - die_x0) / BIN) + 1
rows = int((die_y1 - die_y0) / BIN) + 1

# tracks per micron on each layer and axis, from the DEF's track grid
tracks = collections.defaultdict(float)
horizontal = {layer: [0.0] * (columns * rows) for layer in LAYERS}
vertical = {layer: [0.0] * (columns * rows) for layer in LAYERS}


def add_horizontal(layer, y, x1, x2):
    row = min(rows - 1, int((y - die_y0) / BIN))
    bins = horizontal[layer]
    x1, x2 = min(x1, x2), max(x1, x2)
    column = int((x1 - die_x0) / BIN)
    while x1 < x2:
        edge = die_x0 + (column + 1) * BIN
        step = min(edge, x2) - x1
        bins[row * columns + min(column, columns - 1)] += step
        x1 += step
        column += 1


def add_vertical(layer, x, y1, y2):
    column = min(columns - 1, int((x - die_x0) / BIN))
    bins = vertical[layer]
    y1, y2 = min(y1, y2), max(y1, y2)
    row = int((y1 - die_y0) / BIN)
    while y1 < y2:
        edge = die_y0 + (row + 1) * BIN
        step = min(edge, y2) - y1
        bins[min(row, rows - 1) * columns + column] += step
        y1 += step
        row += 1


# routed signal wires: the NETS section only, since SPECIALNETS holds the grid
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
section = None
wire_count = 0
track_lines = set()
with layout_data.open_text(def_file) as def_stream:
    for line in def_stream:
        if section is None:
            if line.startswith("TRACKS") and line not in track_lines:
                track_lines.add(line)
                words = line.split()
                span = (die_x1 - die_x0) if words[1] == "X" else (die_y1 - die_y0)
                tracks[(words[-2], words[1])] += int(words[4]) / span
            elif line.startswith("NETS"):
                section = "nets"
            continue
        if line.startswith("END NETS"):
            break
        words = line.split(None, 3)
        if len(words) < 3:
            continue
        if words[0] == "+" and words[1] == "ROUTED":
            layer, rest = words[2], line.split(None, 3)[3] if len(words) > 3 else ""
        elif words[0] == "NEW":
            layer, rest = words[1], line.split(None, 2)[2]
        else:
            continue
        if layer not in horizontal or rest.lstrip().startswith("RECT"):
            continue
        last = None
        for x_text, y_text in POINT.findall(rest):
            x = last[0] if x_text == "*" else int(x_text) / units
            y = last[1] if y_text == "*" else int(y_text) / units
            if last is not None:
                if y == last[1] and x != last[0]:
                    add_horizontal(layer, y, last[0], x)
                elif x == last[0] and y != last[1]:
                    add_vertical(layer, x, last[1], y)
                wire_count += 1
            last = (x, y)
if section is None or wire_count == 0:
    raise RuntimeError(f"{def_file}: no routed wires in NETS")
for layer in LAYERS:
    if tracks[(layer, "X")] == 0 or tracks[(layer, "Y")] == 0:
        raise RuntimeError(f"{def_file}: no tracks on {layer}")

# share of the tracks that the wires take in each bin; horizontal wires run on
# the Y tracks, vertical ones on the X tracks
use = {}
for layer in LAYERS:
    capacity_h = BIN * BIN * tracks[(layer, "Y")]
    capacity_v = BIN * BIN * tracks[(layer, "X")]
    use[layer] = [h / capacity_h + v / capacity_v for h, v in zip(horizontal[layer], vertical[layer])]
# together, each layer counts with the tracks of the direction most of its
# wire takes
capacity = sum(BIN * BIN * tracks[(layer, "Y" if sum(horizontal[layer]) > sum(vertical[layer]) else "X")]
               for layer in LAYERS)
length_all = [sum(values) for values in zip(*(horizontal[layer] for layer in LAYERS), *(vertical[layer] for layer in LAYERS))]
use["all"] = [length / capacity for length in length_all]
PANELS = LAYERS + ["all"]
# the last global route's overflow
overflow = []
with open(congestion) as report:
    text = report.read()
for match in re.finditer(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
    overflow.append([int(match.group(3))] + [float(value) for value in match.group(4, 5, 6, 7)])
if "violation type" in text and not overflow:
    raise RuntimeError(f"{congestion}: overflow entries not understood")

macros = [(x, y, masters[master].width, masters[master].height)
          for master, x, y, _ in components.values() if masters[master].kind == "BLOCK"]

panel_width = (WIDTH - 3 * GAP) // 2
scale = panel_width / (die_x1 - die_x0)
panel_height = int(round((die_y1 - die_y0) * scale))
panel_rows = (len(PANELS) + 2) // 2
height = panel_rows * (TITLE + panel_height + GAP) + SCALE_BAND

STOPS = [(0.0, (255, 255, 255)), (0.25, (255, 240, 170)), (0.5, (253, 174, 97)),
         (0.75, (227, 74, 51)), (1.0, (140, 0, 20))]
LEVELS = 12


def heat(value):
    value = min(1.0, round(value * LEVELS) / LEVELS)
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


image = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
LEFT = int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter)
CENTRE = int(pya.Qt.AlignCenter)


def panel_origin(index):
    return GAP + (index % 2) * (panel_width + GAP), (index // 2) * (TITLE + panel_height + GAP) + TITLE


for index, layer in enumerate(PANELS):
    left, top = panel_origin(index)
    values = use[layer]
    for py in range(panel_height):
        row = min(rows - 1, int((die_y1 - (py + 0.5) / scale - die_y0) / BIN))
        for px in range(panel_width):
            column = min(columns - 1, int(((px + 0.5) / scale) / BIN))
            red, green, blue = heat(values[row * columns + column])
            image.setPixel(left + px, top + py, (0xff << 24) | (red << 16) | (green << 8) | blue)

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
painter.setFont(pya.QFont("DejaVu Sans", 8))


def outline(left, top):
    painter.setBrush(pya.QBrush())
    painter.setPen(pya.QPen(pya.QColor("#606060")))
    for x, y, width, macro_height in macros:
        painter.drawRect(pya.QRectF(left + (x - die_x0) * scale, top + (die_y1 - y - macro_height) * scale,
                                    width * scale, macro_height * scale))
    painter.setPen(pya.QPen(pya.QColor("#000000")))
    painter.drawRect(pya.QRectF(left, top, panel_width, panel_height))


summary = []
for index, layer in enumerate(PANELS):
    left, top = panel_origin(index)
    outline(left, top)
    values = use[layer]
    mean = sum(values) / len(values)
    hot = sum(1 for value in values if value >= 0.8) / len(values)
    if layer == "all":
        length = sum(length_all)
        name = "M2 to M7"
    else:
        length = sum(horizontal[layer]) + sum(vertical[layer])
        name = layer
    title = f"{name}: {length / 1000:,.0f} mm of wire, {100 * mean:.0f}% of the tracks over the die, {100 * hot:.1f}% of bins above 80%"
    summary.append(title)
    painter.drawText(pya.QRectF(left, top - TITLE, panel_width, TITLE), LEFT, title)

# overflow panel
index = len(PANELS)
left, top = panel_origin(index)
painter.fillRect(pya.QRectF(left, top, panel_width, panel_height), pya.QColor("#f4f4f4"))
for amount, x1, y1, x2, y2 in overflow:
    colour = pya.QColor(*heat(min(1.0, 0.5 + 0.1 * amount)))
    box = pya.QRectF(left + (x1 - die_x0) * scale - 1, top + (die_y1 - y2) * scale - 1,
                     max(3.0, (x2 - x1) * scale), max(3.0, (y2 - y1) * scale))
    painter.fillRect(box, colour)
outline(left, top)
title = f"global route overflow: {len(overflow)} gcells short of tracks, {sum(item[0] for item in overflow)} tracks"
summary.append(title)
painter.drawText(pya.QRectF(left, top - TITLE, panel_width, TITLE), LEFT, title)

# colour scale
top = panel_rows * (TITLE + panel_height + GAP) + 4
painter.drawText(pya.QRectF(GAP, top, 240, 14), LEFT, f"share of the tracks used in {BIN} um bins:")
for step in range(LEVELS + 1):
    value = step / LEVELS
    x = GAP + 250 + step * 40
    painter.fillRect(pya.QRectF(x, top, 40, 12), pya.QColor(*heat(value)))
    if step % 3 == 0:
        painter.drawText(pya.QRectF(x - 10, top + 13, 60, 14), CENTRE, f"{100 * value:.0f}%")
painter.setBrush(pya.QBrush())
painter.drawRect(pya.QRectF(GAP + 250, top, (LEVELS + 1) * 40, 12))
painter.end()

if not image.save(picture, "PNG"):
    raise RuntimeError(f"cannot write {picture}")
print("\n".join(summary))
