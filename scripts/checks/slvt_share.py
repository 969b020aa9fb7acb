#!/usr/bin/env python3
import argparse
import sys

import design

LIMIT = 0.35


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed DEF, or a netlist (.v)")
    arguments = parser.parse_args()
    try:
        cells = design.read_lef()
        if arguments.layout.endswith(".v"):
            masters = [cell for cell, pins in design.Netlist(arguments.layout).instances.values()]
        else:
            masters = [master for master, status in design.read_def(arguments.layout)["components"].values()]
    except design.CheckError as error:
        print("slvt_share not measured: %s" % error)
        return 1

    # logic cells are the standard cells but fill, decap and tap cells
    counts = {}
    areas = {}
    unknown = set()
    for master in masters:
        cell = cells.get(master)
        if cell is None:
            unknown.add(master)
            continue
        if not cell["class"].startswith("CORE") or design.physical_only(cell):
            continue
        threshold = cell["threshold"] or "unknown"
        counts[threshold] = counts.get(threshold, 0) + 1
        areas[threshold] = areas.get(threshold, 0.0) + cell["size"][0] * cell["size"][1]
    total = sum(counts.values())
    if unknown or not total or "unknown" in counts:
        print("slvt_share not measured: %s" % ("cells with no LEF view or threshold: %s" % " ".join(sorted(unknown)[:8]) if unknown or total else "no logic cells"))
        return 1

    share = counts.get("SLVT", 0) / total
    area_share = areas.get("SLVT", 0.0) / sum(areas.values())
    print("slvt_share %.1f%% of %d logic cells, limit %.0f%%" % (100 * share, total, 100 * LIMIT))
    print("by threshold: %s" % ", ".join("%s %d" % (name, counts[name]) for name in sorted(counts)))
    print("by area: SLVT %.1f%% of %.0f um2" % (100 * area_share, sum(areas.values())))
    print("counted: standard cells of LEF class CORE, ties included; fill, decap and tap cells (CORE SPACER, CORE WELLTAP) and macros are not logic cells")
    if share > LIMIT:
        print("FAIL SLVT share %.1f%% is over %.0f%%" % (100 * share, 100 * LIMIT))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
