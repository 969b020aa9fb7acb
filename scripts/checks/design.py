import glob
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms", "asap7")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


def read_lef(paths=None):
    if paths is None:
        lef = os.path.join(PLATFORM, "lef")
        paths = sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef")))
        paths += [os.path.join(lef, "fakeram7_64x256.lef"), os.path.join(lef, "fakeregfile_64x64.lef")]
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError("no LEF file %s" % path)
        match = re.search(r"_28_(\w+?)_1x_", os.path.basename(path))
        threshold = THRESHOLDS.get(match.group(1)) if match else None
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"class": "", "size": None, "pins": {}, "threshold": threshold}
                    cells[words[1]] = cell
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not cell["class"]:
                    cell["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cell["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    cell["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def physical_only(cell):
    return cell["class"] in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL") or cell["class"].startswith("ENDCAP")


def read_def(path):
    if not os.path.exists(path):
        raise CheckError("no DEF file %s" % path)
    design = {"units": None, "die": None, "rows": [], "components": {}}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    # ROW name site x y orient DO columns BY rows STEP dx dy
                    if len(words) < 13 or words[6] != "DO" or words[10] != "STEP":
                        raise CheckError("unparsed row in %s: %s" % (path, line.strip()))
                    design["rows"].append({
                        "x": int(words[3]), "y": int(words[4]),
                        "columns": int(words[7]), "lines": int(words[9]),
                        "step_x": int(words[11]), "step_y": int(words[12]), "site": words[2]})
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise CheckError("unparsed component in %s: %s" % (path, " ".join(statement)[:120]))
            status = "UNPLACED"
            for word in statement:
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
            design["components"][statement[1]] = (statement[2], status)
            statement = []
    if design["units"] is None or not design["components"]:
        raise CheckError("%s holds no units or no components" % path)
    return design


def core_of_rows(design):
    rows = design["rows"]
    if not rows:
        raise CheckError("the DEF has no rows, so its core can't be found")
    units = float(design["units"])
    height = 0.270 * units
    left = min(row["x"] for row in rows)
    bottom = min(row["y"] for row in rows)
    right = max(row["x"] + row["columns"] * row["step_x"] for row in rows)
    top = max(row["y"] + (row["lines"] - 1) * row["step_y"] for row in rows) + height
    return [value / units for value in (left, bottom, right, top)]


def read_config(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# flat netlist of one module, as the router writes it
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def expand(declaration):
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration.strip())
    if not match:
        return [unescape(name) for name in declaration.split(",") if name.strip()]
    high, low = int(match.group(1)), int(match.group(2))
    names = [unescape(name) for name in match.group(3).split(",") if name.strip()]
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, bit) for name in names for bit in range(low, high + step, step)]


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]*)\s*\)")
BUS = re.compile(r"\.(\w+)\s*\(\s*\{((?:\\\S+\s|[^{}\\])*)\}\s*\)")
ELEMENT = re.compile(r"\\\S+\s|[^,\s{}]+")


class Netlist:
    def __init__(self, path):
        if not os.path.exists(path):
            raise CheckError("no netlist %s" % path)
        self.path = path
        self.ports = {}
        self.instances = {}
        self.parent = {}
        with open(path) as file:
            text = file.read()
        modules = list(re.finditer(r"^\s*module\s+(\S+)", text, re.M))
        if len(modules) != 1:
            raise CheckError("%s holds %d modules, not one flat module" % (path, len(modules)))
        body = text[text.index(";", modules[0].start()) + 1:]
        body = re.sub(r"//[^\n]*", "", body)
        for statement in self.statements(body):
            self.parse(statement)

    def statements(self, body):
        # escaped names in the router's netlists hold no semicolon, so one that does is refused
        strange = re.search(r"\\[^\s;]*;", body)
        if strange:
            raise CheckError("an escaped name holds a semicolon in %s near %s" % (self.path, body[strange.start():strange.start() + 60]))
        parts = body.split(";")
        if parts[-1].strip() not in ("", "endmodule"):
            raise CheckError("unparsed text at the end of %s" % self.path)
        for part in parts[:-1]:
            yield part.strip()

    def parse(self, statement):
        if not statement:
            return
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                return
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            for name in expand(statement[len(keyword):]):
                self.ports[name] = keyword
            return
        if keyword in ("wire", "reg", "supply0", "supply1"):
            return
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\[\d+\])?|\d+'b[01])", statement)
            if not match:
                raise CheckError("unparsed assign in %s: %s" % (self.path, statement[:120]))
            self.join(unescape(match.group(1)), unescape(match.group(2)))
            return
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise CheckError("unparsed statement in %s: %s" % (self.path, statement[:120]))
        cell, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, items in BUS.findall(connections):
            nets = ELEMENT.findall(items)
            for position, net in enumerate(nets):
                pins["%s[%d]" % (pin, len(nets) - 1 - position)] = unescape(net)
        connections = BUS.sub("", connections)
        for pin, net in CONNECTION.findall(connections):
            if net.strip():
                pins[pin] = unescape(net)
        if CONNECTION.sub("", connections).replace(",", "").strip():
            raise CheckError("unparsed connections of %s in %s" % (name, self.path))
        self.instances[name] = (cell, pins)

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def connect(self, cells):
        # drivers and loads of every net, from the LEF pin directions
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            net = self.find(name)
            if direction == "input":
                self.driver[net] = ("PORT", name)
            else:
                self.loads.setdefault(net, []).append(("PORT", name))
        unknown = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                unknown.add(cell)
                continue
            directions = cells[cell]["pins"]
            for pin, net in pins.items():
                if pin not in directions:
                    raise CheckError("%s (%s) has no pin %s in its LEF view" % (name, cell, pin))
                net = self.find(net)
                if directions[pin] == "OUTPUT":
                    if net in self.driver:
                        raise CheckError("net %s has two drivers (%s/%s and %s)" % (net, name, pin, "/".join(self.driver[net])))
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if unknown:
            raise CheckError("cells with no LEF view: %s" % " ".join(sorted(unknown)[:8]))

    def net(self, instance, pin):
        pins = self.instances[instance][1]
        return self.find(pins[pin]) if pin in pins else None


def passing_cell(cell):
    # buffers, hold buffers and inverters
    if re.match(r"(BUF|HB\d|CKBUF)", cell):
        return "A", "Y", 0
    if re.match(r"(INV|CKINV)", cell):
        return "A", "Y", 1
    return None


def scan_flop(cell):
    return cell.startswith("SDF")


def sequential(cell):
    return re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", cell) is not None
