#!/usr/bin/env python3
import argparse
import sys

import design

STARTING = 0.46


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    arguments = parser.parse_args()
    try:
        cells = design.read_lef()
        layout = design.read_def(arguments.def_file)
        settings = design.read_config(arguments.config)
        core = design.core_of_rows(layout)
    except (design.CheckError, OSError) as error:
        print("utilization not measured: %s" % error)
        return 1
    problems = []

    # outline against the flow's settings, within one site and one row for snapping
    outline = {}
    for key in ("CORE_AREA", "DIE_AREA"):
        try:
            outline[key] = [float(value) for value in settings[key].split()]
        except (KeyError, ValueError):
            print("utilization not measured: %s sets no %s" % (arguments.config, key))
            return 1
    for index, (found, expected) in enumerate(zip(core, outline["CORE_AREA"])):
        if abs(found - expected) > (0.054 if index % 2 == 0 else 0.270):
            problems.append("core %s from the rows differs from CORE_AREA %s" % (" ".join("%.3f" % value for value in core), " ".join("%.3f" % value for value in outline["CORE_AREA"])))
            break
    die = [value / float(layout["units"]) for value in layout["die"] or []]
    if len(die) != 4 or any(abs(found - expected) > 0.001 for found, expected in zip(die, outline["DIE_AREA"])):
        problems.append("die %s differs from DIE_AREA %s" % (" ".join("%.3f" % value for value in die), " ".join("%.3f" % value for value in outline["DIE_AREA"])))

    # fill and decap cells are left out, and taps kept since they take sites
    standard = 0.0
    macros = 0.0
    unknown = set()
    for master, status in layout["components"].values():
        cell = cells.get(master)
        if cell is None or cell["size"] is None:
            unknown.add(master)
            continue
        if cell["class"] == "CORE SPACER":
            continue
        area = cell["size"][0] * cell["size"][1]
        if cell["class"].startswith("BLOCK"):
            macros += area
        else:
            standard += area
    if unknown:
        print("utilization not measured: no LEF size for %s" % " ".join(sorted(unknown)[:8]))
        return 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (standard + macros) / core_area
    print("utilization %.1f%% placed, %.0f%% at the start (%+.1f points)" % (100 * utilization, 100 * STARTING, 100 * (utilization - STARTING)))
    print("areas: standard cells %.0f um2 with taps, macros %.0f um2, core %.0f um2 (%.3f x %.3f um)"
          % (standard, macros, core_area, core[2] - core[0], core[3] - core[1]))
    print("rule: %.0f%% is the starting figure from which the outline was derived and frozen, so the core and die must be those of %s, "
          "and the placed figure is reported without a bound; fill and decap cells are left out, taps and macros counted" % (100 * STARTING, arguments.config))
    if not 0.0 < utilization <= 1.0:
        problems.append("utilization %.1f%% is not a possible figure" % (100 * utilization))
    for problem in problems:
        print("FAIL %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
