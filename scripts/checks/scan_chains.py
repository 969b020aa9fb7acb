#!/usr/bin/env python3
import argparse
import os
import re
import sys

import design

CHAINS = 12
CHAIN_LIMIT = 1000
CHAIN_CLOCKS = ["core_clk"] * 11 + ["reg_clk"]
RESET_PINS = ("core_rst_n", "reg_rst_n")
# a spare flop has its clock tied off and belongs to no chain until a metal change uses it
SPARE = re.compile(r"step1_spare_")


def follow(netlist, net, parity):
    # scan inputs and scan outputs that a net reaches through buffers and inverters
    found = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "PORT":
                if pin.startswith("scan_out["):
                    found.append(("PORT", pin, parity))
                continue
            cell = netlist.instances[instance][0]
            if design.scan_flop(cell) and pin == "SI":
                found.append((instance, pin, parity))
                continue
            passing = design.passing_cell(cell)
            if passing and pin == passing[0]:
                output = netlist.net(instance, passing[1])
                if output is not None:
                    stack.append((output, parity ^ passing[2]))
    return found


def source(netlist, net):
    # the driver behind buffers and inverters, and the inversions on the way
    parity = 0
    for _ in range(200):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return driver, parity
        cell = netlist.instances[driver[0]][0]
        passing = design.passing_cell(cell)
        if passing is None:
            return driver, parity
        parity ^= passing[2]
        net = netlist.net(driver[0], passing[0])
        if net is None:
            return None, parity
    return None, parity


def clock_root(netlist, net, cache):
    if net in cache:
        return cache[net]
    root = None
    start = net
    for _ in range(200):
        driver = netlist.driver.get(net)
        if driver is None:
            break
        if driver[0] == "PORT":
            root = driver[1]
            break
        cell = netlist.instances[driver[0]][0]
        if cell.startswith("ICG"):
            net = netlist.net(driver[0], "CLK")
        elif design.passing_cell(cell):
            net = netlist.net(driver[0], "A")
        else:
            root = "logic at %s" % driver[0]
            break
        if net is None:
            break
    cache[start] = root
    return root


def trace(netlist):
    result = {"chains": [], "problems": [], "owner": {}}
    owner = result["owner"]
    for index in range(CHAINS):
        port = "scan_in[%d]" % index
        chain = {"flops": [], "parity": 0, "complete": False}
        result["chains"].append(chain)
        if netlist.ports.get(port) != "input":
            result["problems"].append("no input port %s" % port)
            continue
        net = netlist.find(port)
        parity = 0
        while True:
            terminals = follow(netlist, net, parity)
            last = chain["flops"][-1] if chain["flops"] else port
            if len(terminals) != 1:
                names = ", ".join("%s/%s" % (terminal[0], terminal[1]) if terminal[0] != "PORT" else terminal[1] for terminal in terminals[:3])
                result["problems"].append("chain %d: %s reaches %d scan inputs or outputs (%s) after %d flops"
                                          % (index, last, len(terminals), names or "none", len(chain["flops"])))
                break
            instance, pin, parity = terminals[0]
            if instance == "PORT":
                if pin != "scan_out[%d]" % index:
                    result["problems"].append("chain %d ends on %s" % (index, pin))
                else:
                    chain["complete"] = True
                chain["parity"] = parity
                break
            if instance in owner:
                result["problems"].append("chain %d: %s is already on chain %d" % (index, instance, owner[instance]))
                break
            owner[instance] = index
            chain["flops"].append(instance)
            pins = netlist.instances[instance][1]
            if "QN" in pins:
                net = netlist.find(pins["QN"])
                parity ^= 1
            elif "Q" in pins:
                net = netlist.find(pins["Q"])
            else:
                result["problems"].append("chain %d: %s has no output connected" % (index, instance))
                break
    return result


def first_stages(netlist, cache):
    # flops that sample another clock's flop or a reset pin directly
    stages = set()
    for name, (cell, pins) in netlist.instances.items():
        if not design.sequential(cell):
            continue
        if re.search(r"\.meta(\[\d+\])?(\$|$)", name):
            stages.add(name)
        if "D" not in pins or "CLK" not in pins:
            continue
        driver = source(netlist, netlist.find(pins["D"]))[0]
        if driver is None:
            continue
        if driver[0] == "PORT":
            if driver[1] in RESET_PINS:
                stages.add(name)
            continue
        other = netlist.instances[driver[0]]
        if design.sequential(other[0]) and "CLK" in other[1]:
            here = clock_root(netlist, netlist.find(pins["CLK"]), cache)
            there = clock_root(netlist, netlist.find(other[1]["CLK"]), cache)
            if here != there:
                stages.add(name)
    return stages


def check(netlist):
    result = trace(netlist)
    problems = result["problems"]
    chains = result["chains"]
    owner = result["owner"]
    cache = {}

    scan = [name for name, (cell, pins) in netlist.instances.items() if design.scan_flop(cell)]
    spare = [name for name in scan if SPARE.match(name)]
    scan = [name for name in scan if not SPARE.match(name)]
    other = [name for name, (cell, pins) in netlist.instances.items() if design.sequential(cell) and not design.scan_flop(cell)]
    off_chain = [name for name in scan if name not in owner]
    if off_chain:
        problems.append("%d scan flops on no chain, e.g. %s" % (len(off_chain), off_chain[0]))
    if other:
        problems.append("%d registers without scan, e.g. %s" % (len(other), other[0]))

    for index, chain in enumerate(chains):
        if len(chain["flops"]) > CHAIN_LIMIT:
            problems.append("chain %d has %d flops, over %d" % (index, len(chain["flops"]), CHAIN_LIMIT))
        wrong = {}
        for flop in chain["flops"]:
            pins = netlist.instances[flop][1]
            root = clock_root(netlist, netlist.find(pins["CLK"]), cache) if "CLK" in pins else None
            if root != CHAIN_CLOCKS[index]:
                wrong[root] = wrong.get(root, 0) + 1
        for root, count in wrong.items():
            problems.append("chain %d: %d flops on %s, not %s" % (index, count, root or "no clock", CHAIN_CLOCKS[index]))

    stages = first_stages(netlist, cache)
    for index, chain in enumerate(chains):
        if chain["flops"] and chain["flops"][-1] in stages:
            problems.append("chain %d ends on the synchronizer first stage %s" % (index, chain["flops"][-1]))

    enables = 0
    for name in scan:
        pins = netlist.instances[name][1]
        driver, parity = source(netlist, netlist.find(pins["SE"])) if "SE" in pins else (None, 0)
        if driver != ("PORT", "scan_en") or parity:
            enables += 1
            if enables == 1:
                problems.append("%s takes its scan enable from %s%s" % (name, "/".join(driver) if driver else "nothing", " inverted" if parity else ""))
    if enables > 1:
        problems.append("%d scan flops take their scan enable from elsewhere than scan_en" % enables)

    result["scan"] = len(scan)
    result["spare"] = len(spare)
    result["stages"] = stages
    return result


def compare_order(chains, path, problems):
    # the layout's own list of the chains, one "chain position flop" a line
    listed = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split(None, 2)
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise design.CheckError("unparsed line %d of %s" % (number, path))
            listed.setdefault(int(words[0]), {})[int(words[1])] = words[2].strip()
    for index, chain in enumerate(chains):
        order = listed.get(index, {})
        names = [order.get(position) for position in range(len(order))]
        if names != chain["flops"]:
            first = next((position for position, (one, other) in enumerate(zip(names, chain["flops"])) if one != other), min(len(names), len(chain["flops"])))
            problems.append("chain %d differs from %s at position %d (%d flops listed, %d traced)" % (index, path, first, len(names), len(chain["flops"])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--order", help="the layout's chain list, compared with the traced chains")
    arguments = parser.parse_args()
    try:
        netlist = design.Netlist(arguments.netlist)
        netlist.connect(design.read_lef())
        result = check(netlist)
        if arguments.order:
            if not os.path.exists(arguments.order):
                raise design.CheckError("no chain list %s" % arguments.order)
            compare_order(result["chains"], arguments.order, result["problems"])
    except design.CheckError as error:
        print("scan_chains not measured: %s" % error)
        return 1
    chains = result["chains"]
    lengths = [len(chain["flops"]) for chain in chains]
    complete = sum(chain["complete"] for chain in chains)
    problems = result["problems"]
    print("scan_chains %d chains, longest %d, %d of %d scan flops%s%s"
          % (complete, max(lengths), sum(lengths), result["scan"], ", %d spare flops left out" % result["spare"] if result["spare"] else "",
             ", %d problems" % len(problems) if problems else ""))
    print("lengths: %s" % " ".join(str(length) for length in lengths))
    print("synchronizer first stages: %d" % len(result["stages"]))
    print("spare flops left out by name (%s): %d" % (SPARE.pattern, result["spare"]))
    print("chain list: %s" % ("compared with %s" % arguments.order if arguments.order else "none given"))
    for problem in problems[:40]:
        print("FAIL %s" % problem)
    return 1 if problems or complete != CHAINS else 0


if __name__ == "__main__":
    sys.exit(main())
