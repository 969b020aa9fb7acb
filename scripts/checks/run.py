#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
import time

FOLDER = os.path.dirname(os.path.abspath(__file__))
CASES = "tests/cases/checks"

# key and command, with {def}, {netlist}, {order}, {work}, {threads}, {parasitics} and any --set NAME=VALUE from the command line
CHECKS = [
    ("scan_chains", "{python} {folder}/scan_chains.py {netlist} {order}"),
    ("scan_shift", "{python} {folder}/scan_shift.py {netlist} --work {work}/scan_shift --threads {threads}"),
    ("slvt_share", "{python} {folder}/slvt_share.py {def}"),
    ("utilization", "{python} {folder}/utilization.py {def} --config flow/config.mk"),
    ("sram_paths", "tclsh {folder}/sram_paths.tcl -def {def} -parasitics {parasitics} -out {work}/sram_paths -jobs {threads}"),
    ("cell_budget", "{python} {folder}/cell_budget.py {netlist} {def}"),
    ("clock_insertion", "tclsh {folder}/clock_insertion.tcl -def {def} -parasitics {parasitics} -out {work}/clock_insertion"),
    ("reset_unknown", "make --no-print-directory reset-unknown RESET_UNKNOWN_DIR={work}/reset_unknown"),
    ("reset_unknown_netlist", "make --no-print-directory reset-unknown RESET_UNKNOWN_DIR={work}/reset_unknown NETLIST={netlist}"),
]

# inputs of each case and the text that its output must hold, or None where it must pass
SELFTEST = [
    ("scan_chains", {"netlist": CASES + "/good.v"}, None),
    ("scan_chains", {"netlist": CASES + "/broken_chain.v"}, "scan flops on no chain"),
    ("scan_chains", {"netlist": CASES + "/mixed_clock.v"}, "flops on reg_clk, not core_clk"),
    ("scan_chains", {"netlist": CASES + "/sync_at_end.v"}, "ends on the synchronizer first stage"),
    ("scan_chains", {"netlist": CASES + "/long_chain.v"}, "over 1000"),
    ("scan_chains", {"netlist": CASES + "/enable_tied.v"}, "takes its scan enable from"),
    ("scan_chains", {"netlist": CASES + "/good.v", "order": "--order " + CASES + "/swapped_order.txt"}, "chain 1 differs from"),
    ("scan_chains", {"netlist": CASES + "/spare.v"}, None),
    ("scan_chains", {"netlist": CASES + "/spare_off_chain.v"}, "1 scan flops on no chain"),
    ("scan_shift", {"netlist": CASES + "/good.v"}, None),
    ("scan_shift", {"netlist": CASES + "/enable_tied.v"}, "chains 6 give back a different pattern"),
    ("scan_shift", {"netlist": CASES + "/gate_closed.v"}, "give back a different pattern"),
    ("scan_shift", {"netlist": CASES + "/gate_unknown.v"}, "got x"),
    ("scan_shift", {"netlist": CASES + "/broken_chain.v"}, "can't be traced"),
    ("scan_shift", {"netlist": CASES + "/spare.v"}, None),
    ("slvt_share", {"def": CASES + "/good.def"}, None),
    ("slvt_share", {"def": CASES + "/slvt_heavy.def"}, "over 35%"),
    ("slvt_share", {"def": CASES + "/spare.def"}, None),
    ("utilization", {"def": CASES + "/good.def"}, None),
    ("utilization", {"def": CASES + "/narrow_core.def"}, "differs from CORE_AREA"),
    ("utilization", {"def": CASES + "/spare.def"}, None),
    ("cell_budget", {"netlist": CASES + "/holds_few.v", "def": CASES + "/holds_few.def"}, None),
    ("cell_budget", {"netlist": CASES + "/holds_scan.v", "def": CASES + "/holds_scan.def"}, "501 hold buffers on scan inputs, over 500"),
    ("cell_budget", {"netlist": CASES + "/holds_few.v", "def": CASES + "/good.def"}, "not in the DEF"),
    ("cell_budget", {"netlist": CASES + "/spare.v", "def": CASES + "/spare.def"}, None),
]


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as file:
        for line in file:
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def run_check(key, command, values, log, timeout):
    started = time.time()
    try:
        text = command.format(**values)
    except KeyError as error:
        with open(log, "w") as file:
            file.write("%s needs a value for %s\n" % (key, error))
        return "no value for %s" % error, None, 0.0
    try:
        result = subprocess.run(shlex.split(text), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else error.stdout or ""
        status = "timeout"
        output += "\n%s timed out after %d s\n" % (key, timeout)
    except OSError as error:
        output, status = "%s can't start: %s\n" % (key, error), "error"
    with open(log, "w") as file:
        file.write("$ %s\n%s" % (text, output))
    lines = output.splitlines()
    figure = next((line for line in lines if line.startswith(key + " ")), None)
    reason = next((line[5:] for line in lines if line.startswith("FAIL ")), None)
    if figure is not None and status != 0 and reason:
        figure = "%s; %s" % (figure, reason)
    return status, figure, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/final/spray_pa.def")
    parser.add_argument("--netlist", default="build/flow/final/spray_pa.v")
    parser.add_argument("--order", default="", help="the layout's chain list, for scan_chains to compare")
    parser.add_argument("--work", default="build/checks")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--only", default="", help="keys, separated by commas")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE", help="a further value for the commands")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    commands = dict(CHECKS)
    only = [key for key in arguments.only.split(",") if key]
    unknown = [key for key in only if key not in commands]
    if unknown:
        print("no check named %s" % " ".join(unknown))
        return 1
    values = {"python": shlex.quote(sys.executable), "folder": shlex.quote(FOLDER), "def": shlex.quote(arguments.def_file),
              "netlist": shlex.quote(arguments.netlist), "order": "--order " + shlex.quote(arguments.order) if arguments.order else "",
              "work": shlex.quote(arguments.work), "threads": arguments.threads,
              "parasitics": "build/signoff/full/parasitics"}
    for setting in arguments.set:
        name, _, value = setting.partition("=")
        values[name] = shlex.quote(value)

    if arguments.selftest:
        failures = 0
        for index, (key, inputs, expected) in enumerate(SELFTEST):
            if only and key not in only:
                continue
            case = dict(values, work=os.path.join(arguments.work, "case%d" % index), **inputs)
            os.makedirs(case["work"], exist_ok=True)
            log = os.path.join(arguments.work, "case%d.log" % index)
            status, figure, seconds = run_check(key, commands[key], case, log, arguments.timeout)
            with open(log) as file:
                output = file.read().split("\n", 1)[-1]
            name = " ".join(os.path.basename(value.split()[-1]) for value in inputs.values())
            if expected is None:
                good = status == 0 and figure is not None
                verdict = "passes" if good else "does not pass"
            else:
                good = status not in (0, "timeout") and figure is not None and expected in output
                verdict = "fails as expected" if good else "does not fail with '%s'" % expected
            failures += not good
            print("%-4s %-11s on %-30s %s" % ("ok" if good else "FAIL", key, name, verdict))
            if not good:
                print("     %s" % (figure or "no line under its key, see %s" % log))
        print("own checks selftest: %d cases, %d wrong" % (sum(1 for entry in SELFTEST if not only or entry[0] in only), failures))
        return 1 if failures else 0

    pending = read_pending(arguments.pending)
    counts = {"pass": 0, "open": 0, "FAIL": 0}
    for key, command in CHECKS:
        if only and key not in only:
            continue
        status, figure, seconds = run_check(key, command, values, os.path.join(arguments.work, key + ".log"), arguments.timeout)
        passed = status == 0 and figure is not None
        if passed and key in pending:
            verdict = "FAIL"
            figure = "%s; passes, but %s has a row for it" % (figure, arguments.pending)
        elif passed:
            verdict = "pass"
        elif key in pending:
            verdict = "open"
        else:
            verdict = "FAIL"
        counts[verdict] += 1
        print("%-4s %s (%.0f s)" % (verdict, figure or "%s gave no figure (%s), see %s" % (key, status, os.path.join(arguments.work, key + ".log")), seconds))
    for key in sorted(pending):
        if key not in commands:
            print("note: the row %s of %s names no check of this list" % (key, arguments.pending))
    print("own checks: %d pass, %d open, %d fail" % (counts["pass"], counts["open"], counts["FAIL"]))
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
