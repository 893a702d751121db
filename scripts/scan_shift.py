#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

from check_floorplan import Def, REPEATERS

MARGIN = 64
FLOP_CHECKS = 16
HALF_PERIOD_NS = 5
# Both clocks run at the shift rate, and every reset is held inactive.
PORT_NETS = {"clk_smp": "clk_shift", "clk_cfg": "clk_shift", "scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1",
             "rst_smp_n": "1'b1", "rst_cfg_n": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}


# CHAINS IN THE LAYOUT
def follow(layout, net, inversions, blocks=(), depth=0):
    """Scan inputs, scan inputs of hardened blocks and scan_out ports that a net reaches through repeaters."""
    ends = []
    for component, pin in layout.nets.get(net, []):
        if component == "PIN":
            if pin.startswith("scan_out["):
                ends.append((component, pin, inversions))
            continue
        master = layout.components[component][0]
        if pin == "SI" and master.startswith("SDF") or master in blocks and pin.startswith("scan_in["):
            ends.append((component, pin, inversions))
        elif pin == "A" and REPEATERS.match(master) and depth < 64:
            ends += follow(layout, layout.net_of.get((component, "Y")), inversions + ("INV" in master), blocks,
                           depth + 1)
    return ends


def trace(layout, chain, blocks=()):
    """The chain's flops in shift order, each as its instance path with the inversions up to its QN, and the total.
    Where the chain enters a hardened block, the block's own chain of that number is taken from blocks."""
    flops = []
    net = "scan_in[%d]" % chain
    inversions = 0
    for _ in range(len(layout.components) + 1):
        ends = follow(layout, net, inversions, blocks)
        if len(ends) != 1:
            where = "/".join(flops[-1][0]) if flops else "scan_in[%d]" % chain
            sys.exit("chain %d: %d scan loads after %s (%d flops in)" % (chain, len(ends), where, len(flops)))
        component, pin, inversions = ends[0]
        if component == "PIN":
            if pin != "scan_out[%d]" % chain:
                sys.exit("chain %d ends at %s" % (chain, pin))
            return flops, inversions
        master = layout.components[component][0]
        if master in blocks:
            if pin != "scan_in[%d]" % chain or chain >= len(blocks[master]):
                sys.exit("chain %d enters %s at %s" % (chain, component, pin))
            inside, through = blocks[master][chain]
            flops += [((component,) + path, inversions + own) for path, own in inside]
            inversions += through
            net = layout.net_of.get((component, "scan_out[%d]" % chain))
            continue
        inversions += 1
        flops.append(((component,), inversions))
        net = layout.net_of.get((component, "QN"))
    sys.exit("chain %d loops" % chain)


def block_chains(path):
    """Every chain of a hardened block, traced in its own DEF."""
    layout = Def(path)
    chains = []
    while "scan_in[%d]" % len(chains) in layout.nets:
        chains.append(trace(layout, len(chains)))
    return chains


def blocks_passed(flops):
    return [path[0] for number, (path, _) in enumerate(flops)
            if len(path) > 1 and (number == 0 or flops[number - 1][0][0] != path[0])]


# NETLIST
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
    ports = re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text, re.M)
    masters = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)) - {"module"}
    return module, ports, masters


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


def reference(path):
    return ".".join(name if re.match(r"[A-Za-z_]\w*$", name) else "\\%s " % name for name in path)


# TESTBENCH
def testbench(module, ports, chains):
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
              "  logic clk_shift = 1'b0;",
              "  logic [CHAINS-1:0] scan_in = '0;",
              "  wire [CHAINS-1:0] scan_out;", "",
              "  always #%d clk_shift = ~clk_shift;" % HALF_PERIOD_NS, "",
              "  %s dut (" % module]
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
        for position, (path, inversions) in enumerate(flops, 1):
            lines.append("    check_flop(cycle, %d, %d, %d, dut.%s.QN, \"%s\");"
                         % (chain, position, inversions % 2, reference(path), "/".join(path).replace("\\", "\\\\")))
    lines += ["  endtask", ""]

    lines += ["  // SHIFT",
              "  initial begin",
              "    int failures;",
              "    foreach (pattern[cycle]) pattern[cycle] = CHAINS'($urandom);",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      scan_in = pattern[cycle];",
              "      @(posedge clk_shift);",
              "      @(negedge clk_shift);",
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


def run(command, out, timeout):
    """Runs the simulator into sim.log. A run past its time is stopped and fails."""
    print(" ".join(command), flush=True)
    start = time.time()
    lines = []
    with open(out / "sim.log", "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)
        except OSError as error:
            sys.exit("simulator did not start: %s" % error)
        timer = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGKILL))
        timer.start()
        for line in process.stdout:
            sys.stdout.write(line)
            log.write(line)
            lines.append(line.rstrip("\n"))
        process.wait()
        timer.cancel()
    seconds = time.time() - start
    print("simulation: %.0f s, exit %d" % (seconds, process.returncode))
    if seconds >= timeout:
        sys.exit("simulation stopped after %d s" % timeout)
    return process.returncode, lines


def read_summary(lines, chains):
    """Misses in the simulator's log. Every line must be one that the testbench prints."""
    misses = []
    unexpected = []
    rows = {}
    passed = False
    for line in lines:
        words = line.split()
        if re.match(r"\d+(\s+\d+){6}$", line.strip()):
            rows[int(words[0])] = [int(word) for word in words[1:]]
        elif re.match(r"chain\s+flops\s+inversions", line.strip()):
            pass
        elif re.match(r"scan shift passed: %d chains, \d+ cycles$" % len(chains), line.strip()):
            passed = True
        else:
            unexpected.append(line)
    cycles = max(len(flops) for flops, _ in chains) + MARGIN
    for chain, (flops, inversions) in enumerate(chains):
        wanted = [len(flops), inversions, cycles - len(flops) + 1, 0, 0, 0]
        if rows.get(chain) != wanted:
            misses.append("chain %d: %s in the log, expected %s" % (chain, rows.get(chain), wanted))
    if not passed:
        misses.append("no pass line")
    if unexpected:
        misses.append("%d unexpected lines in the log, the first: %s" % (len(unexpected), unexpected[0]))
    return misses


def main():
    parser = argparse.ArgumentParser(description="Shifts a random pattern through every scan chain of a routed "
                                                 "netlist and checks it against the chains traced in the DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("DEF", "NETLIST"),
                        help="a hardened block that the chains pass through, as its own DEF and netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, {files} standing for the file list")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [args.netlist] + [netlist for _, netlist in args.block]
    for path in [args.def_file] + [def_file for def_file, _ in args.block] + netlists + args.models:
        if not Path(path).is_file():
            sys.exit("missing input %s" % path)

    # BLOCKS
    blocks = {}
    block_flops = {}
    masters = set()
    for def_file, netlist in args.block:
        name, _, used = read_netlist(netlist)
        masters |= used
        blocks[name] = block_chains(def_file)
        block_flops[name] = sum(len(flops) for flops, _ in blocks[name])
        print("%s: %d chains of %s flops" % (name, len(blocks[name]), ", ".join(str(len(flops))
                                                                            for flops, _ in blocks[name])))

    # TRACE
    layout = Def(args.def_file)
    module, ports, used = read_netlist(args.netlist)
    masters |= used
    width = next(int(high) + 1 for _, high, _, name in ports if name == "scan_in")
    chains = [trace(layout, chain, blocks) for chain in range(width)]
    on_chains = sum(len(flops) for flops, _ in chains)
    scan_flops = sum(1 if master.startswith("SDF") else block_flops.get(master, 0)
                     for master, *_ in layout.components.values())
    print("chain  flops  inversions  polarity   through")
    for chain, (flops, inversions) in enumerate(chains):
        row = "%5d  %5d  %10d  %-9s  %s" % (chain, len(flops), inversions, "inverting" if inversions % 2 else "true",
                                            " ".join(blocks_passed(flops)))
        print(row.rstrip())
    print("%d of %d scan flops on chains" % (on_chains, scan_flops))

    # BENCH
    (out / "cells.v").write_text(wrappers(masters, read_cells(args.cells)))
    (out / "scan_shift_tb.sv").write_text(testbench(module, ports, chains))
    files = [out / "scan_shift_tb.sv", out / "cells.v"] + sorted(Path(args.cells).glob("asap7sc7p5t_*.v"))
    files += [Path(model) for model in args.models] + [Path(netlist) for netlist in netlists]
    (out / "files.f").write_text("".join("%s\n" % path.resolve() for path in files))

    # RUN
    command = [word.replace("{files}", str(out / "files.f")) for word in shlex.split(args.simulate)]
    status, lines = run(command, out, args.timeout)
    misses = read_summary(lines, chains)
    for miss in misses:
        print(miss)
    if status or misses:
        sys.exit("scan shift failed: simulator exit %d" % status)


if __name__ == "__main__":
    main()
