#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time

import design
import scan_chains

HELD_HIGH = ("scan_en", "test_mode", "core_rst_n", "reg_rst_n")


def bench(netlist, chains, cycles):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = "".join(str(chain["parity"]) for chain in reversed(chains))
    inputs = []
    for port, direction in netlist.ports.items():
        base = port.split("[")[0]
        if direction == "input" and base not in inputs and base not in ("core_clk", "reg_clk", "scan_in"):
            inputs.append(base)
    ties = "".join("    .%s(%s),\n" % (port, "'1" if port in HELD_HIGH else "'0") for port in inputs)
    return """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = %(chains)d;
  localparam int CYCLES = %(cycles)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam logic [CHAINS-1:0] INVERTED = %(chains)d'b%(inverted)s;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] applied [CYCLES + 1];
  int compared [CHAINS];
  int mismatches [CHAINS];

  always #5 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  spray_pa dut (
%(ties)s    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // inputs change and outputs are compared at the falling edge, and a bit driven before rising edge n leaves the chain after edge n + length - 1
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle - LENGTH[chain] >= 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (applied[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("MISMATCH chain %%0d cycle %%0d got %%b", chain, cycle, scan_out[chain]);
          end
        end
      end
      applied[cycle] = CHAINS'($urandom);
      scan_in = applied[cycle];
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %%0d length %%0d compared %%0d mismatches %%0d", chain, LENGTH[chain], compared[chain], mismatches[chain]);
    $finish;
  end
endmodule
""" % {"chains": len(chains), "cycles": cycles, "lengths": lengths, "inverted": inverted, "ties": ties}


# the simulation runs in a session of its own, so that a time-out ends it whole
def run(command, timeout):
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output = process.communicate(timeout=timeout)[0]
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return "timed out after %d s" % timeout, ""
    return process.returncode, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    started = time.time()

    try:
        netlist = design.Netlist(arguments.netlist)
        cells = design.read_lef()
        netlist.connect(cells)
        traced = scan_chains.trace(netlist)
    except design.CheckError as error:
        print("scan_shift not run: %s" % error)
        return 1
    chains = traced["chains"]
    broken = [index for index, chain in enumerate(chains) if not chain["complete"] or not chain["flops"]]
    if broken:
        print("scan_shift not run: chains %s can't be traced from scan_in to scan_out" % " ".join(map(str, broken)))
        for problem in traced["problems"][:10]:
            print("FAIL %s" % problem)
        return 1
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + 32

    work = arguments.work
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "scan_shift_tb.sv"), "w") as file:
        file.write(bench(netlist, chains, cycles))
    log_path = os.path.join(work, "run.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    traced_at = time.time()

    # shift simulation with the kit's cell models
    command = ["make", "--no-print-directory", "scan-shift", "SCAN_SHIFT_DIR=" + work,
               "SCAN_SHIFT_NETLIST=" + arguments.netlist, "SCAN_SHIFT_THREADS=%d" % arguments.threads]
    status, output = run(command, arguments.timeout)
    finished = time.time()
    if not os.path.exists(log_path):
        print(output.strip()[-2000:])
        print("scan_shift not run: the simulation left no log (%s)" % status)
        return 1
    with open(log_path) as file:
        log = file.read()

    results = re.findall(r"^CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+)$", log, re.M)
    compared = sum(int(result[2]) for result in results)
    mismatches = sum(int(result[3]) for result in results)
    failed = [result[0] for result in results if int(result[3])]
    expected = sum(cycles - len(chain["flops"]) for chain in chains)
    print("scan_shift %d chains, %d cycles, %d bits compared, %d mismatches"
          % (len(results), cycles, compared, mismatches))
    print("lengths: %s" % " ".join(str(len(chain["flops"])) for chain in chains))
    print("setup: scan_en and test_mode 1, resets released, other inputs 0, core_clk and reg_clk at 10 ns, every flop unknown at the start")
    print("inverting chains: %s" % (" ".join(str(index) for index, chain in enumerate(chains) if chain["parity"]) or "none"))
    print("time: chain trace %.0f s, simulation %.0f s (%s)" % (traced_at - started, finished - traced_at, log_path))
    problems = []
    if status != 0:
        problems.append("the simulation %s" % ("ended with exit status %d" % status if isinstance(status, int) else status))
        if log.strip():
            print("\n".join(log.strip().splitlines()[-10:]))
    if len(results) != len(chains) or compared != expected:
        problems.append("%d chain results and %d bits compared, %d expected" % (len(results), compared, expected))
    if failed:
        problems.append("chains %s give back a different pattern" % " ".join(failed))
    for line in re.findall(r"^MISMATCH .*$", log, re.M)[:12]:
        print(line)
    for problem in problems:
        print("FAIL %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
