#!/usr/bin/env python3
# generates the GDS pairs of the mask_layers self-test into the folder given, at test time
import os
import sys

import klayout.db as db

WELL = (1, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
M1 = (19, 0)
M2 = (20, 0)
M2_LABEL = (20, 2)
V1 = (21, 0)
M3 = (30, 0)


def layout(change=None):
    design = db.Layout()
    design.dbu = 0.00025

    def layer(pair):
        return design.layer(*pair)

    inverter = design.create_cell("INVx1_ASAP7_75t_R")
    inverter.shapes(layer(WELL)).insert(db.Box(0, 540, 864, 1080))
    inverter.shapes(layer(GATE)).insert(db.Box(396, 0, 468, 1080))
    inverter.shapes(layer(ACTIVE)).insert(db.Box(108, 144, 756, 936))
    inverter.shapes(layer(M1)).insert(db.Polygon([db.Point(180, 216), db.Point(252, 216), db.Point(252, 864), db.Point(180, 864)]))

    via = design.create_cell("VIA_VIA12")
    via.shapes(layer(M1)).insert(db.Box(-36, -36, 36, 36))
    via.shapes(layer(V1)).insert(db.Box(-36, -36, 36, 36) if change != "via" else db.Box(-36, -36, 36, 72))
    via.shapes(layer(M2)).insert(db.Box(-36, -36, 36, 36))

    top = design.create_cell("spray_pa")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, False, 2160, 1080)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, False, 4320 if change != "moved" else 4536, 1080)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(0, False, 2376, 1620)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(0, False, 4536, 1620)))

    # the routing, with net names as properties the way the merge writes them
    def route(pair, points, width, net):
        path = db.Path([db.Point(*point) for point in points], width, width // 2, width // 2)
        top.shapes(layer(pair)).insert(path, design.properties_id([[1, net]]))

    route(M2, [(2376, 1620), (4536, 1620)] if change != "metal" else [(2376, 1620), (4536, 1620), (4536, 1764)], 72, "net_a")
    route(M2, [(2376, 2160), (6480, 2160)], 72, "net_b")
    route(M3, [(3000, 1000), (3000, 4000)], 72, "net_c" if change != "metal" else "net_renamed")
    top.shapes(layer(M2)).insert(db.Box(6000, 2000, 6200, 2400))
    if change == "metal":
        top.shapes(layer(M2)).insert(db.Box(6000, 2000, 6200, 2400))
    top.shapes(layer(M2_LABEL)).insert(db.Text("net_b", db.Trans(0, False, 6480, 2160)))
    return design


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    # metal: one M2 path with a jog and a second copy of an M2 box, and an M3 net renamed
    # moved: one inverter a site to the right; via: the V1 cut of the via cell taller
    for name, change in (("base", None), ("metal", "metal"), ("moved", "moved"), ("via", "via")):
        layout(change).write(os.path.join(folder, name + ".gds"))
    db.Layout().write(os.path.join(folder, "empty.gds"))
    with open(os.path.join(folder, "broken.gds"), "wb") as file:
        file.write(b"\x00\x06\x00\x02\x02\x58" + b"not a stream" * 4)


if __name__ == "__main__":
    main()
