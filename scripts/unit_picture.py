# usage: klayout -z -rd def_file=DEF -rd netlist=V -rd lef="LEF ..." -rd picture=PNG -r scripts/unit_picture.py
import collections
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_data

WIDTH = 1200
MARGIN = 10
NORTH_BAND = 24
SOUTH_BAND = 24

GROUPS = [
    ("ref_ingress", "reference ingress", "#e6194b"),
    ("ref_queue", "reference queue", "#f58231"),
    ("topo_walker", "topology walker", "#e0c000"),
    ("pair_prep", "pair prep", "#a0d030"),
    ("bank_arbiter", "bank arbiter", "#2e9e44"),
    ("bank_even", "vertex bank, even", "#3b5bd0"),
    ("bank_odd", "vertex bank, odd", "#8aa4f0"),
    ("read_xbar", "read crossbar, port registers", "#8e1eb4"),
    ("prim_out", "output register", "#f032e6"),
    ("vw_ingress", "write buffer", "#22b8e0"),
    ("written_board", "written scoreboard", "#2a7f78"),
    ("slot_alloc", "slot allocator", "#9a6324"),
    ("count_unit", "count unit", "#d9a860"),
    ("registers", "register bridge and file", "#800000"),
    ("mbist_ctrl", "BIST controller", "#808000"),
    ("clock", "clock tree", "#303030"),
    ("spare", "spare module (ringed)", "#000000"),
    ("other", "other", "#b8b8b8"),
]
CENTRE = int(pya.Qt.AlignCenter)
LEFT = int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter)
RIGHT = int(pya.Qt.AlignRight) | int(pya.Qt.AlignVCenter)
COLOUR = {key: pya.QColor(colour) for key, _, colour in GROUPS}


def group_of(name, unit):
    if re.match(r"(.*/)?(clkbuf|clkload|clkinv)", name):
        return "clock"
    if re.match(r"step\d+_spare_\d+_", name):
        return "spare"
    if unit is None:
        return "other"
    if re.match(r"bank\d+$", unit):
        return "bank_even" if int(unit[4:]) % 2 == 0 else "bank_odd"
    if unit in ("reg_bridge", "reg_file"):
        return "registers"
    if unit in COLOUR:
        return unit
    return "other"


masters = layout_data.read_lef(lef.split())
cells = layout_data.read_verilog(netlist)
drivers, loads = layout_data.net_pins(cells, masters)
units = layout_data.assign_units(cells, masters, drivers, loads)
components = layout_data.read_def_components(def_file)
pins = layout_data.read_def_pins(def_file)
_, (die_x0, die_y0, die_x1, die_y1) = layout_data.read_def_header(def_file)

scale = (WIDTH - 2 * MARGIN) / (die_x1 - die_x0)
die_width = int(round((die_x1 - die_x0) * scale))
die_height = int(round((die_y1 - die_y0) * scale))
legend_rows = (len(GROUPS) + 5) // 6
height = NORTH_BAND + die_height + SOUTH_BAND + 8 + legend_rows * 18 + 6
top = NORTH_BAND


def to_pixel(x, y):
    return MARGIN + (x - die_x0) * scale, top + (die_y1 - y) * scale


# cell area by pixel and group
area = collections.defaultdict(lambda: collections.defaultdict(float))
macros = []
for name, (master, x, y, orientation) in components.items():
    size = masters[master]
    if size.kind == "BLOCK":
        macros.append((name, x, y, size.width, size.height))
        continue
    if name not in cells:
        continue
    width, cell_height = size.width, size.height
    if orientation in ("E", "W", "FE", "FW"):
        width, cell_height = cell_height, width
    group = group_of(name, units.get(name))
    left, upper = to_pixel(x, y + cell_height)
    right, lower = to_pixel(x + width, y)
    for column in range(int(left), int(right) + 1):
        overlap_x = min(right, column + 1) - max(left, column)
        if overlap_x <= 0:
            continue
        for row in range(int(upper), int(lower) + 1):
            overlap_y = min(lower, row + 1) - max(upper, row)
            if overlap_y > 0:
                area[(column, row)][group] += overlap_x * overlap_y

image = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.fillRect(pya.QRectF(MARGIN, top, die_width, die_height), pya.QColor("#f4f4f4"))
painter.end()

# a pixel takes the colour of the group with most area in it, in three shades
# by how much of it the cells fill, which also keeps the file small
for (column, row), groups in area.items():
    group, covered = max(groups.items(), key=lambda item: item[1])
    fill = (2 + min(2, int(3 * sum(groups.values())))) / 4
    colour = COLOUR[group]
    red, green, blue = (int(255 + (channel - 255) * fill) for channel in (colour.red, colour.green, colour.blue))
    image.setPixel(column, row, (0xff << 24) | (red << 16) | (green << 8) | blue)

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
small = pya.QFont("DejaVu Sans", 7)
normal = pya.QFont("DejaVu Sans", 8)

# macros
pen = pya.QPen(pya.QColor("#000000"))
pen.setWidthF(1.0)
painter.setPen(pen)
for name, x, y, width, macro_height in macros:
    left, upper = to_pixel(x, y + macro_height)
    painter.setBrush(pya.QBrush(pya.QColor("#e2e2e2")))
    painter.drawRect(pya.QRectF(left, upper, width * scale, macro_height * scale))
painter.setFont(small)
table_macros = []
for name, x, y, width, macro_height in macros:
    bank = re.match(r"g_bank\[(\d+)\]\.u_bank/u_mem(\d)", name)
    left, upper = to_pixel(x, y + macro_height)
    if bank:
        text = f"bank {bank.group(1)}\nmacro {bank.group(2)}"
        painter.drawText(pya.QRectF(left, upper, width * scale, macro_height * scale), CENTRE, text)
    else:
        table_macros.append((left, upper, width * scale, macro_height * scale))
if table_macros:
    left = min(item[0] for item in table_macros)
    right = max(item[0] + item[2] for item in table_macros)
    lower = max(item[1] + item[3] for item in table_macros)
    label = pya.QRectF(left - 4, lower + 2, right - left + 8, 11)
    painter.fillRect(label, pya.QColor("#ffffff"))
    painter.drawText(label, CENTRE, "slot table")

# spare modules, too small to see by their cells alone
spare_places = collections.defaultdict(list)
for name, (master, x, y, orientation) in components.items():
    module = re.match(r"(step\d+_spare_\d+)_", name)
    if module:
        spare_places[module.group(1)].append(to_pixel(x, y))
painter.setBrush(pya.QBrush())
for places in spare_places.values():
    px = sum(place[0] for place in places) / len(places)
    py = sum(place[1] for place in places) / len(places)
    painter.drawEllipse(pya.QPointF(px, py), 4.0, 4.0)

# die outline and pins
painter.setBrush(pya.QBrush())
painter.drawRect(pya.QRectF(MARGIN, top, die_width, die_height))
pin_pen = pya.QPen(pya.QColor("#505050"))
pin_pen.setWidthF(0.6)
painter.setPen(pin_pen)
sides = collections.defaultdict(list)
for name, (x, y) in pins.items():
    px, py = to_pixel(x, y)
    if y >= die_y1 - 1:
        painter.drawLine(pya.QPointF(px, py - 5), pya.QPointF(px, py))
        sides[(name.split("_")[0], "north")].append(px)
    elif y <= die_y0 + 1:
        painter.drawLine(pya.QPointF(px, py), pya.QPointF(px, py + 5))
        sides[(name.split("_")[0], "south")].append(px)
    else:
        painter.drawLine(pya.QPointF(px - 5, py), pya.QPointF(px, py))

# pin groups named beside their ticks
painter.setPen(pya.QColor("#000000"))
painter.setFont(normal)
for prefix, side, text in [("vw", "north", "vw_ vertex write in"), ("pp", "south", "pp_ primitive port out")]:
    positions = sides.get((prefix, side))
    if not positions:
        raise RuntimeError(f"no {prefix}_ pins on the {side} edge")
    middle = sorted(positions)[len(positions) // 2]
    if side == "north":
        box = pya.QRectF(min(positions) - 160, 2, 156, NORTH_BAND - 8)
        painter.drawText(box, RIGHT, text)
    else:
        box = pya.QRectF(middle - 100, top + die_height + 7, 200, SOUTH_BAND - 8)
        painter.drawText(box, CENTRE, text)
positions = sides.get(("rs", "north"), []) + sides.get(("sa", "north"), [])
if not positions:
    raise RuntimeError("no rs_ or sa_ pins on the north edge")
painter.drawText(pya.QRectF(max(positions) + 4, 2, 300, NORTH_BAND - 8), LEFT, "rs_ references in, sa_ slots out")
painter.drawText(pya.QRectF(MARGIN, 2, 200, NORTH_BAND - 8), LEFT,
                 "west: register port, scan")

# legend
painter.setFont(normal)
column_width = (WIDTH - 2 * MARGIN) / 6
for index, (key, text, colour) in enumerate(GROUPS):
    x = MARGIN + (index % 6) * column_width
    y = top + die_height + SOUTH_BAND + 8 + (index // 6) * 18
    painter.fillRect(pya.QRectF(x, y + 2, 12, 11), pya.QColor(colour))
    painter.drawText(pya.QRectF(x + 17, y, column_width - 20, 15), LEFT, text)
painter.end()

if not image.save(picture, "PNG"):
    raise RuntimeError(f"cannot write {picture}")
counts = collections.Counter(group_of(name, units.get(name)) for name in cells)
print("cells by group:", ", ".join(f"{key} {counts[key]}" for key, _, _ in GROUPS))
