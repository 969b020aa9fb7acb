import collections
import gzip
import re

UNITS = [
    "ref_ingress", "ref_queue", "topo_walker", "pair_prep", "bank_arbiter",
    "read_xbar", "prim_out", "vw_ingress", "written_board", "slot_alloc",
    "count_unit", "reg_bridge", "reg_file", "mbist_ctrl", "core_reset", "reg_reset",
]

BANK_NAME = re.compile(r"^g_bank\[(\d+)\]\.u_bank/")
UNIT_NAME = re.compile(r"^u_([a-z_]+?)(?:[.$/]|$)")

# nets above this fanout (clocks, resets, scan enable, collar selects) would
# join unrelated units, so the unit search does not cross them
UNIT_SEARCH_FANOUT = 24


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def plain_name(name):
    return name.replace("\\", "")


def unit_of_name(name):
    match = BANK_NAME.match(name)
    if match:
        return "bank" + match.group(1)
    match = UNIT_NAME.match(name)
    if match and match.group(1) in UNITS:
        return match.group(1)
    return None


Master = collections.namedtuple("Master", "width height kind outputs inputs")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = kind = pin = None
        width = height = 0.0
        outputs, inputs = set(), set()
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2 and name is None:
                    name, kind, width, height = words[1], "", 0.0, 0.0
                    outputs, inputs = set(), set()
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not kind:
                    kind = words[1]
                elif words[0] == "SIZE":
                    width, height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    (outputs if words[1] == "OUTPUT" else inputs).add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        masters[name] = Master(width, height, kind, outputs, inputs)
                        name = None
    return masters


def read_def_header(path):
    units = die = None
    with open_text(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[:1] == ["COMPONENTS"]:
                break
    if units is None or die is None:
        raise RuntimeError(f"{path}: no UNITS or DIEAREA before COMPONENTS")
    return units, [value / units for value in die]


def read_def_components(path):
    """name -> (master, x, y, orientation) in microns, names without escapes"""
    units, _ = read_def_header(path)
    components = {}
    inside = False
    pending = ""
    with open_text(path) as def_file:
        for line in def_file:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                return components
            pending += line
            if ";" not in line:
                continue
            words = pending.split()
            pending = ""
            if words[0] != "-":
                continue
            for place in ("PLACED", "FIXED", "COVER"):
                if place in words:
                    at = words.index(place)
                    x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                    break
            else:
                x = y = 0
                orientation = "N"
            components[plain_name(words[1])] = (words[2], x / units, y / units, orientation)
    raise RuntimeError(f"{path}: no END COMPONENTS")


STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


def read_verilog(path):
    """flattened cells: name -> (master, {pin: net}); nets of sub-modules get the
    instance prefix, and ports of the top level keep their names"""
    with open_text(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        header = re.search(r"\bmodule\s+(\\\S+|[\w$]+)\s*\(([^;]*)\)\s*;", body)
        if not header:
            continue
        cells = []
        for statement in body[header.end():].split(";"):
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            pins = {pin: plain_name(net.strip()).replace(" [", "[") for pin, net in CONNECTION.findall(match.group(3))}
            cells.append((plain_name(match.group(1)), plain_name(match.group(2)), pins))
        modules[plain_name(header.group(1))] = cells
    instantiated = {master for cells in modules.values() for master, _, _ in cells}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise RuntimeError(f"{path}: top module not found ({tops})")

    flat = {}

    def expand(module, prefix):
        for master, name, pins in modules[module]:
            if master in modules:
                expand(master, prefix + name + "/")
            else:
                flat[prefix + name] = (master, {pin: prefix + net if prefix else net for pin, net in pins.items()})

    expand(tops[0], "")
    return flat


def net_pins(cells, masters):
    """net -> (drivers, loads), each a list of (cell, pin); ports have no cell"""
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        outputs = masters[master].outputs if master in masters else set()
        for pin, net in pins.items():
            if not net or net.startswith(("1'b", "{")):
                continue
            (drivers if pin in outputs else loads)[net].append((name, pin))
    return drivers, loads


def assign_units(cells, masters, drivers, loads):
    """unit of each cell, from its name or else from the cells it connects to
    over nets of small fanout, nearest first"""
    unit = {name: unit_of_name(name) for name in cells}
    neighbours = collections.defaultdict(list)
    for net in set(drivers) | set(loads):
        members = [cell for cell, _ in drivers.get(net, [])] + [cell for cell, _ in loads.get(net, [])]
        if len(members) > UNIT_SEARCH_FANOUT + 1:
            continue
        for cell in members:
            neighbours[cell].extend(other for other in members if other != cell)
    frontier = [name for name in cells if unit[name] is None]
    while frontier:
        found = {}
        for name in frontier:
            votes = collections.Counter(unit[other] for other in neighbours[name] if unit[other])
            if votes:
                found[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not found:
            break
        unit.update(found)
        frontier = [name for name in frontier if name not in found]
    return unit


def read_def_pins(path):
    """signal pin -> (x, y) in microns; supply pins are left out"""
    units, _ = read_def_header(path)
    pins = {}
    inside = False
    name = None
    with open_text(path) as def_file:
        for line in def_file:
            if not inside:
                inside = line.startswith("PINS")
                continue
            if line.startswith("END PINS"):
                return pins
            words = line.split()
            if words[:1] == ["-"]:
                name = None if "SPECIAL" in words else plain_name(words[1])
            elif name and ("PLACED" in words or "FIXED" in words):
                at = words.index("PLACED" if "PLACED" in words else "FIXED")
                pins[name] = (int(words[at + 2]) / units, int(words[at + 3]) / units)
    raise RuntimeError(f"{path}: no END PINS")
