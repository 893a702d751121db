#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from pathlib import Path

from scan_shift import read_cells, read_netlist, run, wrappers

CONTROLS = 138
DATA_OUTPUTS = ["laneP_L_data", "laneP_L_frac", "detP_index", "detP_frac", "ft_out", "cfg_rdata"]


def read_log(lines, frac_lanes=0):
    """Misses, and the rows of the data outputs, from the testbench's log. Every line must be one that it prints.
    With frac_lanes, the log must also say that so many lane frac outputs were known and 0."""
    misses = []
    unexpected = []
    data = {}
    passed = False
    frac_passed = False
    for line in lines:
        words = line.split()
        if re.match(r"width\s+outputs\s+with X", line):
            continue
        if re.match(r"\s*(\d+\s+){5}\w+$", line) and words[5] in DATA_OUTPUTS:
            data[words[5]] = [int(word) for word in words[:5]]
        elif re.match(r"four-state check passed: %d control outputs known and idle" % CONTROLS, line):
            passed = True
        elif frac_lanes and re.match(r"frac check passed: %d lane frac outputs known and 0" % frac_lanes, line):
            frac_passed = True
        else:
            unexpected.append(line)
    if sorted(data) != sorted(DATA_OUTPUTS):
        misses.append("data outputs missing from the log: %s" % " ".join(sorted(set(DATA_OUTPUTS) - set(data))))
    if not passed:
        misses.append("no pass line")
    if frac_lanes and not frac_passed:
        misses.append("no frac pass line")
    if unexpected:
        misses.append("%d unexpected lines in the log, the first: %s" % (len(unexpected), unexpected[0]))
    return misses, data


def main():
    parser = argparse.ArgumentParser(description="Runs the routed top from X through both resets and checks that "
                                                 "its control outputs are known afterwards.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of the hardened blocks")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, {files} standing for the file list")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--frac-lanes", type=int, default=0,
                        help="lane frac outputs that the testbench must report known and 0 (from release 1.4)")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [args.netlist] + args.blocks
    for path in [args.testbench] + netlists + args.models:
        if not Path(path).is_file():
            sys.exit("missing input %s" % path)

    # BENCH
    masters = set()
    for netlist in netlists:
        masters |= read_netlist(netlist)[2]
    (out / "cells.v").write_text(wrappers(masters, read_cells(args.cells)))
    files = [Path(args.testbench), out / "cells.v"] + sorted(Path(args.cells).glob("asap7sc7p5t_*.v"))
    files += [Path(model) for model in args.models] + [Path(netlist) for netlist in netlists]
    (out / "files.f").write_text("".join("%s\n" % path.resolve() for path in files))

    # RUN
    command = [word.replace("{files}", str(out / "files.f")) for word in shlex.split(args.simulate)]
    status, lines = run(command, out, args.timeout)
    misses, data = read_log(lines, args.frac_lanes)
    for miss in misses:
        print(miss)
    if status or misses:
        sys.exit("four-state check failed: simulator exit %d" % status)
    unknown = [name for name in DATA_OUTPUTS if data[name][4]]
    print("data outputs with X: %s" % (" ".join(unknown) or "none"))


if __name__ == "__main__":
    main()
