#!/usr/bin/env python3
"""Cell and hold-buffer budgets of release 1.2 on a layout.

Placed logic cells: the DEF's standard cells of LEF class CORE, fill, decap
and tap cells aside (as slvt_share counts them, and as sign-off counts its
placed cells). Hold buffers: the netlist's cells that hold repair named
hold<N>, and every HB cell. A hold buffer pads a scan input where every pin
that its output reaches through buffers and inverters is a scan flop's SI.
"""
import argparse
import re
import sys

import design

LIMITS = {"cells": 123500, "hold": 6000, "scan_hold": 500}


def is_hold_buffer(name, cell):
    return re.match(r"hold\d+$", name.split("/")[-1]) is not None or cell.startswith("HB")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the layout's netlist")
    parser.add_argument("def_file", help="the layout's DEF")
    arguments = parser.parse_args()
    try:
        cells = design.read_lef()
        netlist = design.Netlist(arguments.netlist)
        netlist.connect(cells)
        components = {name.replace("\\", ""): value for name, value in design.read_def(arguments.def_file)["components"].items()}
    except design.CheckError as error:
        print("cell_budget not measured: %s" % error)
        return 1

    unknown = sorted({master for master, status in components.values() if master not in cells})
    if unknown:
        print("cell_budget not measured: cells with no LEF view: %s" % " ".join(unknown[:8]))
        return 1
    placed = sum(1 for master, status in components.values()
                 if cells[master]["class"].startswith("CORE") and not design.physical_only(cells[master]))
    missing = [name for name in netlist.instances if name not in components]
    if missing:
        print("cell_budget not measured: %d netlist cells are not in the DEF, the first %s" % (len(missing), missing[0]))
        return 1

    holds = [name for name, (cell, pins) in netlist.instances.items() if is_hold_buffer(name, cell)]
    scan_holds = 0
    for name in holds:
        cell = netlist.instances[name][0]
        passing = design.passing_cell(cell)
        if passing is None:
            print("cell_budget not measured: hold buffer %s is a %s, not a buffer" % (name, cell))
            return 1
        reached = []
        stack = [netlist.net(name, passing[1])]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.loads.get(net, []):
                if instance == "PORT":
                    reached.append("port")
                    continue
                load_cell = netlist.instances[instance][0]
                through = design.passing_cell(load_cell)
                if through and pin == through[0]:
                    stack.append(netlist.net(instance, through[1]))
                elif design.scan_flop(load_cell) and pin == "SI":
                    reached.append("scan input")
                else:
                    reached.append("other")
        if reached and all(kind == "scan input" for kind in reached):
            scan_holds += 1

    print("cell_budget %d placed logic cells (at most %d), %d hold buffers (at most %d), %d of them on scan inputs (at most %d)"
          % (placed, LIMITS["cells"], len(holds), LIMITS["hold"], scan_holds, LIMITS["scan_hold"]))
    misses = []
    if placed > LIMITS["cells"]:
        misses.append("%d placed logic cells, over %d" % (placed, LIMITS["cells"]))
    if len(holds) > LIMITS["hold"]:
        misses.append("%d hold buffers, over %d" % (len(holds), LIMITS["hold"]))
    if scan_holds > LIMITS["scan_hold"]:
        misses.append("%d hold buffers on scan inputs, over %d" % (scan_holds, LIMITS["scan_hold"]))
    if misses:
        print("FAIL " + "; ".join(misses))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
