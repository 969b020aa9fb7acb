#!/usr/bin/env python3
"""Functional patch of a routed layout from a new synthesized netlist.

Registers are matched by name. A register of the new netlist that the layout
lacks, or whose next state differs from the layout's, has its input cone copied
into the layout; a net of that cone whose function over registers, ports and
macro outputs already exists in the layout is taken from the layout instead.
Functions are compared by simulation on random words, and each net that
simulation matches to a layout net is proved equal by the SMT solver before
it is used, as is each register input that reads a net which is nearly
constant in the random words.

The patch is written as Tcl lists that the layout's ECO script applies.
"""

import argparse
import ast
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

# words of 256 random bits, each taken with its own probability of a 1, so
# that rare conditions such as an address decode still show
BIASES = (1, 1, 2, -2, 3, -3, 5, -5)
WIDTH = 256 * len(BIASES)
MASK = (1 << WIDTH) - 1

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "fake")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*((?:[^()]|\([^()]*\))*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M)


# cell library

def read_lef_pins(paths):
    pins = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                pins.setdefault(cell, {})[pin] = words[1]
    return pins


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
                    TEXTS.setdefault(cell, {})[pin] = text
    return functions


TEXTS = {}


# formal check of the functions that simulation matched

def smt_expression(node, names):
    if isinstance(node, ast.Expression):
        return smt_expression(node.body, names)
    if isinstance(node, ast.Name):
        return names[node.id]
    if isinstance(node, ast.Constant):
        return "true" if node.value else "false"
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return "(not %s)" % smt_expression(node.operand, names)
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
        return "(%s %s %s)" % (operator, smt_expression(node.left, names), smt_expression(node.right, names))
    raise ValueError("unread cell function %s" % ast.dump(node))


class Formula:
    """Cones of both netlists as SMT definitions over shared leaves."""

    def __init__(self, functions, pins):
        self.functions = functions
        self.pins = pins
        self.lines = []
        self.defined = {}
        self.leaves = {}
        # each name's line and the names that its definition reads, so that a
        # query's script holds its own cones alone
        self.line_of = {}
        self.reads = {}

    def leaf(self, key):
        if key not in self.leaves:
            name = "v%d" % len(self.leaves)
            self.leaves[key] = name
            self.line_of[name] = len(self.lines)
            self.reads[name] = ()
            self.lines.append("(declare-const %s Bool)" % name)
        return self.leaves[key]

    def script(self, left, right):
        """A script that asks whether the two named functions can differ."""
        needed = set()
        work = [left, right]
        while work:
            name = work.pop()
            if name in needed or name not in self.line_of:
                continue
            needed.add(name)
            work.extend(self.reads[name])
        lines = [self.lines[index] for index in sorted(self.line_of[name] for name in needed)]
        return "\n".join(lines + ["(assert (not (= %s %s)))" % (left, right), "(check-sat)", ""])

    def net(self, netlist, tag, net, port_key):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.defined:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.defined[(tag, current)] = "true" if current == "1'b1" else "false"
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            cell = netlist.cells[driver[0]] if driver else None
            if driver is None or sequential(cell, self.functions) or driver[1] not in self.functions[cell]:
                key = "pin:%s/%s" % driver if driver else port_key(current)
                self.defined[(tag, current)] = self.leaf(key)
                stack.pop()
                continue
            directions = self.pins.get(cell, {})
            inputs = {pin: net for pin, net in netlist.pins[driver[0]].items() if directions.get(pin) == "INPUT"}
            missing = [net for net in inputs.values() if (tag, net) not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            names = {pin: self.defined[(tag, net)] for pin, net in inputs.items()}
            name = "%s%d" % (tag, len(self.defined))
            expression = smt_expression(ast.parse(TEXTS[cell][driver[1]], mode="eval"), names)
            self.line_of[name] = len(self.lines)
            self.reads[name] = tuple(set(names.values()))
            self.lines.append("(define-fun %s () Bool %s)" % (name, expression))
            self.defined[(tag, current)] = name
            stack.pop()
        return self.defined[(tag, net)]


# Each match is its own query in a solver run of its own, with only the cones
# that it reads. The solver's answer then rests on the query alone, not on the
# queries before it or on how the runs are shared out, and it is bounded by
# the solver's resource count, which is the same on every machine, so that a
# slower machine gives the same patch. A query that uses up its count is
# undecided, and an undecided match is treated as one that differs: it is not
# used. The wall-clock limit of each run only catches a run that hangs, and
# reaching it stops the script.
# --proof-resources changes the count only for the script's self-test.
PROOF_RESOURCES = 2000000000
PROOF_SECONDS = 3600
PROOF_JOBS = int(os.environ.get("ECO_PROOF_JOBS", "8"))


def run_query(script):
    result = subprocess.run(["z3", "-in", "rlimit=%d" % PROOF_RESOURCES, "-T:%d" % PROOF_SECONDS],
                            input=script, capture_output=True, text=True)
    answer = result.stdout.split()
    if answer in (["sat"], ["unsat"], ["unknown"]):
        return answer[0]
    raise SystemExit("eco_patch: the prover gave no answer (status %d): %s" % (
        result.returncode, (result.stdout + result.stderr)[-400:]))


def prove_equal(pairs, new, layout, functions, pins, port_key, layout_port_key, undecided=None):
    """The pairs whose nets differ for some register and port values, or
    whose proof is undecided; undecided pairs are also added to the set
    `undecided` when one is given."""
    if not pairs:
        return set()
    formula = Formula(functions, pins)
    names = []
    for new_net, layout_net in pairs:
        left = formula.net(new, "n", new_net, port_key)
        right = formula.net(layout, "l", layout_net, layout_port_key)
        names.append((left, right))
    with ThreadPoolExecutor(max_workers=max(1, PROOF_JOBS)) as pool:
        answers = list(pool.map(lambda query: run_query(formula.script(*query)), names))
    if undecided is not None:
        undecided.update(pair for pair, answer in zip(pairs, answers) if answer == "unknown")
    return {pair for pair, answer in zip(pairs, answers) if answer != "unsat"}


# netlists

def split_concatenation(text):
    text = text.strip()
    if not (text.startswith("{") and text.endswith("}")):
        return [text]
    parts = []
    depth = 0
    current = ""
    for char in text[1:-1]:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def constant_bits(text):
    match = re.match(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)", text)
    if not match:
        return None
    width = int(match.group(1))
    value = int(match.group(3).replace("_", "").replace("x", "0").replace("z", "0"),
                {"b": 2, "h": 16, "d": 10}[match.group(2)])
    return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.widths = {}
        self.ports = []
        for kind, msb, lsb, net in DECLARATION.findall(body):
            net = net.lstrip("\\")
            self.widths[net] = (int(msb), int(lsb)) if msb else None
            if kind != "wire":
                self.ports.append(net)
        self.instances = []
        for cell, name, text in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            self.instances.append((cell, name.lstrip("\\").strip(), CONNECTION.findall(text)))
        self.assigns = ASSIGN.findall(body)

    def bits(self, text):
        result = []
        for part in split_concatenation(text):
            constant = constant_bits(part)
            if constant:
                result.extend(constant)
                continue
            part = part.strip()
            match = re.match(r"^(\\\S+|[\w$.]+)\s*(?:\[(\d+)(?::(\d+))?\])?$", part)
            if not match:
                raise ValueError("unread net expression %r in %s" % (part, self.name))
            base = match.group(1).lstrip("\\")
            if match.group(2) is not None:
                msb = int(match.group(2))
                lsb = int(match.group(3)) if match.group(3) is not None else msb
                step = -1 if msb >= lsb else 1
                result.extend("%s[%d]" % (base, bit) for bit in range(msb, lsb + step, step))
            elif self.widths.get(base):
                msb, lsb = self.widths[base]
                step = -1 if msb >= lsb else 1
                result.extend("%s[%d]" % (base, bit) for bit in range(msb, lsb + step, step))
            else:
                result.append(base)
        return result


def read_modules(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\\\S+|[\w$]+)\s*\((.*?)endmodule", text, re.S | re.M):
        name = match.group(1).lstrip("\\")
        modules[name] = Module(name, match.group(2))
    return modules


class Netlist:
    """A flat netlist: instances with pin to net, and the driver of each net."""

    def __init__(self, modules, top, pins):
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.ports = modules[top].ports
        self.widths = modules[top].widths
        self.flatten(modules, modules[top], "", {})
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = pins.get(cell, {})
            for pin, net in self.pins[name].items():
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def flatten(self, modules, module, prefix, bound):
        def net_of(bit):
            base = bit.split("[")[0]
            if base in module.ports and bit in bound:
                return bound[bit]
            if bit.startswith("1'b"):
                return bit
            return prefix + bit

        for left, right in module.assigns:
            for target, source in zip(module.bits(left), module.bits(right)):
                self.alias[net_of(target)] = net_of(source)
        for cell, name, connections in module.instances:
            if cell in modules:
                child = modules[cell]
                child_bound = {}
                for pin, text in connections:
                    formal = child.bits(pin)
                    actual = [self.resolve(net_of(bit)) for bit in module.bits(text)] if text else []
                    for bit, net in zip(formal, actual):
                        child_bound[bit] = net
                self.flatten(modules, child, prefix + name + "/", child_bound)
                continue
            full = prefix + name
            self.cells[full] = cell
            self.pins[full] = {}
            for pin, text in connections:
                if not text:
                    continue
                bits = module.bits(text)
                if len(bits) == 1:
                    self.pins[full][pin] = net_of(bits[0])
                    continue
                for index, bit in enumerate(bits):
                    self.pins[full]["%s[%d]" % (pin, len(bits) - 1 - index)] = net_of(bit)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def finish(self):
        for name in self.pins:
            for pin, net in self.pins[name].items():
                self.pins[name][pin] = self.resolve(net)
        driver, loads = {}, {}
        for net, value in self.driver.items():
            driver[self.resolve(net)] = value
        for net, value in self.loads.items():
            loads.setdefault(self.resolve(net), []).extend(value)
        self.driver, self.loads = driver, loads


def match_register_names(new, layout, functions):
    """Registers whose cell suffix alone differs, such as an enable flop that
    became a plain one, take the layout's name."""
    def base(name):
        return re.sub(r"\$_\w+_$", "", name)

    in_layout = {base(name): name for name, cell in layout.cells.items() if sequential(cell, functions)}
    renames = {name: in_layout[base(name)] for name, cell in new.cells.items()
               if sequential(cell, functions) and name not in layout.cells
               and base(name) in in_layout and in_layout[base(name)] not in new.cells}
    for old, name in renames.items():
        new.cells[name] = new.cells.pop(old)
        new.pins[name] = new.pins.pop(old)
    for net, (name, pin) in list(new.driver.items()):
        if name in renames:
            new.driver[net] = (renames[name], pin)
    for net, loads in new.loads.items():
        new.loads[net] = [(renames.get(name, name), pin) for name, pin in loads]
    return sorted(renames.items())


def sequential(cell, functions):
    return cell.startswith(SEQUENTIAL) or cell not in functions


def leaf_value(key):
    value = 0
    for index, bias in enumerate(BIASES):
        words = [int.from_bytes(hashlib.sha256(("%s/%d/%d" % (key, index, draw)).encode()).digest(), "little")
                 for draw in range(abs(bias))]
        word = words[0]
        for other in words[1:]:
            word = word & other if bias > 0 else word | other
        value |= word << (256 * index)
    return value


def simulate(netlist, functions, port_key, pins, fresh=()):
    """Random-word value of every net, with registers, ports and macros as
    inputs, and whether it depends on one of the fresh registers."""
    values = {}
    tainted = set()

    def leaf(net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            return leaf_value("pin:%s/%s" % (name, pin))
        return leaf_value(port_key(net))

    for net in list(netlist.driver) + list(netlist.loads):
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            cell = netlist.cells[driver[0]] if driver else None
            if driver is None or sequential(cell, functions) or driver[1] not in functions[cell]:
                values[current] = leaf(current)
                if driver is not None and driver[0] in fresh:
                    tainted.add(current)
                stack.pop()
                continue
            directions = pins.get(cell, {})
            inputs = {pin: net for pin, net in netlist.pins[driver[0]].items() if directions.get(pin) == "INPUT"}
            missing = [net for net in inputs.values() if net not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {pin: values[net] for pin, net in inputs.items()}
            values[current] = eval(functions[cell][driver[1]], {}, scope) & MASK
            if any(net in tainted for net in inputs.values()):
                tainted.add(current)
            stack.pop()
    return values, tainted


# patch

def main():
    global PROOF_RESOURCES
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--top", default="spray_pa")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--export", action="append", default=[], metavar="INSTANCE/PIN",
                        help="an input of the new netlist whose net the layout must carry, for cells that the "
                             "layout's script inserts itself; the instance is a regular expression")
    parser.add_argument("--out", required=True)
    parser.add_argument("--proof-resources", type=int, default=PROOF_RESOURCES,
                        help="the solver's resource count for each proof; the layouts use the default")
    args = parser.parse_args()
    PROOF_RESOURCES = args.proof_resources

    platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
    pins = read_lef_pins(sorted(glob.glob(platform + "/lef/*.lef")))
    functions = read_liberty_functions(sorted(glob.glob(platform + "/lib/NLDM/asap7sc7p5t_*_SS_*.lib*")))

    new = Netlist(read_modules(args.new), args.top, pins)
    new.finish()
    layout = Netlist(read_modules(args.layout), args.top, pins)
    layout.finish()
    for name in match_register_names(new, layout, functions):
        print("eco_patch: register %s takes the layout's name %s" % name)

    # an input port is read through its buffer in the layout
    def port_in_layout(port):
        loads = layout.loads.get(port, [])
        if len(loads) == 1 and layout.cells[loads[0][0]].startswith("BUF"):
            buffer = loads[0][0]
            for pin, net in layout.pins[buffer].items():
                if pin != loads[0][1]:
                    return net
        return port

    def port_key(net):
        return "port:%s" % net

    def layout_port_key(net):
        if net in layout.ports or net.split("[")[0] in layout.ports:
            return "port:%s" % net
        return "undriven:%s" % net

    fresh = {name for name, cell in new.cells.items()
             if sequential(cell, functions) and not cell.startswith("fake") and name not in layout.cells}
    new_values, tainted = simulate(new, functions, port_key, pins, fresh)
    layout_values, _ = simulate(layout, functions, layout_port_key, pins)

    # an input buffer's output stands for its port
    for port in list(new_values):
        if port.startswith("1'b"):
            continue
    # where several nets of the layout carry one function, the one that the
    # old cones of the changed registers read is taken first, then one that
    # no hold buffer delays
    changed_names = {name for name, cell in new.cells.items() if name in layout.cells}
    old_cone = set()
    work = [net for name in changed_names for pin, net in layout.pins[name].items()
            if pins.get(layout.cells[name], {}).get(pin) == "INPUT" and pin in ("D", "ENA")
            and new_values.get(new.pins.get(name, {}).get(pin)) != layout_values.get(net)]
    while work:
        net = work.pop()
        if net in old_cone:
            continue
        old_cone.add(net)
        driver = layout.driver.get(net)
        if driver and not sequential(layout.cells[driver[0]], functions):
            work.extend(net for pin, net in layout.pins[driver[0]].items()
                        if pins.get(layout.cells[driver[0]], {}).get(pin) == "INPUT")

    def rank(net):
        driver = layout.driver.get(net)
        cell = layout.cells[driver[0]] if driver else ""
        return (net not in old_cone, cell.startswith("HB"), cell.startswith("BUF"), net)

    by_value = {}
    for net in sorted(layout_values, key=rank):
        value = layout_values[net]
        driver = layout.driver.get(net)
        if driver and layout.cells[driver[0]].startswith(("ICG",)):
            continue
        if net.startswith("clknet") or net.startswith("1'b"):
            continue
        by_value.setdefault(value, []).append(net)
    for port in layout.ports:
        width = layout.widths.get(port)
        bits = [port] if not width else ["%s[%d]" % (port, bit) for bit in range(min(width), max(width) + 1)]
        for bit in bits:
            if bit in layout.loads:
                by_value[leaf_value("port:%s" % bit)] = [port_in_layout(bit)]

    # registers whose next state is new or differs
    def data_pins(netlist, name):
        cell = netlist.cells[name]
        directions = pins.get(cell, {})
        return {pin: net for pin, net in netlist.pins[name].items()
                if directions.get(pin) == "INPUT" and pin not in ("CLK", "SE", "SI")}

    changed = []
    added = []
    for name, cell in sorted(new.cells.items()):
        if not sequential(cell, functions) or cell.startswith("fake"):
            continue
        if name not in layout.cells:
            added.append(name)
            continue
        new_pins = data_pins(new, name)
        old_pins = data_pins(layout, name)
        for pin, net in new_pins.items():
            if pin not in old_pins or net in tainted or new_values.get(net) != layout_values.get(old_pins[pin]):
                changed.append((name, pin))

    # a rare condition, such as a new address decode that also needs a
    # request, can stay hidden in every random word; an input whose cone
    # reads a net that is 0 or 1 in all but a few words, without a tie
    # behind it, is proved instead
    rare = []
    for net, value in new_values.items():
        driver = new.driver.get(net)
        if driver is None or sequential(new.cells[driver[0]], functions):
            continue
        tie = not any(pins.get(new.cells[driver[0]], {}).get(pin) == "INPUT" for pin in new.pins[driver[0]])
        if min(bin(value).count("1"), bin(value ^ MASK).count("1")) < WIDTH // 128 and not tie:
            rare.append(net)
    suspects = set()
    work = list(rare)
    reached = set(work)
    while work:
        net = work.pop()
        for name, pin in new.loads.get(net, []):
            cell = new.cells.get(name)
            if cell is None:
                continue
            if sequential(cell, functions):
                if name in layout.cells and (name, pin) not in changed and pin in data_pins(new, name):
                    suspects.add((name, pin))
                continue
            for output_pin, output in new.pins[name].items():
                if pins.get(cell, {}).get(output_pin) == "OUTPUT" and output not in reached:
                    reached.add(output)
                    work.append(output)
    suspects = sorted(pair for pair in suspects if pair[1] in data_pins(layout, pair[0]))
    pairs = [(new.pins[name][pin], layout.pins[name][pin]) for name, pin in suspects]
    undecided = set()
    differ = prove_equal(pairs, new, layout, functions, pins, port_key, layout_port_key, undecided)
    print("eco_patch: %d nets nearly constant in the random words, %d register inputs behind them proved, "
          "%d differ, %d of them undecided" % (len(rare), len(pairs), len(differ), len(undecided)))
    changed.extend(pair for pair, nets in zip(suspects, pairs) if nets in differ)

    # cone of the new and changed register inputs down to existing functions;
    # each match is proved, and one that fails gives way to the next net of
    # that function or to a copy
    rejected = set()
    for attempt in range(8):
        copied, nets, connections, registers, exported = build_patch(
            args, new, pins, functions, new_values, tainted, by_value, added, changed, rejected)
        pairs = [(net, target) for net, (kind, target) in nets.items() if kind == "layout"]
        undecided = set()
        failed = prove_equal(pairs, new, layout, functions, pins, port_key, layout_port_key, undecided)
        print("eco_patch: round %d, %d matches, %d disproved, %d undecided" % (
            attempt + 1, len(pairs), len(failed) - len(undecided), len(undecided)))
        if not failed:
            break
        rejected |= failed
        others = [(net, target) for net, _ in failed for target in by_value[new_values[net]][:64]
                  if (net, target) not in rejected]
        rejected |= prove_equal(others, new, layout, functions, pins, port_key, layout_port_key)
    else:
        raise SystemExit("eco_patch: matches still fail after eight rounds")

    # report
    kinds = Counter(kind for kind, _ in nets.values())
    write_patch(args.out, added, new, copied, connections, registers, changed, exported)
    print("eco_patch: %d new registers and clock gates, %d changed register inputs, %d gates copied, "
          "%d nets taken from the layout, %d new nets" % (len(added), len(changed), len(copied),
                                                           kinds["layout"], kinds["new"]))
    for name, pin in changed:
        print("eco_patch: changed input %s/%s" % (name, pin))


def build_patch(args, new, pins, functions, new_values, tainted, by_value, added, changed, rejected):
    copied = {}
    nets = {}
    connections = []

    def layout_net(net):
        if net in nets:
            return nets[net]
        value = new_values.get(net)
        if net in ("1'b0", "1'b1"):
            nets[net] = ("constant", net[-1])
            return nets[net]
        if value is not None and net not in tainted and value not in (0, MASK):
            for target in by_value.get(value, []):
                if (net, target) not in rejected:
                    nets[net] = ("layout", target)
                    return nets[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit("eco_patch: net %s of the new netlist has no driver and no match in the layout" % net)
        name, pin = driver
        cell = new.cells[name]
        if sequential(cell, functions):
            if name not in added:
                raise SystemExit("eco_patch: register output %s/%s has no match in the layout" % (name, pin))
            nets[net] = ("new", args.prefix + "net_" + str(len(nets)))
            return nets[net]
        instance = args.prefix + "cell_" + str(len(copied))
        copied[name] = (instance, cell)
        nets[net] = ("new", args.prefix + "net_" + str(len(nets)))
        for input_pin, input_net in new.pins[name].items():
            if pins.get(cell, {}).get(input_pin) != "INPUT":
                continue
            connections.append((instance, input_pin, layout_net(input_net)))
        connections.append((instance, pin, nets[net]))
        return nets[net]

    registers = []
    for name in added:
        cell = new.cells[name]
        for pin, net in new.pins[name].items():
            direction = pins.get(cell, {}).get(pin)
            if pin == "CLK" or (cell.startswith("ICG") and pin == "SE"):
                source = new.driver.get(net)
                if source and new.cells[source[0]].startswith("ICG"):
                    registers.append((name, pin, ("new", layout_net_of_output(source, nets, args, new))))
                else:
                    registers.append((name, pin, ("port", net)))
            elif direction == "OUTPUT":
                registers.append((name, pin, layout_net(net) if net in new.loads else ("new", args.prefix + "net_" + str(len(nets)))))
            else:
                registers.append((name, pin, layout_net(net)))
    for name, pin in changed:
        registers.append((name, pin, layout_net(new.pins[name][pin])))

    exported = []
    for request in args.export:
        pattern, pin = request.rsplit("/", 1)
        found = [name for name in sorted(new.cells) if re.fullmatch(pattern, name) and pin in new.pins[name]]
        if not found:
            raise SystemExit("eco_patch: no instance of the new netlist matches %s" % request)
        for name in found:
            exported.append((name, pin, layout_net(new.pins[name][pin])))
    return copied, nets, connections, registers, exported


def layout_net_of_output(source, nets, args, new):
    name, pin = source
    net = new.pins[name][pin]
    if net not in nets:
        nets[net] = ("new", args.prefix + "net_" + str(len(nets)))
    return nets[net][1]


def write_patch(path, added, new, copied, connections, registers, changed, exported):
    def tcl(value):
        return "{%s}" % value

    with open(path, "w") as out:
        out.write("# generated by scripts/eco_patch.py\n")
        out.write("set eco_registers {\n")
        for name in added:
            out.write("  {%s %s}\n" % (tcl(name), new.cells[name]))
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name, (instance, cell) in copied.items():
            out.write("  {%s %s %s}\n" % (instance, cell, tcl(name)))
        out.write("}\n")
        out.write("set eco_pins {\n")
        for instance, pin, (kind, net) in connections:
            out.write("  {%s %s %s %s}\n" % (instance, pin, kind, tcl(net)))
        for name, pin, (kind, net) in registers:
            out.write("  {%s %s %s %s}\n" % (tcl(name), pin, kind, tcl(net)))
        out.write("}\n")
        out.write("set eco_changed {\n")
        for name, pin in changed:
            out.write("  {%s %s}\n" % (tcl(name), pin))
        out.write("}\n")
        out.write("set eco_exported {\n")
        for name, pin, (kind, net) in exported:
            out.write("  {%s %s %s %s}\n" % (tcl(name), pin, kind, tcl(net)))
        out.write("}\n")


if __name__ == "__main__":
    main()
