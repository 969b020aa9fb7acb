#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_data

parser = argparse.ArgumentParser(description="cells added between the synthesized netlist and the layout, by origin")
parser.add_argument("--synth", required=True, help="synthesized netlist")
parser.add_argument("--netlist", required=True, help="netlist of the layout")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
arguments = parser.parse_args()

masters = layout_data.read_lef(arguments.lef)
synth = layout_data.read_verilog(arguments.synth)
final = layout_data.read_verilog(arguments.netlist)
components = layout_data.read_def_components(arguments.def_file)
for name, (master, _) in list(synth.items()) + list(final.items()):
    if master not in masters:
        sys.exit(f"cell {name}: master {master} not in the LEF files")
for name, (master, *_) in components.items():
    if master not in masters:
        sys.exit(f"component {name}: master {master} not in the LEF files")
missing = [name for name in final if name not in components]
if missing:
    sys.exit(f"{len(missing)} netlist cells are not in the DEF, the first {missing[0]}")

drivers, loads = layout_data.net_pins(final, masters)


def area(names):
    return sum(masters[components[name][0]].width * masters[components[name][0]].height for name in names)


def is_buffer(name):
    return re.match(r"(BUF|INV|HB)", final[name][0]) is not None


def driver_of(net):
    cells = drivers.get(net, [])
    return cells[0] if cells else (None, None)


def input_net(name):
    master, pins = final[name]
    nets = [net for pin, net in pins.items() if pin in masters[master].inputs and pin not in ("VDD", "VSS")]
    return nets[0] if nets else None


def output_net(name):
    master, pins = final[name]
    nets = [net for pin, net in pins.items() if pin in masters[master].outputs]
    return nets[0] if nets else None


# cells the layout added, by the names the layout steps give them
added = [name for name in components if name not in synth]
removed = [name for name in synth if name not in final]
kept = [name for name in synth if name in final]
swapped = [name for name in kept if synth[name][0].startswith("DFF") and final[name][0].startswith("SDF")]
resized = [name for name in kept if synth[name][0] != final[name][0] and name not in swapped]

NAME_ORIGINS = [
    ("fill and decap", r"^FILLER_"),
    ("taps and end caps", r"^(TAP_|PHY_EDGE_ROW_)"),
    ("clock tree", r"^(clkbuf|clkload|clkinv|clone_clk|cts)"),
    ("hold buffers", r"^hold\d"),
    ("timing repair, rebuffer", r"^rebuffer\d"),
    ("timing repair, split", r"^split\d"),
    ("timing repair, remap", r"^remap\d"),
    ("slew and load repair", r"^(load_slew|max_length|fanout|wire)\d"),
    ("port buffers", r"^(input|output)\d"),
]


def name_origin(name):
    for origin, pattern in NAME_ORIGINS:
        if re.match(pattern, name.split("/")[-1]):
            return origin
    return None


def tree_root(name):
    """net and driver at the top of the chain of added buffers above a cell"""
    net = input_net(name)
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        cell, _ = driver_of(net)
        if cell is None or cell in synth or not is_buffer(cell):
            return net, cell
        net = input_net(cell)
    return net, None


def tree_origin(name):
    net, cell = tree_root(name)
    if net == "scan_en":
        return "scan enable tree"
    if cell is not None and cell.startswith("u_mbist_ctrl.select_q"):
        return "collar select tree"
    if net == "test_mode":
        return "test mode tree"
    if net in ("core_rst_n", "reg_rst_n") or (cell or "").startswith(("u_core_reset.", "u_reg_reset.")):
        return "reset trees"
    return None


origins = {}
unknown = collections.Counter()
tree_roots = collections.Counter()
for name in added:
    origin = name_origin(name)
    master = components[name][0]
    if re.match(r"TIE(HI|LO)", master):
        origin = "tie cells"
    elif name in final and is_buffer(name) and origin not in ("clock tree", "hold buffers"):
        origin = tree_origin(name) or origin
        if origin and origin.startswith(("timing", "slew", "port")):
            net, cell = tree_root(name)
            tree_roots[re.sub(r"\$.*", "", cell) if cell else net] += 1
    if origin is None and re.match(r"HB", master):
        origin = "hold buffers"
    if origin is None:
        unknown[re.sub(r"\d+", "N", name)] += 1
        origin = "other added cells"
    origins[name] = origin

if unknown:
    print("added cells of no known origin:", ", ".join(f"{pattern} {count}" for pattern, count in unknown.most_common(8)),
          file=sys.stderr)

by_origin = collections.defaultdict(list)
for name, origin in origins.items():
    by_origin[origin].append(name)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(
            (str(cell).rjust(width) if i else str(cell).ljust(width)) for i, (cell, width) in enumerate(zip(row, widths))
        ).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def figure(value):
    return f"{value:,}"


synth_tie = sum(1 for name in synth if re.match(r"TIE(HI|LO)", synth[name][0]))
order = [
    "timing repair, rebuffer", "timing repair, split", "timing repair, remap", "slew and load repair",
    "port buffers", "scan enable tree", "collar select tree", "test mode tree", "reset trees",
    "hold buffers", "clock tree", "tie cells", "other added cells",
]
synth_area = sum(masters[synth[name][0]].width * masters[synth[name][0]].height for name in synth)
rows = [["synthesized netlist", figure(len(synth)), f"{synth_area:,.0f}"],
        ["removed by the layout steps", figure(-len(removed)), ""]]
netlist_total = len(synth) - len(removed)
for origin in order:
    names = by_origin.get(origin, [])
    if names:
        rows.append([origin, "+" + figure(len(names)), f"{area(names):,.0f}"])
        netlist_total += len(names)
rows.append(["layout netlist", figure(len(final)), f"{area(list(final)):,.0f}"])
for origin in ("taps and end caps", "fill and decap"):
    names = by_origin.get(origin, [])
    rows.append([origin + " (DEF only)", "+" + figure(len(names)), f"{area(names):,.0f}"])
if netlist_total != len(final):
    sys.exit(f"the breakdown gives {netlist_total} cells, the layout netlist holds {len(final)}")

print(table(["Origin", "Cells", "Area (um2)"], rows))
print()
print(f"Of the {figure(len(kept))} synthesized cells kept, {figure(len(swapped))} flops became scan flops "
      f"and {figure(len(resized))} other cells were resized. "
      f"The synthesized netlist holds {synth_tie} tie cells and {sum(1 for n in synth if masters[synth[n][0]].kind == 'BLOCK')} macros.")
print()

# hold buffers: where they sit and what they end at
macros = {name: value for name, value in components.items() if masters[value[0]].kind == "BLOCK"}
bank_edges = collections.defaultdict(list)
for name, (master, x, y, _) in macros.items():
    unit = layout_data.unit_of_name(name)
    if unit and unit.startswith("bank"):
        bank_edges[int(unit[4:]) // 4].extend([x, x + masters[master].width])
if len(bank_edges) != 2:
    sys.exit("no west and east bank macros found in the DEF")
west_start, west_end = min(bank_edges[0]), max(bank_edges[0])
east_start, east_end = min(bank_edges[1]), max(bank_edges[1])
REGIONS = ["west strip", "banks 0 to 3", "central region", "banks 4 to 7", "east strip"]


def region(name):
    x = components[name][1]
    for bound, label in zip((west_start, west_end, east_start, east_end), REGIONS):
        if x < bound:
            return label
    return REGIONS[-1]


units = layout_data.assign_units(final, masters, drivers, loads)
hold = set(by_origin.get("hold buffers", []))


def endpoints(name):
    found, stack, seen = [], [name], set()
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        net = output_net(cell)
        sinks = loads.get(net, [])
        if not sinks:
            found.append((None, net))
        for sink, pin in sinks:
            if sink in hold or (sink not in synth and is_buffer(sink)):
                stack.append(sink)
            else:
                found.append((sink, pin))
    return found


def endpoint_kind(sink, pin):
    if sink is None:
        return "output port"
    master = final[sink][0]
    if masters[master].kind == "BLOCK":
        return "SRAM input pin"
    if pin == "SI":
        return "scan input of a flop"
    if re.match(r"(DFF|SDF|ASYNC)", master):
        if sink.startswith("u_read_xbar.g_port"):
            return "read port register"
        if sink.startswith("u_read_xbar.skid"):
            return "skid register"
        if pin == "SE":
            return "scan enable of a flop"
        return "other flop, data"
    if master.startswith("ICG"):
        return "clock gate enable"
    return "logic input"


def start_kind(name):
    net = input_net(name)
    while True:
        cell, _ = driver_of(net)
        if cell is None:
            return "input port"
        if cell not in hold and not (cell not in synth and is_buffer(cell)):
            break
        net = input_net(cell)
    master = final[cell][0]
    if masters[master].kind == "BLOCK":
        return "SRAM output"
    if re.match(r"(DFF|SDF|ASYNC)", master):
        return "flop"
    return "logic"


START_KINDS = ["input port", "flop", "SRAM output", "logic"]
kinds = collections.defaultdict(collections.Counter)
regions = collections.Counter()
endpoint_units = collections.Counter()
for name in hold:
    sinks = endpoints(name)
    kind_list = sorted({endpoint_kind(sink, pin) for sink, pin in sinks}) or ["none"]
    kind = kind_list[0] if len(kind_list) == 1 else "several kinds"
    kinds[kind][start_kind(name)] += 1
    regions[region(name)] += 1
    sink_units = collections.Counter(units.get(sink) or "port" for sink, _ in sinks)
    endpoint_units[sink_units.most_common(1)[0][0] if sink_units else "port"] += 1

rows = []
for kind in sorted(kinds, key=lambda kind: (kind == "several kinds", -sum(kinds[kind].values()))):
    rows.append([kind] + [figure(kinds[kind][start]) for start in START_KINDS] + [figure(sum(kinds[kind].values()))])
rows.append(["all hold buffers"] + [figure(sum(kinds[kind][start] for kind in kinds)) for start in START_KINDS]
            + [figure(len(hold))])
print(table(["Hold buffers, end by start"] + START_KINDS + ["Total"], rows))
print()
print("Hold buffers by region: " + ", ".join(f"{label} {figure(regions[label])}" for label in REGIONS) + ".")
print()
print(table(["Unit of the endpoint", "Hold buffers"],
            [[unit.replace("_", " "), figure(count)] for unit, count in endpoint_units.most_common(10)]))
print()
print(table(["Driver of the largest repair buffer trees", "Buffers"],
            [[net, figure(count)] for net, count in tree_roots.most_common(8)]))
