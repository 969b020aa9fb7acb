#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

import design
import scan_chains

CELL_MODELS = os.path.join(design.PLATFORM, "verilog", "stdcell")
MACRO_MODELS = ["tb/models/macro_fault_pkg.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_64x64.sv"]
HELD_HIGH = ("scan_en", "test_mode", "core_rst_n", "reg_rst_n")

# the platform's flop models are tables, which gave wrong shifted data in the
# simulator, so the bench takes plain flops of the same function; clock gates
# keep the platform's model
SEQUENTIAL = [
    ("SDFH", ["QN", "D", "SE", "SI", "CLK"], "  output reg QN;\n  input D, SE, SI, CLK;\n  always @(posedge CLK) QN <= ~(SE ? SI : D);\n"),
    ("SDFL", ["QN", "D", "SE", "SI", "CLK"], "  output reg QN;\n  input D, SE, SI, CLK;\n  always @(negedge CLK) QN <= ~(SE ? SI : D);\n"),
    ("DFFHQN", ["QN", "D", "CLK"], "  output reg QN;\n  input D, CLK;\n  always @(posedge CLK) QN <= ~D;\n"),
    ("DFFLQN", ["QN", "D", "CLK"], "  output reg QN;\n  input D, CLK;\n  always @(negedge CLK) QN <= ~D;\n"),
    ("DFFHQ", ["Q", "D", "CLK"], "  output reg Q;\n  input D, CLK;\n  always @(posedge CLK) Q <= D;\n"),
    ("DFFLQ", ["Q", "D", "CLK"], "  output reg Q;\n  input D, CLK;\n  always @(negedge CLK) Q <= D;\n"),
]


def sequential_models(netlist, cells):
    with open(os.path.join(CELL_MODELS, "asap7sc7p5t_SEQ_RVT_TT_220101.v")) as file:
        platform = file.read()
    text = {}
    for cell in sorted({cell for cell, pins in netlist.instances.values()}):
        if cell not in cells or not design.sequential(cell) and not cell.startswith("ICG"):
            continue
        model = re.sub(r"_75t_\w+$", "_75t_R", cell)
        if cell.startswith("ICG"):
            match = re.search(r"^module %s \(.*?^endmodule" % model, platform, re.M | re.S)
            if match is None:
                raise design.CheckError("no model for %s" % cell)
            text[model] = match.group(0) + "\n"
            continue
        family = next((entry for entry in SEQUENTIAL if re.match(entry[0] + "x", cell)), None)
        if family is None or sorted(cells[cell]["pins"]) != sorted(family[1] + ["VDD", "VSS"]):
            raise design.CheckError("no plain model for %s" % cell)
        text[model] = "module %s (%s);\n%sendmodule\n" % (model, ", ".join(family[1]), family[2])
    return "`timescale 1ns/10ps\n" + "".join(text[model] for model in sorted(text))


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


def run(command, log, timeout):
    with open(log, "w") as file:
        try:
            return subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timed out after %d s" % timeout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--simulator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    started = time.time()

    try:
        netlist = design.Netlist(arguments.netlist)
        cells = design.read_lef()
        netlist.connect(cells)
        traced = scan_chains.trace(netlist)
        sequential = sequential_models(netlist, cells)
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

    # the platform models one threshold only, and the others share its function
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    with open(arguments.netlist) as file:
        text = file.read()
    with open(os.path.join(work, "netlist.v"), "w") as file:
        file.write(re.sub(r"\b(\w+_ASAP7_75t_)(SL|L|SRAM)\b", r"\1R", text))
    with open(os.path.join(work, "scan_shift_tb.sv"), "w") as file:
        file.write(bench(netlist, chains, cycles))
    with open(os.path.join(work, "sequential.v"), "w") as file:
        file.write(sequential)

    models = sorted(path for path in glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*_RVT_*.v")) if "_SEQ_" not in path)
    models += [os.path.join(CELL_MODELS, "empty.v"), os.path.join(work, "sequential.v")]
    missing = [path for path in models + MACRO_MODELS if not os.path.exists(path)]
    if missing:
        print("scan_shift not run: no model %s" % missing[0])
        return 1
    command = shlex.split(arguments.simulator) + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
        "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps", "-j", str(arguments.threads),
        "--Mdir", os.path.join(work, "obj"), "--top-module", "scan_shift_tb", "-o", "scan_shift"] + \
        models + MACRO_MODELS + [os.path.join(work, "netlist.v"), os.path.join(work, "scan_shift_tb.sv")]
    binary = os.path.join(work, "obj", "scan_shift")
    if os.path.exists(binary):
        os.remove(binary)
    status = run(command, os.path.join(work, "build.log"), arguments.timeout)
    built = time.time()
    if status != 0:
        print("scan_shift not run: the build of the simulation failed (%s), see %s" % (status, os.path.join(work, "build.log")))
        return 1
    status = run([binary, "+verilator+rand+reset+2", "+verilator+seed+1"],
                 os.path.join(work, "run.log"), arguments.timeout)
    finished = time.time()

    with open(os.path.join(work, "run.log")) as file:
        log = file.read()
    results = re.findall(r"^CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+)$", log, re.M)
    compared = sum(int(result[2]) for result in results)
    mismatches = sum(int(result[3]) for result in results)
    failed = [result[0] for result in results if int(result[3])]
    expected = sum(cycles - len(chain["flops"]) for chain in chains)
    print("scan_shift %d chains, %d cycles, %d bits compared, %d mismatches"
          % (len(results), cycles, compared, mismatches))
    print("lengths: %s" % " ".join(str(len(chain["flops"])) for chain in chains))
    print("setup: scan_en and test_mode 1, resets released, other inputs 0, core_clk and reg_clk at 10 ns, random start state")
    print("inverting chains: %s" % (" ".join(str(index) for index, chain in enumerate(chains) if chain["parity"]) or "none"))
    print("time: build %.0f s, simulation %.0f s" % (built - started, finished - built))
    problems = []
    if status != 0:
        problems.append("the simulation ended with %s" % status)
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
