#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from check_floorplan import Def, REPEATERS

MARGIN = 64
FLOP_CHECKS = 16
HALF_PERIOD_NS = 5
PORT_NETS = {"clk_smp": "clk_smp", "scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "scan_in": "scan_in",
             "scan_out": "scan_out"}


# CHAINS IN THE LAYOUT
def follow(layout, net, inversions, depth=0):
    """Scan inputs and scan_out ports that a net reaches through repeaters."""
    ends = []
    for component, pin in layout.nets.get(net, []):
        if component == "PIN":
            if pin.startswith("scan_out["):
                ends.append((component, pin, inversions))
            continue
        master = layout.components[component][0]
        if pin == "SI" and master.startswith("SDF"):
            ends.append((component, pin, inversions))
        elif pin == "A" and REPEATERS.match(master) and depth < 64:
            ends += follow(layout, layout.net_of.get((component, "Y")), inversions + ("INV" in master), depth + 1)
    return ends


def trace(layout, chain):
    """The chain's flops in shift order, each with the inversions up to its QN, and the total."""
    flops = []
    net = "scan_in[%d]" % chain
    inversions = 0
    while len(flops) <= len(layout.components):
        ends = follow(layout, net, inversions)
        if len(ends) != 1:
            where = flops[-1][0] if flops else "scan_in[%d]" % chain
            sys.exit("chain %d: %d scan loads after %s (%d flops in)" % (chain, len(ends), where, len(flops)))
        component, pin, inversions = ends[0]
        if component == "PIN":
            if pin != "scan_out[%d]" % chain:
                sys.exit("chain %d ends at %s" % (chain, pin))
            return flops, inversions
        inversions += 1
        flops.append((component, inversions))
        net = layout.net_of.get((component, "QN"))
    sys.exit("chain %d loops" % chain)


# NETLIST
def read_netlist(path):
    text = open(path).read()
    ports = re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text, re.M)
    masters = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)) - {"module"}
    return ports, masters


def read_cells(folder):
    cells = {}
    for path in sorted(Path(folder).glob("asap7sc7p5t_*.v")):
        for name, body in re.findall(r"^module (\w+)\s*\([^)]*\);(.*?)^endmodule", path.read_text(), re.M | re.S):
            cells[name] = [(direction, pin.strip()) for direction, pins in
                           re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M) for pin in pins.split(",")]
    return cells


def wrappers(masters, cells):
    """The kit has models of the regular threshold only. Each L and SL cell becomes a shell around its R cell."""
    text = []
    for master in sorted(masters):
        match = re.match(r"(\w+_ASAP7_75t)_(L|SL)$", master)
        if not match:
            continue
        model = match.group(1) + "_R"
        if model not in cells:
            sys.exit("no model for %s" % master)
        pins = cells[model]
        text.append("module %s (%s);" % (master, ", ".join(pin for _, pin in pins)))
        text += ["  %s %s;" % (direction, pin) for direction, pin in pins]
        text.append("  %s base (%s);" % (model, ", ".join(".%s(%s)" % (pin, pin) for _, pin in pins)))
        text.append("endmodule\n")
    return "\n".join(text)


def reference(name):
    return name if re.match(r"[A-Za-z_]\w*$", name) else "\\%s " % name


# TESTBENCH
def testbench(ports, chains):
    lengths = [len(flops) for flops, _ in chains]
    cycles = max(lengths) + MARGIN
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines += ["  // CHAINS",
              "  localparam int CHAINS = %d;" % count,
              "  localparam int CYCLES = %d;" % cycles,
              "  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(map(str, lengths)),
              "  localparam int INVERSIONS [CHAINS] = '{%s};" % ", ".join(str(total) for _, total in chains),
              "  localparam int FLOP_CHECKS = %d;" % FLOP_CHECKS,
              "  localparam int REPORT_LIMIT = 5;", ""]

    lines += ["  // DUT",
              "  logic clk_smp = 1'b0;",
              "  logic [CHAINS-1:0] scan_in = '0;",
              "  wire [CHAINS-1:0] scan_out;", "",
              "  always #%d clk_smp = ~clk_smp;" % HALF_PERIOD_NS, "",
              "  bsa_port dut ("]
    connections = []
    for direction, _, _, name in ports:
        if name in PORT_NETS:
            connections.append("    .%s(%s)" % (name, PORT_NETS[name]))
        elif direction == "input":
            connections.append("    .%s('0)" % name)
        else:
            connections.append("    .%s()" % name)
    lines += [",\n".join(connections), "  );", ""]

    lines += ["  // PATTERN AND RESULTS",
              "  logic [CHAINS-1:0] pattern [CYCLES];",
              "  int compared [CHAINS], wrong [CHAINS], unknown [CHAINS], flops_wrong [CHAINS];", "",
              "  function automatic logic expected(int chain, int cycle, int inversions);",
              "    return pattern[cycle][chain] ^ inversions[0];",
              "  endfunction", "",
              "  function automatic void check_flop(int cycle, int chain, int position, int inversions, logic value,",
              "                                    string name);",
              "    logic want = expected(chain, cycle + 1 - position, inversions);",
              "    if (value !== want) begin",
              "      if (flops_wrong[chain] < REPORT_LIMIT)",
              "        $error(\"chain %0d: flop %0d (%s) holds %b in cycle %0d, expected %b\", chain, position, name,",
              "               value, cycle, want);",
              "      flops_wrong[chain]++;",
              "    end",
              "  endfunction", ""]

    # Each flop is checked against its place in the layout's chain, which scan_out alone can't show. The check runs in
    # each of the last FLOP_CHECKS cycles, because two swapped flops hold equal bits in half of them.
    lines += ["  task automatic check_flops(int cycle);"]
    for chain, (flops, _) in enumerate(chains):
        for position, (name, inversions) in enumerate(flops, 1):
            lines.append("    check_flop(cycle, %d, %d, %d, dut.%s.QN, \"%s\");"
                         % (chain, position, inversions % 2, reference(name), name.replace("\\", "\\\\")))
    lines += ["  endtask", ""]

    lines += ["  // SHIFT",
              "  initial begin",
              "    int failures;",
              "    foreach (pattern[cycle]) pattern[cycle] = CHAINS'($urandom);",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      scan_in = pattern[cycle];",
              "      @(posedge clk_smp);",
              "      @(negedge clk_smp);",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        automatic int source = cycle + 1 - LENGTH[chain];",
              "        automatic logic want;",
              "        if (source < 0) continue;",
              "        want = expected(chain, source, INVERSIONS[chain]);",
              "        compared[chain]++;",
              "        if ($isunknown(scan_out[chain])) unknown[chain]++;",
              "        if (scan_out[chain] !== want) begin",
              "          if (wrong[chain] < REPORT_LIMIT)",
              "            $error(\"chain %0d: scan_out is %b in cycle %0d, expected %b from cycle %0d\",",
              "                   chain, scan_out[chain], cycle, want, source);",
              "          wrong[chain]++;",
              "        end",
              "      end",
              "      if (cycle >= CYCLES - FLOP_CHECKS) check_flops(cycle);",
              "    end", ""]

    lines += ["    // SUMMARY",
              "    $display(\"chain  flops  inversions  compared  wrong  unknown  flop misses\");",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      $display(\"%5d  %5d  %10d  %8d  %5d  %7d  %11d\", chain, LENGTH[chain], INVERSIONS[chain],",
              "               compared[chain], wrong[chain], unknown[chain], flops_wrong[chain]);",
              "      failures += wrong[chain] + flops_wrong[chain];",
              "    end",
              "    if (failures) $error(\"scan shift failed: %0d mismatches in %0d cycles\", failures, CYCLES);",
              "    else $display(\"scan shift passed: %0d chains, %0d cycles\", CHAINS, CYCLES);",
              "    $finish;",
              "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shifts a random pattern through every scan chain of the routed "
                                                 "partition and checks it against the chains traced in the DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, {files} standing for the file list")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # TRACE
    layout = Def(args.def_file)
    ports, masters = read_netlist(args.netlist)
    width = next(int(high) + 1 for _, high, _, name in ports if name == "scan_in")
    chains = [trace(layout, chain) for chain in range(width)]
    on_chains = sum(len(flops) for flops, _ in chains)
    scan_flops = sum(1 for master, *_ in layout.components.values() if master.startswith("SDF"))
    print("chain  flops  inversions  polarity")
    for chain, (flops, inversions) in enumerate(chains):
        print("%5d  %5d  %10d  %s" % (chain, len(flops), inversions, "inverting" if inversions % 2 else "true"))
    print("%d of %d scan flops on chains" % (on_chains, scan_flops))

    # BENCH
    (out / "cells.v").write_text(wrappers(masters, read_cells(args.cells)))
    (out / "scan_shift_tb.sv").write_text(testbench(ports, chains))
    files = [out / "scan_shift_tb.sv", out / "cells.v"] + sorted(Path(args.cells).glob("asap7sc7p5t_*.v"))
    files += [Path(model) for model in args.models] + [Path(args.netlist)]
    (out / "files.f").write_text("".join("%s\n" % path.resolve() for path in files))

    # RUN
    command = [word.replace("{files}", str(out / "files.f")) for word in shlex.split(args.simulate)]
    print(" ".join(command), flush=True)
    start = time.time()
    with open(out / "sim.log", "w") as log:
        run = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in run.stdout:
            sys.stdout.write(line)
            log.write(line)
        run.wait()
    print("simulation: %.0f s, exit %d" % (time.time() - start, run.returncode))
    sys.exit(run.returncode)


if __name__ == "__main__":
    main()
