#!/usr/bin/env python3
"""Power of a layout by group, origin and unit, from sign-off's power run.

Reads the per-instance table that sign-off's power check writes
(power/instances.tsv: internal, switching and leakage power of each instance
on the workload's activity, in W) and the run's report.json for its group
figures. Standard cells are split by kind (clock tree buffers, clock gates,
flops, hold buffers, the repairs' buffers, port buffers, other logic), and
the logic cells that synthesis made by unit, as far as the instance names
tell. Prints reStructuredText tables, figures in mW.
"""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_data

parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("run", help="sign-off output folder (holds report.json and power/instances.tsv)")
parser.add_argument("--label", default="", help="name of the run for the headings")
arguments = parser.parse_args()

report_path = os.path.join(arguments.run, "report.json")
table_path = os.path.join(arguments.run, "power", "instances.tsv")
for path in (report_path, table_path):
    if not os.path.exists(path):
        sys.exit(f"missing {path}")
figures = json.load(open(report_path))["figures"]
GROUPS = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
          "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
for key in GROUPS:
    if key not in figures:
        sys.exit(f"{report_path}: no figure {key}")

# kind of an instance, by its master and the names that the layout steps give
KINDS = [
    ("macros", lambda name, master: master.startswith("fake")),
    ("fill, decap, taps", lambda name, master: re.match(r"(FILLER|DECAP|TAPCELL|FILLCELL)", master) is not None),
    ("clock gates", lambda name, master: master.startswith("ICG")),
    ("flops", lambda name, master: re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", master) is not None),
    ("clock tree buffers", lambda name, master: re.match(r"(clkbuf|clkload|clkinv|clone_clk|cts)", name) is not None),
    ("hold buffers", lambda name, master: re.match(r"hold\d", name) is not None),
    ("timing repair (rebuffer, split, remap)", lambda name, master: re.match(r"(rebuffer|split|remap)\d", name) is not None),
    ("slew and load repair", lambda name, master: re.match(r"(load_slew|max_length|fanout|wire)\d", name) is not None),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d", name) is not None),
    ("tie cells", lambda name, master: master.startswith("TIE")),
]


def kind_of(name, master):
    leaf = name.split("/")[-1]
    for kind, test in KINDS:
        if test(leaf, master):
            return kind
    return "other logic"


totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
units = collections.defaultdict(lambda: [0, 0.0])
masters = collections.defaultdict(lambda: [0, 0.0])
registers = collections.defaultdict(lambda: [0, 0.0])
rows = 0
with open(table_path) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"{table_path}: unexpected header {header}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"{table_path}:{number}: unread line")
        name, master = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            sys.exit(f"{table_path}:{number}: unread figures")
        kind = kind_of(name, master)
        entry = totals[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        rows += 1
        if kind in ("flops", "other logic", "clock gates"):
            unit = layout_data.unit_of_name(layout_data.plain_name(name)) or "top and unnamed"
            units[(unit, kind)][0] += 1
            units[(unit, kind)][1] += total
        if kind == "flops":
            group = re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[]", layout_data.plain_name(name)))
            registers[group][0] += 1
            registers[group][1] += total
        if kind in ("hold buffers", "clock tree buffers"):
            masters[(kind, master)][0] += 1
            masters[(kind, master)][1] += total
if not rows:
    sys.exit(f"{table_path}: no instances")

mw = 1e3
title = f"Power of {arguments.label}".strip()
print(title)
print("=" * len(title))
print()
print("Sign-off's groups (mW):")
print()
for key in GROUPS:
    print(f"- ``{key}`` {figures[key]:.2f}")
cells = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
print(f"- standard cells (clock + sequential + combinational) {cells:.2f}")
print()
print(".. list-table:: By kind of instance, from the per-instance table (mW)")
print("   :header-rows: 1")
print()
print("   * - Kind\n     - Instances\n     - Internal\n     - Switching\n     - Leakage\n     - Total")
order = [kind for kind, _ in KINDS] + ["other logic"]
sums = [0, 0.0, 0.0, 0.0, 0.0]
for kind in order:
    if kind not in totals:
        continue
    count, internal, switching, leakage, total = totals[kind]
    sums = [sums[0] + count, sums[1] + internal, sums[2] + switching, sums[3] + leakage, sums[4] + total]
    print(f"   * - {kind}\n     - {count:,}\n     - {internal * mw:.2f}\n     - {switching * mw:.2f}\n"
          f"     - {leakage * mw:.3f}\n     - {total * mw:.2f}")
print(f"   * - all\n     - {sums[0]:,}\n     - {sums[1] * mw:.2f}\n     - {sums[2] * mw:.2f}\n"
      f"     - {sums[3] * mw:.3f}\n     - {sums[4] * mw:.2f}")
print()
print(".. list-table:: Flops, clock gates and other logic by unit (mW)")
print("   :header-rows: 1")
print()
print("   * - Unit\n     - Flops\n     - Clock gates\n     - Other logic\n     - Total")
unit_names = sorted({unit for unit, _ in units}, key=lambda unit: -sum(units[(unit, kind)][1] for kind in ("flops", "clock gates", "other logic")))
for unit in unit_names:
    values = [units[(unit, kind)][1] if (unit, kind) in units else 0.0 for kind in ("flops", "clock gates", "other logic")]
    print(f"   * - {unit}\n     - {values[0] * mw:.2f}\n     - {values[1] * mw:.3f}\n     - {values[2] * mw:.2f}\n     - {sum(values) * mw:.2f}")
print()
print(".. list-table:: Clock tree and hold buffers by cell (mW)")
print("   :header-rows: 1")
print()
print("   * - Kind\n     - Cell\n     - Instances\n     - Total")
for (kind, master), (count, total) in sorted(masters.items(), key=lambda item: (item[0][0], -item[1][1])):
    print(f"   * - {kind}\n     - {master}\n     - {count:,}\n     - {total * mw:.3f}")
print()
print(".. list-table:: Register groups with the most flop power (mW; uW a flop)")
print("   :header-rows: 1")
print()
print("   * - Register group\n     - Flops\n     - Total\n     - A flop")
for group, (count, total) in sorted(registers.items(), key=lambda item: -item[1][1])[:20]:
    print(f"   * - ``{group}``\n     - {count:,}\n     - {total * mw:.3f}\n     - {total / count * 1e6:.2f}")
