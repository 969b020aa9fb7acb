#!/usr/bin/env python3
"""Level-by-level summary of a clock tree written by clock_tree_session.tcl.

For each level from the clock port: tree cells (buffers and clock gates) by
master, the mean arrival at their inputs and outputs, the delay that the level
adds (cell and the wire into it), the nets' half-perimeter and, with --def of
a routed layout, the routed length of the level's nets by layer. Then the
sinks per leaf and the arrival at the registers that the port budgets count
from. Figures are in ps and um.
"""
import argparse
import collections
import re
import statistics
import sys

parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("tree", help="tree table of clock_tree_session.tcl")
parser.add_argument("--def", dest="def_file", help="routed DEF, for the wire length of each level by layer")
parser.add_argument("--label", default="", help="name of the layout in the headings")
arguments = parser.parse_args()

cells = {}
sinks = []
header = []
for number, line in enumerate(open(arguments.tree), 1):
    line = line.rstrip("\n")
    if line.startswith("#"):
        header.append(line[2:])
        continue
    fields = line.split("\t")
    if fields[0] == "root":
        continue
    if fields[0] == "cell":
        _, name, master, level, parent, x, y, a_in, a_out, fanout, kind, net, hpwl = fields
        if a_in == "" or a_out == "":
            sys.exit(f"{arguments.tree}:{number}: no arrival at {name}")
        cells[name] = dict(master=master, level=int(level), parent=parent, x=float(x), y=float(y),
                           a_in=float(a_in), a_out=float(a_out), fanout=int(fanout), kind=kind, net=net,
                           hpwl=float(hpwl), sinks=0)
    elif fields[0] == "sink":
        _, name, master, level, parent, x, y, arrival, kind, pin = fields
        if arrival == "":
            sys.exit(f"{arguments.tree}:{number}: no arrival at sink {name}")
        sinks.append(dict(name=name, master=master, level=int(level), parent=parent, x=float(x), y=float(y),
                          arrival=float(arrival), kind=kind))
    else:
        sys.exit(f"{arguments.tree}:{number}: unread line")
if not cells or not sinks:
    sys.exit(f"{arguments.tree}: no tree")

# routed length by layer of the tree's nets
layers_of = {}
if arguments.def_file:
    wanted = {cell["net"]: name for name, cell in cells.items()}
    in_nets = False
    current = None
    text = []

    def flush():
        if current is None:
            return
        lengths = collections.Counter()
        statement = " ".join(text)
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
            tokens = segment.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            previous = None
            for x, y in points:
                if previous is None:
                    point = (float(x), float(y))
                else:
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
        layers_of[current] = lengths

    units = 1000.0
    for line in open(arguments.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            flush()
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            flush()
            name = stripped.split()[1].replace("\\", "")
            current = name if name in wanted else None
            text = []
        if current is not None:
            text.append(stripped)
    for net in layers_of:
        for layer in layers_of[net]:
            layers_of[net][layer] /= units
    missing = [net for net in wanted if net not in layers_of]
    if missing:
        sys.exit(f"{len(missing)} tree nets not in the DEF's routed nets, the first {missing[0]}")

for sink in sinks:
    if sink["parent"] in cells:
        cells[sink["parent"]]["sinks"] += 1

title = f"Clock tree {arguments.label}".strip()
print(title)
print("=" * len(title))
for line in header:
    print(line)
print()
print("level  cells  masters                                   in(ps)  out(ps)  adds(ps)  hpwl(um)  routed by layer (um)")
levels = collections.defaultdict(list)
for name, cell in cells.items():
    levels[cell["level"]].append(cell)
previous_out = 0.0
for level in sorted(levels):
    group = levels[level]
    masters = collections.Counter(cell["master"].replace("_ASAP7_75t", "") for cell in group)
    text = " ".join(f"{count}x{master}" for master, count in masters.most_common(3))
    if len(masters) > 3:
        text += " ..."
    a_in = statistics.mean(cell["a_in"] for cell in group)
    a_out = statistics.mean(cell["a_out"] for cell in group)
    routed = ""
    if layers_of:
        total = collections.Counter()
        for cell in group:
            total.update(layers_of.get(cell["net"], {}))
        routed = " ".join(f"{layer}:{length:.0f}" for layer, length in sorted(total.items()))
    print(f"{level:5d}  {len(group):5d}  {text:40s}  {a_in:6.1f}  {a_out:7.1f}  {a_out - previous_out:8.1f}  "
          f"{sum(cell['hpwl'] for cell in group):8.0f}  {routed}")
    previous_out = a_out

registers = [sink for sink in sinks if sink["kind"] == "register"]
macros = [sink for sink in sinks if sink["kind"] == "macro"]
depth = collections.Counter(sink["level"] - 1 for sink in registers)
print()
print("register sinks by the level of their driver: " + ", ".join(f"{level}: {count}" for level, count in sorted(depth.items())))
leaves = [cell for cell in cells.values() if cell["sinks"]]
counts = [cell["sinks"] for cell in leaves]
print(f"leaves: {len(leaves)}, sinks per leaf min {min(counts)} mean {statistics.mean(counts):.1f} max {max(counts)}")
gated = [sink for sink in registers if any(cells.get(sink["parent"], {}).get("kind") == "gate" for _ in [0])]
times = sorted(sink["arrival"] for sink in registers)
print(f"registers: {len(registers)}, arrival min {times[0]:.1f} mean {statistics.mean(times):.1f} max {times[-1]:.1f} ps")
if macros:
    times = sorted(sink["arrival"] for sink in macros)
    print(f"macro clock pins: {len(macros)}, arrival min {times[0]:.1f} mean {statistics.mean(times):.1f} max {times[-1]:.1f} ps")
gates = [cell for cell in cells.values() if cell["kind"] == "gate"]
if gates:
    print(f"clock gates: {len(gates)} at levels " + ", ".join(str(level) for level in sorted({g['level'] for g in gates})))

# the path to the latest register, cell by cell
latest = max(registers, key=lambda sink: sink["arrival"])
path = []
name = latest["parent"]
while name in cells:
    path.append(name)
    name = cells[name]["parent"]
print()
print(f"path to the latest register {latest['name']} ({latest['arrival']:.1f} ps):")
for name in reversed(path):
    cell = cells[name]
    routed = ""
    if layers_of:
        routed = " " + " ".join(f"{layer}:{length:.0f}" for layer, length in sorted(layers_of.get(cell['net'], {}).items()))
    print(f"  {cell['level']:2d} {cell['master'].replace('_ASAP7_75t', ''):14s} ({cell['x']:6.1f},{cell['y']:6.1f}) "
          f"in {cell['a_in']:6.1f} out {cell['a_out']:6.1f} fanout {cell['fanout']:3d} hpwl {cell['hpwl']:6.1f}{routed}")
