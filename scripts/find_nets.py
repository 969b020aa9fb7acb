#!/usr/bin/env python3
"""Nets of a routed netlist that carry a given function of its registers.

A metal-only change can only tap nets that the layout already has. Each
function is a Python expression over q("register") (the value that the
register holds) and equal("register bus", value, width). The nets that carry
it, or its complement, are found by simulation on random words as in
eco_patch.py, so a match is a candidate: the change that uses it rests on the
equivalence check of the final netlist.

    find_nets.py final.v 'status=equal("u_reg_bridge.addr_q", 0x01, 8)'
"""

import argparse
import glob
import os
import sys

import eco_patch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("functions", nargs="+", metavar="NAME=EXPRESSION")
    parser.add_argument("--top", default="spray_pa")
    parser.add_argument("--show", type=int, default=8, help="nets listed for each function")
    args = parser.parse_args()

    platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
    pins = eco_patch.read_lef_pins(sorted(glob.glob(platform + "/lef/*.lef")))
    functions = eco_patch.read_liberty_functions(sorted(glob.glob(platform + "/lib/NLDM/asap7sc7p5t_*_SS_*.lib*")))
    netlist = eco_patch.Netlist(eco_patch.read_modules(args.netlist), args.top, pins)
    netlist.finish()

    def port_key(net):
        return "port:%s" % net

    values, _ = eco_patch.simulate(netlist, functions, port_key, pins)
    mask = eco_patch.MASK

    # a register's value, from its only output
    def register(name):
        found = [cell for cell in netlist.cells if cell == name or cell.startswith(name + "$")]
        if len(found) != 1:
            raise SystemExit("find_nets: %d registers are named %s" % (len(found), name))
        outputs = {pin: net for pin, net in netlist.pins[found[0]].items()
                   if pins.get(netlist.cells[found[0]], {}).get(pin) == "OUTPUT"}
        if "QN" in outputs:
            return eco_patch.leaf_value("pin:%s/QN" % found[0]) ^ mask, found[0]
        if "Q" in outputs:
            return eco_patch.leaf_value("pin:%s/Q" % found[0]), found[0]
        raise SystemExit("find_nets: %s has no Q or QN" % found[0])

    def q(name):
        return register(name)[0]

    def equal(name, value, width):
        result = mask
        for bit in range(width):
            bit_value = q("%s[%d]" % (name, bit))
            result &= bit_value if (value >> bit) & 1 else bit_value ^ mask
        return result

    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)

    failed = False
    for request in args.functions:
        name, expression = request.split("=", 1)
        target = eval(expression, {"q": q, "equal": equal, "mask": mask}) & mask
        for label, value in ((name, target), ("~" + name, target ^ mask)):
            nets = [net for net in by_value.get(value, []) if not net.startswith("1'b")]
            nets.sort(key=lambda net: (-len(netlist.loads.get(net, [])), net))
            shown = ["%s (%d loads)" % (net, len(netlist.loads.get(net, []))) for net in nets[:args.show]]
            print("%-16s %d nets: %s" % (label, len(nets), ", ".join(shown) or "none"))
        if target in (0, mask):
            print("find_nets: %s is constant in the random words, so no match is shown" % name)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
